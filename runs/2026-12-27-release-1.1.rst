Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is commit ``bf9f79b``: release 1.0 with ECO 1, the per-macro MBIST fail register. It was cloned
afresh into an empty folder, ``build/`` was made a link to an empty folder, and one command rebuilt release
1.0 from its sources to GDS, ran the ECO on both routed databases, ran the sign-off command on the ECO's
configurations with ``--record`` and ran every own check on the ECO's databases and netlists::

    make -k -j2 signoff SIGNOFF_FLAGS="-j 8 --record"
    start 15:17:40 commit bf9f79bc9e74bf0fd2210735a2dcccfbca762671
    end 19:05:40 rc 0 elapsed 13680

The run took 3 h 48 min (UTC, 2026-12-27) and ended with status 0. The sign-off command passed the
partition and left the top open on one ``tool:`` row, ``lhe_top_eco:ir``. Every own check passed and every
bad case failed as it must. The rows that the command wrote to ``runs/signoff.csv`` equal the committed ones.

Release 1.0's routed DEFs of both levels came out byte for byte equal to those of the release 1.0 run, so
``make partition top`` still builds release 1.0. The ECO's DEFs came out byte for byte equal to those of
the working checkout, on which the extra DRC seeds ran and from which the pictures in ``doc/images`` were
drawn, and to those of the earlier attempt at ``da3527d`` (Earlier attempts, below)::

    md5 9703b0939e00...  lhe_partition/6_final.def  (release 1.0)
    md5 e41481b1fbb7...  eco/lhe_top/6_final.def    (release 1.1)

Partition
---------

The command's last lines::

    PASS  mutants      2 of 2 items passed, 4493 s
    PASS  exceptions   3 of 3 items passed, 5350 s
    PASS  constrained  33 of 33 items passed, 5351 s
    PASS  clocks       20 of 20 items passed, 5351 s
    PASS  sdc          38 of 38 items passed, 5353 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lhe_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals and every figure are those of the attempt at ``da3527d``: 63 cells added, 31 removed, none moved
or resized, setup +6.53 ps (goal +5.911 ps), hold +9.091 ps (goal +9.091 ps), the drop 0.285%, gate
simulation 22 of 22, LVS, DRC on 84 of 416 windows with no violation (62,372 markers in 12 stock rules),
and mutants 26 of 30 and 17 of 20 with release 1.0's survivors (11, 16, 18, 28; 95, 96, 103).

Top
---

The command's last lines::

    OPEN  ir           0 of 2 items passed, 2869 s
            fail drop/VDD: 5.4824 % (at most 1.9), 38.4 mV at u_part2 (666.18, 92.577) [open: tool: ...]
            fail drop/VSS: 5.237 % (at most 1.9), 36.7 mV at u_part1 (398.916, 92.193) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 2899 s
    PASS  routing      6 of 6 items passed, 4461 s
    PASS  mutants      2 of 2 items passed, 5218 s
    PASS  drc          3 of 3 items passed, 7233 s
            note: the deck ran on 578 of the die's 2889 windows; --seed draws others
            note: 1569421 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF OPEN lhe_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The goals::

    cells_added: 831 (at most 1000)
    cells_removed: 162 (at most 170)
    cells_moved: 8 (at most 8)
    cells_resized: 1 (at most 8)
    setup_slack_ns: 0.010321 (at least 0.010149)
    hold_slack_ns: 0.00605 (at least 0.005648)

Setup is +10.32 ps and hold +6.05 ps (release 1.0: +10.15 and +5.65), slack 96 of 96 items, crossings 11
of 11, frozen 6 of 6, electrical 25 of 25, LVS, gate simulation 24 of 24, the bench 16 of 16, coverage,
and mutants 27 of 30 and 17 of 20 (survivors 3, 9, 19; 93, 97, 99, those of release 1.0). The deck found
no DRC violation on the 578 windows of seed 0, now with the stale row removed.

The only open item is the drop, ``lhe_top_eco:ir``, a ``tool:`` row: the command counts each partition's
current into the top's grid at one M1 node at the partition's centre, where the top has no M1. It was tried
again in this run, with the command at version 1.6d as in release 1.0's run, and read the same 5.482% on
VDD and 5.237% on VSS as the attempt at ``da3527d``. The row of release 1.0, ``lhe_top:ir``, was not run
again: its layout and the command's version are unchanged since the release 1.0 run. The project's own
analysis with the partitions' current at their pin straps stands in (Own checks).

Own checks
----------

Every own check passed on the ECO's databases and netlists (``build/eco``), with the figures of the attempt
at ``da3527d`` in its table below. Among them::

    FLAT TIMING PASS    (SS func all max +6.10 ps at ev0_cmd_data[163]; FF mbist all min +7.73 ps)
    POWER PASS          (idle_ratio_percent 6.98, peak_mw 510.724, peak_case mbist)
    MBIST PASS: 5164 cycles, limit 40000
    MBIST FAULT PASS: u_part2.g_lane[1].u_lane.u_octable.g_sram[3] sets flags 0b000100 alone
    UNLOAD u_part2.g_lane[1].u_lane.u_octable.g_sram[3].u_sram flag set: macro 58, scan_out[35] reads 1 after 339 pulses, unload true
    MBIST MACRO PASS: (14 of 14, from u_part0.u_front.u_flow_table to u_packer.g_buffer[1])
    MBIST MACRO BAD CASE: release 1.0's netlists fail u_part1.g_bank[5] on MBIST_FAILS
    XCHECK PERIOD PASS: core_clk 714 ps over 1079 periods
    SCAN PASS           (12 chains of the partition and 52 of the whole chip, 1454 cycles)

The drop stage, the last one, ran through the copy's make as ``make signoff`` starts it and started no
synthesis or layout stage. As recorded for the earlier attempt, it wrote the partition's views and both
levels' hand-off files again from the same databases::

    PASS partition_VDD: 0.412% at peak (share 0.5%)
    PASS top_VDD: 0.809% at peak (share 1.9%)
    PASS sum_VDD: 1.526% at 1.25 x peak (at most 3.0%)
    PASS partition_VSS: 0.392% at peak (share 0.5%)
    PASS top_VSS: 0.994% at peak (share 1.9%)
    PASS sum_VSS: 1.733% at 1.25 x peak (at most 3.0%)
    conservative VDD x1: partition 0.289%, top 1.566%, sum 1.855%
    conservative VSS x1: partition 0.319%, top 1.720%, sum 2.039%
    IR PEAK PASS

Not run or not judged
---------------------

- The top is not signed off: its verdict is SIGNOFF OPEN on the command's drop (above).
- The command's DRC runs on sampled windows only, at both levels (seeds in DRC with further seeds, below).
- Timing, power and drop that rest on the SRAM macros are estimates, since their views are typical only.
- The 1.0 configurations were not run by the command in this run; ``make signoff-1.0`` runs them, and the
  run of release 1.0 is :doc:`2026-12-26-release-1.0`.

Earlier attempts
----------------

The attempt at ``da3527d`` ran the same command from 10:53:41 the same day and built the same layouts. It
did not release 1.1, for two faults of the project's bookkeeping and build that ``bf9f79b`` fixes. Its
full figures follow. The sign-off command passed the partition and failed the top, on a stale pending row
(Top, below); every own check passed. The last stage, the drop, was stopped at 14:12,
because it had begun to build the ECO's partition again from its synthesis with release 1.0's layout rules
(Drop stage, below). Release 1.1 is therefore not released by this run. Its figures are those of the ECO's
layouts, which the run built and judged, and the fixes of both faults are in the commits after it.

Release 1.0's routed DEFs of both levels came out byte for byte equal to those of the release 1.0 run, so
``make partition top`` still builds release 1.0. The ECO's DEFs came out byte for byte equal to the ones built
in the working checkout the same morning, on which the top's DRC with seed 1 and the partition's with seed 4
ran (below), and from which the pictures in ``doc/images`` were drawn.

A first attempt on commit ``672b68f`` was stopped after 57 minutes, once its own checks had ended with
status 1. The bad case ``mbist-gate-fails-bad`` ran on release 1.0's netlists to the end, as it must to reach
``MBIST_FAILS`` after the first mismatch on ``MBIST_CYCLES``, and found the register missing, but then asked
for the status line of a run stopped at its first error::

    MISMATCH MBIST_FAILS after a complete run: macros none, expected 10 62 74 82 101
    ran 33
    finish 137904863
    make[1]: *** [tools/mbist.mk:234: mbist-gate-fails-bad] Error 1

Commit ``da3527d`` takes a finished run with errors (``ran N`` with N above 0) and changes nothing else.
Every other check of that attempt had passed, and its sign-off run of the partition had passed every check
it had reached when it was stopped.

Partition
~~~~~~~~~

The command's last lines::

    PASS  exceptions   3 of 3 items passed, 4658 s
    PASS  clocks       20 of 20 items passed, 4661 s
    PASS  constrained  33 of 33 items passed, 4661 s
    PASS  sdc          38 of 38 items passed, 4665 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lhe_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals of the ECO::

    die_area_um2: 38897 (at most 38898)
    cells_added: 63 (at most 80)
    cells_removed: 31 (at most 40)
    cells_moved: 0 (at most 0)
    cells_resized: 0 (at most 0)
    setup_slack_ns: 0.00653 (at least 0.005911)
    hold_slack_ns: 0.009091 (at least 0.009091)

Setup is +6.53 ps at SS in ``func``, ``capture`` and ``mbist``, hold +9.09 ps at FF, the drop 0.285%, the
frozen check 6 of 6 (31 removed cells, all in the replaced cone), gate simulation 22 of 22, LVS, and DRC on
the command's 84 of 416 windows with no violation (62,372 markers in 12 rules that stock blocks break too).
Mutants: 26 of 30 caught over all modules and 17 of 20 in control logic, with the survivors of release 1.0
(11, 16, 18 and 28 over all modules, 95, 96 and 103 in control logic, :doc:`2026-12-26-mutants`).

Top
~~~

The command's last lines::

    OPEN  ir           0 of 2 items passed, 2784 s
            fail drop/VDD: 5.4824 % (at most 1.9), 38.4 mV at u_part2 (666.18, 92.577) [open: tool: ...]
            fail drop/VSS: 5.237 % (at most 1.9), 36.7 mV at u_part1 (398.916, 92.193) [open: tool: ...]
    FAIL  drc          3 of 4 items passed, 6433 s
            fail pending/*: nothing fails under the pending row lhe_top_eco:drc: remove the row
            note: the deck ran on 578 of the die's 2889 windows; --seed draws others
            note: 1569421 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lhe_top_eco (not signed off): 28 passed; failed: drc; open: ir; not applicable: antenna, rebuilt, faults, record

The deck found no violation: its three judged items passed, on the new edge straps too. The check failed
on the open items instead. ``signoff/pending`` at ``da3527d`` still held the row ``lhe_top_eco:drc``, which
listed the M9.W.5 miss of the first ECO GDS, and the command fails a pending row under which nothing fails,
so that a stale row can't stand. The row has been removed since. The DRC with seed 1 on the same layout
(below) also passes, so the row would not have been needed at either seed.

The goals of the ECO::

    cells_added: 831 (at most 1000)
    cells_removed: 162 (at most 170)
    cells_moved: 8 (at most 8)
    cells_resized: 1 (at most 8)
    setup_slack_ns: 0.010321 (at least 0.010149)
    hold_slack_ns: 0.00605 (at least 0.005648)

Setup is +10.32 ps and hold +6.05 ps (release 1.0: +10.15 and +5.65), slack 96 of 96 items over four modes
and three corners, crossings 11 of 11 with the qualified crossing of ``u_mbist.fails_valid``, frozen 6 of 6,
electrical 25 of 25, levels on this run's passing partition, LVS with the partitions traced to their pins,
gate simulation 24 of 24, the bench 16 of 16, coverage, and mutants with 27 of 30 caught over all modules and
17 of 20 in control logic (survivors 3, 9 and 19, and 93, 97 and 99, those of release 1.0). Routing: 0 of
31,848 nets open, 0 violations, 0 shorts.

The drop stays open under the ``tool:`` row ``lhe_top_eco:ir``, for the cause of ``lhe_top:ir``: the command
counts each partition's current into the top's grid at one M1 node at the partition's centre. It reads
5.482% on VDD and 5.237% on VSS (5.461% and 5.163% in release 1.0); the edge straps lie far from those nodes.
The project's own analysis with the partitions' current at their pin straps stands in (Own checks).

Own checks
~~~~~~~~~~

Every own check passed, on the ECO's databases and netlists (``build/eco``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-frozen``, ``eco-frozen-bad``
     - the except lists written from the start and final databases equal the committed ones (partition 31
       removed; top 158 removed in the replaced cone, 4 by the scan restitch, 7 moved and 1 moved and resized
       at the chains' new ends); the start with one more cell moved fails (``1 released cells changed with
       no reason``)
   * - ``handoff``, ``handoff-bad``
     - every view of both levels written and not empty, the collar flag table with its 102 flags; the bad
       case fails on the missing view
   * - ``check-layout``
     - utilization 64.8% routed in the partition and 60.3% at the top; SLVT 12.4% and 15.0%; 12 chains of
       1,349 flops, 4 chains of 1,211 to 1,212 (0.08% apart); routing layers M6 and M7
   * - ``check-bumps``
     - 53 VDD and 52 VSS bumps, 795 and 780 feed points, 6 VSS straps (the edge straps and the east edge's
       last VSS strap) outside the pairs, equal to ``signoff/lhe_top.bumps.toml``
   * - ``xcheck`` and its two bad cases
     - XCHECK PASS with ``core_clk`` at 714 ps over 1,079 periods; the bad cases fail (720 ps at 10 ps
       resolution; ``axil_bvalid`` unknown in 1,031 of 1,048 samples and nothing else)
   * - ``scan-lhe_partition``, ``scan-lhe_top``, ``scan-broken``, ``scan-ungated``
     - every chain of both final netlists flushed (12 and 52 chains over 1,454 cycles); both bad cases fail
   * - ``equiv-lhe_partition``, ``equiv-lhe_top``
     - EQUIVALENT at both levels, against the patched RTL
   * - ``flat-timing``, ``flat-bad``
     - worst setup +6.10 ps (``ev0_cmd_data[163]`` into ``u_part0``'s command skid buffer, SS), worst hold
       +7.73 ps at FF in every mode; the bad case fails at -323.80 ps
   * - ``power``, ``power-bad``
     - workload 209.4 mW, idle 14.6 mW (6.98%), MBIST 255.7 mW of cells, peak 510.7 mW (MBIST); the bad case
       fails on its 40.11%
   * - ``mbist-gate``, ``mbist-gate-fault`` and their bad cases
     - 5,164 cycles on the final netlists; one faulty table SRAM of partition 2 sets flags 0b000100 alone;
       both bad cases fail
   * - ``unload-table-bad``, ``mbist-gate-unload``, ``mbist-gate-unload-bad``
     - the table's bad case fails; with table SRAM 7 of ``u_part2`` faulty the unload reads macro 58 at
       ``scan_out[35]`` after 339 pulses, 1 of 102 flags set; the bad case fails on the flag it expects
   * - ``mbist-gate-fails``, ``mbist-gate-fails-bad``
     - the bench's ``MBIST_FAILS`` run passes on the final netlists (bits 10, 62, 74, 82 and 101 after every
       run, abort, start and reset case); on release 1.0's netlists it fails on the register
   * - ``mbist-gate-macros``, ``mbist-gate-macros-bad``
     - 14 of 14 single-macro cases pass (a flow table, a table SRAM and a bank in each partition, both
       export buffers); bank 5 of ``u_part1`` fails on release 1.0's netlists
   * - ``drop-peak``, ``drop-peak-bad``, ``top-drop-bad``, ``ir-peak-bad``
     - (run again by hand after the run, Drop stage) partition 0.412% on VDD and 0.392% on VSS at the peak,
       top 0.809% and 0.994%, together 1.526% and 1.733% at 1.25 times the peak; at the command's 1,077 mW
       the top reads 1.566% and 1.720%, within its 1.9% on both rails, and 1.855% and 2.039% with the
       partition; the three bad cases fail (a stale partition power list, a single bump, 2.100% on VSS at the peak)

Drop stage
~~~~~~~~~~

The drop comes last in ``make signoff``, in the patched copy of the tree, since its conservative case reads
the power lists of both sign-off runs. Its recipe starts a make of its own for the partition's and the top's
analyses, and that make rebuilt the ECO's partition with release 1.0's rules::

    make -k partition-drop top-drop drop-signoff; status=$?; make ir-peak || status=1; exit $status
    LHE_SDC=constraints/lhe_partition.sdc gatesyn tools/synth.tcl > .../eco/lhe_partition/1_synth.log 2>&1
    laypnr -exit flow/floorplan.tcl > .../eco/lhe_partition/2_floorplan.log 2>&1
    laypnr -exit flow/place.tcl > .../eco/lhe_partition/3_place.log 2>&1
    laypnr -exit flow/cts.tcl > .../eco/lhe_partition/4_cts.log 2>&1
    laypnr -exit flow/route.tcl > .../eco/lhe_partition/5_route.log 2>&1

The copy's make gets the ECO's layout files as old files (``-o``), so that release 1.0's rules, which are
also rules of the copy, never make them. Make does not pass ``-o`` down to a sub-make, so the analyses' own
make saw the ECO's partition database as out of date and began to rebuild it. The same fault had rewritten
the top's ECO database in the working checkout at 07:50 that morning (:doc:`2026-12-27-drc-seeds`), and had been
taken for a stale chain. The run was stopped during routing, so the partition's routed and final databases,
the ones judged, stayed as they were (their DEF was checked byte for byte afterwards); its synthesized netlist
and the earlier stages' databases were overwritten. The fix gives the inner make the same list once more as
the variable ``OLD_FLAGS``, which make does pass down, and the drop's recipe adds it to both of its makes.

The drop stage was then run again by hand, with the fixed Makefile in the copy, in the same build and on the
same power lists. It started no synthesis or layout stage, it ended with status 0 and its three bad cases
failed as they must. The Makefile's new content made it write the hand-off views and the power maps of the
ECO's databases again from the same databases. The DEFs of both ECO levels were unchanged after it::

    PASS partition_VDD: 0.412% at peak (share 0.5%)
    PASS top_VDD: 0.809% at peak (share 1.9%)
    PASS sum_VDD: 1.526% at 1.25 x peak (at most 3.0%)
    PASS partition_VSS: 0.392% at peak (share 0.5%)
    PASS top_VSS: 0.994% at peak (share 1.9%)
    PASS sum_VSS: 1.733% at 1.25 x peak (at most 3.0%)
    IR PEAK PASS
    conservative case, the sign-off command's power: 1077.2 mW (2.11 times the peak); not a limit
    conservative VDD x1: partition 0.289%, top 1.566%, sum 1.855%
    conservative VSS x1: partition 0.319%, top 1.720%, sum 2.039%

After the fix was committed, the clone was brought to it and the drop stage was run once more the way
``make signoff`` starts it, through the copy's make with the old-file list and ``OLD_FLAGS``. It passed
again (``PARTITION DROP PASS``, ``TOP DROP PASS``, ``IR PEAK PASS``, the bad cases failing), ended with
status 0 and started no synthesis or layout stage. Both calls did write the partition's views and both
levels' hand-off files again, from the same databases; the partition's Liberty and LEF came out equal to
those of the working checkout. The cause is the old-file list itself: make remakes a target whose
prerequisite it was told to take as old, and ``make -d`` gives the reason for ``views.done`` as "update
target ... due to: unknown reasons" with both prerequisites older than it. So every call of the copy's make
writes the ECO's views and hand-off files again. It costs minutes and changes no content; it is left as it
is.

DRC with further seeds
~~~~~~~~~~~~~~~~~~~~~~

Beside the release run, the command's drc ran on the working checkout's ECO GDS of both levels, whose DEFs
equal the release's:

==========  ======  ============  ======  ============================================  ==========
level       seed    windows       drc     markers                                       time
==========  ======  ============  ======  ============================================  ==========
top         1       578 of 2,889  PASS    1,564,181 in 16 stock rules, no M9.W.5         2 h 43 min
partition   4       84 of 416     PASS    63,281 in 12 stock rules                      32 min
==========  ======  ============  ======  ============================================  ==========

Seed 1 at the top draws the windows of the run that failed on M9.W.5 (:doc:`2026-12-27-drc-seeds`), and
its stock markers are the same in number and rule. At the top seeds 0 and 1 have now run on the release's
layout. At the partition seeds 0 and 4 ran on it, and seeds 1 to 3 ran first on the partition's ECO layout
of an earlier working build that morning (partition-eco-1), built by the same scripts from the same start
but not compared with this one byte for byte. After the release run at ``bf9f79b`` seeds 1 to 3 ran again
on its partition GDS and passed, with the same stock markers as before (:doc:`2026-12-27-drc-seeds`, section
*Seeds 1 to 3 on the release layout*).
