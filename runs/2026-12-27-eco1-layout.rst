ECO 1 layout on the release 1.0 databases
=========================================

Release 1.1 adds the per-macro MBIST fail register as an ECO on release 1.0's routed databases
(partition-12 and top-16 of ``04a61fd``). The patched RTL is synthesized with the released script and
settings, the changed cones are found against release 1.0's synthesis, and ``flow/eco_layout.tcl`` copies
them into the routed database. This record follows the trials that shaped that script, each judged at the
placed and routed stage with a timing session of one corner, the wires extracted before the constraints are
read, as sign-off reads them.

Finding the changed cones
-------------------------

A structural comparison of the two synthesized netlists did not serve: synthesis rebuilds logic far from the
change, and 12,769 of the partition's sinks (register inputs, macro inputs and outputs) had another cone,
12,385 even with sizes, threshold flavors and buffers ignored. ``scripts/eco_diff.py`` therefore compares the
cones by their values under random patterns, with registers, macros and ports as leaves whose patterns
follow from their names. The first version drew 512 patterns and missed ``u_tap.tdo``, whose new case needs
Shift-DR and instruction 1010 at once (one pattern in 512); it now draws 16,384, and every sink whose cone
reads an added register counts as changed whatever the patterns show. Release 1.0's RTL gives no
difference, and the patched RTL gives these:

=========== ============== =============== ============== ========================================
level       changed sinks  added registers cells copied   sinks
=========== ============== =============== ============== ========================================
partition   3              0               40             ``u_bist_dist.bist_fail[2:0]``
top         251            208             580            ``u_mbist`` state, counters and flags,
                                                          ``u_tap.tdo``, and the added registers
=========== ============== =============== ============== ========================================

Buffers of the new netlist are not copied, since they follow its fanout. The final netlists are proved equal
to the patched RTL (the sign-off command's equiv and rtl checks and ``make equiv-*`` in the patched copy).

Trials at the top
-----------------

==== ====================================================== =============================================== ==================================
run  change                                                 what the layout showed                          fix that followed
==== ====================================================== =============================================== ==================================
1    scan flops in one run a chain, after the chain's       chain 48 had no position: the trace stopped at  the walk is traced through the
     nearest flop                                           its domain lockup after flop 98; the runs of     lockup latches, each flop joins
                                                            the other chains went 600 to 700 um              after its nearest flop, and the
                                                                                                            walk is cut again into 4 equal
                                                                                                            chains
2    each new cell at the mean of its pins                  the fail flags were drawn out towards the       added registers in an array at the
                                                            partitions' links: 98 fF nets, -4.6 ns setup on centre of their module's released
                                                            placement estimates                             cells
3    repair of the new cells on placement estimates          the controller's state paths at -310 ps once    fill taken out and the placer
     only, released cells unlocked during repair            routed, with the copied cells as synthesis      spreading only the new cells;
                                                            sized them; at the partition 36 released        released cells locked from the
                                                            neighbours moved one to three sites              first legalization to the end; a
                                                                                                            second repair on extracted wires
4    leaf buffers of the new registers on the template's    ``clkbuf_leaf_126_core_clk`` 13 ps slower: hold  a branch buffer of their own, on
     own branch                                             at FF on ``g_link[2]`` scan inputs from +16.6 to the net above the template's
                                                            +2.6 ps                                          branch
5    as run 4, fixed                                        as in the table below                            
==== ====================================================== =============================================== ==================================

In one session with both corners loaded, the repair read the new register's bound paths into ``u_tap``
(``set_max_delay`` 714 ps from ``core_clk``) at -687 ps, where a session of one corner reads +397 ps. The
repair may touch only new cells, so it spends effort there without harm; the figures below come from sessions
of one corner.

Result of the ECO stage
-----------------------

Timing sessions of one corner, on release 1.0's databases and on the ECO's built by ``make eco-top``, with the
partition's views of the same release:

====================== ================= ================= ==================================================
figure                 release 1.0       ECO               worst end
====================== ================= ================= ==================================================
top, func, SS setup    +9.58 ps          +9.18 ps          ``u_part0/ev_cmd_data[163]``
top, func, FF hold     +7.74 ps          +7.73 ps          ``u_packer.head_cycle[39]`` scan input
top, shift, FF hold    +6.86 ps          +7.13 ps
====================== ================= ================= ==================================================

The 0.4 ps at the top's port paths comes from the port budgets' reference: the constraints count them from
the register nearest the mean clock arrival of ``core_clk``, and the mean moved from 462.81 to 463.32 ps.
The 104 new core flops arrive at 467.5 ps on average; most of the move comes from the branch buffer's load
on the net above the template's branch, which makes that net's subtree 3 ps later. Every port path of the
clock moves alike.

The partition's ECO changed 3 sinks: 40 copied cells, 31 removed cells of the old cones and 23 repair
buffers; no released cell moved or changed size. The top's added 208 registers, 530 copied cells and 12
clock buffers, removed 117 cells of the old cones and 4 hold buffers of scan links that the new cuts
replaced, and moved the 4 chains' tail latches and output gates beside their new last flops. ``make
eco-frozen`` writes these lists, with their reasons, as the frozen tables' except lists.

Names and the sign-off command
------------------------------

Two faults of the first ECO layouts showed only in the sign-off command. A clock branch buffer and its net
shared one name, which stopped the command's netlist reader; and the added registers were created with their
brackets unescaped (``u_mbist.fails[18]$_DFFE_PP_``), where the database names every register read from a
netlist with escaped brackets. The command's parasitics then did not fit the layout, its power check stopped,
and its timing read the new flops' nets without their wires: hold at FF read -3.6 ps from
``u_mbist.fails[72]`` into ``u_mbist.running``'s scan input, where the router's own extraction read +25.3 ps.
With both fixed the command's slack check passes 96 of 96.

Flat timing
-----------

``make flat-timing`` on the ECO's layouts passes, with setup +6.10 ps at SS on ``ev0_cmd_data[163]`` into
``u_part0`` (release 1.0: +11.14 ps on that path, +10.10 ps worst). The path is unchanged; its budget's
reference moved. The flat script counts the top's port budgets from the register nearest the mean arrival of
the top's own registers, which the 104 new core flops and the branch buffer's load moved by about 0.5 ps,
and the nearest register changed from ``event_wake[0]`` (492.52 ps) to ``u_packer.count_valid`` (497.72 ps).
Every input port path moves by the same 5.2 ps. Hold is +24.72 ps at SS and +7.73 ps at FF, as in release
1.0.

Bench, coverage and mutants of the patched design
-------------------------------------------------

The sign-off command's function checks on the top's ECO configuration (working build): bench 16 of 16 runs,
coverage 99.48% of lines and 98.24% of branches, gate simulation 24 of 24, and mutants 26 of 30 (86.7%, at
least 85%) and 17 of 20 in control logic (85%, at least 70%); ``bench_mbist_cycles`` 5,164. The survivors 3,
9, 19, 93, 97 and 99 are release 1.0's, argued in :doc:`2026-12-26-mutants`. Survivor 20 is new:
``u_part2.u_bist_dist.collar_addr[4]`` stuck at 1 in the read-out's range check, which reads flags 9 to 15
(banks 0 to 6) of partition 2 as 0. The bench's ``mbist_fails`` run had no faulty macro there; it now also
faults bank 3 of ``u_part2`` (flag 62), and the mutant, put into the RTL by hand in a scratch copy, fails it::

    MISMATCH MBIST_FAILS after a complete run: macros 74 82 101, expected 10 62 74 82 101

The mutants have not been drawn again with the new run.

Sign-off command and own checks on the ECO layouts
--------------------------------------------------

Runs of the command in the working build, by groups, on partition-eco-1 and top-eco-2:

=================================== ================================ ==================================
check                               partition ECO                    top ECO
=================================== ================================ ==================================
logic, layout, timing               22 of 22 with decks              20 of 20
setup, hold                         +6.53 ps, +9.09 ps               +10.32 ps, +6.05 ps
frozen: added, removed, moved,      63, 31, 0, 0                     831, 162, 8, 1
resized
lock, design, bench                 pass, 14 of 14 runs              pass, 16 of 16 runs
coverage, mutants, gate simulation  coverage pass (mutants running)  pass, 26 of 30 and 17 of 20, 24/24
LVS, DRC                            pass, pass on 84 windows         LVS pass; DRC by seeds only
=================================== ================================ ==================================

The top's drop check passed (0.565%) in a run without the partition's run linked, which counts the top's own
26.9 mW only; with it linked it is expected to read as in release 1.0 (``lhe_top_eco:ir``).

The own checks in the patched copy on the ECO's databases: equivalence of both netlists (proved), the scan
flush of every chain, the layout targets, the bump feed points, the four-state reset check with its bad cases,
flat timing (above), the gate-level MBIST run (5,164 cycles) with its fault and bad cases, the collar-flag
unload, the bench's ``mbist_fails`` run on the final netlists (and its failure on release 1.0's), power
(workload 209.4 mW, idle 6.98%, MBIST 255.7 mW, peak 510.7 mW) and ``make eco-frozen`` with its bad case all
pass.

What was not checked here
-------------------------

No clean-checkout ``make signoff`` of release 1.1 has been run. The command's levels and record checks, the
top's whole DRC, the partition ECO's mutants and the drop at the peak on the ECO's layouts (``make
drop-peak``) were not finished when this record was written. The ECO's clock branches for the new registers
carry less load than the template's and arrive earlier (about 55 ps at FF in the router's timing); hold into
the neighbours' scan inputs is repaired, and the command reads +6.05 ps worst, but that skew is not bounded
by any check of its own.
