Top: whole sign-off runs
========================

The top's first whole run was started on the layout of run top-6 and stopped once its LVS, structure,
crossings and grid faults were known (they are described in *Top: slew at the partitions' scan outputs, the
GDS of the partitions, routed repair*). The second, on top-8, was stopped after 13 checks when the routed
repair stage replaced its layout; its slack check had passed 96 of 97 items, failing only on a pending row
under which nothing failed, and its electrical check had found 24 scan outputs without a port buffer, which
the routed repair now adds.

Whole run 3
-----------

Whole run 3 ran on the layout of commit ``5b8336b`` (top-8 with the routed repair), with ``-j 5``, beside
the partition's whole run 5.

::

    PASS  lock, size, structure, design, placement, grid, equiv, crossings, rtl, bench, parasitics,
          electrical, corners, lvs, power, macros, coverage, routing, exceptions, clocks, constrained, sdc
    PASS  slack        96 of 96 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, ones: %Error: lhe_lane.sv:397:
                       Assertion failed in lhe_tb.dut.u_u_part1.g_lane[1].u_lane
    FAIL  ir           fail drop/VDD: 3.0849 % (at most 1.9), 21.6 mV at clkbuf_leaf_61_core_clk
                       (535.032, 229.77)
                       fail drop/VSS: 2.9026 % (at most 1.9), 20.3 mV at clkbuf_16_18__f_core_clk

- Slack passes in all four modes at SS, TT and FF, and the partitions are drawn in the top's GDS, which LVS
  now matches.
- Gate simulation: at the top the partitions run as RTL, and the lanes' assertions fire in the first cycles
  of a run that starts from random or all-one register values, before the first reset has reached them.
  They are disabled only while the partition's reset is low. The assertions are RTL, so the fix waits for a
  reason to change the frozen RTL; the item is listed.
- Static drop: the drop is one wide bowl over the spine, from 0.2 mV at the east and west edges to 21.6 mV
  at the centre, above the channel between partitions 1 and 2 and the packer. The command counted the four
  partitions at 0 W here, since it takes a hardened block's power only from its Liberty view and
  ``power.macro_mw``; the figure holds the top's own cells and the two export buffers only (26.5 mW).
- The run was stopped after its constraint checks (82 minutes), when the top's layout was replaced by the
  one with the wider bump mesh below; drc, mutants and levels did not run on it.

Bump mesh
---------

With one feed point a bump on a 1.6 um M9 strap, the thin M9 (0.4 ohm a square in the command's rules)
carries each bump's current along a single strap. Two changes were tried with checks power and ir alone
(``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - mesh (M8, M9)
     - bump feed
     - VDD drop
     - VSS drop
   * - 1.6 um straps, pairs every 25 um (whole run 3)
     - one point
     - 3.08%
     - 2.90%
   * - 1.6 um straps, pairs every 25 um
     - five points over a 16 um pad
     - 2.28%
     - 1.85%
   * - 2.0 um straps, pairs every 12.5 um (now in the flow)
     - five points over a 16 um pad
     - 0.82%
     - 0.96%

The 16 um pad is our assumption for a bump of the 50 um checkerboard; the statement of work gives the
pitch only. All three figures count the partitions at 0 W. A fourth run gives each partition copy its own
sign-off run's 262.5 mW through ``power.macro_mw``; its result is below if it ended before this record
was written. The top rebuilt with the new mesh keeps +0.54 ps setup and +24.55 ps hold after the routed
repair (flow, SS, func), and flat timing passes on it in every mode at SS and FF.

Mutants
-------

With the sharper review run of commit ``1f105c9`` (both heads on every link at 40 edges, and a lone lane 1
completion meeting a lane 0 stream at every bank), the mutant check alone (``--only bench,mutants``) caught
25 of 30 at the top (83.3%, bar 85%; 24 before, mutant 10 now caught) and 16 of 20 in control logic; at the
partition 24 of 30 and 17 of 20 (mutant 110 now caught). What we found for the survivors:

- Reads whose data no output uses (partition 18, 95, 103; top 3, 99): applied by hand to every instance,
  every run still passes.
- No observable effect: partition 16 (extra writes of zeros to address 0 ahead of the march's own),
  partition 96 (the walk's second half clears the same 128 words), partition 11 (every walk clears the
  screen, and a walk follows every reset), top 106 (the march runs on the aliased addresses 128 to 255,
  still a full march of the 128-word bank), top 9 (the mutated comparator is the one against 2^15, which
  bit 12 never changes).
- A faulty memory (partition 17, 27; top 21): a collar never sees a mismatch with a correct memory model,
  and the bench cannot reach into the design.
- Counter saturation (partition 28 and top 19 after 2^32 events, top 29 after 2^24 counts in one counter).
- Timing the specification does not bound (top 93, 97): a command that also waits for room in the update
  buffer, and a clock gate that stays open while its partition sleeps.

The same work found that the specification said the screen kept its entries through the walk after MBIST,
while the RTL and the model clear it; the specification now says that the walk clears it.

Whole run 4
-----------

Whole run 4 runs on the layout of commit ``bbd96a6`` (the wider bump mesh), from a checkout of that commit,
with ``-j 5``. The partition's whole run 5 now stands under ``build/signoff/lhe_partition``, so the command
gives each partition copy that run's power (262.5 mW). When this record was written it had reached::

    PASS  lock, size, structure, design, equiv, grid, placement, crossings, rtl, coverage, parasitics,
          electrical, corners, lvs, bench, macros, power, routing
    PASS  slack        96 of 96 items passed
    FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, ones: %Error: lhe_lane.sv:397:
                       Assertion failed in lhe_tb.dut.u_u_part1.g_lane[1].u_lane
    FAIL  ir           fail drop/VDD: 12.172 % (at most 1.9), 85.2 mV at u_part0 (131.652, 92.577)
                       fail drop/VSS: 13.133 % (at most 1.9), 91.9 mV at u_part0 (131.652, 92.193)

The drop report lists one supply node for each partition, on M1 at its centre (u_part0 at 131.652,
92.577), where the top has no M1: the command feeds each partition's 262.5 mW into the top's grid at that
one point, not over the partition's 28 M6 pin straps, so the 12% measures the point feed. The item is
listed as a fault of the command; the top's drop with the partitions' current spread over their pins needs
an analysis of our own, which is not written yet. drc, mutants, the constraint audits, levels and record had
not finished when the session's work was landed, so this run is not complete.

Whole run 5
-----------

A first start on commit ``c0ebc76`` failed the design check within two minutes::

    FAIL  design       13 of 14 items passed
            fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions
                 aside: rtl/lhe_xbar.sv:35 `ifndef SYNTHESIS

The crossbar's power-on flag for its FIFO check stood in a simulation-only block of its own; commit
``5c91636`` moves it into the block of the check, and the rebuilt layouts came out the same as before
(partition +13.58 ps and +27.36 ps, top +4.19 ps and +24.30 ps in the flow).

Whole run 5 then ran on commit ``5c91636`` with ``-j 6``, the grid of top-13 and the partition linked under
``build/signoff/lhe_partition`` as its power and drop check of commit ``346c212``. It passed lock, size,
structure, design, equiv, placement, crossings, grid, rtl, parasitics, corners, bench, coverage and slack
(96 of 96), and failed electrical::

    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 44 pins over; worst _25697_/B3 0.3829 ns (at most 0.32),
                 g_link[2].u_link.swp_rdata_out[42]$_DFF_P_/SI 0.3726 ns (at most 0.32)

(the same 44 pins in shift, capture and mbist; the cause is in :doc:`2026-12-26-drop-and-hold`). While the
command cut the top's GDS into DRC windows its own process held 25.6 GB, two trial layouts of the top and a
gate-level build ran beside it, and the kernel stopped it for lack of memory. The run ended there, with
gate simulation, mutants, power, drop, DRC, LVS and the audits not run. Whole run 6 runs with only the
partition's functional checks (bench, gate simulation, mutants and coverage, ``-j 4``) beside it.

Whole run 6
-----------

Whole run 6 ran on commit ``7efd61c`` (the layout of ``5c91636`` and the bench with the run of faulty
macros) with ``-j 8``, and ran to its end in 100 minutes::

    SIGNOFF FAIL lhe_top (not signed off): 27 passed; failed: record; open: electrical, levels
    PASS  slack        96 of 96 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 578 of the die's 2889 windows; --seed draws others
            note: 1565165 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    OPEN  electrical   21 of 25 items passed
    OPEN  levels       0 of 1 items passed
    ERROR record       error run: runs/signoff.csv has no row for lhe_top: run once with --record

Gate simulation now passes every run on both netlists from three random starts and from all ones, since the
partitions' assertions start at the first reset. Mutants: 26 of 30 over all modules (one caught by a hang)
and 16 of 20 in control logic; the run with faulty macros catches survivor 21 of earlier draws, and 3, 9,
19 and 29 survive (unused read, equivalent comparator, 2^32 events, 2^24 counts). Worst slack at sign-off is
+3.4 ps setup and +0.8 ps hold. The drop check passed at 0.53% on VDD and 0.59% on VSS with 26.7 mW, that
is with the partitions at 0 W: the run linked under ``build/signoff/lhe_partition`` was the partition's power
and drop check, not a whole run of this RTL, and the command gave the partitions no power. The project's own
analysis (``make top-drop``, 1.57% and 2.04%) is the top's drop with their current. Electrical and levels
stay listed, and record fails because the run was not started with ``--record``.

Whole run 7
-----------

Whole run 7 ran with ``--record`` and ``-j 8`` on commit ``6499e30``, the layout of run top-14 (no cells
under the export buffers, routed setup mended to 12 ps, :doc:`2026-12-26-top-spine`), from a checkout of
that commit, with the partition's whole run 6 (SIGNOFF PASS) linked under ``build/signoff/lhe_partition``::

    PASS  lock, size, structure, design, equiv, placement, rtl, crossings, parasitics, electrical, slack,
          corners, grid, coverage, bench, lvs, macros, gatesim, power, routing, exceptions, clocks,
          constrained, sdc, mutants, drc, levels, goals
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 5.4581 % (at most 1.9), 38.2 mV at u_part2 (666.18, 92.577) [open: tool: ...]
            fail drop/VSS: 5.1611 % (at most 1.9), 36.1 mV at u_part1 (398.916, 92.193) [open: tool: ...]
    figures: setup_slack_ns=0.005766 hold_slack_ns=0.009074 power_mw=1076.3 die_area_um2=2.8351e+05
    SIGNOFF OPEN lhe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
          faults, record

- Electrical passes (25 of 25): the 44 slew misses of runs 5 and 6 are gone, and so is their pending row.
- Levels passes on the partition's whole run, on the same GDS and RTL, and ``runs/signoff.csv`` now holds
  the top's figures. Setup at sign-off is +5.8 ps and hold +9.1 ps, against +3.4 ps and +0.8 ps in run 6.
- Mutants: 26 of 30 (86.7%, at least 85%) and 16 of 20 in control logic (at least 70%), with survivors 3, 9,
  19 and 29 as before. DRC ran on 578 of the die's 2,889 windows, with 1,572,961 markers in 16 rules that
  stock blocks also break, which the command does not judge.
- The drop is the one open item. The command's ``ir/VDD.voltage.csv`` gives each partition a single supply
  node on M1 at its centre (``u_part2`` at 666.18, 92.577 um, 0.6618 V), where the top has no M1, and its
  ``ir/VDD.current.csv`` carries the largest M6 current of the die, 20.9 mA, on the centre line of
  ``u_part3`` (x = 933.444 um). The partition's current thus enters the top's grid at one point rather than
  over the partition's 28 M6 pin straps a net, so 5.46% measures the point feed; the figure fell from
  12.2% in run 4 as the top's grid grew. The row ``lhe_top:ir`` lists it as a fault of the command, and
  ``make top-drop`` stands in for it (0.705% on VDD and 0.939% on VSS at the specification's peak,
  :doc:`2026-12-26-drop-peak`).
- The run took 7,010 s, 2,100 s of it in DRC.
