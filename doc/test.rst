Patna-LHE scan and MBIST
========================

The engine's logic is tested through 52 scan chains, twelve in each of the four
partitions and four in the top. They shift at 100 MHz (10 ns) and capture at
1.4 GHz, the functional period of 714 ps. The 102 SRAM macros are not in the
chains. The MBIST controller in the top tests all of them in parallel with
March C-, and it is started and read through the IEEE 1149.1 TAP. Ports are
listed in *Patna-LHE ports and registers*, section *Top ports*, and the modes
are defined in *Patna-LHE specification*, section *Clocks and modes*.

Scan
----

Pins
~~~~

The top's pins are held as follows in the two scan modes.

======================================== ================== ==================
pin                                      shift              capture
======================================== ================== ==================
``test_mode``                            1                  1
``scan_en``                              1                  0
``core_clk``                             10 ns period       714 ps pulses
``scan_in[51:0]``                        chain data         ignored
``scan_out[51:0]``                       chain data         0
``trst_n``, ``tck``                      0                  0
``rst_core_n``, ``rst_axil_n``           constant           constant
``evN_cmd_valid``, ``evN_cpl_valid``     constant           constant
======================================== ================== ==================

The non-scan flops follow their own inputs, so the last three rows are
held. A low ``trst_n`` keeps the TAP in Test-Logic-Reset with ``tdo`` at 0.
In functional operation and in MBIST, ``test_mode`` and ``scan_en`` are 0.

In shift every scan port has 4 ns against ``core_clk``. The tester changes
``scan_in`` at most 4 ns after a rising edge and strobes ``scan_out`` in the
last 4 ns before the next rising edge.

Clock gates in test mode
~~~~~~~~~~~~~~~~~~~~~~~~

Every scan flop is clocked through one of five ICG cells in ``u_clock``, and
test mode overrides them through the cells' ``SE`` pin.

=============================== ============ ================= ========== ==============================
gate in ``u_clock``             clock of     ``SE``            shift      capture
=============================== ============ ================= ========== ==============================
``g_part[p].u_root_gate.u_icg`` partition p  ``test_mode``     every edge every edge
``u_div_gate.u_icg``            ``axil_clk`` ``test_mode`` and every edge edges with ``div_enable`` at 1
                                             ``scan_en``
=============================== ============ ================= ========== ==============================

With ``test_mode`` at 1 the root gates' own enable (the sleep handshake, the
reset and ``bist_active``) has no effect, so a sleeping partition shifts and
captures like the others. The divider is overridden only in shift. In capture
it runs as in functional operation: ``u_clock.div_enable`` toggles at every
``core_clk`` pulse while the reset control's ``div_run``
(``u_reset.run_pipe[7]``) is 1, and is cleared while it is 0. A capture pulse
reaches the 98 flops on ``axil_clk`` when ``div_enable`` is 1 ahead of it.
Both registers are scan flops, so the pattern decides which pulses pass.

Shift and capture
~~~~~~~~~~~~~~~~~

A pattern is applied in these steps.

1. With ``core_clk`` stopped low, hold the inputs as in the table above and
   set ``test_mode`` to 1.
2. Set ``scan_en`` to 1 at least 10 ns before the first shift edge. Each
   chain's input gate now passes ``scan_in``, and its output gate the tail
   latch.
3. Shift 1,349 cycles at 10 ns (100 MHz), with ``scan_in`` and ``scan_out``
   timed as above. The top's own chains are shorter, so their data is preceded
   by 163 or 164 filler bits.
4. Stop ``core_clk`` low and set ``scan_en`` to 0 at least 10 ns before the
   first capture edge. Every ``scan_out`` is then 0.
5. Apply the capture pulses of the pattern at 714 ps (1.4 GHz), with
   ``scan_en`` at 0 throughout, and stop ``core_clk`` low.
6. Set ``scan_en`` to 1 and unload the chains while the next pattern is
   loaded (step 3).

``test_mode`` and ``scan_en`` are held constant in the timing of every mode, so
their delay through the buffer trees to the scan flops and clock gates is not
timed. We therefore change ``test_mode`` only with ``core_clk`` stopped low,
and ``scan_en`` only between pulses, at least 10 ns before the next rising
edge.

Chains
~~~~~~

Every chain runs from ``scan_in`` to ``scan_out`` of one port number, at both
levels. Chain k of partition p is top port 12p + k and partition port k. The
top carries these 48 chains between its ports and the partition pins through
buffers only, so its chain 12p + k has the cells of chain k of ``u_partp``,
under ``u_partp/``. Its own four chains are on ports 48 to 51.

The cells of a chain follow placement and change with every layout, so they
are not listed here. Each chain's ports, length, output polarity, clocks,
lockup latches and first and last cell are given by the summary lines of the
chain listings that ``make handoff`` writes,
``build/lhe_partition/handoff/lhe_partition.chains`` and
``build/lhe_top/handoff/lhe_top.chains`` (see *Chain listing* below).

We give the lengths of release 1.0 (runs partition-12 and top-16), as the
listings in the current ``build/`` have them. Every chain of the partition holds
1,349 flops. The top's own chains hold 1,185 flops (chain 48) and 1,186 flops
(chains 49 to 51), a spread of one flop (0.08%, from the listing's last summary
line), inside the 2% allowed between the chains of a level. That is 64,752 scan
flops in the partitions and 4,743 in the top. A full load or unload takes 1,349
shift cycles for all 52 chains together (13.5 us), set by the partitions'
chains.

A bit that a chain's first flop takes at a rising edge is strobed at
``scan_out`` just before the rising edge N cycles later, N being the chain's
length, and is inverted where the chain's summary line says so. The tail latch
makes ``scan_out`` change after the falling edge and hold across the next
rising edge.

How the chains are built
~~~~~~~~~~~~~~~~~~~~~~~~

Scan is inserted after placement at each level.

- Every plain rising-edge flop is replaced by the scan flop of the same drive
  and threshold flavor, except the cells listed below.
- The scan flops are sorted by clock net and, within one clock, walked in
  columns of 20 um, upward and downward in turn, so that neighbours in a chain
  are neighbours on the die. The walk is cut into chains whose lengths differ
  by at most one.
- Each chain starts at an AND of its ``scan_in`` and ``scan_en`` beside the
  first flop. Each flop passes its inverted output to the next scan input, so
  the chain's polarity is the parity of its length. On every chain the
  inverters between flops are even in number.
- Where the walk changes clock within a chain, a lockup latch on the earlier
  flop's clock holds the bit for half a cycle. This happens once in the top
  (chain 48) and never in a partition, which has one clock.
- Each chain ends in a lockup latch on its last flop's clock, an AND with
  ``scan_en`` and a port buffer of its own. The tail latch is what lets a
  partition's chain cross into the top, and with ``scan_en`` low every
  ``scan_out`` is 0.

Chain listing
~~~~~~~~~~~~~

The chain order and the polarity of each flop follow placement, so patterns
are generated from the final netlists of the build that is taped out.
``make handoff`` traces the chains in them with ``scripts/scan_chains.py
--listing`` and writes ``build/lhe_partition/handoff/lhe_partition.chains`` and
``build/lhe_top/handoff/lhe_top.chains``. A listing begins with one summary
line for each chain (ports, length, polarity, clocks, lockup latches, first and
last cell) and then has one line for each flop and latch in shift order:

=========== ====================================================================
field       content
=========== ====================================================================
chain       the chain's port number
position    the flop's place from ``scan_in``, counted from 1; a lockup latch
            takes the position of the flop ahead of it
kind        ``flop`` or ``lockup``
instance    the netlist name, with ``/`` between the levels
cell        the library cell
clock       the gate or port that clocks it
load        ``true`` or ``inverted``: the bit the flop takes against ``scan_in``
unload      ``true`` or ``inverted``: the flop's value as it reaches ``scan_out``
=========== ====================================================================

A flop at position n of a chain of length L is at ``scan_out`` after L - n
shift pulses of an unload. The flush checks confirm the polarity of every
chain as a whole. The polarity of each flop is derived from the traced
netlist and has no simulation of its own, except for the 102 collar flags,
which are read in *Collar flag unload* below.

Outside the chains
~~~~~~~~~~~~~~~~~~

The partitions have no non-scan flop. In the top these cells stay out:

============================================== ===== =========================================================
cells                                          count reason
============================================== ===== =========================================================
TAP (``u_tap``) with its ``core_clk`` side     212   cleared asynchronously or clocked by ``tck``, and the
                                                     request synchronizer and pulse flops go with it
first stage of both reset synchronizers        2     takes the asynchronous reset input
event wake flops ``cmd_wake``, ``cpl_wake``    8     they sit alone in the south strip, and the hop there
                                                     and back failed setup by 277 ps in the functional mode
root gates and divider gate                    5     clock gates
SRAM macros                                    102   tested by MBIST
============================================== ===== =========================================================

The input flops of every SRAM wrapper are scan flops, so a capture pulse can
write a macro. The engine is reset after scan testing.

Flush checks
~~~~~~~~~~~~

Each flush traces the chains in the final netlist first, then shifts a
32-bit marker through every chain in the simulator at a 10 ns period. A chain
passes when the marker appears after its traced length with the polarity of
that length, every later bit follows, ``scan_out`` holds through the high phase,
and ``scan_out`` is 0 with ``scan_en`` low.

============================ ====================================================================
target                       content
============================ ====================================================================
``make scan-lhe_partition``  the 12 chains of the partition's final netlist
``make scan-lhe_top``        the 52 chains of the top's final netlist with the partitions'
``make scan-broken``         a partition copy whose chain 5 has its middle flop's scan input
                             left open must fail on chain 5 alone
``make scan-ungated``        a partition copy whose chain 3 output gate ignores ``scan_en`` must
                             fail the low-output check on chain 3 alone
============================ ====================================================================

MBIST
-----

The controller (``lhe_mbist``) runs on ``core_clk`` in the top. Its operation
bus reaches the two export buffers' collars directly and each partition's 25
collars through one register in the top and two in the partition. Each
collar compares what it reads and keeps a sticky flag.

Set-up
~~~~~~

- ``core_clk`` runs at 714 ps, and ``test_mode`` and ``scan_en`` are 0.
- ``rst_core_n`` is released and stays high. The TAP's request path is held by
  the core reset and arms three cycles after the core domain leaves reset at
  R + 9 (*Patna-LHE specification*, section *Resets*), so a start earlier than
  about R + 12 is lost. A core reset during a run ends it and clears the status.
- ``trst_n`` and ``rst_axil_n`` can be used during a run and do not stop it.
- Partitions need not be awake. ``bist_active`` opens every root gate, and the
  first operation comes four cycles after it.
- Events are refused from the start until the walk that follows the run, and
  the walk empties the flow tables. *Patna-LHE ports and registers*, section
  *Requests that meet*, gives the effect on traffic and configuration.

TAP registers
~~~~~~~~~~~~~

TCK runs at 40 ns. TMS and TDI are sampled at the rising edge and change at
most 16 ns after it. TDO changes at the falling edge. The instruction register
is 4 bits long and captures 0001, so an instruction scan shifts out 1 and then
0 in its first two bits. The instruction register and MBIST_CTRL take their
new value at the falling edge of TCK in Update-IR and Update-DR. Every
register shifts least significant bit first.

====== ============== ==== =========================================================
IR     register       bits captured value
====== ============== ==== =========================================================
0001   IDCODE         32   0x0A5C_0E0F; the instruction after Test-Logic-Reset
1000   MBIST_CTRL     2    the value of its last update
1001   MBIST_STATUS   24   the controller's status, through two flops on TCK
1010   MBIST_FAILS    102  per-macro fail flags of the last run, or 0 while a run goes on
1111   BYPASS         1    0; every code not listed selects BYPASS as well
====== ============== ==== =========================================================

IDCODE holds version 0 in [31:28], part number 0xA5C0 in [27:12], the
manufacturer field 0x707 in [11:1] and 1 in bit 0, as IEEE 1149.1 lays it
out.

MBIST_CTRL acts on the controller at each Update-DR:

===== ======= =====================================================================
bit   name    at Update-DR
===== ======= =====================================================================
[0]   start   1 starts a run; ignored while a run is in progress
[1]   abort   1 stops the march at once, the drain and read-out follow; with start in the same
              update it is an abort
===== ======= =====================================================================

MBIST_STATUS carries the controller's result registers:

====== ================ ===============================================================
bits   field            content
====== ================ ===============================================================
[0]    done             1 once a run has ended without an abort; cleared by a start
[1]    running          1 from a start until the read-out's last write, aborted or not
[7:2]  fail             sticky fail flags of the last run, listed under *Failures*
[23:8] ``MBIST_CYCLES`` ``core_clk`` cycles of the last run, from the lead to the read-out
====== ================ ===============================================================

The core reset clears all four fields. The status reaches TCK through a
two-flop synchronizer, so a capture shows it as of two TCK cycles before.
``trst_n`` leaves the controller running.

Every DR scan passes Update-DR unless ``trst_n`` resets the TAP during it, so
a scan of MBIST_CTRL always acts on the bits shifted in. To read the register
back without effect, shift in 00. Shifting its captured 01 back in would start
another run. Test-Logic-Reset clears the register and neither starts nor stops
a run.

Procedure
~~~~~~~~~

From Run-Test/Idle an instruction scan takes TMS 1, 1, 0, 0, then the four
instruction bits with TMS 1 on the last, then TMS 1 (Update-IR) and 0. A data
scan takes TMS 1, 0, 0, then its bits with TMS 1 on the last, then TMS 1
(Update-DR) and 0. The testbench's TAP driver scans in exactly this way.

1. Reset the TAP by holding ``trst_n`` low for at least 20 ns with TCK
   stopped, or by five TCK cycles with TMS high. One cycle with TMS low then
   reaches Run-Test/Idle.
2. Check the TAP with a 32-bit DR scan, which returns IDCODE 0x0A5C_0E0F.
3. Scan 1000 into the instruction register, then scan 01 into MBIST_CTRL.
   The controller leaves idle about four ``core_clk`` cycles after that
   Update-DR, and the march starts on all 102 macros four cycles later.
4. Scan 1001 into the instruction register and stay in Run-Test/Idle for at
   least 100 TCK cycles (4 us). The run itself takes 3.69 us.
5. Scan MBIST_STATUS with zeros shifted in. If ``done`` is 0, return to
   Run-Test/Idle and scan again.
6. Read ``done`` in bit 0 and the fail flags in bits [7:2]. A passing run
   reads 0x142C01, which is ``done`` with ``running`` 0, no flag set and
   ``MBIST_CYCLES`` at 5,164 (0x142C). A set fail flag names a group of
   macros, as listed under *Failures* below.
7. If a flag is set, scan 1010 into the instruction register and scan
   ``MBIST_FAILS`` with 102 zeros shifted in. Bit 25p + k names macro k of
   partition p and bits 100 and 101 the export buffers (*Patna-LHE ports and
   registers*, section *TAP instructions*).

To abort, scan 10 into MBIST_CTRL. No operation is issued after the abort
reaches the controller, but the drain and the read-out still run, and
``running`` falls 41 cycles later. ``done`` stays 0. The status flags and
``MBIST_FAILS`` keep what was found, and ``MBIST_CYCLES`` holds the cycles up
to the abort. An abort in the drain or the read-out has no effect. A start and an abort in one update are an
abort, and a start during a run is ignored. The next start begins again at
address 0 with cleared flags.

Algorithm
~~~~~~~~~

All 102 macros take one operation a cycle over word addresses 0 to 255. A 0
is the background and a 1 its complement.

======= ========== =========== ======
element addresses  operations  cycles
======= ========== =========== ======
M0      up         w0          256
M1      up         r0, w1      512
M2      up         r1, w0      512
M3      down       r0, w1      512
M4      down       r1, w0      512
M5      up         r0          256
======= ========== =========== ======

The march runs first on the solid background (all zeros), then on the
checkerboard, in which bit j of word a is ``(a ^ j) & 1``. The read and the
write of one address are in consecutive cycles. A macro with fewer than 256
words skips the addresses above its depth. A register file is read through
its read port and written through its write port with the full write mask,
one port in a cycle.

Each collar rebuilds the expected word from address bit 0 and the pattern
and compares it with the whole word read, two cycles after the read reaches
the collar. A mismatch sets the collar's sticky flag, which is cleared when
``bist_active`` rises and by the core reset.

==================================== ========== ============== ===============================================
macro                                words x    count          wrapper instance
                                     bits
==================================== ========== ============== ===============================================
flow table (fakeram7_64x256)         64 x 256   1 a partition  ``u_front.u_flow_table``
outstanding table (fakeram_256x64)   256 x 64   8 a partition  ``g_lane[l].u_lane.u_octable.g_sram[s].u_sram``
histogram bank (fakeregfile_128x64)  128 x 64   16 a partition ``g_bank[b].u_bank.u_sram``
export buffer (fakeram7_256x256)     256 x 256  2 in the top   ``u_packer.g_buffer[b].u_sram``
==================================== ========== ============== ===============================================

Partition instances are under ``u_part0`` to ``u_part3``. The outstanding
table's SRAM s of lane l is table SRAM 2s + l.

Duration
~~~~~~~~

====================================== ===================
interval                               ``core_clk`` cycles
====================================== ===================
Update-DR to the controller's start    about 4
lead, while the root gates open        4
march, 10 operations x 256 words x 2   5,120
drain of the read, compare and flags   9
read-out of the 102 collar flags       31
``MBIST_CYCLES``, lead to read-out     5,164
====================================== ===================

Release 1.0 has no read-out, and its ``MBIST_CYCLES`` is 5,133. The RTL
bench run ``+test=mbist`` of release 1.1 must read 5,164, as counted above. The run takes 3.69 us at 714 ps, far inside the limit given in
*Patna-LHE specification*, section *Figures from the testbench*. The status reaches TCK
through two-flop synchronizers, and the flags and count settle a cycle before
``done`` rises, so they are valid in any scan that shows ``done`` = 1. When
``bist_active`` falls, every partition runs its walk, and ``STATUS.init``
clears 264 cycles later.

Failures
~~~~~~~~

========== ======================= ========================================================================
status bit ``u_mbist`` ``fail_in`` macros whose collars set it
========== ======================= ========================================================================
[2]        [0]                     the 25 macros of ``u_part0``, through ``g_link[0].u_link.bist_fail_out``
[3]        [1]                     the 25 macros of ``u_part1``, through ``g_link[1].u_link.bist_fail_out``
[4]        [2]                     the 25 macros of ``u_part2``, through ``g_link[2].u_link.bist_fail_out``
[5]        [3]                     the 25 macros of ``u_part3``, through ``g_link[3].u_link.bist_fail_out``
[6]        [4]                     export buffer 0, ``u_packer.g_buffer[0].u_sram.g_macro.u_macro``
[7]        [5]                     export buffer 1, ``u_packer.g_buffer[1].u_sram.g_macro.u_macro``
========== ======================= ========================================================================

A partition's status bit is the OR of its three ``bist_fail`` outputs. The
partition's distributor (``u_bist_dist``) registers each of them from the OR of
a group of collar flags, and ``g_link[p].u_link`` registers them again in the
top.

============= =============================================================== ==================
``bist_fail`` macros under ``u_partp/``                                       cell
============= =============================================================== ==================
[0]           ``u_front.u_flow_table.g_macro.u_macro``                        fakeram7_64x256
[1]           ``g_lane[l].u_lane.u_octable.g_sram[s].u_sram.g_macro.u_macro`` fakeram_256x64
              for l = 0, 1 and s = 0 to 3 (table SRAM 2s + l)
[2]           ``g_bank[b].u_bank.u_sram.g_macro.u_macro`` for b = 0 to 15     fakeregfile_128x64
============= =============================================================== ==================

The status names the partition but not the macro in it. Every collar flag,
both registers of ``bist_fail`` and the controller's flags are scan flops, and
they keep their values until the next start or core reset. To find the failing
macro we stop ``core_clk`` low after ``done``, set ``test_mode`` and
``scan_en`` to 1 and unload the chains with no capture pulse. A set flag
reads 1 at ``scan_out`` where its unload polarity is true and 0 where it is
inverted.

The flags' places follow placement, so they are taken from the build.
``make handoff`` reads both chain listings with ``scripts/unload_table.py``
and writes ``build/lhe_top/handoff/lhe_top.unload``, one line for each of the
102 macros. The script fails if a collar flag is not found exactly once in a
listing, or if a partition's flag lies elsewhere in the top's listing than in
the partition's (chain k of ``u_partp`` is top port 12p + k).
``make unload-table-bad`` renames one flag in a copy of the top's listing and
must see that failure.

=========== ===================================================================
column      content
=========== ===================================================================
macro       25p + k for macro k of ``u_partp`` (k = 0 the flow table, 1 to 8
            table SRAMs 0 to 7, 9 to 24 banks 0 to 15), 100 and 101 for the
            export buffers
name        ``flow_table``, ``table_sram_t``, ``bank_b`` or ``export_buffer_b``
collar      the collar's RTL instance, as ``+sram_fault`` takes it
flag        the flag's instance in the final netlists, with ``/`` between the
            levels
chain       the flag's chain in its own level
scan_out    the top's port that unloads it
position    the flag's place in the chain, counted from ``scan_in``
length      the chain's length in flops
pulses      shift pulses before the flag is at ``scan_out`` (length -
            position); at 0 it is there as soon as ``scan_en`` is 1
unload      ``true`` or ``inverted``: the flag's value as it reaches
            ``scan_out``
=========== ===================================================================

Four rows of the table that ``make handoff`` wrote for the release 1.0
layouts (partition-12 and top-16 in *Runs*), without the flag column::

    # macro name            collar                                              chain scan_out position length pulses unload
    0       flow_table      u_part0.u_front.u_flow_table                        5     5        498      1349   851    true
    58      table_sram_7    u_part2.g_lane[1].u_lane.u_octable.g_sram[3].u_sram 11    35       1010     1349   339    true
    100     export_buffer_0 u_packer.g_buffer[0].u_sram                         49    49       787      1186   399    true
    101     export_buffer_1 u_packer.g_buffer[1].u_sram                         51    51       358      1186   828    inverted

Testbench checks
~~~~~~~~~~~~~~~~

The top-level testbench's ``+test=mbist`` follows the procedure above with
traffic before the run and a command held at link 0 during it. It pulses
``trst_n`` with TCK stopped while the run goes on, checks that partition
accesses end with SLVERR, and reads no flag, ``MBIST_CYCLES`` at 5,164 and no
bit in ``MBIST_FAILS``. The held command must not be taken before the end of
the walk, which starts with the read-out, 31 cycles before ``done``. The bench
then aborts a run after 800 cycles, checks that a following run gives the same
count, and shifts through BYPASS. Release 1.0's bench reads 5,133 and has no
``MBIST_FAILS``. The checks of release 1.1 described here come with the ECO's
bench patch.

Every MBIST run of the bench reads ``MBIST_FAILS`` after it. The bits expected
are those of the macros named by ``+sram_fault``, found by matching the list
against the collar of each bit with the rule of the macro models below, and
the OR of each partition's 25 bits and the buffers' bits must equal the status
flags.

The run ``+test=mbist_fault`` lets the macro models themselves fail. Each
model reads ``+sram_fault``, a list of instance paths in RTL names separated
by commas, and is faulty when one of them appears as whole segments in its own
hierarchical name, so a path can name the wrapper or a block above it
(``u_part0.g_bank[1]``). Escapes and the ``u_`` that netlist flattening puts
ahead of cell names are dropped from both names before they are compared, and
one list therefore finds the same macros in the RTL and in both gate-level
runs. A faulty model returns bit ``+sram_fault_bit`` (0) of every word it
reads stuck at ``+sram_fault_value`` (1) until ``+sram_fault_ns``, and reads
correctly from then on. Without ``+sram_fault`` no model changes.

The run lists one macro for each of the status bits [6:2], so that each of
these bits rests on a single collar: bank 1 of ``u_part0``, the flow table of
``u_part1``, table SRAM 5 of ``u_part2``, bank 4 of ``u_part3`` and export
buffer 0. The three groups of a partition's ``bist_fail`` are all among them.
After the resets and the walk the bench starts MBIST with no traffic before
it, since nothing may read a faulty macro. The run must end with ``done``,
``running`` low and fail flags 011111 in bits [7:2]. The bench reads
``+sram_fault_ns`` as well, checks that the faults were still present when it
saw ``done``, and waits until they have healed. A second run must then clear
every flag at its start and end with none set and the same ``MBIST_CYCLES``.
``MBIST_FAILS`` must hold bits 10, 25, 56, 88 and 100 with the faults and none
after the heal. Flows, traffic on all four links, a sweep and the counters then
show that the engine still counts correctly.

The run ``+test=mbist_heal`` lets the faults heal inside the march. It lists
bank 8 of ``u_part0``, the flow table of ``u_part1``, bank 15 of ``u_part2``
and bank 0 of ``u_part3``, and the bench places the start's Update-DR 330
``core_clk`` cycles before ``+sram_fault_ns``, half a cycle after a core edge.
From that Update-DR it derives the word of M1 that the heal falls on. The
controller takes the start about 4 cycles later and issues operation n 5 + n
cycles after that, and a read reaches its macro 4 cycles after it is issued,
so M1 reads word a 269 + 2a cycles after the Update-DR. The heal must fall on
words 2 to 61, after the first reads and before address 64 (word 30 in the
run). The lead is part of ``MBIST_CYCLES``, which must read 5,164 in this run
as well, so a change of the lead fails the run. Since a collar with fewer than
256 words reads word a at address a, each of these macros is read while
faulty, and the flags must read 001111 and ``MBIST_FAILS`` bits 17, 25, 74 and
84. A second run after the heal must end with none.

The run ``+test=mbist_fails`` lists bank 1 of ``u_part0``, banks 3 and 15 of
``u_part2``, table SRAM 6 of ``u_part3`` and export buffer 1 (bits 10, 62, 74,
82 and 101) with ``+sram_fault_value=0`` and no heal. A bit stuck at 0 passes
every read of zeros, so in each of these macros the first read that fails is
word 0 of M2, which the controller issues at s + 773 for the edge s that takes
the start. The bench places every Update-DR half a core cycle after an edge.
Each request then reaches the controller a fixed number of cycles after its
Update-DR, and the offset between two requests is exact. The run checks, in
this order:

- ``MBIST_FAILS`` reads 0 during the first run, and the five bits after it and
  after ``trst_n``.
- An abort 800 cycles after the start ends with ``running`` and ``done`` at 0
  and the five bits. Its ``MBIST_CYCLES`` gives the cycles by which an abort
  reaches the controller later than a start, which must be 2 at most.
- Aborts are taken 0 to 9 cycles after the first failing read. Each must end
  with ``MBIST_CYCLES`` at 772 + k, ``running`` and ``done`` at 0 and the status
  flags of all five macros, or none for k = 0, whose read is not issued. The
  compares of these reads are still in flight when the abort is taken, so only
  the drain brings them to the flags. ``MBIST_FAILS`` is read after k = 0, 1
  and 9.
- Aborts taken at s + 5133 (the last cycle of the drain), s + 5134 (the first
  of the read-out) and s + 5165 (the closing cycle) and starts taken at
  s + 5164 and s + 5165 change nothing: the run ends with ``done``, 5,164 cycles
  and all five bits. A start at s + 5166 begins a run, during which
  ``MBIST_FAILS`` reads 0.
- After ``rst_core_n`` the status and ``MBIST_FAILS`` read 0.

The faulty macros are the same in every run of a simulation, so the design's
bench list cannot make one word or one macro faulty at a time. The unit
testbench ``tests/unit/mbist_tb.sv`` takes those cases at the controller. It
holds the TAP, the controller and four distributors behind one register each
way, as the top does. Partition 0 has real collars for its flow table, table
SRAM 0 and bank 1, export buffer 0 has its own, and every other collar flag is
a stand-in that the bench sets during the march. The bench watches the
controller's ports and the TAP's request pulses, so it sees the edge that takes
each request. It checks:

- a clean run that closes 5,165 cycles after its start with ``MBIST_CYCLES`` at
  5,164, one bad word in each real collar, and each of the other 98 flags
  alone, every time through ``MBIST_FAILS`` and the OR rule
- one bad word of bank 1 (word 100, whose first read is issued at s + 461) and
  aborts taken 0 to 9 cycles after that read: ``running`` falls 41 cycles after
  the abort's edge, ``done`` stays 0, ``MBIST_CYCLES`` holds a - s - 1 for the
  abort's edge a, and bit 10 is set alone, or none for k = 0
- a start and an abort in every cycle from s + 5133 to s + 5166, 68 runs, each
  request checked at the edge that took it
- captures of ``MBIST_FAILS`` every 10 ns from 40 ns before the read-out's last
  write to 190 ns after it, which must return 0 before the write, 0 or every
  flag of the run within 3 TCK cycles of it, and every flag later
- ``trst_n``, the core reset after a run and inside the read-out, an abort
  through the TAP and the TAP's own reset

The run ``+test=mbist_flag`` requires the bits of the macros of ``+sram_fault``
in ``MBIST_FAILS`` as well. The sign-off command takes at most twelve runs from
the design's bench list, so the runs that make one macro of each kind faulty
alone are kept out of it. They run on the final netlists instead, as
``make mbist-gate-macros`` (below), one run for each of the fourteen macros
in the table, each with exactly the bit shown set. At RTL they ran in the
simulator with the ECO's bench patch, one at a time and with no make target.

================================================ ====== ===
``+sram_fault``                                  flags  bit
================================================ ====== ===
``u_part0.u_front.u_flow_table``                 000001 0
``u_part0.g_lane[0].u_lane.u_octable.g_sram[0]`` 000001 1
``u_part0.g_bank[0]``                            000001 9
``u_part1.u_front.u_flow_table``                 000010 25
``u_part1.g_lane[1].u_lane.u_octable.g_sram[1]`` 000010 29
``u_part1.g_bank[5]``                            000010 39
``u_part2.u_front.u_flow_table``                 000100 50
``u_part2.g_lane[0].u_lane.u_octable.g_sram[2]`` 000100 55
``u_part2.g_bank[10]``                           000100 69
``u_part3.u_front.u_flow_table``                 001000 75
``u_part3.g_lane[1].u_lane.u_octable.g_sram[3]`` 001000 83
``u_part3.g_bank[15]``                           001000 99
``u_packer.g_buffer[0]``                         010000 100
``u_packer.g_buffer[1]``                         100000 101
================================================ ====== ===

Gate-level MBIST run
~~~~~~~~~~~~~~~~~~~~

The MBIST run passes on the final netlists. The top's routed netlist runs in
the simulator with the partition's routed netlist under ``u_part0`` to
``u_part3``, the SRAM models and the kit's cell models, without specify
blocks. Every flop starts from a random value and every variable from 0, as in
the power runs, and the testbench starts and reads MBIST through the TAP as it
does at RTL. The bench's ``+test=mbist_flag`` keeps the macros named by
``+sram_fault`` faulty for the whole run, and the flags read from
MBIST_STATUS must equal ``+mbist_flags`` (bits [7:2], most significant first).
The flags are per group, so this run checks a fault in ``u_part2`` on status
bit [4] only, and its collar is read in the unload below.

=============================== ==============================================================
target                          passes when
=============================== ==============================================================
``make mbist-gate``             the whole ``+test=mbist`` ends in BENCH PASS with no fail flag,
                                no faulty model and ``MBIST_CYCLES`` below 40,000
``make mbist-gate-fault``       ``+test=mbist_flag`` with table SRAM 7 of ``u_part2``
                                (``u_part2.g_lane[1].u_lane.u_octable.g_sram[3]``) faulty ends
                                in BENCH PASS, exactly that model reports its fault, and the
                                flags read 000100
``make mbist-gate-bad``         ``+test=mbist`` with export buffer 1 faulty stops at its first
                                mismatch, which must be the fail flags 100000
``make mbist-gate-fault-bad``   the fault run told to expect 000010 (``u_part1``) stops at its
                                first mismatch, which must be its fail flags
``make mbist-gate-fails``       (release 1.1) ``+test=mbist_fails`` with its five macros ends in
                                BENCH PASS with no mismatch
``make mbist-gate-fails-bad``   the same run on release 1.0's netlists fails on ``MBIST_FAILS``
``make mbist-gate-macros``      (release 1.1) ``+test=mbist_flag`` once for each macro of the
                                table above ends in BENCH PASS, exactly that model reports its
                                fault, ``MBIST_FAILS`` holds its bit alone and the flags name
                                its group alone
``make mbist-gate-macros-bad``  bank 5 of ``u_part1`` on release 1.0's netlists must fail on
                                ``MBIST_FAILS``
=============================== ==============================================================

Every target also fails when the simulator crashes, does not compile its
inputs or reaches its time-out (5,400 s), or when the run ends in another way
than the one expected. We ran them on the final netlists of commit
``5bbbd71``, which are the layouts of partition-9 and top-13 in *Runs*, with 4
threads and one simulation at a time, the first with an empty simulator cache.

======================== ============= =========================================== ====== ======
target                   cycles run    result                                      time   memory
======================== ============= =========================================== ====== ======
``mbist-gate``           60,196        BENCH PASS, ``MBIST_CYCLES`` 5,133 as at    13.5 s 1.1 GB
                                       RTL, no flag
``mbist-gate-fault``     13,851        BENCH PASS, MBIST_STATUS 0x140D11, flags    6.6 s  0.7 GB
                                       000100, one faulty model
``mbist-gate-bad``       20,072        fails as required: fail flags 100000        9.1 s  1.1 GB
``mbist-gate-fault-bad`` 13,851        fails as required: flags 000100, expected   6.3 s  0.7 GB
                                       000010
======================== ============= =========================================== ====== ======

The four targets were run again on the final netlists of the top's layout of
commit ``6499e30`` (top-14) with the same partition, with the same results:
``MBIST PASS: 5133 cycles``, flags 000100 for the faulty table SRAM alone, and
both bad cases failing on their expected mismatch.

Collar flag unload
~~~~~~~~~~~~~~~~~~

The unload of *Failures* is simulated on the same final netlists, from the
same start state. The bench ``tests/scan/unload_tb.sv`` resets the chip,
starts MBIST and polls MBIST_STATUS through the bench's TAP driver, and checks
that the fail flags name the groups of the macros given in ``+unload_flags``.
It then stops ``core_clk`` low, holds ``trst_n`` low, sets ``test_mode`` and
then ``scan_en`` to 1, 10 ns apart, and shifts the 52 chains at 10 ns with
``scan_in`` at 0. ``scan_out`` is sampled 1 ns before each rising edge. Every
flag is read at its port after the pulses of the unload table and taken with
its polarity. The flags of the macros named in ``+unload_flags`` (by the rule
of ``+sram_fault``) must read set and the others clear. The named flags are
judged first, so a flag that should be set and is not gives the first
mismatch. A clear flag reads 1 where its polarity is inverted, so the passing
run checks the place and polarity of all 102 flags, not only the faulty one's.

================================ ==========================================================
target                           passes when
================================ ==========================================================
``make mbist-gate-unload``       with table SRAM 7 of ``u_part2`` faulty, exactly that model
                                 reports its fault, the status flags read 000100, and the
                                 unload reads that macro's flag alone set (1 of 102)
``make mbist-gate-unload-bad``   the same run told to expect the flag of table SRAM 6 of
                                 ``u_part2`` (``u_part2.g_lane[0].u_lane.u_octable.g_sram[3]``),
                                 in the same group, stops at its first mismatch, which must
                                 be that flag reading clear
================================ ==========================================================

Both targets also fail on a crash, a compile error or the time-out, and the
bench stops when the table is missing, has a line it cannot read or does not
list 102 flags, or when ``+unload_flags`` names no collar. The make variables
``UNLOAD_NETLISTS`` and ``UNLOAD_TABLE`` select other final netlists and their
table. We ran both on the final netlists of the release 1.0 layouts
(partition-12 and top-16) with 4 threads. The first run, with an empty
simulator cache, took 8.8 s and 1.1 GB. The figures below are of the runs
that followed.

========================== ========== ============================================= ===== ======
target                     cycles run result                                        time  memory
========================== ========== ============================================= ===== ======
``mbist-gate-unload``      14,908     BENCH PASS, MBIST_STATUS 0x140D11, macro 58   5.5 s 0.7 GB
                                      read 1 at ``scan_out[35]`` after 339 pulses,
                                      1 of 102 flags set
``mbist-gate-unload-bad``  14,908     fails as required: the flag of macro 57 reads 5.7 s 0.7 GB
                                      clear, expected set
========================== ========== ============================================= ===== ======

The cycles include the 1,315 shift pulses of the unload. The bench was also
run by hand on the same netlists with no faulty macro, and with five in five
of the six status groups whose flags have both polarities (bank 0 of
``u_part0``, the flow table of ``u_part1``, table SRAM 6 of ``u_part3`` and
both export buffers). Both passed, with 0 and with 5 of the 102 flags set.
