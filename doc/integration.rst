Patna-LHE integration notes
===========================

``lhe_top`` is placed in the chip as one hard block of 1,065.024 x 266.2 um
(283,509 um2) in ASAP7, clocked at 1.4 GHz. It holds the four partitions
``u_part0`` to ``u_part3`` in a row along its south edge, each above the event
pins of its own link, and the spine along its north edge with the export,
AXI4-Lite, TAP and test pins. Every signal pin lies on the north or the south
edge. The supply comes in through bumps over the whole block onto an M8 and M9
mesh. Inside the block signals are routed on M1 to M7, and M8 and M9 carry
the mesh over the whole die, so no layer below the bumps is left free for chip
wires over the block.

These notes give what the chip has to supply and meet at the block's
boundary. The ports and registers are defined in *Patna-LHE ports and
registers* and the behaviour behind them in *Patna-LHE specification*. The
block is not signed off as a whole, and the one item of the sign-off command
still open is listed under *Open items* below.

Pins
----

The positions below were read from the top's routed DEF of the layout of
commit ``04a61fd``, the layout of release 1.0.
The origin is the block's south-west corner with the block unrotated, and x is
the centre of a pin. The block has 2,041 signal pins and no supply pins. Every
pin is a rectangle that touches the die edge, 0.024 x 0.084 um on M5 and
0.032 x 0.069 um on M7. The east and west edges have no pins.

South edge
~~~~~~~~~~

All event pins are on M5. Within a stream, valid is the westmost pin and ready
the next, followed by the data bits in order from bit 0 at the west to bit 191
at the east, at a pitch of 0.624 or 0.672 um. Each stream sits straight under
the partition's own event pins, so it crosses the strip under the partitions
in one column.

=========== ============ ============ ============== ================ ===========
stream      valid x (um) ready x (um) data[0] x (um) data[191] x (um) span (um)
=========== ============ ============ ============== ================ ===========
``ev0_cmd`` 5.340        6.012        6.636          129.324          122.688
``ev0_cpl`` 133.980      134.604      135.276        257.964          122.688
``ev1_cmd`` 272.604      273.276      273.900        396.588          122.688
``ev1_cpl`` 401.244      401.868      402.540        525.228          122.688
``ev2_cmd`` 539.868      540.540      541.164        663.852          122.688
``ev2_cpl`` 668.508      669.132      669.804        792.492          122.688
``ev3_cmd`` 807.132      807.804      808.428        931.116          122.688
``ev3_cpl`` 935.772      936.396      937.068        1,059.756        122.688
=========== ============ ============ ============== ================ ===========

North edge
~~~~~~~~~~

The north pins are on M5 and M7, and a bus mixes both layers. Their bits were
ordered by the pin placer within each pin region and are not in bit order, so
the exact position of each bit must be taken from the block's LEF. The table
runs from west to east.

=========================================== ===== ============== =========== ========= ===========
ports                                       dir   layers         from (um)   to (um)   span (um)
=========================================== ===== ============== =========== ========= ===========
``scan_in[11:0]``                           in    M5 7, M7 5     13.068      43.024    29.956
``scan_out[11:0]``                          out   M5 7, M7 5     42.156      42.768    0.612
``scan_in[23:12]``                          in    M5 7, M7 5     280.332     310.188   29.856
``scan_out[23:12]``                         out   M5 7, M7 5     309.324     309.904   0.580
``axil_awaddr[15:0]``                       in    M5 12, M7 4    332.556     432.972   100.416
``axil_araddr[15:0]``                       in    M5 7, M7 9     332.652     432.912   100.260
AXI4-Lite valid and ready, ten pins         both  M5 6, M7 4     429.900     430.864   0.964
``axil_rst_n_out``                          out   M7             429.968
``axil_clk_out``                            out   M7             432.016
``axil_rdata[31:0]``                        out   M5 21, M7 11   433.296     436.812   3.516
``axil_rresp[1:0]``                         out   M7 2           433.552     433.808   0.256
``axil_bresp[1:0]``                         out   M7 2           433.680     433.936   0.256
``axil_wdata[31:0]``                        in    M5 19, M7 13   434.320     437.484   3.164
``axil_wstrb[3:0]``                         in    M5 3, M7 1     435.372     435.600   0.228
``core_clk``                                in    M7             445.200
``exp_tdata[255:0]``                        out   M5 145, M7 111 517.740     543.660   25.920
``exp_tlast``                               out   M5             539.244
``exp_tvalid``                              out   M7             539.280
``exp_tready``                              in    M5             539.340
``rst_axil_n``, ``rst_core_n``              in    M5, M7         627.564     627.600   0.036
the five TAP pins                           both  M5 3, M7 2     627.660     627.856   0.196
``scan_out[51:48]``                         out   M5 2, M7 2     628.496     628.624   0.128
``test_mode``, ``scan_en``                  in    M7, M5         650.640     650.700   0.060
``scan_in[51:48]``                          in    M5 2, M7 2     711.952     712.464   0.512
``scan_in[35:24]``                          in    M5 7, M7 5     754.832     784.716   29.884
``scan_out[35:24]``                         out   M5 7, M7 5     755.216     755.820   0.604
``scan_in[47:36]``                          in    M5 7, M7 5     1,022.028   1,051.980 29.952
``scan_out[47:36]``                         out   M5 7, M7 5     1,022.412   1,022.992 0.580
=========================================== ===== ============== =========== ========= ===========

The ten AXI4-Lite handshake pins are ``axil_awvalid``, ``axil_awready``,
``axil_wvalid``, ``axil_wready``, ``axil_bvalid``, ``axil_bready``,
``axil_arvalid``, ``axil_arready``, ``axil_rvalid`` and ``axil_rready``, and
the five TAP pins are ``tck``, ``tdi``, ``tdo``, ``tms`` and ``trst_n``. Each
partition's scan ports lie above that partition, and the top's own four chains
sit with the TAP and test pins east of the export pins.

Clocks
------

================ ===== =========== ==========================================================
clock            dir   period      use
================ ===== =========== ==========================================================
``core_clk``     in    714 ps      the whole engine
``axil_clk_out`` out   1.428 ns    forwarded ``axil_clk``, clocks the AXI4-Lite master
``tck``          in    40 ns       TAP, asynchronous to both
================ ===== =========== ==========================================================

In shift ``core_clk`` runs at 10 ns and ``axil_clk_out`` follows every edge.
``axil_clk_out`` comes from the divider gate in the spine, which passes every
other ``core_clk`` edge in the other modes. The AXI4-Lite master must be
clocked by ``axil_clk_out`` and reset by ``axil_rst_n_out``, which is active
low and synchronous to ``axil_clk_out``, because the block times its AXI4-Lite
ports against that clock at the pin and the master then sees the divider's
phase whatever the reset history. Note that ``axil_clk_out`` stops low during
a ``rst_core_n`` reset, after it has given at least one rising edge with
``axil_rst_n_out`` low. The master rules are in *Patna-LHE ports and
registers*, section *AXI4-Lite master rules*.

Every clock has 21 ps of setup and 8 ps of hold uncertainty, with 5% OCV on
cells and wires and 10% on the SRAM macros. The divider and the clock tree are
described in *Patna-LHE specification*, sections *Clocks and modes* and
*Clocking*.

Resets
------

All three reset inputs are asynchronous and active low. ``rst_core_n`` and
``rst_axil_n`` enter two-flop synchronizers, and the constraints only bound
the wire from each pin to the synchronizer's first flop (714 ps, hold not
checked).

================== ======================================= ==================================================
reset              minimum low time                        effect
================== ======================================= ==================================================
``rst_core_n``     16 ``core_clk`` cycles (11.4 ns)        whole engine, AXI4-Lite slave included, stops
                                                           ``axil_clk_out``
``rst_axil_n``     4 ``axil_clk`` cycles (8 ``core_clk``   AXI4-Lite domain only, the divider runs on
                   cycles, 5.7 ns)
``trst_n``         20 ns, with ``tck`` stopped             TAP only, a running MBIST goes on
================== ======================================= ==================================================

``trst_n`` must rise no later than 16 ns after a rising edge of ``tck``, or
while ``tck`` is stopped. After a ``rst_core_n`` release, counted from the
first ``core_clk`` edge R that samples it high, ``axil_rst_n_out`` rises at
R + 16. A master's first valid can be sampled at the ``axil_clk_out`` edge
R + 18 at the earliest, and its first handshake is at R + 20 at the earliest.
The event ready outputs rise at R + 266, so the first event can be accepted
at R + 267. An MBIST start earlier than about R + 12 is lost. The full
sequence is in *Patna-LHE specification*, section *Resets*.

Port budgets
------------

The budgets below are the block's input and output delays, that is the share
of the period that the chip may use outside the block. An input delay is the
time from the chip's launching edge to the pin, and an output delay the time
from the pin to the chip's capturing flop, setup included. The ``core_clk``
budgets count from the mean arrival of ``core_clk`` at the top's registers, so
the chip's clock should reach its interface flops at that same time. Every
minimum delay is 0.

====================================================== ===================== ================== ==========
ports                                                  modes                 reference          budget
====================================================== ===================== ================== ==========
``evN_cmd_*``, ``evN_cpl_*``                           func, capture, mbist  ``core_clk``       285 ps
``exp_*``                                              func, capture, mbist  ``core_clk``       390 ps
``axil_*`` except ``axil_clk_out``                     func, capture, mbist  ``axil_clk_out``   714 ps
``tms``, ``tdi``, ``trst_n``, ``tdo``                  every mode            ``tck``            16 ns
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  every mode            ``core_clk``       4 ns
every other port                                       shift                 ``core_clk`` or    4 ns
                                                                             ``axil_clk_out``
====================================================== ===================== ================== ==========

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as
loaded with 5 fF, so a weaker chip driver or a larger load at a pin should be
buffered next to the block. The partitions' own budgets (335 ps on the event
ports, 393 ps on the registered ports) lie inside the block and are not seen
by the chip. The budgets are derived in *Patna-LHE specification*,
section *Clocking*.

Bumps and supply
----------------

The bumps sit on a 50 um checkerboard of 5 rows and 21 columns, 53 VDD and 52
VSS bumps. Bump (c, r) is VDD where c + r is even, so the south-west bump is
VDD. Every bump is centred on an M9 strap of its own net, which places the VSS
bumps of a column 3.125 um west of its VDD bumps.

========== ================================= ==================================
net        bump centre x (um)                bump centre y (um)
========== ================================= ==================================
VDD        34.899 + 50c, for c = 0 to 20     36.678 + 50r, for r = 0 to 4
VSS        31.774 + 50c, for c = 0 to 20     36.678 + 50r, for r = 0 to 4
========== ================================= ==================================

The bump centres of the first column lie 31.774 um (VSS) and 34.899 um (VDD)
from the west edge, and those of the last column 33.250 um and 30.125 um from
the east edge. The bottom row lies 36.678 um from the south edge and the top
row 29.522 um from the north edge. We take a bump pad of 16 um, which covers
three M9 straps of its net, and the sign-off runs feed each bump at five
points along each of those straps. The pad size is our assumption, since only
the pitch was given.

=========== ========== =========== ====================== ======================================
layer       direction  width (um)  VDD and VSS pair       content
=========== ========== =========== ====================== ======================================
M9          vertical   2.0         every 6.25 um          bump mesh, 168 straps a net (release
                                                          1.1: 168 VSS and 167 VDD, see below)
M8          horizontal 2.0         every 6.25 um          bump mesh, 40 straps a net
M7          vertical   0.544       every 2.7 um           straps across the whole die, 392 a net,
                                                          landing on the partitions' M6 pins
M6          horizontal 0.288       every 5.4 um           the partitions' supply pins, 28 a net
                                                          in each partition
=========== ========== =========== ====================== ======================================

The M7 pairs are shifted so that no partition edge lies under a pair (offset
1.29 um). The top's own rails and M5 and M6 straps feed the strip under the
partitions and the spine. The partitions draw 1.05 W of the block's 1.08 W at
the sign-off command's power, and the top's grid is sized for that current.
The grid is described in *Patna-LHE specification*, section *Power*.

Power
-----

The figures are standard-cell power at the typical corner, from the switching
activity of the routed netlists of both levels under the top-level testbench
(``make power`` in the release 1.0 run on commit ``04a61fd``, run record
*Release 1.0*). The peak and full-load totals add 2.5 mW for each of the 102
macros.

============ ================================================== ============= ===========
case         what runs                                          standard      with the
                                                                cells (mW)    macros (mW)
============ ================================================== ============= ===========
peak, MBIST  March C- on all 102 macros                         255.3         510.3
full load    all four links at 1,700 events a kilocycle         209.2         464.2
idle         partitions asleep (``CTRL.awake`` clear), host     14.4          not counted
             reading ``STATUS``
idle, awake  as idle with ``CTRL.awake`` = F                    176.8         not counted
============ ================================================== ============= ===========

Idle is 6.87% of the full load against a limit of 15%, and the limit is on
standard-cell power alone. With ``CTRL.awake`` set the root gates stay open and
idle power is 84.5% of the full load, so software must leave ``CTRL.awake``
clear on idle links (its reset value). The figures leave out glitch power,
and the export stream and the sweeps are idle in every window, so the packer's
power is in none of them. The macros' Liberty views give 639 mW for the 102
macros at full load, and that figure is not used here.

Static drop
-----------

The block's limit is 3% a rail at 1.25 times the peak, which is 2.4% at the
peak. We give 0.5% of it to each partition and 1.9% to the top, since the two
levels' drops add. The peak is the MBIST case, 510.3 mW with 2.5 mW at each
macro. ``make drop-peak`` solves each level with that case's own current map:
every cell at its power from the run's activity, 2.5 mW at each macro in
place of the macro model's power, the partition fed at its M6 pin straps, and
at the top each partition's current at the crossings of the top's M7 straps
with its pin straps. The figures are from the release 1.0 run (run record
*Release 1.0*).

========== ============== ============ ============ ============ ============
level      share at peak  VDD at peak  VSS at peak  VDD x1.25    VSS x1.25
========== ============== ============ ============ ============ ============
partition  0.5%           0.412%       0.392%       0.515%       0.490%
top        1.9%           0.809%       0.994%       1.011%       1.242%
together   2.4%           1.221%       1.386%       1.526%       1.733%
========== ============== ============ ============ ============ ============

At 1.25 times the peak the two levels leave 1.47% (VDD) and 1.27% (VSS) of
the 3% a rail for the chip's own drop outside the block. At the sign-off
command's power of 1,077 mW, which counts every macro at its Liberty power and
2.5 mW, 2.1 times the peak, the same analysis gives 1.855% (VDD) and 2.356%
(VSS) for both levels together in release 1.0; we keep that conservative
case beside the peak and hold it to no limit. Its worst nodes were at the west
edge of ``u_part0``, where the first bump column stands 30 um away, and the
edge columns hold only two VSS bumps each.

Release 1.1 adds VSS straps on M9 beside the outermost VSS strap at each edge,
out to 1 um from the die edge: three at the west edge (x 1.000 to 10.348 um)
and two at the east edge (x 1,058.899 to 1,064.024 um), each 2.0 um wide as
the mesh's straps and at least 1 um from the next. It takes out the last VDD
strap at the east edge (x 1,059.899 um, which carries no bump) to make room,
and runs the 40 VSS straps on M8 to the same two lines. No bump moves and no
strap under a pad changes. The chip's own wiring beside the block must keep
1 um clear of the die edge on M8 and M9. On release 1.0's layout with these
straps the top reads 1.566% (VDD) and 1.720% (VSS) at the command's power,
within its 1.9% (run record *Top: static drop on VSS at the die's west and
east edges*).

The sign-off command's own drop check passes at the partition (0.285% at its
power of 262.6 mW). At the top it feeds each partition's whole current into
one node (see *Open items*), so its figure is not the top's drop.

These figures are estimates. Both rest on the SRAM macros, whose views are
typical only, and the top's rests also on the assumed 16 um bump pad. The
grid is described in *Patna-LHE specification*, section *Power*, and the steps
that led to it are in the run records *Static drop of both levels and hold at
the partitions' inputs* and *Static drop at the specification's peak*.

Scan, TAP and MBIST
-------------------

The chip connects these ports:

- ``test_mode`` and ``scan_en``, 0 in functional operation and in MBIST,
- ``scan_in[51:0]`` and ``scan_out[51:0]``, where port 12p + k is chain k of
  partition p and ports 48 to 51 are the top's own chains,
- ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n`` of the IEEE 1149.1 TAP.

The 52 chains shift at 100 MHz (10 ns) and capture at 714 ps, and the longest
has 1,349 flops, so a load takes 1,349 shift cycles. The tester changes
``scan_in`` at most 4 ns after a rising edge of ``core_clk`` and strobes
``scan_out`` in the last 4 ns before the next. ``test_mode`` is changed only
with ``core_clk`` stopped low and ``scan_en`` only between pulses, because
neither is timed to its flops. The chain order follows placement, so patterns
must be generated from the final netlists of the build that is taped out.

The TAP has a 4-bit instruction register with IDCODE (0x0A5C_0E0F),
MBIST_CTRL, MBIST_STATUS, MBIST_FAILS (release 1.1) and BYPASS. ``tdo`` changes at the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR, and the block has no ``tdo``
enable. The boundary register belongs to the chip's pad ring, so EXTEST and
SAMPLE are not in this block. MBIST tests all 102 macros in 5,164 ``core_clk``
cycles (3.69 us) with ``core_clk`` at 714 ps and ``rst_core_n`` high, and a
passing run reads 0x142C01 in MBIST_STATUS (5,133 cycles and 0x140D01 in
release 1.0). MBIST_FAILS then names each failing macro. The chains, the procedure and
the fail flags are in *Patna-LHE scan and MBIST*, sections *Scan* and
*MBIST*.

Timing views and modes
----------------------

========== ============== ============================================================
mode       ``core_clk``   held
========== ============== ============================================================
func       714 ps         ``test_mode`` = 0, ``scan_en`` = 0
shift      10 ns          ``test_mode`` = 1, ``scan_en`` = 1
capture    714 ps         ``test_mode`` = 1, ``scan_en`` = 0
mbist      714 ps         ``test_mode`` = 0, ``scan_en`` = 0, MBIST running
========== ============== ============================================================

Each mode is timed at the SS (0.63 V, 100 C), TT and FF corners. ``make
handoff`` writes the views of both levels for the chip's own timing and
layout:

- the LEF abstract of the block,
- Liberty timing views at SS, TT and FF,
- the routed gate-level netlist and the GDS,
- SPEF at each corner,
- the SDC of each of the four modes.

Each mode's SDC is written from a session that reads the constraints in that
mode alone. The shift SDC therefore times the 48 chain outputs of the
partitions through the top to ``scan_out[0]`` to ``scan_out[47]``, which the
other modes hold at 0. The shift SDC of release 1.1 still held them at 0 and
should be replaced. ``make handoff-sdc`` checks both points.

The files of each view are listed in *Patna-LHE latency histogram engine*,
section *Hand-off views*. Timing that rests on the SRAM macros is an estimate,
because their views are typical only and are derated by 10% instead.

Open items
----------

The open items are the rows of the pending list in ``signoff/pending``, with
the figures of release 1.0 (commit ``04a61fd``).

``lhe_top:ir``
  The sign-off command's drop check cannot serve the top, so the row is marked
  as a limit of the tool. With a whole run of the partition linked, the
  command counts each partition's 262.6 mW into the top's grid at a single M1
  node at the partition's centre, where the top has no M1, and reads 5.461%
  on VDD and 5.163% on VSS. It puts the die's largest M6 current, 20.9 mA, on
  a partition's centre line, where the partition's 28 M6 pin straps a net
  spread that current. ``make top-drop`` stands in for the check (0.809% and
  0.994% at the peak, see *Static drop*).

``lhe_top_check_setup``
  The flow's ``check_setup`` lists three endpoints as unconstrained that are
  timed. The first stages of the two reset synchronizers are timed in the
  max-delay group from the board resets (714 ps bound, +604 ps at SS), and
  ``axil_clk_out`` is the port on which the forwarded AXI4-Lite clock is
  generated. An input delay on the resets would make them clocked ports,
  which keep their hold check under the sign-off command's rules, and an
  output delay on ``axil_clk_out`` would time the clock against itself, so the
  report is wrong for these three.

The partition is signed off: its sign-off in the release 1.0 run says SIGNOFF
PASS with 28 checks passed, setup +5.9 ps and hold +9.1 ps. The top's run
says SIGNOFF OPEN with 28 checks passed and only ``ir`` open (setup +10.1 ps,
hold +5.6 ps). Every own check of the release passed (run record *Release
1.0*).

The documents also name these open points, which have no row of their own:

- The scan unload that finds a failing macro after MBIST has no test yet.
