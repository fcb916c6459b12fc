Patna-LHE scan and MBIST
========================

The engine's logic is tested through 52 scan chains, twelve in each of the four
partitions and four in the top. They shift at 100 MHz and capture at the
functional period of 714 ps. The 102 SRAM macros are not in the chains. The
MBIST controller in the top tests all of them in parallel with March C-, and
it is started and read through the IEEE 1149.1 TAP. Ports are listed in
*Patna-LHE ports and registers*, section *Top ports*, and the modes are
defined in *Patna-LHE specification*, section *Clocks and modes*.

Scan
----

Pins
~~~~

``test_mode`` opens the four root gates, so every partition is clocked in
shift and in capture. With ``scan_en`` it also makes the divider gate pass
every ``core_clk`` edge, so the flops on ``axil_clk`` shift with the rest.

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

``test_mode`` and ``scan_en`` are held constant in the timing of every mode, so
their delay through the buffer trees to the scan flops and clock gates is not
timed. We therefore change ``test_mode`` only with ``core_clk`` stopped low,
and ``scan_en`` only between pulses, at least 10 ns before the next rising
edge. Between the capture pulses ``scan_en`` stays at 0.

In capture the divider gate passes every other edge, as in functional
operation, so the 98 flops on ``axil_clk`` take one capture pulse in two.
Which pulses pass depends on the divider's flops, which are scan flops.

Chains
~~~~~~

Chain k of partition p is top port 12p + k and partition port k. The top
carries these 48 chains between its ports and the partition pins through
buffers only. Its own four chains are on ports 48 to 51.

============ ========= ============= ======= ======= ======== ===================================== ========================
ports        level     instance      chains  flops   output   clock of the flops                    lockup latches
============ ========= ============= ======= ======= ======== ===================================== ========================
0 to 11      partition ``u_part0``   12      1,349   inverted the partition's clock pin             one at the tail
12 to 23     partition ``u_part1``   12      1,349   inverted the partition's clock pin             one at the tail
24 to 35     partition ``u_part2``   12      1,349   inverted the partition's clock pin             one at the tail
36 to 47     partition ``u_part3``   12      1,349   inverted the partition's clock pin             one at the tail
48           top                     1       1,185   inverted ``axil_clk`` (98 flops), then          one at the clock change,
                                                              ``core_clk`` (1,087 flops)             one at the tail
49 to 51     top                     3       1,186   true     ``core_clk``                          one at the tail
============ ========= ============= ======= ======= ======== ===================================== ========================

That is 64,752 scan flops in the partitions and 4,743 in the top. A bit that
a chain's first flop takes at a rising edge is strobed at ``scan_out`` just
before the rising edge N cycles later, N being the chain's length, and is
inverted where the table says so. The tail latch makes ``scan_out`` change
after the falling edge and hold across the next rising edge. A full load or
unload is 1,349 shift cycles for all 52 chains together (13.5 us), and the
top's chains take 163 or 164 filler bits ahead of their data.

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

The chain order and the polarity of each flop follow placement, so patterns
are generated from the final netlists of the build that is taped out.

Outside the chains
~~~~~~~~~~~~~~~~~~

The partitions have no non-scan flop. In the top these cells stay out:

============================================== ===== =========================================================
cells                                          count reason
============================================== ===== =========================================================
TAP (``u_tap``) with its ``core_clk`` side     108   cleared asynchronously or clocked by ``tck``, and the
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
most 16 ns after it. TDO changes at the falling edge. Every register shifts
least significant bit first, and the instruction register captures 0001.

====== ============== ==== ================================================================
IR     register       bits content
====== ============== ==== ================================================================
0001   IDCODE         32   0x0A5C_0E0F, selected after Test-Logic-Reset
1000   MBIST_CTRL     2    [0] start, [1] abort, acted on at Update-DR
1001   MBIST_STATUS   24   [0] done, [1] running, [7:2] fail flags, [23:8] ``MBIST_CYCLES``
1111   BYPASS         1    also selected by every code not listed
====== ============== ==== ================================================================

Every DR scan passes Update-DR, so a scan of MBIST_CTRL always acts on the
bits shifted in. To read the register back without effect, shift in 00.
Shifting its captured 01 back in would start another run. Test-Logic-Reset
clears the register and neither starts nor stops a run.

Procedure
~~~~~~~~~

1. Reset the TAP by holding ``trst_n`` low for at least 20 ns with TCK
   stopped, or by five TCK cycles with TMS high. One cycle with TMS low then
   reaches Run-Test/Idle.
2. Check the TAP with a 32-bit DR scan, which returns IDCODE 0x0A5C_0E0F.
3. Scan 1000 into the instruction register, then scan 01 into MBIST_CTRL.
   The run starts at that Update-DR.
4. Scan 1001 into the instruction register and stay in Run-Test/Idle for at
   least 100 TCK cycles (4 us). The run itself takes 3.67 us.
5. Scan MBIST_STATUS with zeros shifted in. If ``done`` is 0, return to
   Run-Test/Idle and scan again.
6. A passing run reads 0x140D01, which is ``done`` with 5,133 cycles and no
   flag set. A set fail flag names a group of macros, as listed under
   *Failures* below.

To abort, scan 10 into MBIST_CTRL. The run stops at once, ``done`` stays 0
and ``running`` falls. The flags keep what was found, and ``MBIST_CYCLES``
holds the cycles up to the abort. A start and an abort in one update are an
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
``MBIST_CYCLES``, lead to drain        5,133
====================================== ===================

The run takes 3.67 us at 714 ps, far inside the limit given in *Patna-LHE
specification*, section *Figures from the testbench*. The status reaches TCK
through two-flop synchronizers, and the flags and count settle a cycle before
``done`` rises, so they are valid in any scan that shows ``done`` = 1. When
``bist_active`` falls, every partition runs its walk, and ``STATUS.init``
clears 264 cycles later.

Failures
~~~~~~~~

============ ======================================================
status bit   set by a mismatch in
============ ======================================================
[2]          any of the 25 macros of ``u_part0``
[3]          any of the 25 macros of ``u_part1``
[4]          any of the 25 macros of ``u_part2``
[5]          any of the 25 macros of ``u_part3``
[6]          export buffer 0
[7]          export buffer 1
============ ======================================================

Within a partition the 25 flags are gathered into ``bist_fail`` [0] flow
table, [1] outstanding table and [2] banks, which the top ORs into one status
bit. Every collar flag and both registers of ``bist_fail`` (the partition's
and the top's) are scan flops, and they keep their values until the next
start or core reset. To find the failing macro we stop ``core_clk`` low after
``done``, set ``test_mode`` and ``scan_en`` to 1 and unload the chains with no
capture pulse. Each flag's chain and position come from the final netlist.
This unload has no test in the project yet.

Testbench checks
~~~~~~~~~~~~~~~~

The top-level testbench's ``+test=mbist`` follows the procedure above with
traffic before the run and a command held at link 0 during it. It pulses
``trst_n`` with TCK stopped while the run goes on, checks that partition
accesses end with SLVERR, and reads no flag and ``MBIST_CYCLES`` (5,133). It
then aborts a run after 800 cycles, checks that a following run gives the same
count, and shifts through BYPASS. The unit testbench ``tests/unit/mbist_tb.sv``
forces stuck bits in a partition's table and in an export buffer and checks
the flags, including their clearing at the next start.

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
Flows, traffic on all four links, a sweep and the counters then show that the
engine still counts correctly.
