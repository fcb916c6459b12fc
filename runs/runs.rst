Runs
====

One row a run that decided something. Slacks are the flow's own, at SS in ``func`` with 5% OCV and 21 ps
setup and 8 ps hold uncertainty (placement with ideal clocks, later stages propagated, the final stage on
extracted parasitics). Sign-off figures are in the sign-off records. Area is the placed standard-cell and
macro area over the core, from ``scripts/check_layout.py``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router violations
     - area
     - record
   * - partition-1
     - lhe_partition
     - placement
     - -11.04
     - -735.8
     -
     -
     -
     - 66.1%
     - :doc:`2026-12-25-partition-place`
   * - partition-2
     - lhe_partition
     - placement
     - +27.18
     - 0
     -
     -
     -
     - 66.8%
     - :doc:`2026-12-25-partition-place`
   * - partition-3
     - lhe_partition
     - detailed route
     - +22.75
     - 0
     - +14.37
     - 0
     - 1,651
     - 68.0%
     - :doc:`2026-12-25-partition-route`
   * - partition-4
     - lhe_partition
     - final
     - +18.84
     - 0
     - +14.31
     - 0
     - 0
     - 63.2%
     - :doc:`2026-12-25-partition-route`
   * - partition-5
     - lhe_partition
     - final
     - +4.44
     - 0
     - +25.40
     - 0
     - 0
     - 64.6%
     - :doc:`2026-12-25-partition-signoff`
   * - top-1
     - lhe_top
     - placement
     - -78.34
     - -5,073
     -
     -
     -
     - 58.7%
     - :doc:`2026-12-25-top-place`
   * - top-2
     - lhe_top
     - placement
     - +22.22
     - 0
     -
     -
     -
     - 60%
     - :doc:`2026-12-25-top-place`
   * - top-3
     - lhe_top
     - final
     - -108.28
     - -18,447
     - +10.93
     - 0
     - 0
     - 60.4%
     - :doc:`2026-12-25-top-clock-tree`
   * - partition-6
     - lhe_partition
     - final
     - +17.86
     - 0
     - +22.69
     - 0
     - 0
     - 64.6%
     - :doc:`2026-12-25-partition-signoff`
   * - top-4
     - lhe_top
     - final
     - -13.60
     - -389.8
     - +13.16
     - 0
     - 0
     - 60.3%
     - :doc:`2026-12-25-top-clock-tree`
   * - top-5
     - lhe_top
     - final
     - -3.87
     - -33.5
     - +24.27
     - 0
     - 0
     - 60.3%
     - :doc:`2026-12-25-top-clock-tree`
   * - partition-7
     - lhe_partition
     - final
     - +10.55
     - 0
     - +27.49
     - 0
     - 0
     - 64.6%
     - :doc:`2026-12-26-partition-signoff`
   * - top-6
     - lhe_top
     - final
     - -0.02
     - -0.02
     - +9.92
     - 0
     - 0
     - 60.2%
     - :doc:`2026-12-26-top-slew`
   * - top-7
     - lhe_top
     - final
     - -76.88
     - -2,334.9
     - +7.95
     - 0
     - 0
     -
     - :doc:`2026-12-26-top-slew`
   * - partition-8
     - lhe_partition
     - final
     - +0.72
     - 0
     - +26.84
     - 0
     - 0
     - 64.8%
     - :doc:`2026-12-26-top-slew`
   * - top-8
     - lhe_top
     - final
     - -1.55
     - -1.76
     - +24.24
     - 0
     - 0
     - 60.2%
     - :doc:`2026-12-26-top-slew`
   * - top-9
     - lhe_top
     - final, after the routed repair
     - +0.54
     - 0
     - +24.55
     - 0
     - 0
     - 60.3%
     - :doc:`2026-12-26-top-signoff`
   * - partition-9
     - lhe_partition
     - final, row-end straps
     - +13.58
     - 0
     - +27.36
     - 0
     - 0
     - 64.7%
     - :doc:`2026-12-26-drop-and-hold`
   * - top-10
     - lhe_top
     - final, M8/M9 pairs every 6.25 um, 14 ps hold uncertainty at the partitions
     - -2.21
     - -2.21
     - +31.97
     - 0
     - 0
     - 60.2%
     - :doc:`2026-12-26-drop-and-hold`
   * - top-11
     - lhe_top
     - final, shift hold at the chain inputs only
     - +0.82
     - 0
     - +31.97
     - 0
     - 0
     - 60.2%
     - :doc:`2026-12-26-drop-and-hold`
   * - top-12
     - lhe_top
     - final, M7 pairs every 2.7 um
     - +4.45
     - 0
     - +30.86
     - 0
     - 28
     - 60.2%
     - :doc:`2026-12-26-drop-and-hold`
   * - top-13
     - lhe_top
     - final, M7 offset clear of the partition edges
     - +4.19
     - 0
     - +24.30
     - 0
     - 0
     - 60.2%
     - :doc:`2026-12-26-drop-and-hold`
   * - top-14
     - lhe_top
     - final, no cells under the export buffers, routed setup margin 12 ps
     - +3.61
     - 0
     - +30.86
     - 0
     - 0
     - 60.2%
     - :doc:`2026-12-26-top-spine`
   * - partition-10
     - lhe_partition
     - final, row-end straps per net
     - +1.90
     - 0
     - +26.98
     - 0
     - 0
     - 64.7%
     - :doc:`2026-12-26-event-window`
   * - partition-11
     - lhe_partition
     - final, after the routed repair
     - +9.52
     - 0
     - +26.98
     - 0
     - 0
     - 64.8%
     - :doc:`2026-12-26-event-window`
   * - top-15
     - lhe_top
     - final, with partition-11
     - -0.01
     - -0.01
     - +24.65
     - 0
     - 0
     - 60.2%
     - :doc:`2026-12-26-event-window`
   * - partition-12
     - lhe_partition
     - final, valid inputs padded inside
     - +11.92
     - 0
     - +27.23
     - 0
     - 0
     - 64.8%
     - :doc:`2026-12-26-event-window`
   * - top-16
     - lhe_top
     - final, event-pin hold mended alone
     - +10.10
     - 0
     - +24.73
     - 0
     - 0
     - 60.2%
     - :doc:`2026-12-26-event-window`
   * - partition-eco-1
     - lhe_partition
     - ECO 1 on partition-12, routed and final
     - +11.72
     - 0
     - +27.22
     - 0
     - 0
     - 64.8%
     - :doc:`2026-12-27-eco1-layout`
   * - top-eco-1
     - lhe_top
     - ECO 1 on top-16, leaf buffers on the template's branch
     - +7.92
     - 0
     - +24.73
     - 0
     - 0
     - 60.3%
     - :doc:`2026-12-27-eco1-layout`
   * - top-eco-2
     - lhe_top
     - ECO 1, a branch buffer of its own, edge straps; names fixed
     - +7.00
     - 0
     - +24.72
     - 0
     - 0
     - 60.3%
     - :doc:`2026-12-27-eco1-layout`
   * - partition-eco-2
     - lhe_partition
     - ECO 1 and 2 on partition-12, released cones kept behind select gates
     - +12.05
     - 0
     - +27.22
     - 0
     - 0
     - 64.8%
     - :doc:`2026-12-28-eco2-layout`
   * - top-eco-3
     - lhe_top
     - ECO 1 and 2 on top-16, one event input's hold buffer downsized
     - +6.05
     - 0
     - +24.07
     - 0
     - 0
     - 60.3%
     - :doc:`2026-12-28-eco2-layout`

Whole sign-off runs
-------------------

Each run of the sign-off command on every check of a level, in the order started. A run that was stopped
names the last check it passed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit, layout
     - verdict
     - checks passed
     - setup, hold at sign-off (ps)
     - record
   * - 1
     - lhe_partition
     - partition-4
     - FAIL (structure, lvs, drc, electrical, slack)
     -
     -
     - :doc:`2026-12-25-partition-signoff`
   * - 2
     - lhe_partition
     - partition-5
     - every layout, logic and timing check that it could run passed
     -
     -
     - :doc:`2026-12-25-partition-signoff`
   * - 3
     - lhe_partition
     - partition-6
     - FAIL (coverage, electrical, record; open mutants, gate simulation, drop)
     - 22
     - +17.1, +8.0
     - :doc:`2026-12-26-partition-signoff`
   * - 4
     - lhe_partition
     - partition-7
     - stopped after 22 passing checks, layout replaced
     - 22
     -
     - :doc:`2026-12-26-partition-signoff`
   * - 5
     - lhe_partition
     - partition-8
     - OPEN (mutants, gate simulation, drop)
     - 24
     - +2.1, +9.7
     - :doc:`2026-12-26-partition-signoff`
   * - 6
     - lhe_partition
     - ``5bbbd71``, partition-9
     - PASS
     - 28
     - +16.5, +9.2
     - :doc:`2026-12-26-partition-signoff`
   * - 1
     - lhe_top
     - top-6
     - stopped once its LVS, structure, crossings and grid faults were known
     -
     -
     - :doc:`2026-12-26-top-signoff`
   * - 2
     - lhe_top
     - top-8
     - stopped after 13 checks, layout replaced
     - 13
     -
     - :doc:`2026-12-26-top-signoff`
   * - 3
     - lhe_top
     - ``5b8336b``, top-8 with the routed repair
     - FAIL (gate simulation, drop)
     -
     -
     - :doc:`2026-12-26-top-signoff`
   * - 4
     - lhe_top
     - ``bbd96a6``
     - not complete when landed (gate simulation, drop failed)
     -
     -
     - :doc:`2026-12-26-top-signoff`
   * - 5
     - lhe_top
     - ``5c91636``, top-13
     - stopped by the kernel for lack of memory after electrical failed
     -
     -
     - :doc:`2026-12-26-top-signoff`
   * - 6
     - lhe_top
     - ``7efd61c``, top-13
     - FAIL (record; open electrical, levels)
     - 27
     - +3.4, +0.8
     - :doc:`2026-12-26-top-signoff`
   * - 7
     - lhe_top
     - ``6499e30``, top-14
     - OPEN (ir, a fault of the command)
     - 28
     - +5.8, +9.1
     - :doc:`2026-12-26-top-signoff`
   * - 7
     - lhe_partition
     - ``04a61fd``, partition-12, release 1.0
     - PASS
     - 28
     - +5.9, +9.1
     - :doc:`2026-12-26-release-1.0`
   * - 8
     - lhe_top
     - ``04a61fd``, top-16, release 1.0
     - OPEN (ir, a fault of the command)
     - 28
     - +10.1, +5.6
     - :doc:`2026-12-26-release-1.0`
   * - 9
     - lhe_partition_eco
     - ``672b68f``, partition-eco-1, first release 1.1 attempt
     - stopped after the checks that it had reached passed (the make's own checks had failed)
     -
     -
     - :doc:`2026-12-27-release-1.1`
   * - 10
     - lhe_partition_eco
     - ``da3527d``, ECO on partition-12, release 1.1 run
     - PASS
     - 29
     - +6.5, +9.1
     - :doc:`2026-12-27-release-1.1`
   * - 11
     - lhe_top_eco
     - ``da3527d``, ECO on top-16, release 1.1 run
     - FAIL (drc: a pending row under which nothing failed); OPEN (ir, a fault of the command)
     - 28
     - +10.3, +6.1
     - :doc:`2026-12-27-release-1.1`
   * - 12
     - lhe_partition_eco
     - ``bf9f79b``, ECO on partition-12, release 1.1
     - PASS
     - 29
     - +6.5, +9.1
     - :doc:`2026-12-27-release-1.1`
   * - 13
     - lhe_top_eco
     - ``bf9f79b``, ECO on top-16, release 1.1
     - OPEN (ir, a fault of the command)
     - 29
     - +10.3, +6.1
     - :doc:`2026-12-27-release-1.1`
   * - 14
     - lhe_partition_eco
     - ``beb9299``, partition-eco-2, release 1.2
     - PASS
     - 28
     - +6.0, +9.1
     - :doc:`2026-12-28-release-1.2`
   * - 15
     - lhe_top_eco
     - ``beb9299``, top-eco-3, release 1.2
     - FAIL (frozen: an except entry that matched no change); OPEN (ir, a fault of the command)
     - 27
     - +11.0, +5.9
     - :doc:`2026-12-28-release-1.2`
