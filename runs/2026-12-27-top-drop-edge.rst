Top: static drop on VSS at the die's west and east edges
========================================================

At the sign-off command's power (the conservative case of ``make drop-signoff``) the top's drop analysis
read 2.037% on VSS on the layout of release 1.0 (top-16), over the top's share of 1.9%. The fix is a change
of the top's supply mesh at both die edges, which the coming ECO applies to the routed database of release
1.0 (``flow/lhe_top/eco_power.tcl``). It leaves the bumps, the bump file and every strap under a bump pad
as they are. The grid, the bumps and the analysis are described in :doc:`2026-12-26-drop-and-hold` and
:doc:`2026-12-26-drop-peak`.

We ran ``scripts/top_drop.tcl`` as ``make drop-signoff`` and ``make top-drop`` run it (4 threads, scales 1
and 1.25), on copies of the top's routed DEF, with the power lists of the release 1.0 sign-off runs and the
MBIST maps of the release 1.0 ``make power``. The unchanged layout gave the release 1.0 figures again.

Cause
-----

The worst node of release 1.0::

    CONSERVATIVE VSS x1: 2.037% at current_tap_VSS_u_part0_4314_148893 (4.3140, 148.8930)

It is the first M7 strap over bank 0 of ``u_part0``. The first bump column stands about 30 um from the west
edge, and its VSS bumps are in rows 1 and 3 only (y = 86.7 and 186.7 um). West of the VSS pad of that
column (x 23.8 to 39.8 um) the mesh has two VSS straps on M9, and none west of x = 12.0 um, where the M9
straps begin. The bank's current therefore reaches the row-3 bump, 38 um to the north, mostly through the
three straps under the pad, after crossing 20 um of M8.

The east edge is the same: the last column is also even, so it has the same two VSS bumps, and the last
M7 strap, over the east end of ``u_part3``, read 1.974%, hidden behind the west edge. A change at the west
edge alone moved the worst node there:

========================================  ============  ==================================
worst VSS tap                             release 1.0   after the fix
========================================  ============  ==================================
west edge, x 0 to 50 um                   2.037%        1.63%
east edge, x 1050 to 1065 um              1.974%        1.62%
last column, x 1000 to 1050 um            1.77%         1.70% (worst node of the die)
interior, worst 50 um band                1.56%         1.56%
========================================  ============  ==================================

The bump array has 21 columns at 50 um on a die 1,065.0 um wide, so 65 um are left for both edges
together, and the array is already centred. Moving it towards one edge takes bumps away from the other,
and moving the rows trades VSS against VDD at the edge columns, so the bump list alone meets 1.9% only with
little to spare (Results).

Fix
---

At each edge, separate VSS straps on M9 fill the space from the outermost VSS strap to 1 um inside the die
edge, and the VSS straps on M8 are extended to the same line, so that the partitions' current at the edge has
a wide path to the VSS bumps of the edge column. The first version drew one wide strap at each edge, which
breaks the maximum width of M9 (section *Redraw at 2 um* below). The straps now have the mesh's width of
2.0 um and stand at least 1 um apart, the M9 spacing between wide shapes:

- West: three straps, x = 1.000 to 3.000, 4.674 to 6.674 and 8.348 to 10.348 um, 1.676 um from the VSS strap
  at 13.024 um.
- East: two straps, x = 1058.899 to 1060.899 and 1062.024 to 1064.024 um, 1.125 um from the VSS strap at
  1056.774 um. The last VDD strap on M9 (x = 1059.899 um) stood in that space and is taken out with its 40
  vias to M8. VDD at the east edge read 1.13% and reads 1.24% without it.
- The 40 VSS straps on M8 are extended from x = 4.042 to 1.000 um and from 1060.286 to 1064.024 um.
- Every new strap takes a copy of the outermost strap's V8 array (17 x 18 cuts at the mesh's pitch of
  0.114 um) at each of its 40 crossings with an M8 VSS strap. The script stops if an array would not lie on
  M8 of its net.

The script finds the straps and vias by query (the outermost VSS straps on M9, the VDD straps outside them,
the M9-to-M8 vias by their rule) and reports what it changed::

    edge straps: outermost VSS straps on M9 at x 13.024 and 1056.774 um
    edge straps: 1 VDD straps and 40 vias taken out on M9
    edge straps: 80 VSS extensions on M8
    edge straps: M9 VSS strap from x 1.000 to 3.000 um
    edge straps: M9 VSS strap from x 4.674 to 6.674 um
    edge straps: M9 VSS strap from x 8.348 to 10.348 um
    edge straps: M9 VSS strap from x 1062.024 to 1064.024 um
    edge straps: M9 VSS strap from x 1058.899 to 1060.899 um
    edge straps: 200 via arrays from M8 to M9

Against the DEF of release 1.0 only the supply wiring differs, and no component, pin or signal wire changes.
No bump pad moves and no strap under a pad changes, so ``signoff/lhe_top.bumps.toml`` holds for the ECO.
Every one of its 795 VDD and 780 VSS feed points lies on M9 of its own net in the new DEF.

Results
-------

Top drop at x1 with each candidate, at the sign-off command's power (1,077.0 mW, conservative) and at the
specification's peak (510.3 mW, MBIST). The bump candidates were written by a copy of
``scripts/bump_sources.py`` with a column shift, or with ``--anchor`` for the rows, and run on the DEF of
release 1.0. The two trials were drawn by a first version of the script.

==============================================================  ========  ========  ========  ========
candidate                                                       VDD       VSS       VDD       VSS
                                                                command   command   peak      peak
==============================================================  ========  ========  ========  ========
release 1.0                                                     1.566%    2.037%    0.809%    0.994%
bump array 6.25 um west                                         1.541%    2.187%    0.795%    0.966%
bump array 12.5 um west                                         1.717%    2.443%    not run   not run
bump rows 13.3 um lower (bottom row at 23.4 um)                 2.012%    1.714%    not run   not run
bump rows 8.8 um lower (bottom row at 27.9 um)                  1.849%    1.822%    0.827%    1.040%
bump rows 13.2 um higher (bottom row at 49.9 um)                1.544%    2.125%    not run   not run
trial: west edge strap only (x 4.0 to 12.0 um)                  1.566%    1.974%    0.809%    0.994%
trial: and a 2.1 um east strap, east VDD strap kept             1.566%    1.813%    0.809%    0.994%
edge straps at both edges, one wide strap each (breaks M9.W.5)  1.566%    1.698%    0.809%    0.994%
edge straps at both edges, separate 2 um straps (the fix)       1.566%    1.720%    0.809%    0.994%
==============================================================  ========  ========  ========  ========

Between the rows' extremes we also ran the bottom row at 24.9, 26.4, 29.4 and 32.4 um, which gave 1.937%,
1.855%, 1.827% and 1.650% on VDD and 1.793%, 1.829%, 1.868% and 1.976% on VSS. At best the rows meet 1.9%
by 0.05% on both rails, and they move every bump of the chip for it. The fix meets it by 0.18% on VSS and
leaves VDD where it was.

With the fix, at 1.25 times the command's power the top reads 1.958% on VDD and 2.150% on VSS (2.546% on VSS
before). At the peak the worst nodes stay the top's own clock buffers (``clkbuf_7_4_0_core_clk`` and
``clkbuf_leaf_36_core_clk``), so the figures do not move. The worst VSS tap at the partitions' pins at the
peak went from 0.672% at the west edge to 0.593% in ``u_part2``. With the first, merged straps
``scripts/ir_peak.py`` on the new top figures and the partition's release 1.0 figures gave ``IR PEAK PASS``
and a conservative sum of 1.855% on VDD and 2.017% on VSS (2.521% at 1.25 times). It was not run again on
the separate straps by hand; the release run's ``make drop-peak`` runs it on the ECO's own layouts.

The worst node is in the last column, between its VSS bumps::

    CONSERVATIVE VSS x1: 1.720% at current_tap_VSS_u_part3_1030314_148893 (1030.3140, 148.8930)

==================================  ============  ===============  ==================
worst VSS tap, command's power      release 1.0   one wide strap   separate straps
==================================  ============  ===============  ==================
west edge, x 0 to 50 um             2.037%        1.63%            1.68%
east edge, x 1050 to 1065 um        1.974%        1.62%            1.71%
last column, x 1000 to 1050 um      1.77%         1.70%            1.72%
==================================  ============  ===============  ==================

The current map (the analysis with its current output turned on, VSS, at the command's power, on the first
version with one wide strap at each edge) shows where the current went. Through the line y = 170 um, between the worst taps and the row-3 bumps, M9 carries north:

==================================================  ============  ============
M9 band, VSS                                        release 1.0   after
==================================================  ============  ============
west, x 0 to 14.1 um (edge strap)                   1.00 mA       3.67 mA
west, x 14.1 to 23.7 um                             1.05 mA       0.78 mA
west, under the VSS pad of column 0                 4.57 mA       4.13 mA
east, x 1055.7 to 1065 um (edge strap)              0.93 mA       2.56 mA
east, under the VSS pad of column 20                4.54 mA       4.32 mA
==================================================  ============  ============

Grid checks
-----------

We checked the changed mesh in the windows x < 50 um and x > 1015 um of the new DEF with a geometry script
of our own, which is not in the repository:

- no overlap of VDD and VSS on M8, V8 or M9, and no gap under 1.0 um between wide parallel shapes of the
  two nets (the M8 and M9 spacing for wires of 1 um and more);
- no two V8 cuts closer than 0.057 um, and 0.114 um the only cut pitch in any array;
- every V8 cut inside M8 and M9 of its own net, and every M9 shape with cuts.

It failed, as it should, on four trial layouts: a VSS strap drawn over a VDD strap (one short), one 0.55 um
from it (one wide gap), two arrays that met at the joint of an M8 extension (680 cut pairs too close), and an
M9 strap with no via (one shape without cuts). ``check_power_grid`` found every shape of both nets connected
on the new DEF, and failed on the strap with no via (PSM-0069).

The router's own DRC check (``check_drc`` in OpenROAD) over both windows gave the same 5 markers on release
1.0 and on the fix, all on M6 at ``scan_out[8]`` at the north edge. It gave none for the trial with the short
on M9 either, so it does not judge the supply mesh, and we take nothing from it for the change.

``scripts/bump_sources.py`` now pairs each VDD strap with the VSS strap half a pitch west of it instead of
counting them, and leaves out the VSS straps outside the paired span, which carry no bump. On the DEF of
release 1.0 and on the new DEF it writes ``signoff/lhe_top.bumps.toml`` unchanged (0 and 6 VSS straps
outside the pairs). A strap moved 1 um off its pair stops it (``FAIL a VDD strap on M9 without a VSS strap
3.125 um west of it``), and so does a VDD strap taken out inside the mesh (``FAIL a VSS strap on M9 at x
1038.024 um without a VDD strap 3.125 um east of it``).

Redraw at 2 um
--------------

The first version of the fix drew one VSS strap on M9 beside the outermost one at each edge, which merged
with it into straps 13.024 um (west) and 8.25 um (east) wide. The ECO's first top GDS failed the sign-off
command's drc on M9.W.5 there (:doc:`2026-12-27-drc-seeds`). The kit's technology LEF gives M9 no maximum
width, so the layout tools had none to keep, and the geometry script above checks neither the width of M9
nor the spaces between shapes of one net, so it passed the wide straps. The straps were redrawn as separate
2.0 um straps at least 1.0 um apart (M9.S.8 asks 1.0 um between shapes with edges of 1 um or longer). The
geometry script passes on the redrawn DEF (``EDGE GRID PASS``, 19 VSS and 13 VDD shapes on M9 in the two
windows, one cut pitch of 0.114 um, no cut outside M8 or M9 of its net). The drop figures of the tables
above were run on release 1.0's DEF with the redrawn script applied, with the power lists of release 1.0,
by the same ``scripts/top_drop.tcl`` and settings.

Not checked here
----------------

- This record's figures come from release 1.0's DEF with the edge straps. The ECO's layouts, their sign-off
  run and DRC on the redrawn straps are recorded with release 1.1.
- The sign-off command's own drop check has not run on the fix. It still feeds each partition at one node
  (``lhe_top:ir`` in the open items).
- The edge straps stand 1 um inside the die edge, which the chip's own wiring on M8 and M9 next to the block
  must keep clear. That margin is our choice.
- Current density in the straps and vias against the kit's limits was not judged.
- The power lists are those of release 1.0. Any other change of the ECO to the partition's cells changes its
  power map, so the drop has to be run again on the ECO's layout and power.
- The figures rest on the typical-only SRAM views and the assumed 16 um bump pad, as before.
