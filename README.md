# Patna-LHE latency histogram engine

The engine watches the command and completion streams of four 800GbE storage links, matches every
completion to its command, bins the latency into one of 32 logarithmic bins and counts it in a per-flow
histogram. Once a second the top reads and clears every counter and streams the non-zero bins to the telemetry
DMA on 256-bit AXI4-Stream. It is built in ASAP7 at 1.4 GHz as four hardened partitions (`lhe_partition`)
under a top (`lhe_top`), with scan, MBIST from an IEEE 1149.1 TAP and a closed power grid. The specification
is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), scan and MBIST access in [doc/test.rst](doc/test.rst), and what the chip must meet to place the block in [doc/integration.rst](doc/integration.rst).

![lhe_top after routing](doc/images/lhe_top.png)

`lhe_top` after routing (layout of release 1.2, drawn by `make BUILD=build/eco pictures` from the ECO's
routed DEF of a working build, which is byte for byte that of the release run at `beb9299`): the four
partitions in a row along the south edge over their event pins, and
the spine along the north edge with its standard cells gathered round the two export buffers
(`u_packer.g_buffer[0]` and `[1]`) at its centre. The supply mesh and the signal wiring are not drawn. The
routed partition of the same build, with its flow table, eight outstanding-table SRAMs and 16 banks, is in
[doc/images/lhe_partition.png](doc/images/lhe_partition.png).

## Status

Release 1.2 is commit `beb9299`, with the frozen-table fix of `d486d9c`. It adds ECO 2 to release 1.1's ECO
1 (the per-macro MBIST fail register `MBIST_FAILS`), both laid out on release 1.0's routed databases. Its
clean-checkout `make signoff` (a fresh clone of `beb9299` with an empty `build/`, 2 h 29 min, status 2, run record
[runs/2026-12-28-release-1.2.rst](runs/2026-12-28-release-1.2.rst)) signed off the partition (SIGNOFF PASS),
and every own check passed. The top failed one check, the frozen table, on an except entry for a cell that
the ECO resized where it stands, which the command does not count as a placement change. `d486d9c` drops
that entry, and the command's frozen check then passes on the same layout. Otherwise the top is open on one row,
the command's drop, a fault of the command. **The top is therefore not signed off.** The figures below are
those of that run.

- What ECO 2 changes: the packer ends each partition's block by position as well as by the count taken as
  the sweep wrote the export buffers, so a block whose words MBIST rewrote still carries `exp_tlast` on its
  last beat alone, and the next beat is a header (interface, *Requests that meet*, MBIST against traffic);
  the partition holds `pwr_idle` low during MBIST and its walk (specification, *Sleep handshake*). In normal
  operation the export stream is that of release 1.1 cycle for cycle.
- The hand-off SDC of each mode is now written from a session of its own. Release 1.1's shift SDC of the top
  kept the functional mode's case analysis on the partitions' chain outputs and timed none of the 48 paths to
  `scan_out`. Now all 48 are timed, with at least +341.9 ps setup at SS and +5,098.9 ps hold at FF, and
  `make handoff-sdc` compares every written SDC with a single-mode read.
- How it is made: the RTL, bench and constraint changes of both ECOs are patches in [eco/](eco/) that make
  applies to a copy of the tree. `scripts/eco_diff.py` finds the changed cones (random patterns, leaves
  compared, the SMT solver, released nets and cones kept where proved equal), and `flow/eco_layout.tcl`
  copies them into each level's routed database with every released cell held
  ([runs/2026-12-28-eco2-layout.rst](runs/2026-12-28-eco2-layout.rst),
  [runs/2026-12-27-eco1-layout.rst](runs/2026-12-27-eco1-layout.rst)). `signoff/lhe_partition_eco.toml`
  and `signoff/lhe_top_eco.toml` sign it off with frozen tables and the ECO's own goals (cells added,
  removed, moved and resized, and release 1.0's margins).
- Release 1.1 (commit `bf9f79b`, [runs/2026-12-27-release-1.1.rst](runs/2026-12-27-release-1.1.rst)) and
  release 1.0 (commit `04a61fd`, [runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)) were not
  signed off as a whole either: each partition passed and each top was open on the command's drop. `make
  partition top` still builds release 1.0's databases bit for bit, and `make signoff-1.0` signs off its
  configurations.
- Partition (ECO): SIGNOFF PASS, 28 checks, among them LVS and DRC on its final GDS, the drop (0.285%), gate
  simulation 22 of 22, mutants and coverage; setup +6.04 ps, hold +9.091 ps; 66 cells added, 13 removed (all
  in the replaced cones), none moved or resized.
- Top (ECO): 27 checks passed, among them setup and hold in all four modes at SS, TT and FF (96 of 96,
  setup +11.01 ps, hold +5.93 ps), crossings, electrical, levels on the partition's passing run, LVS, gate
  simulation 24 of 24, the bench 16 of 16, coverage and mutants (27 of 30, 17 of 20 in control logic), the
  goals (811 cells added, 142 removed, 8 moved, 2 resized) and DRC with no violation on the 578 windows of
  seed 0. The frozen check failed in that run and passed at `d486d9c` on the same build.
- Open at the top: the command's drop, `lhe_top_eco:ir` in [signoff/pending](signoff/pending), a `tool:` row
  as `lhe_top:ir` of release 1.0. The command feeds each partition's current into the top's grid at one M1
  node at its centre and reads 5.482% on VDD, as in release 1.1. `make top-drop` stands in, with each
  partition's current at its pin straps: 0.809% on VDD and 0.994% on VSS at the specification's peak, and 1.566% and 1.720% at
  the command's power, within the top's 1.9% on both rails.
- Every own check passes on the ECO's databases and netlists, and every bad case of them fails as it must:
  the frozen tables, the hand-off views with the collar flag table and the single-mode SDC, the layout
  targets, the bump feed points, the four-state reset check at 714 ps, the scan flush of every chain,
  equivalence of both routed netlists with the patched RTL, flat timing (+6.05 ps setup, +7.88 ps hold),
  power (idle 6.98% of full load), gate-level MBIST (5,164 cycles), its fault cases, the bench's
  `MBIST_FAILS` run, the 14 single-macro cases, the collar flag unload, the bench's run of MBIST started
  during an export (`mbist_export`), and the partition's idle flag through its walk at `LANES` 2 and 4. The drop at the peak of each level and of both together (1.526% on VDD and 1.733% on VSS at 1.25
  times the peak) passes.
- The flow's own `check_setup` lists three endpoints that the timer does time (the first stages of the
  reset synchronizers, bounded by `set_max_delay` from the board resets with +604 ps to spare at SS, and
  the forwarded clock's port `axil_clk_out`); the row `lhe_top_check_setup` names them for the flow gate, and
  [runs/2026-12-26-top-spine.rst](runs/2026-12-26-top-spine.rst) shows why the report is wrong for them.
- The test command also runs the reset benches ([tests/reset/README.rst](tests/reset/README.rst)): the
  partition's `pwr_idle` in reset at `LANES` 2 and 4, and the top's registers after reset from four starts.
  They pass on release 1.0's RTL and on release 1.2's, and fail on copies of release 1.0's RTL with the reset
  of `pwr_idle` or of the upper half of `LATE_SWEEPS` taken out. `make test` passed at `1a2b6f0` in a fresh
  clone ([runs/2026-12-28-reset-benches.rst](runs/2026-12-28-reset-benches.rst)). They change no RTL,
  constraint or layout.

RTL freeze is declared at commit `96bfe91`; since then the RTL has changed only in its simulation-only
assertion code (commits `657b2b0` and `5c91636`), and the RTL changes of releases 1.1 and 1.2 are the ECO's
patches. The die
outline is derived in the specification (section *Partition size*): `die_area_um2` is 38,897 for the
partition and 283,509 for the top, inside the locked goals. Every run is listed in
[runs/runs.rst](runs/runs.rst).

### Known weaknesses

- Figures that rest on the SRAM macros (timing into and out of them, power and drop) are estimates, since
  their views are typical only; the top's drop also rests on an assumed 16 um bump pad.
- The command's DRC runs on sampled windows: on the release 1.2 layouts seeds 0 and 1 at both levels (578 of
  2,889 windows at the top, 84 of 416 at the partition each draw); on release 1.1's, partition seeds 0 to 4 ([runs/2026-12-27-drc-seeds.rst](runs/2026-12-27-drc-seeds.rst)).
- The edge straps stand 1 um inside the die edge, which the chip's wiring on M8 and M9 beside the block must
  keep clear. Current density in the straps was not judged.
- The sign-off command reads the partition's setup 6 ps worse than the flow's own final report (+5.9 ps
  against +11.92 ps in release 1.0): the port budgets' reference register is chosen before the flow has
  wires, and the router's extraction reads the long M6 nets lighter
  ([runs/2026-12-27-partition-setup-gap.rst](runs/2026-12-27-partition-setup-gap.rst)). The ECO's stage
  extracts before it reads the constraints and repairs its new paths to a 15 ps margin; the released paths
  keep release 1.0's figures.
- The clock of the ECO's new registers at the top arrives with another load than their neighbours'; hold
  was repaired and the command reads +6.05 ps, but the skew itself has no bound of its own.
- The cone finder of the ECO compares cones with the same leaves by random patterns only; a rare case can
  be missed, as `u_tap.tdo`'s was at 512 patterns. Cones with other leaves go to the SMT solver, since
  `u_front.pwr_idle`'s change escaped 16,384 patterns. The equivalence proofs of the final netlists against
  the patched RTL stand behind it.
- The run `mbist_export` is not among the sign-off command's bench runs, which are twelve at most, so it
  runs at RTL only (in the simulator, `bench-export`) and not in gate simulation or with the mutants; the
  final netlists are tied to it by the equivalence proofs alone. In its interrupted sweeps the scoreboard
  checks the framing and the headers but does not decode the records. The partition's unit bench of the
  idle flag also runs at RTL only.
- The reset benches show a lost reset of the upper half of `LATE_SWEEPS` only from the start state (the
  four-state start and two of the three random starts): a count reaches that half after 65,536 late sweeps,
  about 2.7e8 cycles, which no run reaches. They run at RTL only, outside the sign-off command's bench runs,
  so the command's mutant check does not use them.
- The top's frozen check has not passed in a whole run of the command: the release 1.2 run failed it on
  an except entry for a cell resized in place, and it passed in a run of its own after the fix, on the same
  build.
- The top's ECO takes released hold buffers on an event input down where that input reads under 12 ps in
  the ECO's own timer; the floor rests on that timer reading this layout 0.8 ps above the sign-off command
  (one buffer, `hold9139`, was changed).
- Each call of the copy's make in `make signoff` writes the ECO's views and hand-off files again from the
  same databases, since make remakes a target whose prerequisite it is told to take as old (`-o`). It costs
  minutes and changes no content that was compared (Liberty and LEF).
- The repair stages load two FF Liberty files of the same cells (`SIMPLE_RVT_FF` of 211120 and 250407), and
  take delays from the later one, where the sign-off command reads only the first; hold repair at FF may
  differ from sign-off by that. Not measured.

## Targets and results

Figures of the release 1.2 run (`make signoff` from a fresh clone of commit `beb9299` with an empty
`build/`, run record [runs/2026-12-28-release-1.2.rst](runs/2026-12-28-release-1.2.rst)), on the ECO's
layouts. The figures of releases 1.0 and 1.1 are in their run records.

| target | limit | measured | check |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 714 ps | sign-off: partition 72 of 72 items, setup +6.04 ps, hold +9.09 ps; top 96 of 96 items, setup +11.01 ps, hold +5.93 ps; flat: worst setup +6.05 ps, worst hold +7.88 ps over all modes at SS and FF | sign-off of each level, `make flat-timing` |
| boundary paths (flat) | 0 ps | top to partition +96.28 ps setup, +52.76 ps hold; partition to top +41.48 ps, +46.78 ps; event inputs to partitions +7.30 ps, +22.95 ps (chain inputs in shift +9.83 ps hold); partitions to event outputs +28.10 ps, +55.74 ps | `make flat-timing` |
| partition chain outputs to `scan_out`, shift, with the hand-off SDC | 0 ps | 48 of 48 timed, +341.85 ps setup at SS, +5,098.89 ps hold at FF | `make handoff-sdc` |
| ECO cells (ECO 1 and 2) | partition about 30 added, top a few hundred | partition 66 added, 13 removed, 0 moved or resized; top 811 added, 142 removed, 8 moved, 2 resized | sign-off goals and frozen check of each ECO configuration |
| slew, capacitance, fanout | Liberty and SDC limits | partition 25 of 25 items; top 25 of 25 items | sign-off of each level |
| accepted events per 1,000 cycles, slowest link | 1,700 at least | 1,700 | bench `+test=workload` |
| completion to counter, no contention | 13 cycles at most | 13 | bench `+test=latency` |
| MBIST, all 102 macros, from the TAP | under 40,000 cycles | 5,164 at RTL and on the final netlists, per-macro flags in `MBIST_FAILS` | bench `+test=mbist`, `make mbist-gate`, `make mbist-gate-macros` |
| export framing when MBIST starts during an export | each block ends with `exp_tlast`, a header after it | 3 start points pass at RTL; release 1.1's RTL fails | `bench-export`, `bench-export-bad` |
| `pwr_idle` during the walk | 0 until the walk has ended | 512 of 512 cases at `LANES` 2 and 4; release 1.1's RTL fails 510 | `partition-idle`, `partition-idle-bad` |
| partition cells | about 72,000 | 74,839 synthesized at `LANES` = 2 (75,008 in release 1.0) | partition sign-off |
| top's own cells | about 28,000 | 16,914 synthesized | top sign-off |
| partition utilization | 63% | 64.8% routed (cells, taps, macros) | `make check-layout` |
| SLVT share | 35% at most | partition 12.4%, top 15.1% (routed) | `make check-layout` |
| channels between partitions | 12 um at most | 10.0 um | top floorplan |
| scan chains | 12 a partition, 4 at the top, within 2% | 12 x 1,349 flops; 4 x 1,211 to 1,212; every chain flushed on the final netlists | `make check-layout`, `make scan-lhe_partition scan-lhe_top` |
| router violations | 0 | partition 0, top 0 | sign-off routing check |
| static IR drop at 1.25 x peak | 3% a rail, 0.5% partition and 1.9% top at peak | at peak: partition 0.412% VDD, 0.392% VSS; top 0.809% VDD, 0.994% VSS; at 1.25 x peak together 1.526% VDD, 1.733% VSS; at the sign-off command's 1,077 mW (conservative) partition 0.289%, 0.319%, top 1.566%, 1.720% | `make drop-peak` (own analysis) |
| idle standard-cell power | 15% of full load at most | 14.6 mW against 209.4 mW, 6.98% (partitions asleep, `CTRL.awake` clear, its reset value) | `make power` |
| peak power | higher of workload and MBIST, 2.5 mW a macro | MBIST: 255.7 mW of cells + 255 mW, 510.7 mW; workload 464.4 mW | `make power` |

## Building and testing

The project needs the machine's sign-off command (`signoff`), the installed synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: the sign-off command's lock, design and bench checks at both levels, mutants and coverage at the top, and the reset benches with their bad cases |
| `make reset-checks`, `make reset-checks-eco`, `make reset-checks-bad` | the reset benches ([tests/reset/README.rst](tests/reset/README.rst)): the partition's `pwr_idle` in reset at `LANES` 2 and 4, and the top's registers after reset from four starts; on release 1.0's RTL, on release 1.2's in the ECO's copy, and the two bad cases, copies of release 1.0's RTL with the reset of `pwr_idle` or of the upper half of `LATE_SWEEPS` taken out |
| `make partition`, `make top` | the flow at full size to GDS, each level with its routed repair stage |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels (table below), written from the final databases, and the bad case of their check |
| `make handoff-sdc`, `make handoff-sdc-bad` | each mode's hand-off SDC against a session that reads the constraints in that mode alone, and the top's shift SDC timing all 48 partition chain outputs to `scan_out` at SS and FF; the bad case writes the four modes in one session, as release 1.1 did |
| `make check-layout`, `make check-bumps` | floorplan and scan targets on the placed and routed layouts; the top's bump feed points |
| `make scan-lhe_partition scan-lhe_top scan-broken scan-ungated` | scan flush of every chain of the final netlists, and the two bad cases |
| `make flat-timing`, `make flat-bad` | flat timing across the levels at SS and FF in every mode, and its bad case |
| `make power`, `make power-bad` | standard-cell power at full load, idle and in MBIST, and the checker's bad case |
| `make drop-peak`, `make drop-peak-bad`, `make top-drop-bad`, `make ir-peak-bad` | static drop of the partition at its pin straps and of the top with the partitions' current at their pins, at the specification's peak and at 1.25 times it, the sign-off command's power beside them, and the bad cases |
| `make mbist-gate`, `make mbist-gate-fault`, `make mbist-gate-bad`, `make mbist-gate-fault-bad` | MBIST through the TAP on the whole chip's final netlists, with one faulty macro, and the two bad cases |
| `make mbist-gate-unload`, `make mbist-gate-unload-bad`, `make unload-table-bad` | the scan unload of the 102 collar flags after a run with one faulty macro, its bad case, and the bad case of the collar flag table |
| `make xcheck`, `make xcheck-period-bad`, `make xcheck-reset-bad` | four-state reset check of the RTL (no control output unknown after reset, `core_clk` measured at 714 ps), and its two bad cases: 10 ps resolution, where the clock rounds to 720 ps, and a copy of the RTL whose `axil_bvalid` has no reset, which must be reported unknown and nothing else |
| `make pictures`, `make picture-zoom` | the layout pictures in `doc/images`, and a zoom with wiring, highlighted cells and congestion |
| `make ci-flow` | the flow, its gates, equivalence and the early sign-off, as CI runs them |
| `make signoff` | release 1.2: every level from a clean checkout to GDS, release 1.0 and then the ECO on it, the sign-off command on the ECO's configurations, and the project's own checks on the ECO's databases (`make -j 2 signoff` runs the levels beside the checks; `SIGNOFF_FLAGS` holds the command's options, `-j 8` by default); `make signoff-1.0` signs off release 1.0 as before |
| `make eco-partition`, `make eco-top`, `make eco-frozen`, `make eco-frozen-bad` | the ECO's layouts of each level on release 1.0's, the frozen tables' except lists against the committed ones, and their bad case |
| `make eco-run ECO_TARGETS=...` | any target of the patched copy on the ECO's databases, such as `equiv-lhe_top` or the four below |
| `bench-export`, `bench-export-bad`, `partition-idle`, `partition-idle-bad` (through `eco-run`) | the bench's run of MBIST started during an export, and the unit bench of the partition's idle flag during its walk at `LANES` 2 and 4, on the ECO's RTL, and each on release 1.1's RTL, where it must fail |
| `make mbist-gate-fails`, `make mbist-gate-fails-bad` | the bench's `MBIST_FAILS` run on the final netlists (release 1.1), and its failure on release 1.0's netlists |
| `make mbist-gate-macros`, `make mbist-gate-macros-bad` | one faulty macro of each kind in every partition and each export buffer, 14 runs on the final netlists (release 1.1), each with exactly its own `MBIST_FAILS` bit and group flag, and the failure of one of them on release 1.0's netlists |

Stages are redone when the content of their inputs changes. `build/` holds every result and is never
committed.

### Hand-off views

`make handoff` writes these from each level's `6_final.odb` and checks that none is missing or empty. Each
corner's Liberty is written in a session of its own, from the constraints without their driving cells, and
holds the shift view's scan arcs under `scan_en`. Each mode's SDC is written in a session of its own too,
since a second read of the constraints keeps what the first one set: release 1.1's shift SDC of the top held
the partitions' chain outputs at 0, as the other modes do, and timed none of the 48 paths to `scan_out`. The kit's extraction rules have a single process corner, so
the three SPEF files of a level differ only in rounding.

The paths are those of release 1.0. Release 1.2's views, written from the ECO's databases by `make
eco-handoff` (and by `make signoff`), have the same paths under `build/eco/`.

| view | level | path under `build/` |
|---|---|---|
| GDS | partition | `lhe_partition/6_final.gds` |
| GDS, partitions merged in | top | `lhe_top/6_final.gds` |
| netlist | partition | `lhe_partition/6_final.v` |
| netlist, partitions as blocks | top | `lhe_top/6_final.v` |
| LEF abstract | partition | `lhe_partition/views/lhe_partition.lef` |
| LEF abstract | top | `lhe_top/views/lhe_top.lef` |
| Liberty at SS, TT, FF | partition | `lhe_partition/views/lhe_partition_SS.lib`, `_TT.lib`, `_FF.lib` |
| Liberty at SS, TT, FF | top | `lhe_top/views/lhe_top_SS.lib`, `_TT.lib`, `_FF.lib` |
| SPEF at SS, TT, FF | partition | `lhe_partition/handoff/lhe_partition_SS.spef`, `_TT.spef`, `_FF.spef` |
| SPEF at SS, TT, FF | top | `lhe_top/handoff/lhe_top_SS.spef`, `_TT.spef`, `_FF.spef` |
| SDC of the modes func, shift, capture, mbist | partition | `lhe_partition/handoff/lhe_partition_func.sdc`, `_shift.sdc`, `_capture.sdc`, `_mbist.sdc` |
| SDC of the modes func, shift, capture, mbist | top | `lhe_top/handoff/lhe_top_func.sdc`, `_shift.sdc`, `_capture.sdc`, `_mbist.sdc` |
| scan chain listing (cells in shift order) | partition | `lhe_partition/handoff/lhe_partition.chains` |
| scan chain listing, the partitions' chains included | top | `lhe_top/handoff/lhe_top.chains` |
| collar flag table (chain, position, pulses and polarity of each MBIST collar flag) | top | `lhe_top/handoff/lhe_top.unload` |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/`, `models/` | the RTL, one module per file, and behavioural models of the SRAM macros |
| `model/` | the reference model: scoreboard package and throughput model |
| `tb/`, `tests/` | the top-level testbench, unit benches, reset benches, test cases |
| `constraints/` | SDC of each level, by clock and interface, for the four modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, routed repair, views, flat timing, power |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/`, `runs/` | specification, interface, test access, design review, run records |
| `tools/` | everything that names the installed tools |
