Partition row-end straps per net, and the window at the partitions' event pins
==============================================================================

The drop at the specification's peak left the partition 0.673% on VDD against its 0.5% share
(``make ir-peak`` on partition-9, :doc:`2026-12-26-drop-peak`). Its worst node sat in the channel between lane
0's table SRAMs ``g_sram[0]`` and ``g_sram[1]``, where the rows run from x 19.764 to 25.218 um. The floorplan
database of that layout shows the two M5 straps of the right-hand macro grid at the rows' end::

    VSS M5 25.08 25.2 0.517 115.583
    VDD M5 25.272 25.392 0.787 115.853
    row ROW_162_2 19.764 25.218 44.28 44.55

The VSS strap lies inside the rows and the VDD strap 0.054 um past their end. The row-end step of the power
grid placed a VSS and VDD pair just inside every row end and skipped the pair where it would clash with a
strap already there, so these rows got no VDD strap at that end.

Fix
---

``flow/lhe_partition/pdn.tcl`` now places each net on its own. A net whose strap already stands inside the
last 1 um of the row end, over the rows' whole height, gets none; otherwise its strap goes at the usual place
or is moved inward in steps of 0.192 um until it clears every other M5 shape. The layout now has 39 row-end
straps (17 pairs before). The channel above gets its VDD strap at x 24.706 um.

The new placement cost the partition setup in the flow's final report (+13.58 ps on partition-9, +1.90 ps on
partition-10, one path into ``g_bank[6].u_bank.u_sram.wdata_q[63]``, the bank's read data through the
counter increment). The routed repair, until now run on the top only, mends setup to the same 12 ps margin on
the partition too (its step for the partitions' chain inputs is the top's alone). Partition-11 came out at
+9.52 ps.

The event pins at the top
-------------------------

With partition-11 linked, the top (top-15) ended at -0.01 ps in the flow's final report, on the event
paths into the partitions. Each corner timed alone in its own session, as sign-off times them, showed both
sides of the window closed at the event pins:

============================ ================= ===============
pin                          setup at SS (ps)  hold at FF (ps)
============================ ================= ===============
``u_part3/ev_cpl_data[117]`` -0.01             +31.6
``u_part2/ev_cpl_valid``     +12.2             -3.0
``u_part3/ev_cpl_valid``     +10.5             -0.7
============================ ================= ===============

The data pin carried four hold buffers (130 ps at SS) that routing's hold repair had added on estimated
wires, with 26 ps of hold to spare once extracted. Then the routed repair's hold steps downsized cells on the
event paths, which took 12 ps of setup from that pin (+12.57 ps after the first setup pass, 0.0 ps at the
end). The valid pins are the narrow ones: their timing views give a 115 ps setup time at SS and an 83 ps hold
time at FF, since each valid input reaches both the skid buffers' load enables, which take nearly the whole
335 ps budget at SS (+13.7 ps inside the partition), and the accept registers 60 ps from the pin at FF. At FF
the top clocks the partitions' registers 70 ps after its own mean arrival, at SS 29 ps after it, so the top
had to delay each valid input by 32 ps at FF, which costs about 70 ps at SS against the 76 ps that the long
paths leave.

Two changes followed:

- The partition's constraints give ``ev_cmd_valid`` and ``ev_cpl_valid`` a minimum input delay of -30 ps,
  so that the partition pads the short paths to the accept registers itself and the long paths stay as they
  are. The port limit for the event pins allows any minimum at or below 0.
- The top's routed repair takes out the hold buffer next to an event pin that misses the setup margin while
  the pin keeps 12 ps of hold beyond one buffer's delay at FF, then mends hold on the event paths alone to a
  10 ps margin. Both there and in the step for the chain inputs every cell that drives none of the chosen
  nets is now held, so hold repair can no longer downsize the rest.

A trial of the second change alone on top-15's routed database gave +3.03 ps setup but still -4.7 ps hold at
``u_part3/ev_cpl_valid`` at FF, which is why the partition change came with it.

Results
-------

Flow's final report at SS in ``func``, and the event pins with each corner in a session of its own
(extraction of the flow, not of sign-off):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - event pins, setup at SS (ps)
     - event pins, hold at FF (ps)
   * - partition-9
     - before
     - +13.58
     -
     -
   * - partition-10
     - row-end straps per net
     - +1.90
     -
     -
   * - partition-11
     - and the routed repair
     - +9.52
     -
     -
   * - top-15
     - with partition-11
     - -0.01
     - -0.01
     - -3.04
   * - trial
     - top-15 with the new routed repair
     - +3.03
     - +3.03
     - -4.74
   * - partition-12
     - valid inputs padded inside
     - +11.92
     -
     -
   * - top-16
     - with partition-12
     - +10.10
     - +12.04
     - +17.28

On top-16, every corner and mode timed alone gave a worst hold of +7.7 ps (``func``, FF) and +4.1 ps
(``shift``, FF) at the top and +9.2 ps at FF in the partition; the mbist and capture modes were not timed
here. The drop at the peak on partition-12 is measured by the release run, not here.
