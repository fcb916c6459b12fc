Top: congestion round the east export buffer, and the flow's unconstrained endpoints
====================================================================================

Whole runs 5 and 6 of the top (layout of commit ``5c91636``) left 44 pins over the slew limit at SS in every
mode::

    fail slew/func/SS: 44 pins over; worst _25697_/B3 0.3829 ns (at most 0.32),
        g_link[2].u_link.swp_rdata_out[42]$_DFF_P_/SI 0.3726 ns (at most 0.32)

Every one of them is on a net of the link registers of partitions 2 and 3, between a link register's output
and the sweep multiplexer in front of ``u_sweep.wr_data``, or the scan connection to the next link register.
The flow's own final report showed the same nets, 109 lines over, worst 412.6 ps.

Cause
-----

The first global route of that layout reported 153 congested gcells (143 tracks over), 151 of them
horizontal, all within x 540 to 600 um and y 165 to 225 um. That is both sides of the east export buffer
(``u_packer.g_buffer[1]``, x 552.5 to 585.75 um) and the 5 um gap between it and partition 2. The placer had
drawn the 512 spine-side link registers of partitions 2 and 3 to that buffer, close to the multiplexer:

============================================ ======= ================ =============
cells                                        count   x (um)           y (um)
============================================ ======= ================ =============
``g_link[0].u_link.swp_rdata_out``           256     322.1 to 453.0   170.6 to 179.8
``g_link[1].u_link.swp_rdata_out``           256     346.8 to 454.9   170.6 to 181.2
``g_link[2].u_link.swp_rdata_out``           256     533.8 to 630.8   170.6 to 188.2
``g_link[3].u_link.swp_rdata_out``           256     533.8 to 638.7   170.6 to 187.7
============================================ ======= ================ =============

Those under the buffer sat in its 5 um gap, and the rest packed its two lower corners, where the wires that
pass the buffer change between M2 and M4 under it and M6 over it. Counted in the routed DEF, 680 nets cross
the buffer's centre line (x = 570 um) in the spine, 543 of their segments on M6, and 1,769 cross the packer
between the buffers (x = 530 um). M6 over the buffer was half used; the shortage was only in the corners.

.. image:: ../doc/images/top_spine_before.png

The picture (``make picture-zoom``, M2, M4 and M6 signal wiring) shows the link registers of partition 2 in
magenta and of partition 3 in black, and the congested gcells of that first global route in yellow and
orange.

Trials
------

Each trial ran the top's floorplan, placement and clock tree, and a global route without repair, on the
synthesized netlist of commit ``5bbbd71``. Congestion is the global route's report; slack is at SS in
``func``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placement WNS (ps)
     - global route WNS (ps)
     - congested gcells, tracks over
   * - base
     - layout of commit ``5c91636``
     - +15.83
     - -136.4
     - 153, 143
   * - A
     - buffers against the north edge, no cells in the 10 um under them
     - +5.53
     - -145.1
     - 739, 816
   * - B
     - each link's registers in a band of 8 um over its partition's pins
     - -42.32
     - -210.6
     - 201, 219
   * - C
     - B, buffers 60 um apart
     - -13.47
     - -183.9
     - 494, 570
   * - D1
     - no cells in the 5 um under each buffer (soft blockage)
     - +8.23
     - -218.6
     - 70, 70
   * - D2
     - D1, link registers padded by two sites
     - +12.03
     - -173.2
     - 111, 113
   * - E
     - D1, buffers 60 um apart
     - +12.95
     - -188.0
     - 48, 48

Moving the buffers up drew every bus into the one channel under them. Bands over the partitions made the path from each link register of partitions 0 and 3 to the multiplexer
about 400 um long, and placement missed setup by 42 ps.
D1 halved the congestion, and the worse slack at global route comes from the ``u_sweep.wr_data`` paths,
which the repair after global route buffers. D1 and E were taken through routing, the routed repair and the
final stage, and checked by the sign-off command (``--only slack,electrical``):

=========== ======================= ================ =============== ===================================
layout      flow setup, hold (ps)   sign-off setup   sign-off hold   sign-off slew at SS
=========== ======================= ================ =============== ===================================
whole run 6 +4.19, +24.30           +3.4 ps          +0.8 ps         44 pins over, worst 0.383 ns
D1          +3.58, +30.85           -4.5 ps          +9.1 ps         none over
E           +2.75, +23.04           +6.0 ps          +7.7 ps         15 pins over, worst 0.378 ns
D1, margin  +3.61, +30.86           +5.8 ps          +9.1 ps         none over
=========== ======================= ================ =============== ===================================

Only D1 cleared the slew limit. Its one setup miss was partition 3's sweep data into its link register
(``u_part3/swp_rdata[131]`` to ``g_link[3].u_link.swp_rdata_out[131]``), +4.2 ps in the flow and -4.5 ps at
sign-off, whose extraction reads the spine's long wires slower. The routed repair now mends setup to a
margin of 12 ps in place of 2 ps; it sized cells only (4 in the first pass, 830 in the last), and the
sign-off command then found setup +5.8 ps and hold +9.1 ps in every mode (last row).

Fix
---

``flow/lhe_top/floorplan.tcl`` puts a soft placement blockage in the gap between each export buffer and
the partitions, and ``flow/eco.tcl`` mends setup to 12 ps. The build of commit ``6499e30`` (run top-14)
came out as trial D1 with the margin, cell for cell: +3.61 ps setup and +30.86 ps hold in the flow, and
its global routes report

============================== ================ ================
congested gcells, tracks over  base             top-14
============================== ================ ================
first global route             153, 143         70, 70
after the repair               100, 99          42, 43
============================== ================ ================

.. image:: ../doc/images/top_spine_after.png

The link registers of partitions 2 and 3 now sit east of the buffer and in the packer, and none under it.
Its whole sign-off run is in the top's sign-off record.

Unconstrained endpoints of the flow's check
-------------------------------------------

The flow's ``check_setup`` lists three endpoints as unconstrained::

    Warning: There are 3 unconstrained endpoints.
      axil_clk_out
      u_reset.u_axil_sync.sync_meta$_DFF_P_/D
      u_reset.u_core_sync.sync_meta$_DFF_P_/D

The two synchronizer inputs are timed. ``report_checks`` on the final database of commit ``5c91636`` puts
the path from the unclocked board reset into the max_delay group, with the 714 ps bound as its required
time::

    Startpoint: rst_core_n (input port)
    Endpoint: u_reset.u_core_sync.sync_meta$_DFF_P_
    Path Group: path delay
       26.30   data arrival time
      697.66   data required time
      671.36   slack (MET)

An input delay on the resets would give the check its start point, but it makes the resets clocked ports,
and the sign-off command keeps the hold check of a clocked port (``signoff help timing``, item
*constrained*), while the same command wants ``set_false_path -hold`` beside the bound of an asynchronous
input. The change was tried and taken out again. ``axil_clk_out`` is the output port on which the forwarded
AXI4-Lite clock is generated. It carries that clock, and the AXI4-Lite ports are timed against it, so an
output delay would time the clock against itself. The report is therefore wrong for these three endpoints,
and the row ``lhe_top_check_setup`` in ``signoff/pending`` names them for the flow gate.

Not checked
-----------

- Trials A to C and D2 were not routed. Trials D1 and E were checked only for slack and electrical.
- The global-route slack of the trials is before repair, so it is compared between trials only.
