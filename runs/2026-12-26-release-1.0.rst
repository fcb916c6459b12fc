Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit ``04a61fd``. It was cloned afresh into an empty folder, ``build/`` was made a link to
an empty folder, and the one command below rebuilt both levels from their sources to GDS, ran the sign-off
command on each level with ``--record`` and ran every own check of the final layouts and netlists::

    make -k -j2 signoff SIGNOFF_FLAGS="-j 8 --record"

It started at 19:34:34 and ended at 22:57:32, 3 hours 23 minutes, with status 0 (UTC, 2026-12-26). The command's levels ran beside the own checks
(``-j2``), and the checks themselves one at a time. The layouts are those of runs partition-12 and top-16
(:doc:`2026-12-26-event-window`): the DEF and the netlist of each level came out byte for byte equal to the
ones built in the working checkout, so the pictures in ``doc/images`` are of this layout.

A first attempt on commit ``279151f`` was stopped after 35 minutes: under ``-j2`` the own checks ran two at a
time, and the hand-off's bad case ran before the views it reads were written::

    FAIL missing or empty: build/lhe_partition/handoff/lhe_partition_SS.spef
    make[1]: *** [Makefile:167: handoff-bad] Error 1

Commit ``04a61fd`` runs the checks with ``-j1`` and changes nothing else.

Partition
---------

The command's last lines::

    PASS  exceptions   3 of 3 items passed, 4857 s
    PASS  constrained  33 of 33 items passed, 4858 s
    PASS  clocks       20 of 20 items passed, 4859 s
    PASS  sdc          38 of 38 items passed, 4860 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lhe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +5.9 ps (``func`` and ``capture``/``mbist`` at SS, from ``ev_cmd_valid`` into the command skid
buffer's registers), hold +9.1 ps at FF, the drop 0.285%, LVS and DRC on the final GDS (84 of 416
windows sampled, 62,207 markers in 12 rules that stock blocks break too). The flow's own final report read
setup 6 ps better (+11.92 ps). The mutant check passed with survivors 11, 16, 18 and 28 over all modules and
95, 96 and 103 in control logic, each argued in :doc:`2026-12-26-mutants`.

Top
---

The command's last lines::

    OPEN  ir           0 of 2 items passed, 3429 s
            fail drop/VDD: 5.4611 % (at most 1.9), 38.2 mV at u_part2 (666.18, 92.577) [open: tool: ...]
            fail drop/VSS: 5.1629 % (at most 1.9), 36.1 mV at u_part1 (398.916, 92.193) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 6589 s
            note: the deck ran on 578 of the die's 2889 windows; --seed draws others
            note: 1568114 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lhe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +10.1 ps (SS, every mode but shift) and hold +5.6 ps (shift at FF; +7.6 ps in ``func`` at FF).
Electrical passed 25 of 25 items, slack 96 of 96, levels on the partition's passing run of this release,
LVS with the partitions drawn, and mutants with survivors 3, 9 and 19 over all modules and 93, 97 and 99 in
control logic (27 of 30 and 17 of 20 caught), each argued in :doc:`2026-12-26-mutants`.

The only open item is the drop, under the ``tool:`` row ``lhe_top:ir``. The command's own ``ir`` files show
the cause again. ``VDD.voltage.csv`` holds each partition as one M1 node at its centre::

    u_part0,VDD,M1,131.6520,92.5770,0.679149
    u_part1,VDD,M1,398.9160,92.5770,0.663569
    u_part2,VDD,M1,666.1800,92.5770,0.661772
    u_part3,VDD,M1,933.4440,92.5770,0.678984

The top has no M1 there, and in ``VDD.current.csv`` the largest M6 current of the die, 20.9 mA, runs on
u_part3's centre line (x 933.444 um), while the partition's 28 M6 pin straps a net would spread it. The
figures equal those of whole run 7 (5.458% and 5.161% there, on the layout of commit ``6499e30``).

Own checks
----------

Every own check in ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``handoff``, ``handoff-bad``
     - every view of both levels written and not empty; the bad case fails on the missing view
   * - ``check-layout``
     - utilization 62.5% placed and 64.8% routed in the partition, 60.0% and 60.2% at the top; SLVT 12.4%
       and 14.5% routed; 12 chains of 1,349 flops, 4 chains of 1,185 to 1,186; routing layers M6 and M7
   * - ``check-bumps``
     - 53 VDD and 52 VSS bumps, 795 and 780 feed points, equal to ``signoff/lhe_top.bumps.toml``
   * - ``xcheck``
     - XCHECK PASS
   * - ``scan-lhe_partition``, ``scan-lhe_top``, ``scan-broken``, ``scan-ungated``
     - every chain of both final netlists flushed; both bad cases fail (time-out on ``scan_out[5]``,
       ``scan_out[3]`` at 1 with ``scan_en`` low)
   * - ``equiv-lhe_partition``, ``equiv-lhe_top``
     - EQUIVALENT at both levels
   * - ``flat-timing``, ``flat-bad``
     - worst setup +10.10 ps (``u_packer.read_pointer[9]`` to ``exp_tdata[157]``, SS), worst hold +4.90 ps
       (``scan_in[35]`` into partition 2, shift, FF), +7.74 ps in ``func`` at FF; the bad case fails at
       -323.93 ps
   * - ``power``, ``power-bad``
     - workload 209.2 mW, idle 14.4 mW (6.87%), MBIST 255.3 mW of cells, peak 510.3 mW; the bad case fails
       on its 40.16%
   * - ``mbist-gate``, ``mbist-gate-fault`` and their bad cases
     - 5,133 cycles on the final netlists; one faulty table SRAM of partition 2 sets flags 0b000100 alone;
       both bad cases fail
   * - ``drop-peak``, ``drop-peak-bad``, ``top-drop-bad``, ``ir-peak-bad``
     - partition 0.412% on VDD and 0.392% on VSS at the peak (share 0.5%), top 0.809% and 0.994% (share 1.9%),
       together 1.526% and 1.733% at 1.25 times the peak (3%); at the command's 1,077 mW, the conservative
       case, 1.855% and 2.356%, and 2.319% and 2.945% at 1.25 times; the three bad cases fail

Not run or not judged
---------------------

- The command's DRC at the top runs on sampled windows only, as at the partition.
- Timing and drop that rest on the SRAM macros are estimates, since their views are typical only.
- The scan unload of the per-macro collar flags after MBIST has no test.
