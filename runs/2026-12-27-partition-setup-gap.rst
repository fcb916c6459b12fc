Partition: why sign-off reads setup 6 ps below the flow
=======================================================

Whole run 7 of the sign-off command (release 1.0, layout partition-12) read the partition's worst setup at
+5.9 ps at SS in ``func``, from ``ev_cmd_valid`` into ``u_front.u_cmd_skid.spare[14]``. The flow's final
report of the same layout read +11.92 ps on the same path. We timed the layout again in router sessions on
a copy of its final database and changed one input of the flow's session at a time towards what the
command had loaded, until the flow's session gave the command's figure.

Two causes add up to the gap. The reference register of the port budgets is chosen before the flow has
any wire parasitics, which is worth 1.6 to 1.8 ps on this path. The router's extraction also reads the
path's long M6 nets lighter and its capture clock leaf heavier than the command's extraction does, which
is worth 4.6 ps. The driver and load of the ports, the input slew, the derates, clock propagation and the
SS libraries are the same in both.

What each side loads
--------------------

We compared the command's SS timing in ``func`` (its scripts, command lines, SPEF and the constraints it
writes back after reading the SDC) with the flow's final stage:

- Liberty: the same 19 files at SS.
- Constraints: the command's write-back and one written from the flow's session are equal line for line
  after conversion from ns to ps. This covers the driving cell (BUFx4_ASAP7_75t_R with no input slew on
  every input), the 5 fF on every output, the 5% OCV and 10% SRAM derates, the uncertainty and every port
  delay. They differ only in the reference pin of the 1,552 port delays. The locked limits ask for the same
  driver and load, so they are no factor.
- Clocks: propagated in both, from the same tree.
- Parasitics: the command extracts the final DEF with OpenROAD's extractor, the platform's rules file and
  its own cut resistances (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7). Couplings
  above 0.1 fF are kept, and the SPEF is read both before and after the constraints. The flow's final stage
  reads the constraints first and then extracts with the router.

The reference register
----------------------

Every port delay is given against the register nearest the mean clock arrival, which the sign-off's SDC
helper finds when the constraints are read. The flow's stages read the constraints straight after the
database, so the helper measures a tree without wires. Before the extraction it gives a mean of 133.6 ps, and
after it 229.4 ps. It chooses ``g_bank[1].u_bank.a_valid``, whose arrival once extracted (midway between early
and late) is 1.4 ps below the extracted mean. The command reads its SPEF first and chooses
``g_lane[0].u_lane.u_octable.g_sram[3].u_sram.expect_q1[1]``, which sits at its mean of 228.06 ps to within
0.01 ps. A max input delay starts from the reference's late arrival, which is 246.10 ps for the flow's
register and 247.90 ps for the command's on the router's extraction.

Extraction
----------

We wrote the router's extraction of the release layout to SPEF and compared it net by net with the
command's. Per micron of route, taken over nets that run at least 80% on one layer and at least 5 um long:

=====  =====  =====================
layer  nets   command over router
=====  =====  =====================
M2       317  0.820
M3     1,294  0.914
M4     3,602  0.928
M5       523  0.943
M6       507  1.019
=====  =====  =====================

In total the command reads 7% less capacitance on signal nets and 16% less on the 786 clock nets. The median
resistance per net agrees to within 3%. The event path is the exception. Its first nets are long M6 routes
from the pin, and its capture clock leaf runs on M2 and M3:

============================ ======================== ============ =============
net                          route                    router (fF)  command (fF)
============================ ======================== ============ =============
``ev_cmd_valid``             19.7 um M6, 4.3 um M5    2.44         2.70
``net7311``                  39.9 um M6               5.31         5.88
``_023168_``                 23.5 um M6, 2.7 um M4    5.33         5.63
``clknet_leaf_449_core_clk`` 13.1 um M3, 12.6 um M2   4.84         3.65
============================ ======================== ============ =============

The data path from the port therefore gets slower in the command's reading, while the capture register's
clock arrives earlier with a sharper edge, which also raises the flip-flop's setup time.

The path both ways
------------------

Flow's session as the final stage runs it (session A below), ``report_checks -path_delay max -format
full_clock_expanded -fields {slew cap input_pin} -digits 2``::

        Cap    Slew   Delay    Time   Description
              35.68    1.70  246.10 ^ g_bank[1].u_bank.a_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     335.00  581.10 v input external delay
       3.64   22.78    7.14  588.24 v ev_cmd_valid (in)
              22.89    0.91  589.16 v input7311/A (BUFx6f_ASAP7_75t_SL)
       6.30   14.97   22.22  611.38 v input7311/Y (BUFx6f_ASAP7_75t_SL)
              16.22    2.38  613.76 v _081934_/B (AND2x4_ASAP7_75t_SL)
       8.37   25.15   25.97  639.72 v _081934_/Y (AND2x4_ASAP7_75t_SL)
              14.98    0.03  875.79 v u_front.u_cmd_skid.spare[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      12.92   31.45   32.20  925.83 ^ clkbuf_leaf_449_core_clk/Y (BUFx6f_ASAP7_75t_L)
              31.49    0.63  926.46 ^ u_front.u_cmd_skid.spare[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                     -17.75  887.71   library setup time
                              11.92   slack (MET)

The same report from a router session on the command's SPEF and written-back constraints (session F)::

        Cap    Slew   Delay    Time   Description
              33.42    1.92  246.63 ^ g_lane[0].u_lane.u_octable.g_sram[3].u_sram.expect_q1[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     335.00  581.63 v input external delay
       3.90   23.52    7.66  589.30 v ev_cmd_valid (in)
              23.63    0.95  590.24 v input7311/A (BUFx6f_ASAP7_75t_SL)
       6.86   16.02   22.47  612.72 v input7311/Y (BUFx6f_ASAP7_75t_SL)
              18.10    3.14  615.86 v _081934_/B (AND2x4_ASAP7_75t_SL)
       8.67   26.27   26.38  642.24 v _081934_/Y (AND2x4_ASAP7_75t_SL)
              14.95    0.03  879.13 v u_front.u_cmd_skid.spare[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      11.72   29.03   31.18  924.01 ^ clkbuf_leaf_449_core_clk/Y (BUFx6f_ASAP7_75t_L)
              29.07    0.59  924.60 ^ u_front.u_cmd_skid.spare[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                     -18.73  884.87   library setup time
                               5.74   slack (MET)

Against the command's own report of whole run 7 (``setup.rpt`` of ``func`` at SS), the 6.0 ps split as
follows:

======================================================= ========= ============ ============
part of the path                                        flow (ps) command (ps) slack (ps)
======================================================= ========= ============ ============
reference register's late clock arrival                 246.10    246.7        -0.6
data path, port to D                                    294.69    297.2        -2.5
capture register's early clock arrival                  212.46    210.6        -1.9
setup time                                              17.75     18.8         -1.0
slack                                                   +11.92    +5.9         -6.0
======================================================= ========= ============ ============

One factor at a time
--------------------

Every session read a copy of partition-12's final database, or the command's DEF of it (F). The slack is
that of the path above at SS in ``func``:

=== ================================================================ ================ ==========
    session                                                          reference        slack (ps)
=== ================================================================ ================ ==========
A   flow's final stage as run                                        ``a_valid``      +11.92
B   A with the command's cut resistances set before extraction       ``a_valid``      +11.92
C   A with the command's written-back constraints                    command's        +10.11
D   A with an extraction ahead of the constraints                    ``fifo_mem``     +10.32
E   A with the command's SPEF read over the extraction               ``a_valid``      +7.33
F   command's DEF, SPEF and written-back constraints                 command's        +5.74
G   the command itself (whole run 7)                                 command's        +5.91
=== ================================================================ ================ ==========

In D the helper chose ``g_lane[0].u_lane.fifo_mem[15][58]`` on the extracted tree. F and G load the same
inputs, and the router's timer reads the path 0.17 ps worse than OpenROAD's timer there. The cut
resistances changed nothing in the router's extraction (B).

Every end
---------

The command writes the setup slack of every end. Comparing these with the flow's sessions shows where the
two readings differ (flow minus command, over the ends that the command reads under 20 ps):

=========================================== ============================ ============================
flow's session                              91 ends from ports           2 ends from registers
=========================================== ============================ ============================
A, as run                                   mean +4.52, largest +6.33    mean +0.16, largest +0.18
D, extraction ahead of the constraints      mean +2.92, largest +4.73    mean +0.16, largest +0.18
D with SS and FF loaded, as the repair runs mean +3.16, largest +4.97    mean +0.16, largest +0.18
E, command's SPEF                           mean +1.28, largest +1.67    mean -0.22, largest -0.18
=========================================== ============================ ============================

The flow is optimistic on the paths from input ports alone. On register paths it mostly reads worse than the
command (mean -2.85 ps over the 345 register ends under 50 ps). The largest exceptions start at SRAM outputs,
by up to +4.97 ps among the ends that the flow reads under 40 ps and +7.32 ps at most, at +67.9 ps.

Closing target for the ECO
--------------------------

We propose two changes to the repair stage of the coming ECO, and to its final report so that the two agree:

- The repair session extracts before it reads the constraints and extracts again afterwards, as the command
  does with its SPEF. The port budgets then start from a register at the extracted mean. On partition-12,
  with SS and FF loaded as the repair loads them, this alone takes the path from +11.92 ps to +10.56 ps, and
  the largest gap on the port ends from +6.33 ps to +4.97 ps. The repair leaves the clock tree alone, so the
  reference stays valid for the whole stage.
- The setup margin is the slack that the command should read plus 5 ps, which covers the largest gap left
  on port ends and on register ends that the flow reads under 40 ps. The release's 12 ps margin then leaves
  the command at about +7 ps on this layout, where release 1.0 gave +5.9 ps.

Other ways were tried or weighed and are not proposed:

- The command's driver and load are already those of the SDC, so loading them changes nothing.
- Reading the command's SPEF into the repair session would leave stale parasitics on every net that the
  repair touches. It would also put the command's extraction into the flow.
- The router's own sign-off forecast read the path at -102.95 ps (worst -231 ps) in its default mode, and
  in its mode for plain table sign-off at +11.52 ps (worst +4.40 ps on another path). Neither follows this
  command.
- The router's older extraction engines read the path at +9.81 ps with the reference chosen after the
  extraction, 0.5 ps closer than the current engine. That is too little to be worth a change of engine.

Not checked
-----------

- The proposal was not run through a repair. The 5 ps rests on the one layout of partition-12, and +7 ps
  is a forecast from it.
- Only SS in ``func`` was compared. The command gives the same +5.9 ps in ``capture`` and ``mbist``. TT,
  FF and the top were not compared (at the top the flow's +10.10 ps and the command's +10.1 ps agree).
- On the command's SPEF, the router's timer still reads some register ends up to 10.9 ps worse than the
  command does (``g_bank[13].u_bank.u_sram.wdata_q[30]``, from the macro's ``rdata_out[2]``, at +43.9 ps
  at sign-off). The cause was not looked for.
- We did not find out whether the router's extraction takes via resistance from the rules file or
  ignores it.
- At FF the flow's repair stages load two SIMPLE RVT libraries (those of 2021-11-20 and 2025-04-07),
  because the platform's pattern matches both. Delays come from the later one, while the command reads
  only the earlier one. This concerns hold at FF, not the gap above, and was not measured.
- The sign-off command was not run for this record. Its figures are those of whole run 7.
