Partition: whole sign-off run 3 and the denser grid
===================================================

Whole run 3 ran the sign-off command with ``--record`` on the routed partition of run partition-6 (commit
``31c80bf``, scan outputs buffered), in 76 minutes with ``-j 8``. It is the first whole run in which the
bench, coverage, mutants, gate simulation, power and drop all ran. Its figures are the first rows of
``runs/signoff.csv``.

Result
------

::

    PASS  lock, placement, size, structure, grid, design, lvs, crossings, equiv, parasitics, slack, corners,
          macros, routing, rtl, bench, power, drc, exceptions, clocks, constrained, sdc
    FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row ... remove the row
    FAIL  coverage     fail pending/*: nothing fails under the pending row lhe_partition:coverage
    FAIL  record       fail pending/*: nothing fails under the pending row lhe_partition:record
    OPEN  gatesim      0 of 14 items passed: MISMATCH AXI4-Lite ready high while axil_rst_n_out is low
    OPEN  ir           fail drop/VDD: 1.3503 % (at most 0.5), 9.45 mV at g_bank[7]...u_macro
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    figures: synth_cells=75008 die_area_um2=38897 power_mw=262.48 setup_slack_ns=0.017104
             hold_slack_ns=0.008001

The three failures are rows of ``signoff/pending`` under which nothing failed any more: the scan outputs
now have port buffers, coverage passed (99.1% of lines, 98.6% of branches) and the run wrote its record.
The rows are removed.

- Gate simulation: every test stopped 3 ns into the run, on the bench's check that the AXI4-Lite slave
  shows no ready while ``axil_rst_n_out`` is low. The gate-level runs start the top's registers from random
  values and from all ones, and the check fired before the first reset had reached them. The check now
  waits 32 core cycles at power-on. An RTL run of ``workload`` and ``resets`` from random values of the
  design's registers then ends in BENCH PASS (the RTL's own assertions in ``lhe_lane`` and ``lhe_xbar`` fire
  in the first three cycles there, before reset, which the gate-level runs do not have). Gate simulation
  is not yet run again.
- Mutants: the survivors are listed below. Six of them touch only the SRAM wrappers' power and BIST
  logic or need a faulty memory; the others need sharper checks in the bench.

=========== ================================================================================
mutant      change
=========== ================================================================================
11          ``lhe_front_screen.sv:27``: reset term of ``entry_valid`` stuck at 0
16, 103     ``lhe_sram_2p.sv:48, 52``: ``bist_hit`` stuck at 1
17, 27      ``lhe_sram_2p.sv:135, 141``: ``active_q`` stuck
18          ``lhe_lane.sv:149``: ``cmd_here`` stuck at 1 in the table's clock enable
28          ``lhe_front_counter.sv:19``: bit 0 of the completion-miss counter inverted in its sum
95          ``lhe_sram_2p.sv:51``: ``re_d`` stuck at 1
96          ``lhe_bank.sv:53``: ``init_addr[7]`` inverted in the bank's operation valid
110         ``lhe_xbar.sv:107``: an arbiter's ``served`` stuck at 0
=========== ================================================================================

Static drop
-----------

The drop was 1.35% on VDD at bank 7's macro, against the partition's 0.5% share. A trial layout with the
core grid's M5 straps at 2.7 um instead of 5.4 um, and a macro grid with M5 straps at 1.08 um over every
SRAM joined to M6, routed with no violation at +10.55 ps setup and +27.49 ps hold (flow, SS, func). Checks
power and ir on it (``--only power,ir``) gave::

    fail drop/VDD: 0.70429 % (at most 0.5), 4.93 mV at clkbuf_leaf_468_core_clk (204.66, 148.77)
    fail drop/VSS: 0.54371 % (at most 0.5), 3.81 mV at g_lane[1].u_lane.entry_valid[308]$_DFFE_PP_

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst place
   * - M5 at 5.4 um (whole run 3)
     - 1.35%
     - 1.30%
     - bank 7's macro
   * - M5 at 5.4 um, 1.08 um over SRAMs (trial of the last session)
     - 1.02%
     - 0.96%
     - clock leaf buffers in the logic
   * - M5 at 2.7 um, 1.08 um over SRAMs (now in the flow)
     - 0.70%
     - 0.54%
     - top row between banks 12 and 13

Only 12 of 190,793 supply pins on VDD drop more than 3.5 mV. They sit in the top row of the channel between
a facing pair of banks, where the clock leaf buffers of the bank datapath are placed. Across the rest of
the bank row the drop is 2 to 3 mV, and about 1 mV elsewhere. The grid is taken into the flow; the bank
channels are the next place to strengthen.

Whole run 5
-----------

Whole run 5 ran on the routed partition of run partition-8 (M5 straps at 2.7 um, 1.08 um over the SRAMs,
scan-out buffers at their pins), from a checkout of commit ``f9bae66``, with ``--record`` and ``-j 5``, in
87 minutes beside the top's run. During the run the checkout moved to commit ``5b8336b``, which changes
nothing in the partition's flow; the bench checks ran after that move, so they include the bench's idle run.
(Whole run 4, on partition-7, was stopped after 22 passing checks, since its layout was replaced.)

::

    SIGNOFF OPEN lhe_partition (not signed off): 24 passed; open: mutants, gatesim, ir
    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     lines 99.091 % (at least 90), branches 98.565 % (at least 90)
    OPEN  gatesim      fail final/test=workload: fails from seed3, ones: MISMATCH header beat with bits set
                       above [97]
    OPEN  ir           fail drop/VDD: 0.70271 % (at most 0.5), 4.92 mV at clkbuf_leaf_641_core_clk
                       (204.66, 148.77)
                       fail drop/VSS: 0.51614 % (at most 0.5), 3.61 mV at clkbuf_leaf_622_core_clk
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    figures: synth_cells=75008 power_mw=262.51 setup_slack_ns=0.002067 hold_slack_ns=0.009667

Nothing failed outside the pending list, and ``runs/signoff.csv`` holds this run's figures.

- Gate simulation: with the AXI4-Lite check mended, seeds 1 and 2 of the final netlist pass every run. The
  runs from all ones (both netlists) and from seed 3 stopped 1 ns in: the packer's ``exp_tvalid`` came up
  high from its power-on value and the sink took the beat for a packet header. The sink now takes beats only
  once it has seen the reset (commit ``19f1f45``); not yet run whole again.
- Static drop: the new grid halves the drop, but both rails stay over the 0.5% share, at the clock leaf
  buffers in the top row of the channel between banks 12 and 13 (VDD) and beside the east table block (VSS).
  The partition's M6 straps end about 3 um below its north edge (offset 0.513 um, pitch 5.4 um), so the top row is
  fed only by M5 there; centring the M6 straps is the next change.
- Setup slack at sign-off fell from +17.1 ps (partition-6) to +2.1 ps, with the scan-out buffers now at the
  pins and the denser M5.
- Mutants: the same six survivors as in run 3; better tests are in work and not in this run.

Trial: centred M6 straps
~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the flow moved the M6 straps from an offset of 0.513 um to 1.818 um, so that the 28 strap pairs
sit centred in the core and the top row lies about 1.8 um from a strap instead of about 3 um. The
partition routed with no violation at +12.44 ps setup and +17.43 ps hold (flow, SS, func), and checks power
and ir alone gave::

    fail drop/VDD: 0.50743 % (at most 0.5), 3.55 mV at clkbuf_leaf_393_core_clk (12.528, 148.77)
    fail drop/VSS: 0.56529 % (at most 0.5), 3.96 mV at g_bank[14].u_bank.u_sram.re_q$_DFF_P_ (227.313, 96.12)

VDD falls from 0.70% to 0.51%, and VSS rises from 0.52% to 0.57%, its worst place moving to the row at
96.12 um beside the east table block. Neither closes; the change is not in the flow yet, since it needs the
partition's whole run again.

Whole run 6
-----------

Whole run 6 ran with ``--record`` and ``-j 8`` on commit ``5bbbd71``, on the routed partition of run
partition-9 (the M5 strap pairs at the row ends beside the macros, the macro grid's 0.54 um halo and the
port buffers at the scan pins), beside trial layouts of the top and gate-level simulations at four threads each::

    PASS  lock, placement, size, structure, grid, design, lvs, equiv, crossings, bench, electrical,
          parasitics, slack, corners, coverage, macros, rtl, power, ir, gatesim, routing, drc, mutants,
          exceptions, constrained, clocks, sdc, goals
    figures: setup_slack_ns=0.016462 hold_slack_ns=0.009245 power_mw=262.49 die_area_um2=38897
    SIGNOFF PASS lhe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item that run 5 left open passes: the drop (0.5% a rail), gate simulation of both netlists from every
start, and the mutants. Setup at sign-off came back from +2.1 ps in run 5 to +16.5 ps, hold is +9.2 ps, and
``runs/signoff.csv`` holds this run's figures. The run took 5,320 s, most of it in the constraint audits at
the end.

Its folder under ``build/signoff/lhe_partition`` was emptied later in the session, when a dry run of
``make signoff`` (``make -n``, which still runs a recipe line that calls ``$(MAKE)``) started the command
again; that start was stopped after 30 minutes. The top's whole run 7 had already read the passing run. The
figures above are those that run 6 printed and wrote to ``runs/signoff.csv``.

