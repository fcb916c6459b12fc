Top placement: registering the boundary
=======================================

The top's first full-size placement (partitions as macros with the routed partition's SS view) missed by
78 ps, with 170 failing endpoints::

    u_axil.result_data[30]$_DFFE_PP_/D  651.27  729.61  -78.34 (VIOLATED)
    Startpoint: u_part3/cfg_err ... 5 buffers ... AO32x2 ... AO221x1 ... OR3x1 ... result_data[30]

Every failing path crossed between the spine and a partition: configuration responses through the result
mux, sweep data into the buffers, the shared configuration bus to the four partitions, the MBIST bus, the
wake flops. The wire from partition 3 to the spine's centre is about 600 um, and the paths then ran through a
mux. The plan gives each level 45% of the period on a registered boundary path, so the top now drives every
partition input from a flop of its own and registers every partition output before any logic. The wake
flops and the root clock gates are fixed by ``flow/lhe_top/placement.tcl``: the gates and their enable flops
above each partition's clock pin, the wake flops in the south strip under their event pins.

.. list-table::
   :header-rows: 1

   * - run
     - top cells
     - WNS (ps)
     - TNS (ps)
   * - top-1, shared buses
     - 13,761
     - -78.34
     - -5,073
   * - top-2, registered boundary, fixed gates and wake flops
     - 16,109
     - +22.22 to +27.31
     - 0

The top then went through clock tree and routing (run top-3): the router left no violation, but setup fell
to -108 ps. The tree spreads the core_clk latency from 403 to 652 ps while it balances the partitions'
internal insertion delay; 190 of the failing endpoints are the export data flops behind ``exp_tready``, the
others event paths into partition 2 and idle counters. That tree is open work.
