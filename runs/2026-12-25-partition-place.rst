Partition placement: the reset port's budget
============================================

The first full-size placement of ``lhe_partition`` (SS, ``func``, scan flops, 5% OCV, 21 ps uncertainty,
ideal clocks) missed by 11 ps::

    worst slack max -11.04
    tns max -735.84
    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_front.cfg_rdata[17]$_SDFF_PP0_

The path starts at the 393 ps boundary budget of ``rst_n`` and fans out to about 3,600 synchronous-reset
flops through five levels of buffers. We register ``rst_n`` once more inside the partition (``rst_local_n``),
so the fan-out starts at a local flop and has a whole cycle.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - first placement
     - -11.04
     - -735.8
     - 66.1%
   * - reset registered
     - +27.18
     - 0
     - 66.8%

The reset now reaches the partition's units one cycle later; the specification's release table counts it.
Placement took 35 s at 8 threads.
