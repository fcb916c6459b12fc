Patna-LHE specification
=======================

The latency histogram engine watches the command and completion streams of
four 800GbE storage links. For each link it matches every completion to its
command, turns the latency into one of 32 logarithmic bins and counts it in a
per-flow histogram, one for reads and one for writes. Once an interval the top
reads and clears every counter and streams the non-zero bins to the telemetry
DMA. The engine is built in ASAP7 at 1.4 GHz (714 ps) as four identical
hardened partitions under a top that holds the shared logic.

The engine observes iSCSI and NVMe-oF traffic and implements none of their
ordering or replay rules.

Ports and registers are listed in *Patna-LHE ports and registers*. This note
gives the behaviour behind them.

Levels and sizes
----------------

========== ================== ========================== ============================ ===========================
level      module             instances                  macros                       cells at first synthesis
========== ================== ========================== ============================ ===========================
partition  ``lhe_partition``  ``u_part0`` to ``u_part3`` 1 fakeram7_64x256,            68,969 at ``LANES`` = 2
                                                         8 fakeram_256x64,
                                                         16 fakeregfile_128x64
top        ``lhe_top``        one                        2 fakeram7_256x256           about 13,900 of its own
========== ================== ========================== ============================ ===========================

The whole engine is about 290,000 cells and 102 macros. The macros are the
platform's fakeram models, with pins on the west edge on M4, a clock-to-output
of 218 ps, 50 ps setup and hold, and a typical view only. Timing that rests on
them is an estimate, and we derate the macros by 10%.

================== =========================== ============= ==================================
macro              use                         size (um)     ports
================== =========================== ============= ==================================
fakeram7_64x256    flow table                  33.25 x 46.80 one read/write
fakeram_256x64     outstanding-command table   16.72 x 42.00 one read/write
fakeregfile_128x64 histogram bank              8.36 x 33.60  one read, one write, write mask
fakeram7_256x256   export buffer               33.25 x 84.00 one read/write
================== =========================== ============= ==================================

The sizing parameter is ``LANES``, the number of context lanes in a partition.
We support 2 and 4, because lanes own outstanding-table SRAMs by index bits and
eight SRAMs do not divide among three. Its default is set inside
``lhe_partition``, since a hardened block is instantiated without overrides.
The plan sized the partition at 72,000 cells. The first synthesis gave
87,962 cells at ``LANES`` = 4 and 68,969 at ``LANES`` = 2, so the default is
``LANES`` = 2, the value nearest the plan. Software reads it back from the
partition's ``LANES`` register.

Timing convention
-----------------

All partition and top behaviour is on ``core_clk``. Edge 0 is the rising edge
at which a request is sampled (for a stream, the edge at which valid and ready
are both high). Edge n is the n-th rising edge after it. A stage "at edge n"
is a register loaded at edge n. A response "n cycles after" a request is
loaded into its output register at edge n, so a receiver samples it at edge
n + 1.

A partition's clock is the top's ``core_clk`` through a root gate, so while the
gate is open the two have the same edges, and edge numbers are shared between
the levels.

Event record
------------

Both streams of a link carry the same 192-bit record. The source holds valid
and the record until ready is high.

=============== ========== ==========================================================
field           bits       content
=============== ========== ==========================================================
arrival time    [47:0]     ns, free-running, wraps at 2^48
tag             [63:48]    iSCSI initiator task tag or NVMe command identifier
opcode class    [67:64]    4'h1 read, 4'h2 write, any other value is class other
queue ``qid``   [79:68]    NVMe submission queue number, zero for iSCSI
LUN             [95:80]    LUN or namespace, low 16 bits
target          [143:96]   target identifier
initiator       [191:144]  initiator identifier
=============== ========== ==========================================================

The flow key is ``key = {initiator, target, LUN}`` (112 bits). The queue number
is part of the command's identity but not of the flow key, because an NVMe
command identifier is unique only within its queue. A completion's opcode
class is ignored.

Arrival times are compared as a wrap-free 48-bit difference: *a* is older than
*b* when (b - a) mod 2^48 < 2^47.

Partition
---------

Events flow from the south edge to the banks at the north edge through the
front end, the context lanes, the crossbar and the banks. A partition takes up
to one command and one completion every cycle, and it sustains 1.7 events a
cycle on a minimum-frame link when tags are spread.

Hashes
~~~~~~

One set of definitions is used by the RTL (package ``lhe_pkg``), the reference
model and the testbench. ``rotl32(x, n)`` rotates a 32-bit word left by n.

- ``fold32(key)``. The key is padded to 128 bits with zeros at the top and cut
  into words ``w0 = k[31:0]``, ``w1 = k[63:32]``, ``w2 = k[95:64]``,
  ``w3 = k[127:96]``. ``fold32 = w0 ^ rotl32(w1, 7) ^ rotl32(w2, 13) ^
  rotl32(w3, 19)``.
- Seeded hash ``h16(key, seed)``. With ``f = fold32(key)``, bit i (i = 0 to 15)
  is ``parity(f & rotl32(seed, 2*i))``. The flow-table set is ``h16[5:0]``, and
  the completion screen compares all 16 bits. The seed is the partition's
  ``SEED`` register.
- Index hash ``hidx = f[10:0] ^ f[21:11] ^ {1'b0, f[31:22]}`` (11 bits).
- Check hash ``hchk = f[31:21] ^ {f[9:0], f[20]} ^ {f[0], f[10:1]}`` (11 bits).
  As a map of f, (hidx, hchk) has rank 22, so the two hashes are independent.
- Queue folds, with ``q = qid[11:0]``: ``qidx = q[10:0] ^ {10'b0, q[11]}`` and
  ``qchk = rev(q[10:0]) ^ {10'b0, q[11]}``, where ``rev`` reverses the 11 bits
  (q[0] goes to bit 10) and q[11] lands on bit 0.
- Outstanding-table index ``idx = tag[10:0] ^ hidx ^ qidx``. The SRAM is
  ``idx[2:0]`` and the word ``idx[10:3]``.
- Check bits ``chk = {tag[15:11], hchk ^ qchk}`` (16 bits).

As a map of q, (``qidx``, ``qchk``) is one to one. The only queue pair with
equal ``qidx`` is q and q ^ 12'h801, and its ``qchk`` values differ in bits 10
and 0, so two commands with one key and one tag on different queues never
match each other's entry. The pair q, q ^ 12'h801 uses one entry: the second
command overwrites the first (``OVERWRITE``), and the first's completion is
an orphan.

Front end
~~~~~~~~~

Each stream enters a two-entry skid register. Every cycle the front end takes
events from the heads of the two skids in arrival order:

- If only one skid holds an event, its head is taken.
- If both hold events, the older head is taken first (the command on a tie).
  The other head is taken in the same cycle only if it goes ahead of the next
  waiting entry of the first head's skid by the same order, or that skid holds
  nothing behind its head. It is otherwise taken in a later cycle.

The second rule keeps the merge in arrival order when a skid holds two events.
The front end never waits for an empty stream, so an older event that is
accepted later at the ports can be taken after a younger event of the other
stream.

Events leave the front end in the order taken. Each event's key is hashed in
the cycle it is taken.

- A command looks up the flow table, a fakeram7_64x256 whose word holds two
  128-bit ways at set ``h16[5:0]``. A way is ``{valid[118], flow[117:112],
  key[111:0]}`` with the other bits zero, way 0 in word bits [127:0] and way 1
  in [255:128]. A way hits when it is valid and its key equals the event's. If
  both ways hit, way 0 is used.
- A command of class read or write that hits is dispatched with histogram
  index ``{flow, cls}`` (cls 0 read, 1 write). A command of class other that
  hits is dispatched as uncounted with index ``{flow, 1'b0}``. A command that
  misses is counted in ``CMD_MISS`` and dropped.
- A completion is screened against a 64-entry register copy of the installed
  keys, ``screen[flow] = {valid, h16}``. A completion whose h16 matches no valid
  entry is counted in ``CPL_MISS`` and dropped. Otherwise it carries the
  matching entry's flow number to its lane. The seed search keeps the 64 h16
  values distinct, so at most one entry matches.
- Every event is sent to the lane that owns SRAM ``idx[2:0]``, which is lane
  ``idx[2:0] mod LANES``. Up to one command and one completion go into the
  lane FIFOs each cycle.

A lane raises ``lane_stop`` (registered) when its FIFO has fewer than 10 free
entries. While any ``lane_stop`` is high, the front end takes nothing from its
skids. The skids then fill and the ready outputs fall. The events taken in the
four cycles before the stop takes effect, at most 8, still fit, because the
FIFO had at least 8 free entries when the stop was raised.

Context lanes and the outstanding table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2,048-entry outstanding-command table is eight fakeram_256x64. Lane l owns
the SRAMs whose number s has s mod ``LANES`` = l. An entry is 64 bits:

========= ===========================================================
bits      content
========= ===========================================================
[6:0]     histogram index ``{flow, cls}``
[46:7]    start time, ``arrival[39:0]`` of the command
[62:47]   check bits ``chk``
[63]      uncounted (command of class other)
========= ===========================================================

The valid bit of each entry is a flip-flop beside the table, so every event
costs one SRAM access.

- A command writes its entry and sets the valid bit. Writing over a valid
  entry, uncounted ones included, counts ``OVERWRITE``.
- A completion reads its entry. It matches when the valid bit is set, the
  check bits are equal and the entry's flow equals the flow from the screen.
  A match clears the valid bit. An uncounted entry then ends there. Otherwise
  the latency ``L = (arrival[39:0] - start) mod 2^40`` (ns, about 18 minutes)
  goes to the bin rule, and the update ``{histogram index, bin}`` is sent to
  bank ``bin >> 1``.
- A completion that does not match counts ``ORPHAN`` and is dropped. The entry
  stays as it is.

Bin rule: bin 0 holds L < 2, bin k holds 2^k <= L < 2^(k+1) for k = 1 to 30,
and bin 31 holds every L >= 2^31.

Each lane has one FIFO of 16 entries that holds both kinds of event. It takes
two writes and gives up to two reads a cycle. The second head goes in the same
cycle as the first only if it uses a different SRAM, so the events of one
index are executed in the order taken. A completion waiting for a bank credit
stalls its lane, and the events behind it wait too. A command still in flight
in the lane is forwarded to a later completion of the same index.

Crossbar and banks
~~~~~~~~~~~~~~~~~~

The crossbar is registered at both ends. Each lane's output register feeds a
four-entry FIFO per (lane, bank) at the bank end. Credits return through a
register, so no grant reaches a lane in the cycle it is made. Each bank has a
round-robin arbiter over the lanes, and a sweep operation takes priority at
its bank.

Bank b (0 to 15) is a fakeregfile_128x64 with its own read-modify-write unit.
Word ``{flow, cls}`` holds bin 2b in bits [31:0] and bin 2b + 1 in bits
[63:32]. The unit takes one operation every cycle, repeated updates of the
same counter included, by forwarding the newest in-flight value of the word.
Counters saturate at 2^32 - 1. The operations are increment, sweep
read-and-clear of a whole word and the initialization clear.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Without contention a completion's new count is loaded into the bank's write-data flop at edge 13 after its
acceptance, and the bank macro writes it at edge 14. The stages are:

===== ========================================= =========================================
edge  command                                   completion
===== ========================================= =========================================
0     skid register                             skid register
1     order and hashes                          order and hashes
2     flow-table wrapper input flop             screen compare
3     flow-table macro read                     held to stay in order
4     way compare, dispatch register            dispatch register
5     into the lane FIFO                        into the lane FIFO
6     table wrapper input flop                  table wrapper input flop
7     table macro write                         table macro read
8                                               check and latency
9                                               bin, lane output register
10                                              crossbar FIFO
11                                              bank wrapper read-address flop
12                                              bank macro read
13                                              increment into the write-data flop
14                                              bank macro write
===== ========================================= =========================================

A unit may not add a stage to this path. The testbench measures the latency
from the export records alone, as described under *Observing a completion
through a sweep*.

Sweep port
~~~~~~~~~~

A sweep beat reads and clears word ``swp_word`` of the four banks of group
``swp_group`` (banks 4g to 4g + 3) and returns 256 bits. Counter j of the
response, ``swp_rdata[32j+31:32j]``, is bin 8g + j of that word.

Let s be the edge at which the sweep port's request register samples
``swp_valid``. The bank's read-address flop loads at s + 1 and the macro reads
at s + 2. ``swp_rvalid`` and ``swp_rdata`` are loaded into the output register
at s + 3 and sampled by the top at s + 4 (``SWP_LAT`` = 4), with
``swp_rvalid`` high for that one cycle.
The updates that a beat includes are set out in *Patna-LHE ports and
registers*, section *Requests that meet*.

The top sends one beat every 8 cycles with the groups interleaved, so a bank
gives up one cycle in 32 to the sweep.

Configuration port
~~~~~~~~~~~~~~~~~~

The top reaches the partition's registers through a request and acknowledge
bus. One request is outstanding at a time, and it is answered 1 to 8 cycles
later. The register map is in *Patna-LHE ports and registers*, section
*Partition configuration space*.

Software fills the flow table one way at a time. It writes ``SEED`` first,
then for each way stages the key in ``KEY0`` to ``KEY3`` and writes
``FT_WRITE`` with set, way, flow and valid. Software keeps one way per key and
one key per flow.

Initialization walk
~~~~~~~~~~~~~~~~~~~

When ``rst_n`` rises, and when ``bist_active`` falls, the partition walks
addresses 0 to 255 in 256 cycles. The walk clears every valid bit of the
outstanding table, every bank word, every flow-table word and every screen
entry. During the walk both ready outputs are low and configuration accesses
end with ``cfg_err``.

``SEED``, the staged key and the counters are reset by ``rst_n`` only. After
MBIST the flow table and the screen are therefore empty, and every completion
counts in ``CPL_MISS`` until software reloads the keys.

Sleep handshake
~~~~~~~~~~~~~~~

When ``pwr_sleep`` is 1, the partition drops both ready outputs and lets every
pipeline drain (skids, front end, lane FIFOs, crossbar and banks). It then
raises ``pwr_idle``. ``pwr_idle`` is low in reset, during MBIST and while the
walk runs. Otherwise, once risen, it stays high while ``pwr_sleep`` stays high,
except that a sweep beat sampled at edge s loads it low at edges s + 2 to
s + 4. For an edge e that samples ``pwr_sleep`` low, ``pwr_idle`` is loaded
low at e + 1, and the ready outputs may rise at e + 1. The top sends
configuration requests only while ``pwr_sleep`` and ``pwr_idle`` are both 0.
Sweep beats do not wait for the handshake, because the sweep port and banks
take them in any power state once the root gate is open.

MBIST collars
~~~~~~~~~~~~~

Every SRAM sits in a wrapper (``lhe_sram_sp``, ``lhe_sram_2p``) whose macro pins
are driven only from flops inside the wrapper. The BIST multiplexer is placed
ahead of those flops, and the read data is compared in the wrapper. A
distributor pipelines the top's ``bist_*`` operations by two registers to all
25 collars of the partition and ORs their sticky failure flags into
``bist_fail``.

The distributor also reads single collar flags back to the top. A bus cycle
with ``bist_valid`` 1 and ``bist_active`` 0 is a read-out request for flag
``bist_addr``. The march never issues it, and every collar ignores
``bist_valid`` while ``bist_active`` is 0. For a request sampled at the
partition's inputs at edge e, ``bist_fail`` holds that flag in bit 0, with
bits 2:1 at 0, for the cycle after edge e + 2. The three ORed groups are
loaded again at edge e + 3 of the last request. Flag k is macro k of the
partition:

===== =====================================================
k     macro
===== =====================================================
0     the flow table
1-8   table SRAMs 0 to 7 (table SRAM t is flag t + 1)
9-24  banks 0 to 15 (bank b is flag b + 9)
===== =====================================================

An index above 24 returns 0. Outside read-out cycles ``bist_fail`` carries the
three ORed groups as before. The selector takes about 30 cells and no flop, and
the partition keeps its ports and pins.

The march data of word a is the background XOR ``bist_invert``. The solid
background is all zeros. The checkerboard has bit j of word a equal to
``(a ^ j) & 1``. A collar with fewer than 256 words ignores the addresses above
its depth. The flags are cleared when ``bist_active`` rises, and ``bist_fail``
is loaded with the cleared flags at edge e + 3 for the edge e that samples
``bist_active`` high.

While ``bist_active`` is 1 the collars own every macro. How MBIST meets traffic
and configuration is set out in *Patna-LHE ports and registers*, section
*Requests that meet*.

Flow-table seed search
~~~~~~~~~~~~~~~~~~~~~~

Software, and the reference model, choose the seed before filling the table.
It tries seeds ``s_i = (0x9E3779B9 * (i + 1)) mod 2^32`` for i = 0, 1, 2 and
so on, so the first seed tried is the reset value. A seed is taken when all
three of these hold:

- every set holds at most two of the keys to be installed,
- the keys' h16 values are all distinct,
- the 16 masks ``rotl32(seed, 2*i)`` (i = 0 to 15) have rank 16 over GF(2).

About one seed in four fails the rank test, the reset value 0x9E3779B9 among
them (its masks have rank 15). With rank 15, h16 takes only 2^15 values, so
twice the expected number of unmonitored completions pass the screen.

- Before the search, software compares the keys' fold32 values. A key whose
  fold32 equals that of a key already chosen cannot be separated by any seed,
  so it is refused.
- With 64 random keys only about one seed in 2,000 passes, because a two-way
  table with as many keys as sets rarely leaves every set at two or fewer.
  Keys that differ only in a few fields pass far more often.
- Software gives up after 65,536 seeds and installs fewer keys. With 64 random
  keys the chance of reaching that limit is below 10^-10.

Top
---

The top holds the clock and reset control, the AXI4-Lite registers, the
sweep, the packer with its two export buffers, the MBIST controller and the
TAP.

- ``lhe_clock_ctrl`` holds the divider gate for ``axil_clk`` and one root gate
  per partition, placed at that partition's clock pin, with the sleep and wake
  logic.
- ``lhe_reset_ctrl`` synchronizes ``rst_core_n`` and ``rst_axil_n`` with two
  flops each, drives a registered reset into each partition and drives
  ``axil_rst_n_out``.
- ``lhe_axil`` is the AXI4-Lite slave on ``axil_clk``. The registers that the
  partitions and the sweep use are in the core domain.
- ``lhe_sweep`` holds the interval counter and issues the sweep beats.
- ``lhe_packer`` compacts the non-zero counters into records and sends them on
  the export port.
- Two fakeram7_256x256 export buffers hold one partition's counters.
- ``lhe_mbist`` runs March C- on all 102 macros.
- ``lhe_tap`` is the IEEE 1149.1 TAP.
- One ``lhe_top_link`` per partition holds the top's registers at that
  partition's sweep, configuration and MBIST ports. Together with the
  partition's own registers they make every such path registered at both
  levels. ``pwr_sleep``, ``pwr_idle`` and the partition reset have their
  per-partition registers in the clock and reset control.

Root gates and wake
~~~~~~~~~~~~~~~~~~~

A partition's root gate is open while any of these holds: the partition is
awake, ``test_mode`` is 1, ``bist_active`` is 1, or the partition's reset is
active. The wake causes of partition p are:

- ``evN_cmd_valid`` or ``evN_cpl_valid`` of link N = p high at the top's port,
  sampled by wake flops in the south strip,
- a sweep of p due or running,
- a configuration request to p waiting or in flight,
- ``CTRL.awake[p]`` set by software.

After ``IDLE_TIME`` cycles without any wake cause, the top raises
``pwr_sleep[p]``, waits for ``pwr_idle[p]`` and closes the gate. A wake cause
at any point opens the gate and clears ``pwr_sleep[p]``. The top waits for
``pwr_idle[p]`` to fall before it sends a configuration request; a sweep's
beats follow its lead cycles whatever the handshake. When an event is held
valid at a port of a sleeping partition, the ready output rises within 16
cycles of valid rising. ``STATUS.asleep[p]`` is 1 while the gate is closed.

Sweep schedule
~~~~~~~~~~~~~~

A tick starts one sweep of each partition. Ticks come every ``INTERVAL``
cycles while ``CTRL.sweep_enable`` is 1, counted from the previous tick or from
the edge at which the write that set the enable takes effect, and a write of 1
to ``CTRL.sweep_now`` makes a tick at once. Values of ``INTERVAL`` below
4 x ``SLOT`` act as 4 x ``SLOT``, and the register reads back the value
written. A sweep sequence runs from its tick until the last response of
partition 3 is in the buffers, while ``STATUS.sweep_busy`` is 1. A tick that
falls due while a sequence is running waits for it to end. All ticks that wait
that way start one sequence, and ``INTERVALS`` counts the ticks that start a
sequence, so merged ticks count once. A periodic tick and a ``sweep_now``
write in the same cycle are one tick. Clearing the enable lets a running
sequence finish, and a tick that is waiting then still starts its sequence.

Partition p's sweep is scheduled at tick + p x ``SLOT``. It starts at that
time, or later if one of these holds:

- The packer has not finished the previous partition. The sweep starts when it
  has, and ``LATE_SWEEPS`` counts one. The packer has finished a partition
  when its last beat has been taken. With records to send, that is after it
  has read all 512 buffer words, about 1,030 cycles after the last response at
  full ``exp_tready`` however few records it sends; with none, it is once the
  header beat is taken.
- The partition is asleep. This does not delay the sweep. Its wake request
  opens the root gate during the lead cycles before the first beat, and it
  does not count as late.
- The partition is initializing or MBIST is running. The sweep starts after
  the walk ends and does not count as late.

A sweep starts when the top's sweep sequencer takes partition p. After 4
lead cycles it issues beat n = 0 to 511 at edge S + 8n, where S is the edge at
which beat 0 is loaded into the ``swp_valid`` register that the top keeps for
partition p, and the partition samples beat n at S + 8n + 1. Beat n reads
group ``n[1:0]`` and word ``n[8:2]``, so one sweep takes 4,096 cycles plus the
lead. The beat's response goes to buffer ``n[1]`` at address
``{n[8:2], n[0]}``. Buffer 0 thus holds bins 0 to 15 and buffer 1 bins 16 to
31.

``STATUS.packer_busy`` is 1 from the start of a partition's sweep until the
packer has finished that partition.

The reset value of ``SLOT`` is 8,192 and its minimum is 4,096. Partition
p + 1 cannot start before the packer has finished partition p, which takes,
at full ``exp_tready``:

- 4,096 cycles for the 512 beats plus the lead of the sweep,
- about 1,030 cycles for the packer to send the header and up to 1,024 record
  beats after the last response,

or about 5,130 cycles in all. The reset value leaves margin for this, so at
the reset value no sweep is late unless the export port stalls. At the
minimum of 4,096 every partition after the first is late.

Export records
~~~~~~~~~~~~~~

After partition p's sweep the packer sends a header beat, then the partition's
non-zero counters in the order of buffer word (n = 0 to 511) and bin, which is
the order of histogram word ``{flow, cls}`` and then bin. Four 64-bit records
fill each beat, the first in ``exp_tdata[63:0]``, the next in [127:64] and so
on. Unused record slots of the last beat are zero. ``exp_tlast`` marks the last
beat of the partition, which is the header itself when no counter is
non-zero. The partitions of one tick follow in order 0 to 3.

The export port follows AXI4-Stream. Once ``exp_tvalid`` is high, the beat is
held until ``exp_tready`` is high. The first beat after reset, and the first
beat after a beat with ``exp_tlast``, is a header.

============ ================ ===========================================================
beat         bits             content
============ ================ ===========================================================
header       [63:0]           cycle count of edge S - 5
header       [95:64]          interval number, the value of ``INTERVALS`` after the tick
                              that started the sequence (the first is interval 1)
header       [97:96]          partition p
header       [255:98]         zero
record slot  [31:0]           count
record slot  [36:32]          bin
record slot  [37]             cls
record slot  [43:38]          flow
record slot  [45:44]          partition
record slot  [62:46]          zero
record slot  [63]             1
============ ================ ===========================================================

The cycle counter is 64 bits and counts ``core_clk`` edges. The count of an
edge is the value loaded into the counter at that edge. Edge R + ``T_RESET``
after a release of ``rst_core_n`` (*Resets*) has count 0, and edge
R + ``T_RESET`` + k has count k. The header's count is that of the edge 5
cycles before S, whether the sweep was late or not.

The record counts are those since the previous sweep of the same word, so a
software total over the intervals is exact.

Observing a completion through a sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion of histogram word w (``{flow, cls}``) that falls into bin b is
read by beat ``n = 4w + (b >> 3)``. Let a be the edge at which the completion
is accepted, which is the same edge at the partition's port and at the top's
``evN_cpl`` port. Without contention its increment is in the bank's
write-data flop at a + 13. By the rule in *Patna-LHE ports and registers*,
section *Requests that meet*, it is therefore included in a beat that the
partition samples at edge s >= a + 11, and in no earlier one.

The testbench measures ``completion_latency_cycles`` from the export records
alone. It places completions at several distances d = s - a before their
beat, finds the smallest d whose count is in this sweep, and reports
d + 2. That is the number of cycles from acceptance to the edge at which the
new count is loaded for the counter write, 13 without contention (edge 13 of
the pipeline table). The limit is 13, so the figure has no margin. Near that boundary no other sweep
operation is at the completion's bank, so the measurement sees no contention
from the sweep itself.

The testbench finds s from a ``sweep_now`` write. Let W be the
``axil_clk_out`` rising edge at which the write's AW and W handshakes take
place (the slave takes both at one edge). The tick register loads at W + 4.
With every partition idle in the sweep and no late sweep, partition p's beat 0
is loaded at S = W + ``T_SWEEP`` + p x ``SLOT``, and the partition samples
beat n at W + ``T_SWEEP`` + 1 + p x ``SLOT`` + 8n.

========== ======= ===========================================================
offset     value   edges
========== ======= ===========================================================
T_SWEEP    10      from W to S of partition 0 (tick at W + 4, 6 more to beat 0)
T_RESET    9       from R to the edge at which the core domain's reset rises
========== ======= ===========================================================

R is the first edge that samples ``rst_core_n`` high (*Resets*).

MBIST run
~~~~~~~~~

MBIST starts only when the TAP's ``MBIST_CTRL`` register is updated with bit 0
set, and the same register aborts it with bit 1. The controller runs March C-
on all 102 macros in parallel at ``core_clk``:

    {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0}

over addresses 0 to 255, first with the solid background and then with the
checkerboard. That is 10 operations a word and 5,120 operation cycles. A run
takes 5,164 ``core_clk`` cycles, against a limit of 40,000:

============ ====== ===================================================================
phase        cycles content
============ ====== ===================================================================
lead         4      the root gate of a sleeping partition opens before the first operation
march        5,120  one operation a cycle on every macro
drain        9      the top's registers on the bus and on the flags at each partition, the
                    two distribution registers, the collars' read and compare stages and
                    the failure flags
read-out     31     25 read-out requests, one a cycle, and the 6 cycles of the last return
============ ====== ===================================================================

- ``bist_active`` rises when the start reaches the controller, forces every
  root gate open and clears the collar flags. It falls at the end of the drain.
- During the march and the drain each partition's ``bist_fail`` is ORed into
  one status flag per partition. The two export buffers have their own collars
  and status flags.
- The read-out then copies every collar flag into the per-macro fail register
  (below). ``running`` stays 1 and ``done`` 0 until its last write.
- At the end ``done`` is set, ``running`` falls, and ``MBIST_CYCLES`` holds the
  run's cycles (5,164). The read-out adds 31 cycles before ``done`` against
  release 1.0. The count and the status flags settle at least one cycle before
  ``done`` rises. They reach ``tck`` through per-bit synchronizers, so software
  reads them once ``done`` = 1.
- An abort stops issuing operations at once: the operation of the edge that
  takes the abort is not issued. The run still passes its drain, so that every
  compare already issued reaches the collars and the status flags, and then its
  read-out. ``running`` falls 41 cycles after the edge that takes the abort (9
  drain, 31 read-out and 1 closing cycle), ``done`` stays 0, and
  ``MBIST_CYCLES`` holds the cycles up to the abort, the edge that takes it
  not counted, as in release 1.0. ``running`` = 0 then shows that the
  per-macro flags are valid, as ``done`` = 1 does after a complete run.
- A run ends at the edge after the read-out's last write (the closing cycle),
  at which ``running`` falls and ``done`` rises. A start taken at that edge is
  still ignored, and one in the next cycle starts a run.
- An abort is taken in the lead and the march only. In the drain and the
  read-out it has no effect, so a run whose march has ended sets ``done``.
- A start while a run is in progress, read-out included, is ignored. A start
  and an abort in one update are an abort, which leaves an idle controller
  idle.
- When ``bist_active`` falls, every partition runs its walk, and software
  reloads the flow tables. The walk keeps the root gates open for 264 cycles,
  past the read-out. The export buffers need no clearing, since every sweep
  writes all 512 words before the packer reads them.

The testbench reports ``mbist_cycles`` from ``MBIST_CYCLES``.

Per-macro fail register
~~~~~~~~~~~~~~~~~~~~~~~

The status flags name a partition or an export buffer. To name the failing
macro, the TAP register ``MBIST_FAILS`` holds one bit for each of the 102
macros. Bit 25p + k is flag k of partition p, and bits 100 and 101 are export
buffers 0 and 1 (*Patna-LHE ports and registers*, section *TAP
instructions*).

The flags are read out over the MBIST bus and the partitions' ``bist_fail``
outputs, so the partitions keep their ports, pins and timing views. New
partition pins beside the MBIST pins would also have served, but they would
change the hardened partition's abstract and the top's routing to 100 more
pins, and the bus is idle after the drain while the collar flags hold still.

- After the drain the controller issues read-out requests with ``bist_addr``
  0 to 24, one a cycle, to all four partitions at once.
- Flag k of every partition returns at the controller 6 cycles after its
  request: the controller's bus register, the link register, two distribution
  registers, the partition's ``bist_fail`` register and the link's fail
  register.
- The controller shifts each partition's returns into a 25-bit field from the
  top, so that bit k holds flag k after the 25th return. At that last write it
  also copies the export buffers' collar flags and sets ``fails valid``.
- ``fails valid`` is cleared by a start and by the core reset. The 102 data
  flops have no reset and change only during a read-out.

The register is in the core domain and does not get a synchronizer for each
bit. ``fails valid`` reaches ``tck`` through a two-flop synchronizer.
Capture-DR of ``MBIST_FAILS`` loads the 102 bits only while the
synchronized flag is 1, and zeros otherwise. Data and flag change in the same
core cycle when a read-out ends. The data next changes in the read-out of the
next run, which a start must precede. That read-out writes its first bit 5,140
cycles after the edge that takes the start, or 16 cycles after the edge that
takes an abort, and an abort follows the start by a whole DR scan (5 TCK
cycles at least). The synchronized flag
therefore falls well before the data can change, and every capture loads
either all the bits of one read-out or zeros.
The data paths into the capture flops are bounded by one core period, as
those of ``MBIST_STATUS``.

A capture returns the following.

=========================================================== ==========================================
when                                                        ``MBIST_FAILS`` returns
=========================================================== ==========================================
no run has ended since the core reset                       0
from a start until the read-out's last write reaches tck    0
after a run that ended with ``done``                        its collar flags
after an aborted run                                        the flags found up to the abort and its
                                                            drain
in the 3 TCK cycles after the last write                    0 or the run's flags
after ``rst_core_n``                                        0, from 3 TCK cycles after the core domain
                                                            enters reset
after ``trst_n``                                            as before it, since a capture of
                                                            ``MBIST_FAILS`` needs 12 TCK cycles at least
with partitions asleep                                      as above; the register is in the top
=========================================================== ==========================================

At the end of every run, aborted or not, the OR of a partition's 25 bits equals
its status flag, and each buffer's bit equals its status flag. A read during a
run therefore returns a subset of the run's final flags (the empty one).

Cost: the partition adds about 40 cells and no flop. The top adds about 650
cells before buffering: 104 core flops (the 102 flags, ``fails valid`` and the
abort flag, all scan flops), 102 data flops and 2 synchronizer flops on
``tck`` (outside the chains, like the rest of the TAP), the flags' hold and
capture multiplexers and the controller's changed next-state logic. The TAP's
``tdo`` flop takes the new register's bit 0, so its cone is replaced as well.
Each of the 104 core flops joins the scan walk after the nearest chain flop of
its clock, and the walk is then cut again into the top's four chains, of 1,211
and 1,212 flops (1,185 and 1,186 in release 1.0). Only the cells at the moved
cuts change their scan neighbours.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instructions and data registers are listed in *Patna-LHE ports and
registers*, section *TAP instructions*. ``MBIST_FAILS`` has its own 102-bit shift
register, so the 1.0 data registers keep their cones, and only ``tdo`` takes a
new input. The instruction register and the
MBIST control register are updated on the falling edge of TCK.
Test-Logic-Reset, reached through ``trst_n`` or by five TCK cycles with TMS
high, loads IDCODE into the instruction register and clears the MBIST control
register. Neither starts, stops or aborts a test. The whole TAP, with its
``core_clk`` side (request synchronizer and pulse flops), sits outside the scan
chains, as do the first stages of the two reset synchronizers and the event
wake flops. Every data crossing between ``tck`` and ``core_clk`` goes through a
two-flop synchronizer, except ``MBIST_FAILS``, whose capture is qualified by
its synchronized ``fails valid`` flag as described above. The other exception
is the core reset, which clears the
TAP's start and abort toggles asynchronously so that a core reset is never
taken for a request; its wire is bounded by one core period in the
constraints. Every DR scan of the MBIST control register updates it, so a
read-back that shifts its own captured value in starts another run: shift in
zeros to read it. A start sent within about 12 core cycles of the core reset's
release is lost, since the request path is still held in reset. The boundary
register belongs to the chip's pad ring, so EXTEST and SAMPLE are not part of
this block.

Clocks and modes
----------------

================ ============================================ =========== ==================================
clock            source                                       period      domain
================ ============================================ =========== ==================================
``core_clk``     port ``core_clk``                            714 ps      partitions, sweep, packer, MBIST,
                                                                          clock and reset control
``axil_clk``     divider gate output, edges {1 2 5} of        1.428 ns    AXI4-Lite slave
                 ``core_clk``
``axil_clk_out`` generated on the port ``axil_clk_out``       1.428 ns    reference of the AXI4-Lite ports
``tck``          port ``tck``                                 40 ns       TAP
================ ============================================ =========== ==================================

The divider is a toggle register that opens the gate on every other
``core_clk`` cycle. ``core_clk`` and ``axil_clk`` are timed together and need no
synchronizer. ``axil_clk_out`` clocks the AXI4-Lite master, so the master sees
the divider's phase whatever the reset history. ``tck`` is asynchronous to both,
and its crossings are bounded by ``set_max_delay``.

========== ============== ============================================================
mode       ``core_clk``   held
========== ============== ============================================================
func       714 ps         ``test_mode`` = 0, ``scan_en`` = 0
shift      10 ns          ``test_mode`` = 1, ``scan_en`` = 1, the divider passes every edge
capture    714 ps         ``test_mode`` = 1, ``scan_en`` = 0
mbist      714 ps         ``test_mode`` = 0, ``scan_en`` = 0, MBIST running
========== ============== ============================================================

In functional runs ``test_mode`` and ``scan_en`` are 0. Scan ports are declared
in the RTL with their outputs tied low, and every chain's input and output is
gated by ``scan_en``.

Resets
------

The resets are ``rst_core_n``, ``rst_axil_n`` and ``trst_n``, all asynchronous
inputs. All functional flops reset synchronously, the TAP aside. No port
accepts a transfer while the logic behind it is in reset.

rst_core_n
~~~~~~~~~~

``rst_core_n`` resets the whole engine, the AXI4-Lite slave included. It holds
the divider, so ``axil_clk_out`` stops and no AXI4-Lite transfer can take place.
The master must use ``axil_rst_n_out`` as its reset.

The AXI4-Lite ports keep one rule under either reset. The slave's ready and
valid outputs are low at every ``axil_clk_out`` rising edge from the second
edge after ``axil_rst_n_out`` falls until ``axil_rst_n_out`` rises, and the slave
completes no transfer at those edges.

On assertion, counted in ``core_clk`` cycles from the fall:

- The synchronized reset is active after at most 4 cycles, and ``exp_tvalid``
  is low after at most 6.
- The divider runs 8 more cycles after the synchronizer output falls, so
  ``axil_rst_n_out`` is clocked low and ``axil_clk_out`` gives at least one
  more rising edge after that, so a master with a synchronous reset takes it.
  The divider then stops, and the clock stays low until the release.
- Each partition's registered reset falls, its root gate opens, and its ready
  outputs are low at every edge from at most 10 cycles after the fall. Events
  accepted before that are discarded.

On release, let R be the first ``core_clk`` edge that samples ``rst_core_n``
high. The steps follow at fixed edges:

============ ==================================================================
edge         step
============ ==================================================================
R + 4        first ``axil_clk`` edge, then one every 2 cycles
R + 9        the top's core domain and the registered partition resets rise,
             and the cycle counter has count 0 (``T_RESET``)
R + 10       each partition's own reset register rises, and the walk starts
R + 14       the AXI4-Lite slave leaves reset
R + 16       ``axil_rst_n_out`` rises, so a master's first valid can be
             sampled at the ``axil_clk_out`` edge R + 18 at the earliest, and
             its first handshake is at R + 20 at the earliest
R + 266      the walk ends and the event ready outputs rise; the first event
             can be accepted at R + 267
R + 273      ``STATUS.init`` clears
============ ==================================================================

The core domain thus leaves reset after three ``axil_clk`` edges with the
divider running, and ``axil_rst_n_out`` rises one ``axil_clk`` cycle after the
slave.

The minimum low time of ``rst_core_n`` is 16 ``core_clk`` cycles (11.4 ns). It is
the sum of the chain that the reset passes through:

- 3 cycles for the asynchronous edge to reach the first synchronizer flop and
  pass the two flops,
- 8 cycles of the divider hold, in which the AXI4-Lite domain and
  ``axil_rst_n_out`` are clocked low,
- 2 cycles for the divider's toggle register and gate latch to stop
  ``axil_clk``,
- 3 cycles for the asynchronous edge at the release to pass the synchronizer.

The chain itself needs less. Once the first synchronizer flop has sampled the
reset low at 8 edges the divider hold is empty, every other reset register has
been cleared, and the release follows the table above exactly, so 10 cycles
would do. The sum leaves margin over that, and with it ``axil_clk`` has stopped
before the release reaches the divider. The testbench applies the minimum at
exactly this length, from a random state and in each cycle of an AXI4-Lite
transfer.

After ``rst_core_n`` every register has its reset value and the flow tables are
empty. The cycle counter and ``INTERVALS`` start from 0.

rst_axil_n
~~~~~~~~~~

``rst_axil_n`` alone resets only the AXI4-Lite domain, while the divider runs.
Every register keeps its value, because the registers live in the core
domain. The partitions, the sweep and the export run on.

- ``axil_rst_n_out`` falls within 4 ``axil_clk`` cycles of the fall, and the
  rule on the slave's outputs above applies.
- A transaction in progress is abandoned and no response is sent for it. A
  write whose data had been accepted may or may not have taken effect. A
  partition access already sent to the partition completes there and its
  answer is discarded, so a read of a clear-on-read counter in flight loses
  the value it cleared.
- On release the slave leaves reset first. ``axil_rst_n_out`` rises at least
  one ``axil_clk`` cycle later and within 16 ``axil_clk`` cycles of the rise.

The minimum low time of ``rst_axil_n`` is 4 ``axil_clk`` cycles (8 ``core_clk``
cycles, 5.7 ns). Its synchronizer runs on ``core_clk``:

- 3 cycles for the asynchronous edge to reach the first synchronizer flop and
  pass the two flops,
- 4 cycles of the release pipeline, which holds the slave's reset and
  ``axil_rst_n_out`` low for at least two ``axil_clk`` edges,
- 1 cycle for the asynchronous edge at the release.

A single low sample of the synchronizer clears the release pipeline, so the
chain itself needs only that sample, and the sum is the margin we keep.

Both together
~~~~~~~~~~~~~

When the two resets overlap, the AXI4-Lite domain and ``axil_rst_n_out`` are
released at the later of the two release points above, and the order of the
steps is kept. The core domain follows ``rst_core_n`` alone.

trst_n
~~~~~~

``trst_n`` is asynchronous and acts with ``tck`` stopped. It clears the TAP
controller to Test-Logic-Reset, the instruction register to IDCODE and the
MBIST control register. Its minimum low time is 20 ns, half a TCK period, which
is far above the minimum pulse width of the clearing flops and the spread of
their reset net. It rises no later than 16 ns after a rising edge of ``tck``, as
the other TAP inputs do, or while ``tck`` is stopped. It does not touch the core
domain, so a running MBIST goes on.

Floorplan
---------

The top is 4:1. The four partitions sit in a row along the south edge, each
over its link's event pins, with 10 um channels between them. Under them a strip
of top rows, 15 um tall so that its rows get taps, holds the event port
buffers, hold buffers and wake flops. The spine runs along the north edge and
holds both export buffers at its centre with the packer between them, and the
sweep, AXI4-Lite, TAP, MBIST and clock control around them. The 5 um gap
between each buffer and the partitions holds no cells, so that the sweep buses
of the outer partitions pass under the buffers to the packer. Left to the
placer, the link registers of partitions 2 and 3 filled that gap and the
buffer's lower corners, and their wires ran short of horizontal tracks there.

Partition size
~~~~~~~~~~~~~~

We define utilization as placed standard-cell, tap and macro area over core area,
with a target of 63%. The plan sized the core from 72,000 cells. It is now
sized from the routed partition at ``LANES`` = 2: the first core, sized from the
synthesized area with the scan flops added, came to 68% once clock tree, repair
and hold buffers were in, so the core was grown by that ratio.

==================================== ===========
item                                 area (um2)
==================================== ===========
1 x fakeram7_64x256                  1,556
8 x fakeram_256x64                   5,618
16 x fakeregfile_128x64              4,494
macros                               11,668
standard cells and taps, routed      13,175
placed area                          24,843
core, 256.176 x 150.12 um            38,457
==================================== ===========

The top die is W = 4 Wp + 3c + 2e wide and H = Hp + 15 + 94 + 2e tall, with
partition die width Wp and height Hp, channel c = 10 um and edge margin
e = 3 um. The strip under the partitions is 15 um tall and the spine 94 um
(the export buffer's 84 um and a 5 um halo on each side). A 4:1 die needs
W = 4H, which gives Wp - Hp = 106 um. The partition's edge margin of 0.54 um
is the same on all sides, so the core also has a width 106 um above its
height. With the core area above and whole rows and sites, that gives a core
of 556 rows of 0.27 um (150.12 um) and 4,744 sites of 0.054 um (256.176 um).

======================== ======================= ================ =====================
level                    die (um)                core (um)        ``die_area_um2``
======================== ======================= ================ =====================
partition                257.256 x 151.2         256.176 x 150.12 38,897
top                      1,065.024 x 266.2       1,059.0 x 259.7  283,509
======================== ======================= ================ =====================

The partition die is the core plus 2 x 0.54 um each way. The top is
4 x 257.256 + 3 x 10 + 2 x 3 = 1,065.0 um wide and 151.2 + 15 + 94 + 6 =
266.2 um tall, which is 4:1 within 0.1%; the core snaps to the site grid, so
the channels come to 9.99 um.

At RTL freeze the outline was checked against the placed partition of the
frozen RTL. Its cells, taps and macros cover 24,038 um2 after placement, which
at 63% asks for a core of 38,156 um2. With the width 106 um above the height
and whole rows and sites, that is 554 rows by 4,733 sites (149.58 x
255.582 um, 38,229 um2). The core in use is two rows and eleven sites larger
(38,457 um2, 62.5% placed), which is within the rounding of one row pair, so
the outline above stands. Clock tree, repair and hold buffers bring the routed
partition to 64.6%.

Inside a partition
~~~~~~~~~~~~~~~~~~

- The event pins are on the south edge in bit order. The front end and the
  flow table sit at the south centre.
- The outstanding-table SRAMs form two 2 x 2 blocks below the bank row, at the
  west and east edges. Each block is two facing pairs that share a pin channel,
  about 44 x 84 um, and the lanes sit between the blocks. A single column of
  four would be 168 um tall, more than the partition.
- The 16 banks form one row along the north edge in eight facing pairs. Each
  pair's pins face a shared channel, with its two read-modify-write units in
  and just below that channel. Eight pairs of 2 x 8.36 um plus a 12 um channel
  take 230 um of the 249 um width.
- The sweep, configuration, BIST, power, clock and scan pins are on the north
  edge.
- fakeram pins need about 50 ps of hold buffering, so each pin side keeps a
  channel for it.

At the top the event pins sit on the south edge under their partition. Export
is at the centre of the north edge, AXI4-Lite to its west, TAP and test to its
east, and each partition's scan pins above that partition.

Power
~~~~~

Bumps sit on a 50 um checkerboard over the whole block, VDD and VSS
alternating, with the array centred on the die. We take a bump pad of 16 um,
which feeds every M9 strap of its net under it. M9 (vertical) and M8
(horizontal) form the bump mesh, 2 um straps with a VDD and a VSS strap every
6.25 um, so that every bump is centred on a strap of its net. The top's M7
straps, a pair every 2.7 um, cross the whole die and land on the partitions'
M6 straps, which are their supply pins. Nearly all of the block's current
(1.05 W of 1.08 W at the sign-off power) comes out of the partitions, so the
top's grid is sized for it. Partitions route signals on M1 to M6 and the top
on M1 to M7.

Inside a partition the M1 and M2 rails are fed by M5 straps every 2.7 um, which
join the M6 straps every 5.4 um. The SRAMs' M4 supply pins are crossed by M5
straps every 1.08 um. A row that ends beside a macro gets a VDD and a VSS
strap of its own just inside its end, each net placed on its own, so that a
macro grid's strap of one net inside the row end leaves room for the other.
The core straps reach the first rail above and below a macro. With M5 every 5.4 um and no straps over the
SRAMs, the drop at peak was 1.35%, mostly at the banks.

Peak power is the higher of full traffic and MBIST on every macro, counting
2.5 mW per macro. Static drop scales with current, so 3% at 1.25 times peak is
2.4% at peak. We give 0.5% to each partition and 1.9% to the top, since the
drops of the two levels add.

Clocking
--------

``core_clk`` enters at the north centre, and a balanced trunk feeds the four
root gates, each placed at its partition's clock pin. The divider gate sits in
the spine, and ``axil_clk_out`` is forwarded from its output. Test mode, MBIST
and any reset force every root gate open.

Each level counts its port budgets from its own mean clock arrival. On a
registered path between levels each side gets 45% of the period, 321 ps, which
leaves 71 ps for clock skew between the levels. The top's tree balances each
partition's internal registers to the top's registers, using the insertion
delay in the partition's timing view, so the root gate and trunk are charged
to neither side.

That balance holds at SS. At FF the partitions' registers are clocked about
70 ps after the top's mean arrival (29 ps at SS), so an input from a top port
must reach a partition later at FF than the partition's own budget assumes.
The valid inputs ``ev_cmd_valid`` and ``ev_cpl_valid`` are timed inside the
partition with a minimum input delay of -30 ps. They reach both the skid
buffers' load enables, whose paths take nearly the whole budget, and the
accept registers close to the pin, so the hold delay is added on the short
paths inside the partition, where it costs the long paths nothing.

============== ======================================================
port group     budget
============== ======================================================
events         285 ps at the top, and the partition adds the top's port
               buffer and wire to it
export         390 ps
AXI4-Lite      714 ps against ``axil_clk_out``
TAP            16 ns against ``tck``
scan           4 ns, and every port in shift mode
between levels 45% of the period on each side
============== ======================================================

Ports are driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. Setup uncertainty
is 21 ps and hold 8 ps, with 5% OCV, at SS and FF in every mode.

Figures from the testbench
--------------------------

============================= =========== ===================================================
figure                        limit       measured on
============================= =========== ===================================================
``link_events_per_kcycle``    1,700 min   accepted events per 1,000 cycles on the slowest
                                          link, full offered load, spread tags
``completion_latency_cycles`` 13 max      smallest d + 2 at the sweep boundary
``mbist_cycles``              39,999 max  ``MBIST_CYCLES`` after a run
============================= =========== ===================================================
