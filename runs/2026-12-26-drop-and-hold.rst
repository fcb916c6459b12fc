Static drop of both levels and hold at the partitions' inputs
=============================================================

These runs took the partition's static drop under its share, replaced the sign-off command's point-fed top
drop by an analysis of our own, strengthened the top's grid for the partitions' current, and closed the
last flat-timing miss. They run on the partition of commit ``346c212`` and the tops of runs top-10 to
top-13 in :doc:`runs`.

Partition drop
--------------

Whole run 5 of the partition failed its drop (0.5% a rail)::

    fail drop/VDD: 0.70271 % (at most 0.5), 4.92 mV at clkbuf_leaf_641_core_clk (204.66, 148.77)
    fail drop/VSS: 0.51614 % (at most 0.5), 3.61 mV at clkbuf_leaf_622_core_clk (229.932, 96.12)

Only 14 VDD nodes and one VSS node lay above 3.5 mV, all at two kinds of place. Rows stop 2.5 um short of a
macro's sides, so a row that ends beside a macro (the VDD case, in the channel between banks 12 and 13) is
fed from one side, by the nearest M5 strap up to 2 um away, through rails of 46 ohm a micron. The first rail
above the outstanding-command tables (the VSS case) had no via over the tables' width, because the core
straps stopped at the macro halo of 1.08 um, exactly on that rail.

The grid now adds a VDD and a VSS strap on M5 just inside every row end beside a macro (17 pairs where no
core strap stands within reach), joined to the rails and the M6 straps by a grid of the existing wires, and
the macro grid's halo above and below a macro is 0.54 um. We judged it first on whole run 5's own cells and
power, with the grid rebuilt on its placement and every signal wire removed (the analysis reads only the
supply nets), then on the rebuilt layout.

============================================  ============  ============
layout and power                              VDD           VSS
============================================  ============  ============
whole run 5                                   0.703%        0.516%
same cells and power, new grid                0.441%        0.294%
new layout, power and drop check              0.438%        0.285%
============================================  ============  ============

The worst VDD node is now a top-level clock buffer in the narrow channel between the west outstanding-
command tables (3.07 mV). The flow's slack on the new layout is +13.58 ps setup and +27.36 ps hold, with no
router violation (partition-9).

Top drop with the partitions' current
-------------------------------------

The sign-off command's drop check gives every partition its own run's power (262.5 mW) and injects it at
one node at the partition's centre. Version 1.6d did the same on the layout of commit ``bbd96a6``::

    fail drop/VDD: 12.172 % (at most 1.9), 85.2 mV at u_part0 (131.652, 92.577)
    fail drop/VSS: 13.133 % (at most 1.9), 91.9 mV at u_part0 (131.652, 92.193)

Copies of the partitions' pin straps as top wires did not change that figure, since the solver joins a
macro's current to one node. ``make top-drop`` (``scripts/top_drop.tcl``) therefore puts a current tap at
every crossing of a top M7 strap with a partition pin strap and loads it with the power of the partition's
cells nearest to it (a macro spreads its power over the crossings that it covers), from the partition's
power list and routed DEF; the top's cells carry their own power, both lists with the 2.5 mW a macro of the
limits. The feed points are those of ``signoff/lhe_top.bumps.toml``. The analysis stops when either power
list does not match its layout, and fails above the top's 1.9%; with one feed point a net
(``make top-drop-bad``) it gives 550% and fails.

On the old grid it read 5.50% on VDD and 7.00% on VSS, with the worst nodes between bumps over the banks
and at the die's east end, where the bump array left 47 um without a bump. We changed the grid in steps and
judged each on the routed top with the partition power of whole run 5 (the last row with the new
partition's):

======================================================================  ========  ========
grid and bumps                                                          VDD       VSS
======================================================================  ========  ========
M7 pairs every 5.4 um, M8 and M9 every 12.5 um, bumps from the west     5.500%    6.996%
the same, bump array centred on the die                                 4.347%    5.796%
M8 and M9 pairs every 6.25 um, each bump on every strap under its pad   1.978%    2.529%
the same, bump rows moved to pass over the bank row (not kept)          1.955%    2.634%
M7 pairs every 2.7 um                                                   1.566%    2.037%
the same, bump rows moved to pass over the bank row (not kept)          1.582%    2.091%
======================================================================  ========  ========

The remaining worst node is bank 0 of partition 0, at the die's west edge: the first bump column stands
30 um from it and only every other row of that column is VSS, so VSS misses the share by 0.14%. It stays
listed (``top_drop``). Together with the partition at 1.25 times the sign-off command's power, ``make
ir-peak`` gives 3.09% against 3%; that power counts every macro at its Liberty power and 2.5 mW, 2.1 times
the specification's peak, at which the same drops scale to 1.47%. The check does not scale a drop down, and
it stays failed (``ir_drop_peak``).

The first layout with M7 pairs every 2.7 um (top-12) ended with 28 router violations: M6 spacing between a
V6 via onto a channel's M6 strap and partition 2's own shapes, 16 nm and 44 nm from its east edge. The grid
script now shifts the M7 pairs until every partition edge lies between two pairs (offset 1.29 um, 0.26 um
of room), and top-13 routed clean.

Hold at the partitions' inputs
------------------------------

Flat timing on the first rebuilt top failed once::

    FF     shift    inputs_to_partition    min        -0.21  scan_in[35] -> u_part2/g_lane[1].u_lane.entry_valid[429]$_DFFE_PP_/SI

The top read the same path at +8.8 ps against the partition's view, so flat timing sees hold into a
partition's chain input about 9 ps worse than the view gives. The flow repairs hold in the functional mode,
where the scan arcs are off, so that path had never been repaired. A hold uncertainty of 14 ps at the
partitions' clock pins in the routed repair (top-10) mended it but cost the event inputs 2.2 ps of setup,
since their windows are narrow (the path from ev3_cpl_data[105] carries seven hold buffers, three in the
top and four in the partition, about 250 ps).
The routed repair now opens only the 144 nets from the scan input ports to the partitions' chain inputs to
a shift-mode hold repair with a 10 ps margin, and ends with a setup pass in the functional mode, which
took back 0.9 ps that the hold passes had cost (top-11 read -0.08 ps flat before it).

============  =========================  =========================
top           flat setup, worst (ps)     flat hold, worst (ps)
============  =========================  =========================
bbd96a6       +0.54                      +7.78
top-10        not run                    not run
top-11        -0.08 (SS, event input)    +4.49 (FF shift)
top-13        +3.30 (SS, event input)    +2.94 (FF, event input)
============  =========================  =========================

Slew in the strip
-----------------

The top's whole run 5 on the layout of top-13 failed its electrical check at SS, in every mode::

    fail slew/func/SS: 44 pins over; worst _25697_/B3 0.3829 ns (at most 0.32),
         g_link[2].u_link.swp_rdata_out[42]$_DFF_P_/SI 0.3726 ns (at most 0.32)

The flow's own extraction counted 109 pins over the limit already before the routed repair. The nets
belong to the link registers of partitions 2 and 3 in the strip just above the partitions, where global
routing reported horizontal congestion of 1 to 2 tracks (x 550 to 585 um, y 169 to 175 um): the QN of
``g_link[2].u_link.swp_rdata_out[25]`` drives a load 41 um away over 153 um of wire. Two routed repairs
and one grid change were tried on copies of the build, and none was kept:

=======================================================  =========  ===========  ================
change tried                                             setup      hold (SS)    pins over (flow)
=======================================================  =========  ===========  ================
as built (top-13)                                        +4.19 ps   +24.30 ps    109
repair_design on the extracted wires                     -54.75 ps  +32.05 ps    7 or more
M7 pairs every 2.7 um over the partitions only           -13.66 ps  +26.39 ps    7 or more
drivers of the nets over the limit one size up (39)      +4.71 ps   +1.93 ps     4
=======================================================  =========  ===========  ================

repair_design also buffered 437 nets that run into or over the partitions and cost setup. Sizing up the
drivers left four pins over the limit on rerouted nets into the link registers, whose drivers are the
partition's output pins. The miss is listed (``lhe_top:electrical``); the congestion above the partitions
is the cause to work on.

Not checked here
----------------

- The drop figures of the top rest on the Liberty power of the SRAM macros, which is typical-only, so they
  are estimates.
- The bump pad of 16 um is our assumption. The table's rows before the last use the power of whole run 5's
  partition, whose pins are the same as the new partition's.
- The top's own sign-off items on the layout of top-13 are in :doc:`2026-12-26-top-signoff`.
