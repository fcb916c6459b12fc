DRC of release 1.1 on further window draws
==========================================

On ASAP7 the sign-off command's ``drc`` check runs the flow's KLayout deck on a draw of 10 um windows of the
die, a fifth of them but at least 36, and the draw favours windows that hold more signal wires. Each window
is cut with a 0.6 um margin, and a marker counts where it touches its window. Rules that stock blocks break
too are counted as stock markers and are not judged. The draw follows ``--seed``, whose default is 0. The
release runs gave no seed (``make signoff`` passes ``SIGNOFF_FLAGS``, ``-j 8 --record`` at release 1.0), so
seed 0 is the draw of the release records, and we did not run it again.

We ran the check alone on the release 1.1 (ECO) layouts, one run at a time, with 3 cores each::

    signoff run signoff/lhe_partition_eco.toml --only drc --seed N -j 3 --out build/signoff/drc_partition_seedN
    signoff run signoff/lhe_top_eco.toml --only drc --seed 1 -j 3 --out build/signoff/drc_top_seed1

The layouts were partition-eco-1 and top-eco-2 (:doc:`2026-12-27-eco1-layout`), with the GDS files of
``build/eco`` (SHA-256 ``da8a84579205...`` for the partition and ``49d9c2b9d808...`` for the top). Every run
passed ``gds/wires`` and ``gds/cells``, so each GDS matched its database. The partition's GDS was written
again at 04:51, during seed 2, with the same content. The top's run started at 05:49:30, and top-eco-2's GDS
was written at 05:50:46. The database that the check exported at 05:49 (392,540 components) has exactly the
cells of that GDS, master for master, so the run judged top-eco-2. The top's DEF and database in
``build/eco`` were replaced at 07:50 by another layout (399,135 components, no edge straps), which this run
did not judge. The replacement came from the drop stage's own make, which did not get the copy's list of
old ECO files and rebuilt the top with release 1.0's rules (found in :doc:`2026-12-27-release-1.1`, section
*Drop stage*).

==========  ======  ============  ================  ==========  ========
level       seed    windows       drc               time        memory
==========  ======  ============  ================  ==========  ========
partition   1       84 of 416     PASS              34 min      3.2 GB
partition   2       84 of 416     PASS              33 min      3.2 GB
partition   3       84 of 416     PASS              34 min      3.2 GB
top         1       578 of 2,889  FAIL (M9.W.5)     2 h 48 min  9.0 GB
==========  ======  ============  ================  ==========  ========

Memory is the largest process of each run. At the top the cut of the windows took the first 19 minutes, and
the deck then ran for about 2.5 hours, so a second seed at the top did not fit in the time we had.

Windows covered
---------------

The check does not list its windows, but it leaves the cut of each one as ``drc/windowN.gds``. We placed
each cut on the die's grid (26 x 16 squares of 9.89 x 9.45 um at the partition, 107 x 27 of 9.95 x 9.86 um
at the top) as the square whose cut zone holds the centres of the file's small shapes. In every cut at least
97.8% of those centres fell in the zone of one square. As a test of the placing, every marker in each run's
``drc/violations.txt`` touches one of the squares found for that run.

At the partition we also placed the windows of a seed-0 run on the same GDS, the ``decks`` group of the run
in ``build/signoff/eco_partition_try``, which passed drc with 62,372 stock markers. The draws overlap a good
deal, because all of them favour the same dense windows:

=============================================  ==============  ==============
windows (squares)                              partition       top
=============================================  ==============  ==============
die                                            416             2,889
one draw                                       84 (20.2%)      578 (20.0%)
seeds 1 to 3                                   172 (41.3%)     not run
seeds 0 to 3                                   202 (48.6%)     not run
in all four draws                              2               not run
new in seeds 1 to 3, against seed 0            118             not run
=============================================  ==============  ==============

Pairs of partition draws share 21 to 33 windows. Of the 214 partition squares that no draw reached, 37 lie
over macros (more than 90% of the square) and the rest over standard cells. At the top only seed 1 ran on
the ECO GDS. The seed-0 draw of whole run 7 (the top-14 layout, :doc:`2026-12-26-top-signoff`) shares 232
squares with it, and the two together cover 924 (32.0%). That draw was made on another layout, so the union
on the ECO GDS is not known.

The cells that the ECO adds (fill, decap and taps left out) are 63 at the partition in 27 squares and 773 at
the top in 22 squares. Seeds 0 to 3 reached 20 of the partition's 27 squares (49 of the 63 cells). The seven
squares never drawn have their lower left corners at (49.5, 132.3), (98.9, 85.0), (118.7, 75.6), (168.2,
47.2), (168.2, 94.5), (178.1, 47.2) and (207.8, 47.2) um. At the top seed 1 reached 19 of the 22 squares
(760 of the 773 cells).

Markers by rule
---------------

Markers from ``drc/violations.txt`` of each run. Every rule but M9.W.5 is a stock rule, so those markers are
not judged. The partition's seed-0 column is from the run in ``build/signoff/eco_partition_try``.

=================  ========  ========  ========  ========  ==========
rule               part. 0   part. 1   part. 2   part. 3   top 1
=================  ========  ========  ========  ========  ==========
GATE.S.1           11        22        44        66        517
LIG.LISD.S.7       466       1,254     1,350     1,276     2,376
LIG.S.4-5          5,420     5,207     5,026     5,248     12,878
LIG.SDT.S.8        0         0         0         0         13
M1.S.2             5,407     5,189     5,015     5,220     12,688
M4.S.3             56        71        66        60        134
M4.S.4             44        53        46        44        78
M4.S.5             2,442     2,401     2,257     2,482     6,883
M5.S.5             587       578       638       611       2,249
V0.S.1             116       312       336       318       610
V1.S.4             0         0         0         0         227
V2.M3.AUX.2        10,476    10,280    10,264    10,126    39,025
V4.M5.AUX.2        23,069    23,066    23,034    23,280    107,613
V5.M6.AUX.2        14,278    15,251    14,441    14,857    55,228
V6.M7.AUX.2        0         0         0         0         214,195
V7.M8.AUX.2        0         0         0         0         1,109,467
**M9.W.5**         0         0         0         0         **3**
stock markers      62,372    63,684    62,517    63,588    1,564,181
=================  ========  ========  ========  ========  ==========

The partition has no violation in any of the four draws.

Violation at the top: M9 wider than its maximum
-----------------------------------------------

Seed 1 fails the top's drc on M9.W.5, a rule that no stock block breaks::

    FAIL  drc          3 of 4 items passed, 10072 s
            fail rule/M9.W.5: 3 of 'Max. width of M9 : 2000nm' at (7.51, 135.12) in lhe_top,
                 (6.51, 135.12) in lhe_top, (1059.90, 135.12) in lhe_top; stock blocks have none

The markers in ``violations.txt`` (um)::

    M9.W.5 3.0 14.24 12.024 255.99
    M9.W.5 3.0 14.24 10.024 255.99
    M9.W.5 1057.774 14.24 1062.024 255.99

They are the two VSS edge straps on M9 that the ECO adds to the top's supply mesh
(:doc:`2026-12-27-top-drop-edge`, section Fix). In the ECO GDS, with the M9 shapes merged, the west strap runs
from x = 1.000 to 14.024 um (13.024 um wide) and the east one from 1055.774 to 1064.024 um (8.25 um wide),
both from y = 12.24 to 257.99 um. In the release 1.0 GDS every long M9 strap is 2.000 um wide, and the
deck's M9.W.5 expression finds nothing there. The ECO draws each edge strap as a new shape beside the
outermost VSS strap, and the two merge into one wide strap. The west strap gives two markers, because a
window of the first column cuts only the new 11.0 um shape and a window of the second column cuts both.
Seed 1 drew five windows of the first column, two of the second and two of the last. The straps run the
full height of the mesh, so any draw with a window in those three columns finds them.

The ASAP7 technology LEF gives M8 a MAXWIDTH of 2.0 um and M9 none, so the layout tools had no limit to
keep, and the drop-edge record notes that the router's own DRC check does not judge the supply mesh. The
deck writes the rule as two shrinks of 1 um, so it finds M9 wider than 4 um, not 2 um. A strap between 2
and 4 um wide would pass the check.

The edge straps were then redrawn as separate straps of 2.0 um, at least 1 um apart, and the drop analysis
was run again on them (:doc:`2026-12-27-top-drop-edge`, section *Redraw at 2 um*). On the redrawn straps the
top's drc passes with seed 0 (the release 1.1 run) and with seed 1 (the same 578 windows as above, 1,564,181
stock markers and no M9.W.5), and the partition's with seed 4 (:doc:`2026-12-27-release-1.1`).

Seeds 1 to 3 on the release layout
----------------------------------

The partition's seeds 1 to 3 above ran on partition-eco-1, built from the same start by the same scripts as
the release's ECO partition, but not compared with it byte for byte. After the release 1.1 run (commit
``bf9f79b``) they ran again on that run's GDS (SHA-256 ``1163c8a26a78...``, written from the DEF that is byte
for byte the release's), three runs side by side with 4 cores each::

    signoff run signoff/lhe_partition_eco.toml --only drc --seed N -j 4 --out build/signoff/drc_partition_seedN

==========  ======  ============  ======  ================================  ==========
level       seed    windows       drc     stock markers                     time
==========  ======  ============  ======  ================================  ==========
partition   1       84 of 416     PASS    63,684 in 12 rules                22 min
partition   2       84 of 416     PASS    62,517 in 12 rules                22 min
partition   3       84 of 416     PASS    63,588 in 12 rules                22 min
==========  ======  ============  ======  ================================  ==========

Each count of stock markers equals that of the same seed on partition-eco-1. Seeds 0 to 4 of the partition
and seeds 0 and 1 of the top have now passed on the release layout.

Seed 1 on the release 1.2 layout
--------------------------------

After the release 1.2 run (commit ``beb9299``, :doc:`2026-12-28-release-1.2`), seed 1 ran at both levels on
that run's GDS (partition SHA-256 ``e7680dc9d068...``, top ``89105fef50a1...``), side by side with 4 and 8 cores. Seed 0
passed in the release run itself.

==========  ======  ============  ======  ================================  ==========
level       seed    windows       drc     stock markers                     time
==========  ======  ============  ======  ================================  ==========
partition   1       84 of 416     PASS    63,691 in 12 rules                21 min
top         1       578 of 2889   PASS    1,563,275 in 16 rules             57 min
==========  ======  ============  ======  ================================  ==========

Seeds 2 to 4 of the partition were not run again on the release 1.2 layout.

Not run or not judged
---------------------

- At the top, seeds 0 (the release runs) and 1 ran on the ECO GDS of release 1.1, and again on that of
  release 1.2.
- Each draw covers a fifth of the die, and four partition draws together cover 48.6% of it. The command
  never runs the deck on the whole die. The seven partition squares with ECO cells that no draw reached,
  and the three top squares with ECO cells that seed 1 did not reach, are unchecked.
- The windows were placed from the cut files. The check itself does not write them.
- The stock rules are not judged by the command, so a new marker of the ECO in a stock rule (V8.M9.EN.2, for
  example, at the new V8 arrays) would not show here.
