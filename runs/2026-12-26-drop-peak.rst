Static drop at the specification's peak
=======================================

The specification takes the peak as the higher of full traffic and MBIST, with 2.5 mW for each active
macro, and asks for at most 3% static drop a rail at 1.25 times that peak. It gives each partition 0.5% and
the top 1.9% at the peak. Until now ``make ir-peak`` added the partition's drop from its sign-off run and
the top's from ``make top-drop``, both at the sign-off command's power, and scaled the sum. That power
counts every macro at its Liberty power and 2.5 mW, 1,076.7 mW for the chip, 2.1 times the peak. We now
solve both levels with the peak case's own current map, at the peak and at 1.25 times it, and keep the
figures at the sign-off command's power beside them as the conservative case.

The runs used the partition of partition-9 (routed DEF of the partition's power and drop check, commit
``346c212``) and the top of top-13 (the layout of the top's whole run 6). ``make power`` was rerun on the
routed netlists of those layouts first. The top was rebuilt as top-14 while this ran, and the peak case was
repeated on it (in Results).

Method
------

``make power`` gave the same peak case as before, MBIST::

    workload_stdcell_mw 208.414
    mbist_stdcell_mw 254.595
    macro_budget_mw 255.000
    peak_workload_mw 463.414
    peak_mbist_mw 509.595
    peak_mw 509.595
    peak_case mbist

The power session of the MBIST window (TT, both levels' parasitics, the run's activity on every pin) now
also writes the power of every cell (``scripts/power_instances.tcl``, target
``build/power/mbist/instances/lhe_top.tsv`` in ``tools/power.mk``), one list for the top's own cells and one
for each partition copy. The lists add up to the session's total of 898.684 mW, of which the macros' Liberty
power is 644.1 mW. In the peak case each of the 102 macros carries 2.5 mW in place of that power, so a
partition copy carries 121.6 mW (59.1 mW of cells and 25 macros) and the top's own cells 23.1 mW, 509.6 mW
in all, the peak of ``make power``.

Each level is solved on its own layout:

- The partition (``scripts/partition_drop.tcl``) on its routed database, once for each copy's map, fed at
  its 28 M6 pin straps a net as ideal supplies. This is how the sign-off command feeds a block. The solver
  gave the same voltages with every source type, so the pins are the sources.
- The top (``scripts/top_drop.tcl``) with each copy's current at the crossings of the top's M7 straps with
  that copy's pin straps, fed at the bumps of the committed bump file, as in
  :doc:`2026-12-26-drop-and-hold`. Each copy now has its own map.

Both scripts solve at 1 and at 1.25 times the map, and refuse a power list that does not name exactly the
instances of the layout with the layout's cells. Layer and via resistances come from the platform's RC
file, as in the sign-off command. ``scripts/ir_peak.py`` (``make ir-peak``) adds the worst drop of the two
levels a rail at 1.25 times the peak and holds each level to its share at the peak. It scales no drop. It
fails when a drop at 1.25 times is not 1.25 times that at the peak, which would mean that the analysis did
not take the power. The conservative case (``make drop-signoff``) runs the same scripts on the power lists
of the sign-off runs, with every macro at its Liberty power and 2.5 mW. ``make drop-peak`` runs all of it.

Results
-------

``make drop-peak``, with the conservative case from the partition's power and drop check and the top's
whole run 6::

    peak case mbist: 509.6 mW; the maps carry 509.6 mW, and 637.0 mW at x1.25
    FAIL partition_VDD: 0.673% at peak (share 0.5%)
    PASS top_VDD: 0.765% at peak (share 1.9%)
    PASS sum_VDD: 1.797% at 1.25 x peak (at most 3.0%)
    PASS partition_VSS: 0.386% at peak (share 0.5%)
    PASS top_VSS: 0.935% at peak (share 1.9%)
    PASS sum_VSS: 1.651% at 1.25 x peak (at most 3.0%)
    IR PEAK FAIL

==========================================  ==========  ==========  ==========  ==========
case and level                              VDD at x1   VSS at x1   VDD x1.25   VSS x1.25
==========================================  ==========  ==========  ==========  ==========
peak (509.6 mW), partition                  0.673%      0.386%      0.841%      0.483%
peak, top                                   0.765%      0.935%      0.956%      1.169%
peak, both levels                           1.438%      1.321%      1.797%      1.651%
conservative (1,076.7 mW), partition        0.503%      0.315%      0.628%      0.394%
conservative, top                           1.566%      2.037%      1.958%      2.546%
conservative, both levels                   2.069%      2.352%      2.586%      2.940%
==========================================  ==========  ==========  ==========  ==========

The four copies differ by less than 0.01 mW and give the same drops. At 1.25 times the peak both rails
meet 3% with more than 1.2% to spare, and the top meets its share with 1% to spare. The partition misses its
0.5% share on VDD by 0.17%. Even the conservative case stays under 3% a rail. The 3.09% of the last record
added the partition's VDD figure to the top's VSS figure.

On top-14 ``make power`` gave a peak of 508.9 mW (MBIST, 253.9 mW of cells), and ``make partition-drop
top-drop`` followed by ``make ir-peak``, with the conservative case still that of top-13, gave:

==========================================  ==========  ==========  ==========  ==========
top-14, peak (508.9 mW)                     VDD at x1   VSS at x1   VDD x1.25   VSS x1.25
==========================================  ==========  ==========  ==========  ==========
partition                                   0.673%      0.386%      0.841%      0.483%
top                                         0.691%      0.922%      0.864%      1.153%
both levels                                 1.364%      1.308%      1.705%      1.635%
==========================================  ==========  ==========  ==========  ==========

The worst nodes on top-13:

- Partition VDD, both cases: the row at y = 44.55 um in the channel between the outstanding-command tables
  ``g_sram[0]`` and ``g_sram[1]`` of lane 0 (``_077157_`` at 24.27 um, beside ``clkbuf_5_22__f_core_clk``).
- Partition VSS, peak: ``clkbuf_5_29__f_core_clk`` at (173.12, 132.84) um.
- Top, peak: the top's own clock buffer ``clkbuf_leaf_87_core_clk`` at (546.53, 227.07) um, in the rows
  north of the partitions. At the partitions' pins the worst is at the die's west edge over bank 0 of
  ``u_part0``, 0.622% on VDD at (5.08, 84.48) um and 0.673% on VSS at (4.31, 143.49) um.
- Top, conservative: the west edge over bank 0 of ``u_part0``, as before (1.566% and 2.037%).

On top-14 the top's worst nodes are again in the rows north of the partitions, ``clkbuf_leaf_90_core_clk``
at (546.37, 213.57) um on VDD and a write-data register of ``u_packer.g_buffer[1]`` at (546.67, 239.22) um
on VSS. The figures at the partitions' pins are those of top-13.

Partition: rail ends short of a strap
-------------------------------------

The rows in the 10.5 um channel between the two tables run from x = 19.76 to 25.22 um. The channel's VDD
straps on M5 stand at 19.93, 22.63 and 25.33 um, so the third one begins 54 nm past the rails' east end and
joins none of them. The grid script puts a row-end pair just inside such an end unless a strap already stands
there, and the VSS core strap at 25.08 to 25.20 um does, so the pair was left out. The VSS rails are fed at
their end by that strap, and the VDD rails at 19.93 and 22.63 um only, so the cells east of 22.63 um hang on
2.6 um of M1 and M2 rail fed from one side. On the rail at y = 44.55 um those 17 cells draw 44.7 uW in the
MBIST window (32.3 uW at the sign-off command's power), mostly the clock buffer and the tables' write-data
registers, which the march toggles every cycle. That rail reads 4.71 mV and the one at y = 52.11 um, with
another clock buffer at its end, 4.49 mV. The other rails of the channel read 2.5 mV or less.

The macros' current does not pass through those rails. That is why the drop there is higher at the peak
(121.6 mW a copy) than at the sign-off command's power (262.5 mW), which puts 3.5 times the macros'
current into the partition but 29% less current into its standard cells (42.2 mW against 59.1 mW).

We tried a change on a copy of the routed database in memory (not in the flow): every M2 rail that stops
less than 0.3 um short of an M5 strap of its net was extended onto it and joined by a via stack. That joined
668 rail ends, half of them VDD.

==========================================  ==========  ==========
partition, the layout tool's solver         VDD         VSS
==========================================  ==========  ==========
peak, as built                              0.673%      0.386%
peak, rail ends joined to the strap         0.405%      0.386%
conservative, as built                      0.503%      0.315%
conservative, rail ends joined              0.325%      0.315%
==========================================  ==========  ==========

With that change the partition meets its share at the peak, and its worst VDD node moves to
``clkbuf_5_29__f_core_clk`` at (173.12, 133.11) um. We would make the row-end test in the partition's grid
script per net: a strap counts only where it overlaps the rails of its own net, and a net without one gets a
row-end strap of its own on the row's side of the other net's strap, at the pair's spacing (here VDD at
24.89 to 25.01 um, beside the VSS strap). The grid scripts were not changed in this run.

Top: the west edge
------------------

The top meets its share at the peak, so the west edge decides nothing there. It is still the worst place
at the partitions' pins. The die's first bump column stands 30 um from the west edge, and that column holds
VDD bumps at y = 36.7, 136.7 and 236.7 um and VSS bumps at 86.7 and 186.7 um only. The worst VSS tap at
(4.31, 143.49) um lies 27 um west and 43 um south of the nearest VSS bump (31.8, 186.7). At the sign-off
command's power this place reads 2.037% against 1.9%. Where the top must meet its share at that power
too, we would add bumps within about 10 um of the west edge, VSS ones at least in the rows that the first
column gives to VDD, since that edge is fed from one side only. The bump file was not changed in this run.

Solver
------

The partition's figures depend on the solver. The same script and power lists run in OpenROAD, on the same
layout read from its DEF, give the sign-off command's own figures at its power and lower figures at the peak:

==========================================  ==================  ==================
partition, u_part0                          layout tool         OpenROAD
==========================================  ==================  ==================
sign-off command's power, VDD and VSS       0.503%, 0.315%      0.438%, 0.285%
peak, VDD and VSS                           0.673%, 0.386%      0.609%, 0.322%
==========================================  ==================  ==================

The worst VDD node is the same row in both. Against the sign-off command's own voltage file at its power,
the layout tool's node voltages agree on average (0.015 mV apart over 185,910 pins) and differ by up to 0.7 mV at
single nodes. The checks use the layout tool, which reads the higher figure.

Bad cases
---------

- ``make ir-peak-bad``: a hand-written top figure of 2.1% on VSS at the peak fails on the top's share, and
  with the partition's 0.483% its sum of 3.108% at 1.25 times fails too::

      FAIL top_VSS: 2.100% at peak, over the top's share of 1.9%
      FAIL sum_VSS: 3.108% at 1.25 x peak, over 3.0%

- ``make drop-peak-bad``: a partition power list from another layout is refused::

      tests/cases/partition_power_stale.tsv does not match the layout: 185907 instances unlisted,
      1 listed but not placed, 1 with another cell (_076739_ has no power)

- ``make top-drop-bad``: one bump a net gives 259% on VDD and 240% on VSS at the peak (top-14), and fails.

Not checked here
----------------

- The macros' current is placed by the solver at their pins in the partition and spread over the pin-strap
  crossings they cover at the top. How an SRAM draws its current inside its own area is not modelled.
- The activity has no cell or wire delays, so glitch power is not in the map, and the MBIST window is one
  seed over the middle of the march.
- The conservative case uses the power lists of the sign-off runs, which are of partition-9 and top-13. There
  is no sign-off power list of top-14, so its conservative case was not run.
- The power runs read the hand-off parasitics of both levels as they stood. The top's was written at
  07:48, before top-14, and does not match top-14's netlist (the warnings of missing nets, pins and nodes
  each reached their limit of 1,000), so the power of top-14's own cells rests partly on the earlier
  layout's wires. We did not check that it matches top-13. The power runs also read the testbench as it
  stood in the working tree. The MBIST figures of top-13 were the same to the microwatt in two runs with
  two states of the testbench.
