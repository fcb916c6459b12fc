Partition: first whole sign-off runs
====================================

We ran the sign-off command whole on the routed partition twice. The first run (layout of run partition-4)
found four faults of the flow; the second (run partition-5, with those mended) passed every layout, logic and
timing check that it could run.

First run
---------

::

    FAIL  structure    fail latch: 12 latches not listed under [[allow]]: scan_lockup_0 ...
                       fail unread_input: ev_cpl_data[64] ... ev_cpl_data[67], test_mode
    FAIL  lvs          fail gds/cells: 247 cells differ between the GDS and the database
    FAIL  drc          fail rule/M4.S.2: 258 of 'Min. horizontal spacing between M4 : 40nm'
    FAIL  electrical   fail port_buffers: 138 ports meet logic with no buffer or pad between
    FAIL  slack        fail hold/func/FF: -0.01466 ns ... wdata_q[4] to ...u_macro/wdata_in[4];
                       1883 of 34508 endpoints miss

- The lockup latches are the chains' own, and the unread inputs are by design (a completion's opcode class
  is not used; the partition has no test-mode logic), so they are listed under ``[[allow]]`` with reasons.
- The GDS had been streamed with every cell taken from its LEF abstract. It now takes the kit's layouts.
- The M4 spacing markers lay in the fakeram abstracts' pin and obstruction shapes, which the stream had
  written as metal. The SRAM cells are now left empty in the GDS, as black boxes.
- The flow repaired hold at SS alone; into the SRAM pins hold is tightest at FF. Clock tree and routing now
  load both corners.
- ``buffer_ports`` now puts a buffer on every port.

Second run
----------

::

    PASS  placement, size, structure, grid, design, lvs, equiv, crossings, parasitics, routing, macros,
          rtl, drc, corners
    PASS  slack        72 of 72 items passed
    FAIL  electrical   fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0] ...
    ERROR bench, coverage, mutants, gatesim, power, ir: the bench does not build: Cannot find file containing
          module: 'fakeram7_256x256'

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - slack (4 modes, SS and FF)
     - 68 of 72, hold at FF -14.7 ps
     - 72 of 72
   * - drc
     - rule M4.S.2, 258 markers
     - pass
   * - lvs
     - cells differ
     - pass
   * - electrical
     - 138 ports unbuffered
     - 12 scan outputs unbuffered

- The scan outputs are driven by the chains' output gates, which the stitch adds after ``buffer_ports``. The
  stitch now adds a buffer of its own at each scan output, kept by dont_touch.
- The partition's bench is the top's bench, which also needs the top's export-buffer model; the partition's
  configuration now names it. Bench, coverage, mutants, gate simulation, power and IR drop did not run in
  either whole run.
- ``rtl`` rests 4 of 52,392 compare points (``u_front.s1_cmd_set``) on 20,000 random cycles, not on a proof.
- The DRC deck ran on 84 of the die's 416 windows.

Power and drop
--------------

With the bench's model list mended, the power and drop checks ran on their own on the partition-6 layout
(the workload on the final netlist, 2.5 mW added to each macro)::

    figures: power_mw=262.48
    fail drop/VDD: 1.3503 % (at most 0.5), 9.45 mV at g_bank[7].u_bank.u_sram.g_macro.u_macro (123.948, 134.016)
    fail drop/VSS: 1.2977 % (at most 0.5), 9.08 mV at g_bank[7].u_bank.u_sram.g_macro.u_macro (123.948, 133.632)

The worst drop sits at the banks on the north edge, whose M4 supply pins reach the partition's M6 pins only
through the 0.12 um M5 straps at 5.4 um. The grid over the bank row is to be widened; that run is not made.

A trial on a copy of the flow added M5 straps at 1.08 um pitch over every SRAM in the macro grid, joined to
M6. The partition still routed with no violation (+14.94 ps setup, +27.42 ps hold at SS), and the drop fell
but did not close::

    fail drop/VDD: 1.0203 % (at most 0.5), 7.14 mV at clkbuf_leaf_220_core_clk (236.736, 52.11)
    fail drop/VSS: 0.96329 % (at most 0.5), 6.74 mV at clkbuf_leaf_570_core_clk (17.01, 96.12)

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst place
   * - core grid, M5 and M6 at 5.4 um
     - 1.35%
     - 1.30%
     - bank 7's macro
   * - plus M5 at 1.08 um over the SRAMs
     - 1.02%
     - 0.96%
     - clock leaf buffers in the logic

The worst place moved from the banks into the logic, so the core grid's own M5 and M6 straps are next. The
top rebuilt on that trial partition missed setup by 25 ps, against 3.9 ps before, so the change was not
taken into the flow in this state.
