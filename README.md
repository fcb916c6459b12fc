# Patna-LHE latency histogram engine

The engine watches the command and completion streams of four 800GbE storage links, matches every
completion to its command, bins the latency into one of 32 logarithmic bins and counts it in a per-flow
histogram. Once a second the top reads and clears every counter and streams the non-zero bins to the telemetry
DMA on 256-bit AXI4-Stream. It is built in ASAP7 at 1.4 GHz as four hardened partitions (`lhe_partition`)
under a top (`lhe_top`), with scan, MBIST from an IEEE 1149.1 TAP and a closed power grid. The specification
is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), scan and MBIST access in [doc/test.rst](doc/test.rst), and what the chip must meet to place the block in [doc/integration.rst](doc/integration.rst).

![lhe_top after routing](doc/images/lhe_top.png)

`lhe_top` after routing (layout of release 1.1, commit `da3527d`, drawn from the ECO's routed DEF by `make
BUILD=build/eco pictures`): the four partitions in a row along the south edge over their event pins, and
the spine along the north edge with its standard cells gathered round the two export buffers
(`u_packer.g_buffer[0]` and `[1]`) at its centre. The supply mesh and the signal wiring are not drawn. The
routed partition of the same build, with its flow table, eight outstanding-table SRAMs and 16 banks, is in
[doc/images/lhe_partition.png](doc/images/lhe_partition.png).

## Status

Release 1.1 is in progress and not released: it adds the per-macro MBIST fail register `MBIST_FAILS`
(specification, section *Per-macro fail register*) as an ECO on release 1.0's databases. The ECO's RTL, bench
and constraint changes are patches in [eco/](eco/) that make applies to a copy of the tree; `flow/eco_layout.tcl`
copies the changed cones into each level's routed database with every released cell held
([runs/2026-12-27-eco1-layout.rst](runs/2026-12-27-eco1-layout.rst)); `signoff/lhe_partition_eco.toml` and
`signoff/lhe_top_eco.toml` sign it off with frozen tables and the ECO's own goals. `make signoff` now builds
release 1.0, then the ECO, and signs off the ECO; `make signoff-1.0` signs off release 1.0 as before, and
`make partition top` still build release 1.0's databases bit for bit. What has been run on the ECO's layouts
so far is listed under *Release 1.1 so far* below; the clean-checkout run that would release it has not been
made.

Release 1.0 is commit `04a61fd`: one `make signoff` from a fresh clone with an empty `build/` rebuilt both
levels to GDS, ran the sign-off command on each and ran every own check, and it ended with status 0 (run
record [runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)). The design is **not signed off
as a whole**: the partition is, and the top leaves one item open that is a fault of the command.

- Partition: SIGNOFF PASS, 28 checks, among them LVS and DRC on its final GDS, the drop (0.285%), gate
  simulation, mutants and coverage; setup +5.9 ps, hold +9.1 ps.
- Top: SIGNOFF OPEN, 28 checks passed, among them setup and hold in all four modes at SS, TT and FF (96 of
  96, setup +10.1 ps, hold +5.6 ps), electrical, levels on the partition's passing run, LVS with the
  partitions drawn, gate simulation, the bench, coverage, mutants (27 of 30, and 17 of 20 in control logic)
  and DRC on the command's 578 sampled windows of 2,889 (1,568,114 markers in 16 rules that stock blocks
  also break, which it does not judge). 315,336 cells over both levels.
- Open at the top: the command's drop, `lhe_top:ir` in [signoff/pending](signoff/pending) with a reason
  starting `tool:`. With the partition's whole run linked the command feeds each partition's current into
  the top's grid at one M1 node at the partition's centre, and reads 5.461% on VDD. The project's own
  analysis stands in for it: `make top-drop` puts each partition's current at the crossings of the top's M7
  straps with its pin straps, and gives 0.809% on VDD and 0.994% on VSS at the specification's peak
  against the top's 1.9% share.
- Every own check passes: flat timing in every mode at SS and FF (+10.10 ps setup, +4.90 ps hold), the scan
  flush of every chain of both final netlists, the gate-level MBIST run through the TAP on the whole chip
  (5,133 cycles) and its fault case, equivalence of both routed netlists, the four-state reset check, power
  (idle 6.87% of full load), the drop at the peak of each level and of both together (1.526% on VDD and
  1.733% on VSS at 1.25 times the peak), the layout targets, the bump feed points and the hand-off views,
  and every bad case of these checks fails as it must.
- The flow's own `check_setup` lists three endpoints that the timer does time (the first stages of the
  reset synchronizers, bounded by `set_max_delay` from the board resets with +604 ps to spare at SS, and
  the forwarded clock's port `axil_clk_out`); the row `lhe_top_check_setup` names them for the flow gate, and
  [runs/2026-12-26-top-spine.rst](runs/2026-12-26-top-spine.rst) shows why the report is wrong for them.

RTL freeze is declared at commit `96bfe91`; since then the RTL has changed only in its simulation-only
assertion code (commits `657b2b0` and `5c91636`). The die outline is derived in the specification (section
*Partition size*): `die_area_um2` is 38,897 for the partition and 283,509 for the top, inside the locked
goals. Every run is listed in [runs/runs.rst](runs/runs.rst); the last layout changes are in
[runs/2026-12-26-event-window.rst](runs/2026-12-26-event-window.rst).

### Release 1.1 so far

These come from the ECO's layouts in a working build (partition-eco-1 and top-eco-2, not a clean checkout);
the runs are in [runs/2026-12-27-eco1-layout.rst](runs/2026-12-27-eco1-layout.rst). The clean-checkout `make
signoff` that would release 1.1 has not been run, so release 1.1 is **not released and not signed off**.

| item | partition ECO | top ECO | release 1.0 |
|---|---|---|---|
| sign-off command, checks run and passed | 22 of 22 (logic, layout, timing, decks), lock, design, bench 14 of 14, coverage, mutants; DRC with seeds 1 to 3 (202 of 416 windows) | 20 of 20 (logic, layout, timing), lock, design, bench 16 of 16, coverage, gatesim 24 of 24, mutants (26 of 30, 17 of 20), LVS | 28 and 28 |
| setup / hold (command) | +6.53 ps / +9.09 ps | +10.32 ps / +6.05 ps | +5.91 / +9.09, +10.15 / +5.65 |
| frozen (command), cells added, removed, moved, resized | pass; 63, 31, 0, 0 | pass; 831, 162, 8, 1 | |
| not yet run by the command on the ECO | gatesim, levels, record (coverage and mutants pass) | DRC, levels, record | |

- Both ECO netlists are proved equal to the patched RTL by the equivalence checker; the scan flush of every
  chain and the layout targets pass on both ECO layouts (the top's 4 chains of 1,211 and 1,212 flops); the
  four-state reset check and its bad cases pass on the patched RTL; flat timing passes (+6.10 ps setup,
  +7.73 ps hold at FF; the 4 ps loss against release 1.0 is the port reference's move, explained in the
  record); the gate-level MBIST run (5,164 cycles), its fault and bad cases, the collar-flag unload and the
  bench's `MBIST_FAILS` run pass on the ECO's final netlists, and the last fails on release 1.0's netlists
  as it must.
- Power on the ECO's netlists: workload 209.4 mW, idle 6.98% of it, MBIST 255.7 mW, peak 510.7 mW (MBIST).
  The drop at the peak was run, but on a top database that a later make in the working build had
  rewritten without the edge straps, so its figures are not counted.
- The top's DRC with seed 1 (578 windows) fails rule M9.W.5 (M9 wider than allowed) at the new edge straps,
  which merge with the outermost VSS strap into straps of 13.0 and 8.25 um; `lhe_top_eco:drc` in
  [signoff/pending](signoff/pending). The edge straps must be redrawn as straps of at most 2 um.
- Not run on the ECO yet: the top's DRC (the partition's with seeds in
  [runs/2026-12-27-drc-seeds.rst](runs/2026-12-27-drc-seeds.rst)), the command's levels and record checks,
  and the clean-checkout run.
- The top's drop with the partitions' current linked is expected to stay open as in release 1.0
  (`lhe_top_eco:ir` in [signoff/pending](signoff/pending)).

### Known weaknesses

- Figures that rest on the SRAM macros (timing into and out of them, power and drop) are estimates, since
  their views are typical only; the top's drop also rests on an assumed 16 um bump pad.
- Release 1.0's MBIST fail flags are per partition and per export buffer; the per-macro collar flags can be
  read by a scan unload, whose gate-level test (`make mbist-gate-unload`) reads them for one faulty macro.
  Release 1.1 adds `MBIST_FAILS`.
- The bench runs `counts` and `mbist_heal` of release 1.0 depend on absolute times in their plusargs, which
  the bench checks; release 1.1's bench derives them from the run's own events.
- The sign-off command reads the partition's setup 6 ps worse than the flow's own final report (+5.9 ps
  against +11.92 ps): the port budgets' reference register is chosen before the flow has wires, and the
  router's extraction reads the long M6 nets lighter
  ([runs/2026-12-27-partition-setup-gap.rst](runs/2026-12-27-partition-setup-gap.rst)). The ECO's stage
  extracts before it reads the constraints and repairs its new paths to a 15 ps margin; the released paths
  keep release 1.0's figures.
- The cone finder of the ECO compares cones by random patterns; a rare case can be missed, as `u_tap.tdo`'s
  was at 512 patterns. The equivalence proofs of the final netlists against the patched RTL stand behind it.
- The repair stages load two FF Liberty files of the same cells (`SIMPLE_RVT_FF` of 211120 and 250407), and
  take delays from the later one, where the sign-off command reads only the first; hold repair at FF may
  differ from sign-off by that. Not measured.

## Targets and results

Figures of the release 1.0 run (`make signoff` from a fresh clone of commit `04a61fd` with an empty
`build/`, run record [runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)).

| target | limit | measured | check |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 714 ps | sign-off: partition 72 of 72 items, setup +5.9 ps, hold +9.1 ps; top 96 of 96 items, setup +10.1 ps, hold +5.6 ps; flat: worst setup +10.10 ps, worst hold +4.90 ps over all modes at SS and FF | sign-off of each level, `make flat-timing` |
| boundary paths (flat) | 0 ps | top to partition +96.03 ps setup, +52.99 ps hold; partition to top +44.13 ps, +50.05 ps; event inputs to partitions +11.14 ps, +18.02 ps (chain inputs in shift +4.90 ps hold); partitions to event outputs +24.26 ps, +62.76 ps | `make flat-timing` |
| slew, capacitance, fanout | Liberty and SDC limits | partition 25 of 25 items; top 25 of 25 items | sign-off of each level |
| accepted events per 1,000 cycles, slowest link | 1,700 at least | 1,700 | bench `+test=workload` |
| completion to counter, no contention | 13 cycles at most | 13 | bench `+test=latency` |
| MBIST, all 102 macros, from the TAP | under 40,000 cycles | 5,133 at RTL and on the final netlists | bench `+test=mbist`, `make mbist-gate` |
| partition cells | about 72,000 | 75,008 synthesized at `LANES` = 2 | partition sign-off |
| top's own cells | about 28,000 | 16,298 synthesized | top sign-off |
| partition utilization | 63% | 62.5% placed, 64.8% routed (cells, taps, macros) | `make check-layout` |
| SLVT share | 35% at most | partition 12.4%, top 14.5% (routed) | `make check-layout` |
| channels between partitions | 12 um at most | 10.0 um | top floorplan |
| scan chains | 12 a partition, 4 at the top, within 2% | 12 x 1,349 flops; 4 x 1,185 to 1,186; every chain flushed on the final netlists | `make check-layout`, `make scan-lhe_partition scan-lhe_top` |
| router violations | 0 | partition 0, top 0 | sign-off routing check |
| static IR drop at 1.25 x peak | 3% a rail, 0.5% partition and 1.9% top at peak | at peak: partition 0.412% VDD, 0.392% VSS; top 0.809% VDD, 0.994% VSS; at 1.25 x peak together 1.526% VDD, 1.733% VSS; at the sign-off command's 1,077 mW (conservative) partition 0.289%, 0.319%, top 1.566%, 2.037% | `make drop-peak` (own analysis) |
| idle standard-cell power | 15% of full load at most | 14.4 mW against 209.2 mW, 6.87% (partitions asleep, `CTRL.awake` clear, its reset value) | `make power` |
| peak power | higher of workload and MBIST, 2.5 mW a macro | MBIST: 255.3 mW of cells + 255 mW, 510.3 mW; workload 464.2 mW | `make power` |

## Building and testing

The project needs the machine's sign-off command (`signoff`), the installed synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: the sign-off command's lock, design and bench checks at both levels, mutants and coverage at the top |
| `make partition`, `make top` | the flow at full size to GDS, each level with its routed repair stage |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels (table below), written from the final databases, and the bad case of their check |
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
| `make signoff` | release 1.1: every level from a clean checkout to GDS, release 1.0 and then the ECO on it, the sign-off command on the ECO's configurations, and the project's own checks on the ECO's databases (`make -j 2 signoff` runs the levels beside the checks; `SIGNOFF_FLAGS` holds the command's options, `-j 8` by default); `make signoff-1.0` signs off release 1.0 as before |
| `make eco-partition`, `make eco-top`, `make eco-frozen`, `make eco-frozen-bad` | the ECO's layouts of each level on release 1.0's, the frozen tables' except lists against the committed ones, and their bad case |
| `make mbist-gate-fails`, `make mbist-gate-fails-bad` | the bench's `MBIST_FAILS` run on the final netlists (release 1.1), and its failure on release 1.0's netlists |
| `make mbist-gate-macros`, `make mbist-gate-macros-bad` | one faulty macro of each kind in every partition and each export buffer, 14 runs on the final netlists (release 1.1), each with exactly its own `MBIST_FAILS` bit and group flag, and the failure of one of them on release 1.0's netlists |

Stages are redone when the content of their inputs changes. `build/` holds every result and is never
committed.

### Hand-off views

`make handoff` writes these from each level's `6_final.odb` and checks that none is missing or empty. Each
corner's Liberty is written in a session of its own, from the constraints without their driving cells, and
holds the shift view's scan arcs under `scan_en`. The kit's extraction rules have a single process corner, so
the three SPEF files of a level differ only in rounding.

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
| `tb/`, `tests/` | the top-level testbench, unit benches, test cases |
| `constraints/` | SDC of each level, by clock and interface, for the four modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, routed repair, views, flat timing, power |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/`, `runs/` | specification, interface, test access, design review, run records |
| `tools/` | everything that names the installed tools |
