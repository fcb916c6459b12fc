Top: slew at the partitions' scan outputs, the GDS of the partitions, routed repair
==================================================================================

The partition's timing views gained their scan arcs (merged from a shift-mode view under ``scan_en``), and
the top's constraints hold the partitions' chain outputs at 0 outside shift. The top rebuilt on them
(run top-6) came out at -0.02 ps setup and +9.92 ps hold (flow, SS, func), but its final report showed slew
misses that the earlier top did not have::

    rebuffer267/A                         320.00  455.15 -135.15 (VIOLATED)
    u_part3/scan_out[7]                   320.00  454.52 -134.52 (VIOLATED)
    g_link[2].u_link.swp_rdata_out[167]$_DFF_P_/QN  320.00  402.10  -82.10 (VIOLATED)

Placement's repair had warned::

    [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 4 driver(s) or their loads,
    such as u_part0/scan_out[9].

Cause
-----

- Inside the partition, the stitch put each scan output's port buffer beside the chain's last flop, which
  can be 250 um from the pin. The wire from the buffer to the pin is inside the view's arc, so the top saw a
  weak driver that no buffer of its own could mend.
- At the top, the new case analysis made the partitions' chain outputs constant in the functional mode, so
  placement's electrical repair left their nets to the north edge unbuffered. It lifts the case analysis of
  ``test_mode`` and ``scan_en`` for that repair, but not of these pins.

Fix
---

The stitch now places each scan output's buffer at its pin, and placement lifts the case analysis of
``u_part*/scan_out*`` for the electrical repair as well. Both levels were rebuilt (runs partition-8 and
top-8). The top's final report has no slew or capacitance miss left.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - slew misses
   * - top-6
     - views with scan arcs, chain outputs held
     - -0.02
     - +9.92
     - about 150, worst -135 ps
   * - top-7
     - top-6 with a second electrical repair after global route
     - -76.88
     - +7.95
     - fewer, worst -95 ps; 4,544 buffers added
   * - routed repair on top-6
     - electrical, setup and hold repair on the routed database, 4,730 nets rerouted
     - -55.84
     - +9.85
     - worst -117 ps
   * - routed repair on top-6, second form
     - as above with a 5% slew margin and 2 ps of hold margin, 2,854 nets rerouted
     - -72.64
     - +7.52
     -
   * - top-8
     - port buffers at the partition's pins, chain outputs repaired at the top
     - -1.55
     - +24.24
     - 0

Neither the repair after global route nor the repair on the routed database converged: each rerouted
thousands of nets and lost 50 to 75 ps of setup, so both were dropped. The partition of run partition-8
keeps +0.72 ps setup and +26.84 ps hold (flow, SS, func), down from +10.55 ps with the buffers at the flops.

The partitions in the top's GDS
-------------------------------

The top's first whole sign-off run failed LVS::

    fail gds/cells: 1 cells differ between the GDS and the database: lhe_partition is not drawn as in its
    library

The partition's LEF abstract names no layout, so the DEF reader made an empty ``lhe_partition`` cell, and
the top's GDS held no partition at all. Earlier top GDS files had the same fault. The merge now fills that
cell from the partition's GDS, with its instances bound to the kit's cells of the same name: 1,309,736
instances of 266 cells, 1,033,701 shapes, as in the partition's own file.

Other faults of that run
------------------------

- structure: the top's lockup latches and the unread byte-offset bits of the AXI4-Lite addresses were not
  listed under ``[[allow]]``.
- crossings: the configuration named the synchronizers' first stages, not the crossings' sources; it now
  names the TAP toggles and the MBIST status, and the core reset's clear of the TAP toggles is listed as a
  crossing of its own (scheme other, not verified by the command).
- grid: the top's supply nets had no feed points; ``signoff/lhe_top.bumps.toml`` now gives one a bump.
