Gate-level unknowns: the dispatch-order select of the front end
================================================================

The power runs start every flop from a random value and every variable from 0, because the routed
netlists did not run from x (see *Chip power: workload, idle and MBIST on the routed netlists*, section
*Method*). We traced that x. It comes from one flop without a reset, ``s3_cpl_first`` in the partition's
front end, which selects the order of the two events of the dispatch stage. Its value only matters when
both a command and a completion are in stage 3, and it is then loaded from two valid heads. With one event
in the stage, either value gives the same push, lane and event, but the gates cannot see that, so the x
reaches the lane FIFO counts and from there the ready outputs. This is simulation pessimism and not a
design fault.

How it was run
--------------

The simulator ran the top-level testbench (``lhe_tb``, bench files of ``designs/lhe_top.json``) on the
top's routed netlist with four instances of the partition's, the kit's cell models as ``tools/scan.mk``
makes them (without specify blocks, 20 ps on flop and latch outputs) and the SRAM models. The options were
those of ``POWER_SIM`` in ``tools/power.mk`` less its two start options, so every flop, latch, clock-gate
latch and memory word started at x. The netlists were the ``6_final.v`` files of both levels as they stood
at 13:02 on 26 December (top of 12:58, partition of 08:12), copied aside. The bench, models and RTL were
those of commit ``3ca34f7``. The seed was the bench's default (1) and the first run was ``+test=workload``.

Small modules were added as extra tops and are not part of the repository: a monitor that prints the first
edge at which each ready output is neither 0 nor 1, the hold described under *Runs with the select held*, and
a dump of ``lhe_tb``, ``lhe_tb.dut`` and all of ``lhe_tb.dut.u_part0`` as VCD, once over edges 1,880 to 1,902
and once over edges 1 to 1,902 (390 MB). A script read the partition's netlist (cell pins, directions from the
cell models) and followed every x input back from ``ev_cmd_ready`` and ``ev_cpl_ready`` through the dump,
taking a flop's inputs 1 ps before its clock edge, until it reached cells whose x inputs had been x since time
0.

Bench edges are 714 ps apart, with edge n at n x 714 + 357 ps and flop outputs 20 ps later. The reset is
released at edge R = 17, the partitions' reset rises at R + 9, and the walk ends at edge 283
(R + 266). The first command is offered on link 0 from edge 1,891 and the workload's completions follow
80 cycles after their commands.

Trace
-----

With everything at x, every ready output went to x at edge 1,897 or 1,898 and stayed there. The chain
in partition 0 (instances in ``lhe_tb.dut.u_part0``; the flops' names are their RTL registers):

.. list-table::
   :header-rows: 1

   * - edge
     - time (ps)
     - cell
     - RTL signal
     - change
   * - 1,891
     - 1,350,531
     - ``u_front.u_cmd_skid.count[0]$_DFF_P_``
     - first command taken by the command skid
     - count 0 to 1
   * - 1,894
     - 1,352,693
     - ``_127441_`` (AOI21x1)
     - ``cmd_hit``, the flow-table hit of that command
     - 0 to 1
   * - 1,894
     - 1,352,693
     - ``_133395_`` (AO21x1_ASAP7_75t_SL), ``_133400_`` (AO32x1_ASAP7_75t_L)
     - ``older_valid``, ``younger_valid``
     - 0 to x
   * - 1,895
     - 1,353,407
     - ``u_front.s4_push[0][0]$_DFF_P_``, ``s4_push[1][0]``, ``s4_swap[0]``, ``s4_swap[1]``
     - dispatch register
     - 0 to x
   * - 1,896
     - 1,354,121
     - ``g_lane[0].u_lane.stop$_DFF_P_``, ``g_lane[1].u_lane.stop$_DFF_P_``, both lanes'
       ``fifo_count[4:0]``
     - ``lane_stop``
     - 0 to x
   * - 1,897
     - 1,354,835
     - ``u_front.u_cmd_skid.in_ready$_DFF_P_``, ``u_front.u_cpl_skid.in_ready$_DFF_P_``
     - ``ev_cmd_ready``, ``ev_cpl_ready``
     - 1 to x

The first cells whose output goes from a known value to x on the way to a ready output are the two gates
at edge 1,894 that form ``older_valid`` and ``younger_valid`` (``rtl/lhe_front.sv``, *DISPATCH ORDER*).
``_133395_`` computes ``cmd_hit & !s3_cpl_first | s3_cpl_valid & s3_cpl_first``. At that edge its inputs
are ``cmd_hit`` = 1, ``s3_cpl_valid`` = 0, and ``s3_cpl_first`` = x from the flop
``u_front.s3_cpl_first$_DFF_P_`` (SDFHx1_ASAP7_75t_L), which has been x since time 0. The event data of the
completion side (``s3_cpl_event``) is x as well. ``older_lane`` and ``younger_lane`` come from the same
select, so the AO33x2 ``_133403_`` that loads ``s4_push[0][0]`` gets x on both of its terms.

``s3_cpl_first`` is ``s1_cpl_first`` two stages later, and ``s1_cpl_first`` loads ``cpl_first_d`` at every
edge. ``cpl_first_d`` compares the arrival times of the two skid heads. The completion skid's
``head_data`` has no reset and loads only when an event is pushed, so before the first completion it is x,
and so are ``cpl_first_d`` and the three cpl_first flops. The lane FIFO count adds the x push
(``fifo_count_next = fifo_count + push_count - pop_count``), so it stays x, and with it ``stop``,
``accept_next`` and both ready flops. No event is accepted after that.

The dump shows the step at edge 1,894 (VCD of partition 0, identifiers of the dump)::

    $var wire 1 Gg$ _013842_ $end      s3_cpl_first, QN
    $var wire 1 ps* _068561_ $end      cmd_hit
    $var wire 1 NU+ _074561_ $end      older_valid
    $var wire 1 SU+ _074566_ $end      younger_valid
    $var wire 1 Eg$ _013840_ $end      s4_push[0][0], QN
    $var wire 1 ,h$ _013909_ $end      g_lane[0] stop, QN
    $var wire 1 |P" ev_cmd_ready $end
    #1349867
    1@B"                                ev_cmd_valid
    #1352693
    1ps*
    xNU+
    xSU+
    #1353407
    xEg$
    #1354121
    1Eg$
    x,h$
    #1354835
    x|P"

``_013842_`` has no change in the whole dump from edge 1 on. In the monitor the ready outputs of
partition 1 went to x at the same edge and those of partitions 2 and 3 one edge later. Those three were
not traced gate by gate.

Earlier unknowns elsewhere
--------------------------

Between the release of the reset and edge 1,889, 404 nets of partition 0 went from 0 or 1 to x, 51 at the end
of the walk (edges 283 and 284) and the rest while the bench loaded the flows (edges 331 to 705). They are
data: the flow-table wrapper's address flop fed by the hash of the empty command head, the screen compare of
the empty completion head, and the event fields of stages 2 to 4. The only flops among them are data flops
(``u_flow_table.addr_q``, ``s2_cpl_event``, ``s3_cpl_event``, ``s4_older``, ``s4_younger``), each masked by a
valid bit that stays 0. No flop of the top's netlist (4,871 sequential cells) went from 0 or 1 to x before the
ready outputs did. Just before edge 1,889, 7,249 of the partition's 16,200 and 2,380 of the top's 4,871
sequential cells were still x.

After the first event the earliest such transitions are three nets of the arrival-time compare at edge 1,892.
They feed ``s1_cpl_first``, x already, and the take logic, where the completion skid's valid bit masks them.
The first flops of the partition to go from 0 or 1 to x after the first event are those of the dispatch
register at edge 1,895. No SRAM word is in the x path. The flow table, whose words the walk clears, gave
``cmd_hit`` as 0 or 1 throughout.

Why the select does not matter
------------------------------

``older_valid`` and ``younger_valid`` depend on ``s3_cpl_first`` only when one of ``s3_cpl_valid`` and
``cmd_hit`` is 1:

- When both are 1, both skid heads held valid events when ``s1_cpl_first`` was loaded, so the select is
  defined.
- When only the command is valid, ``s3_cpl_first`` = 0 makes it the older event and = 1 the younger. In
  both cases ``s4_push[l][0]`` is set for the command's lane alone, ``s4_push[l][1]`` is 0, and that lane's
  ``lane_event[l][0]`` is the command (``s4_swap`` is 0 for it in the first case and 1 in the second). A
  lane writes its FIFO only on a push, so the other lanes' event inputs are not used. The same holds with
  the roles exchanged when only the completion is valid.
- When neither is valid, both are 0 whatever the select.

The same select also feeds ``cmd_take`` and ``cpl_take``, where it is masked by the other head's valid bit.
A random start of the flop therefore gives the same behaviour in silicon as any other, and the x is the
simulator's: a single unknown select shared by two multiplexers whose outputs reconverge, which four-state
gate evaluation cannot resolve.

Runs with the select held
-------------------------

To show that nothing else stops the netlists, we held the D input of ``u_front.s1_cpl_first$_DFF_P_``
(net ``_058957_``, ``cpl_first_d``) at a constant in all four partitions until each partition's command and
completion skids had both taken an event, and then released it. Every other flop and every memory word
still started at x. The net also feeds the take logic, where the held value is masked as above. The RTL
ran the same bench in four states from x, with the kit's clock-gate model last in its file list.

.. list-table:: Bench runs from x, bench of commit 3ca34f7, seed 1
   :header-rows: 1

   * - run
     - gates, as they are
     - gates, select held at 0
     - gates, select held at 1
     - RTL, four states
     - end edge (held and RTL)
   * - ``workload``
     - FAIL, ready x from edge 1,897
     - PASS
     - PASS
     - PASS
     - 32,170
   * - ``idle``
     - PASS
     - PASS
     - PASS
     - PASS
     - 27,794
   * - ``latency``
     - FAIL, ready x from edge 4,385
     - PASS
     - PASS
     - PASS
     - 46,602
   * - ``mbist``
     - FAIL, ready x from edge 1,903
     - PASS
     - PASS
     - PASS
     - 60,196
   * - ``mbist_fault``
     - FAIL, ready x from edge 23,993
     - PASS
     - PASS
     - PASS
     - 45,896
   * - ``resets``
     - FAIL, ready x from edge 1,897
     - PASS
     - PASS
     - PASS
     - 62,748
   * - ``review``
     - FAIL, ready x from edge 2,465, stopped at 600 s
     - PASS
     - PASS
     - PASS
     - 81,160
   * - ``sleep``
     - FAIL, ready x from edge 2,533, stopped at 600 s
     - PASS
     - PASS
     - PASS
     - 57,896
   * - ``axil``
     - PASS
     - PASS
     - PASS
     - PASS
     - 24,982

Every held run passed against the reference model and ended at the same edge as the RTL run, and none of
its ready outputs was x at any edge. Each run that fails as it is has its ready outputs at x from the first
event that reaches the dispatch stage while the other skid's head has never been loaded. ``idle`` offers
no event, and ``axil`` loads no flow, so every event misses in the flow table or the screen and none
reaches that stage.

RTL in four states
------------------

The RTL does not show the x. It starts with ``s3_cpl_first`` and the completion head at x as the netlist
does (``s3_cpl_first`` = x and ``cpl_head[3:0]`` = xxxx after edges 4 and 1,892), but the
``if (s3_cpl_first)`` of the dispatch-order block takes its else branch on x, so after edge 1,894
``older_valid`` = 1 and ``younger_valid`` = 0. That is one of the two outcomes of silicon, and by the
argument above both give the same result. The difference between the RTL and the gates is therefore
netlist pessimism and not a fault hidden by the RTL's optimism. The bench's ``check`` takes a ``bit``, so
an x in a count, register read or export record that it compares with the model fails it. The RTL runs
from x therefore also show that no flop without a reset and no unwritten SRAM word reached such a value in
these runs.

Verdict
-------

Simulation pessimism at ``u_front.s3_cpl_first$_DFF_P_`` and the dispatch-order gates ``_133395_`` and
``_133400_`` of every partition. No control flop without a reset and no unwritten memory word steers or
counts traffic in the trace. The RTL is not changed.

For gate-level runs a random start of the flops remains a sound way to run the netlists, since any start
value of the select is correct. Of the power flow's two start options, the zero start of memory words is
not needed for these runs, because the held runs started every word at x and passed.

MBIST end edge
--------------

The RTL's ``mbist`` run ends at edge 60,196 here, as the gates do. The 59,942 given for the RTL in
*Chip power: workload, idle and MBIST on the routed netlists* came from a file list that began with the
kit's sequential cell file. Its ``timescale`` of 1ns/10ps then held for the bench and the RTL, so the half
period of 0.357 ns was rounded to 0.36 ns and ``core_clk`` ran at 0.72 ns against the 40 ns TCK. The same
list in that order gave 59,942 again here, with the reset released at 12.60 ns instead of 12.495 ns. The
list of the four-state reset check (``tools/xcheck.mk``) begins with the same file.

Not done and weaknesses
-----------------------

- The held runs change one net of the netlist for a time. They show that nothing else in these runs stops
  the netlists from x, not that no other pessimism exists in cases that the bench does not reach.
- Only partition 0 and the top's own nets were dumped. The other partitions were followed through the
  monitor, which saw their ready outputs go to x one edge apart, not traced gate by gate.
- The top's netlist was rebuilt at 14:26, after the copy. Only ``workload`` was rerun on the new one, as it
  is (ready x from edge 1,897) and with the select held at 0 (pass at edge 32,170). The partition's netlist
  was unchanged.
- One seed. The bench's scan, TAP and sweep paths ran in these runs but were not traced for x.
- The runs as they are were stopped after 600 s. ``review`` and ``sleep`` did not reach their end there,
  and their rows give the state at the stop.
- The trace modules and scripts are scratch files outside the repository, and no make target runs
  these checks.
