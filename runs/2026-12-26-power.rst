Chip power: workload, idle and MBIST on the routed netlists
==========================================================

We measured the chip's standard-cell power at the typical corner from the switching activity of the routed
netlists under the top-level testbench. The statement of work asks for idle power (links up, no traffic, host
polling) of at most 15% of the full load, and takes the peak as the higher of full traffic and MBIST on every
macro, with 2.5 mW for each active macro. The run used the routed ``6_final.v`` and the extracted SPEF of both
levels as they stood at 00:41 on 26 December (netlists of 22:08 and 22:36 the day before, SPEF of 00:40),
copied aside because both levels were being rebuilt meanwhile. ``make power POWER_BUILD=<folder>`` reads such
a copy, and ``make power`` reads ``build/``.

Method
------

The whole chip runs at gate level: the top's netlist with four copies of the partition's netlist, the kit's
cell models (fill, tap and decap as empty modules, 20 ps on flop outputs) and the SRAM models, without
specify blocks. The simulator writes the activity of every net over a window of each run as SAIF. A script
(``scripts/saif_pins.py``) copies that activity onto every pin of the cells on each net, because the power
analysis matches SAIF entries to cell pins and not to nets. The layout tool then reads the TT libraries, both
netlists, the top SPEF and the partition SPEF once for each ``u_partN``, the top constraints in func mode with
propagated clocks, and the activity, and reports the power (``flow/power.tcl``). Standard-cell power is the
total less the 102 SRAM macros (``fakeram*``, ``fakeregfile*``). Every one of the 1,558,815 pins had an
activity from the file in every run.

The netlists cannot run from unknown values. With every flop and memory word at x, the ready outputs went
to x within 100 cycles of the first event and stayed there, so that no event was accepted. We did not trace
the source; flops without a reset and SRAM words never written are the candidates. Every flop therefore
starts from a random value and every variable, the SRAM words included, from 0. With that start the
gate-level runs of ``workload``, ``idle`` and ``mbist``, run to their end by hand, ended in BENCH PASS.
``workload`` and ``idle`` ended at the same edge as at RTL (32,170 and 27,794), ``mbist`` 254 cycles later
(60,196 against 59,942). Every window below was placed from edges seen in the gate-level runs.

.. list-table:: Windows (bench edges of ``core_clk``, 714 ps)
   :header-rows: 1

   * - report
     - bench run
     - window
     - what runs
   * - workload
     - ``workload``
     - 3,000 to 10,000
     - all four links at 1,700 events a kilocycle (offered from edge 1,891)
   * - idle
     - ``idle``
     - 17,000 to 24,000
     - ``CTRL.awake`` clear, every partition asleep, the host reading the top's ``STATUS``
   * - idle_awake
     - ``idle``
     - 3,000 to 10,000
     - ``CTRL.awake`` = F as in the workload, the host reading the top's and every partition's ``STATUS``
   * - mbist
     - ``mbist``
     - 13,000 to 17,000
     - March C- on all 102 macros (``bist_active`` from edge 12,599 to 17,732)

The windows are set in ``tools/power.mk`` as times. A run stops at the end of its window, and the target
fails unless the run's status says so and its log holds no mismatch.

Results
-------

The first runs read a copy of the previous layouts; the figures below are those of ``make power`` on the
layouts of commit ``5b8336b`` (reports in ``build/power/<run>/power.rpt``, figures in
``build/power/figures.txt``). The copy had given 208.227, 14.667, 176.918 and 253.005 mW, and a second run
from scratch on it the same figures to the microwatt::

    workload_stdcell_mw 208.392
    idle_stdcell_mw 14.168
    idle_ratio_percent 6.80
    idle_ratio_limit_percent 15.00
    idle_awake_stdcell_mw 176.385
    idle_awake_ratio_percent 84.64
    mbist_stdcell_mw 255.156
    macro_budget_mw 255.000
    peak_workload_mw 463.392
    peak_mbist_mw 510.156
    peak_mw 510.156
    peak_case mbist
    POWER PASS

.. list-table:: Power at TT (mW), layouts of commit 5b8336b
   :header-rows: 1

   * - run
     - sequential
     - combinational
     - clock
     - standard cells
     - ratio to workload
   * - workload
     - 123
     - 28.0
     - 57.1
     - 208.4
     - 100%
   * - idle (partitions asleep)
     - 8.26
     - 0.763
     - 5.14
     - 14.2
     - 6.8%
   * - idle (``CTRL.awake`` = F)
     - 119
     - 0.777
     - 57.1
     - 176.4
     - 84.6%
   * - mbist
     - 138
     - 59.6
     - 57.1
     - 255.2
     - 122.4%

The idle requirement is met with the partitions' own clock gating, at 6.8% of the full load. The flops
(about 70,000, 123 mW) and the clock tree (57 mW) take 180 mW of the 208 mW at full load, so the idle figure
follows the root clock gates almost alone. With ``CTRL.awake`` set, as the workload run sets it, the gates
stay open and idle power is 85% of the full load. ``CTRL.awake`` resets to 0, so software must leave it
clear when the links are idle.

MBIST is the peak case: 255.2 mW of standard cells, 47 mW above full traffic. The march drives the
collars of all 102 macros every cycle, and the difference is mostly combinational (60 mW against 28 mW).
With 2.5 mW for each of the 102 macros the peak is 510.2 mW.

The checker fails on a hand-written idle report at 40% of the full load (``make power-bad``)::

    FAIL idle_ratio: 40.31% of the full load, at most 15%
    POWER FAIL

Weaknesses and what was not measured
------------------------------------

- The activity has no cell or wire delays, so glitch power is left out. The combinational share at full load
  (27 mW) is the part that this understates.
- The macros' power is the 2.5 mW allowance of the statement of work. The macros' Liberty views give
  639 mW for the 102 macros at full load and 21 mW with the partitions asleep. These figures are not used.
- The windows are 7,000 cycles (5.0 us) and 4,000 cycles for MBIST, one seed each. MBIST's window covers the
  middle of the march, not its first and last elements.
- 548 drivers have no parasitics (136 in each partition and 4 at the top). Those we looked at are adder
  outputs (``CON``) without a load.
- The export stream and sweeps are idle in every window: a sweep's 512 beats and the packer are not in any
  figure. ``INTERVAL`` is at its reset value of one second, so no tick falls in a window.
- The activity run stops at its window's end, so the gate-level run does not reach its own BENCH PASS
  inside ``make power``. The three runs reached it when run to the end by hand.
