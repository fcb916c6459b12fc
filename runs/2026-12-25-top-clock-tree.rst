Top clock tree: latency set by the partitions
=============================================

After the boundary was registered the top placed with positive slack, but clock tree synthesis and routing
took it to -108 ps (run top-3)::

    [INFO CTS-0901]  Latency 403.5 - 652.3 ps, skew 248.9 ps, largest slew at a register 37.3 ps
    [WARNING CTS-0928] By the timer the registers of core_clk lie 120.8 ps apart ...
    u_packer.exp_tdata[37]$_DFFE_PP_/D  1273.88  1382.16  -108.28 (VIOLATED)

The 250 ps of reported skew is mostly not skew: the tree measures each partition at its clock pin, and the
partition's timing view adds another 213 to 256 ps inside. With that added the partitions' registers sat at
634 ps against 612 ps for the top's, so the tree did balance them. But that internal delay sets the length of
every branch, and the top's registers hang about 600 ps deep, 17 to 22 levels, where 5% derate alone spreads
them by about 60 ps. Port budgets count from one mean arrival, so every port path paid for that spread, and
hold repair put 4,665 buffers on the event and export paths, which then cost setup. Routing made it worse:
the tree is built for M5 wires, and trunk nets routed on M2 and M3 added 125 ps of latency and 190 ps of
spread.

Trials on copies of the top's placed database:

.. list-table::
   :header-rows: 1

   * - trial
     - top registers (ps)
     - setup after CTS
     - setup after global route
   * - the partition's tree settings
     - 607 to 627
     - -41.5 ps
     - -99.3 ps
   * - without insertion delay
     - 507 to 520, partitions 295 ps late
     - -217.7 ps
     - rejected
   * - SLVT buffers, 40 um leaves
     - 532 to 558
     - -11.0 ps
     - -60.3 ps
   * - SLVT buffers, 25 um leaves
     - 537 to 577
     - -10.3 ps
     - -34.5 ps
   * - SLVT, 25 um, clocks from M4, routed and extracted
     - 462 to 510
     - 
     - +11.2 ps outside the exp_tready paths

The flow now builds the top's tree from SLVT buffers with 25 um leaves and routes its clocks from M4. The
export data flops were taken off ``exp_tready`` in the RTL, and the root gates' reset and MBIST term was
registered beside each gate. After routing the partitions sit about 52 ps later than the top's registers on
average, and the worst pair is about 80 ps apart, over the 71 ps that the boundary budgets leave; only the
flat timing script, not written yet, can judge that. Hold at FF after routing was not timed by the flow,
which reports SS alone.

With the wake flops out of the chains (their scan hop into the strip had failed its setup check at the scan
input by 277 ps in ``func``), the export's last flags reset and the TAP given its budget in shift, the
routed top comes to -3.87 ps setup (TNS -33.5 ps) and +24.27 ps hold at SS in ``func`` (run top-5), with no
router violation.
