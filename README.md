# Patna-LHE latency histogram engine

The engine watches the command and completion streams of four 800GbE storage links, matches every
completion to its command, bins the latency into one of 32 logarithmic bins and counts it in a per-flow
histogram. Once a second the top reads and clears every counter and streams the non-zero bins to the telemetry
DMA on 256-bit AXI4-Stream. It is built in ASAP7 at 1.4 GHz as four hardened partitions (`lhe_partition`)
under a top (`lhe_top`), with scan, MBIST from an IEEE 1149.1 TAP and a closed power grid. The specification
is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), scan and MBIST access in [doc/test.rst](doc/test.rst), and what the chip must meet to place the block in [doc/integration.rst](doc/integration.rst).

![lhe_top after routing](doc/images/lhe_top.png)

`lhe_top` after routing (layout of commit `6499e30`, drawn from the routed DEF by `make pictures`): the four
partitions in a row along the south edge over their event pins, and the spine along the north edge with its
standard cells gathered round the two export buffers (`u_packer.g_buffer[0]` and `[1]`) at its centre. The
supply mesh and the signal wiring are not drawn. The routed partition of the same build, with its flow table,
eight outstanding-table SRAMs and 16 banks, is in [doc/images/lhe_partition.png](doc/images/lhe_partition.png).

## Status

The design is **not signed off**. The partition is: its whole sign-off run 6 (commit `5bbbd71`, layout of
commit `5c91636`) says SIGNOFF PASS. The top is not, and its open items are below and in
[signoff/pending](signoff/pending), each with its figure. RTL freeze is declared at commit `96bfe91`; since
then the RTL has changed only in its simulation-only assertion code (commits `657b2b0` and `5c91636`). The
die outline is derived in the specification (section *Partition size*): `die_area_um2` is 38,897 for the
partition and 283,509 for the top, inside the locked goals.

The layout figures below come from the build of commit `6499e30` (the partition's layout is that of commit
`5c91636`, unchanged), the sign-off figures from the whole runs named in the table. Every whole run is
listed in [runs/runs.rst](runs/runs.rst), and this session's work is in
[runs/2026-12-26-top-spine.rst](runs/2026-12-26-top-spine.rst) and the records beside it.

- Partition, whole run 6: SIGNOFF PASS, 28 checks, among them LVS and DRC on its final GDS, the drop
  (0.5% a rail), gate simulation, mutants and coverage; setup +16.5 ps and hold +9.2 ps at sign-off.
  `runs/signoff.csv` holds its figures.
- Top, whole run 7 (commit `6499e30`, layout top-14): SIGNOFF OPEN, 28 checks passed, the drop open as a
  fault of the command (below). Passed among them: setup and hold in all four modes at SS, TT and FF (96 of
  96, setup +5.8 ps, hold +9.1 ps), electrical (the 44 slew misses of run 6 cleared by keeping cells out of
  the gap under the export buffers), levels on the partition's passing run, LVS with the partitions drawn,
  gate simulation, the bench, coverage, mutants (26 of 30 and 16 of 20 in control logic) and DRC on the
  command's 578 sampled windows of 2,889 (1,572,961 markers in 16 rules that stock blocks also break, which
  it does not judge). `runs/signoff.csv` holds its figures.
- The sign-off command's top drop is not the top's drop: with the partition's whole run linked it feeds
  each partition's current into the top's grid at one node at the partition's centre (5.46% on VDD). That
  item stays open as a fault of the command (`lhe_top:ir`, reason starting `tool:`), and the project's own
  analysis stands in for it: `make top-drop` puts each partition's current at the crossings of the top's
  M7 straps with its pin straps.
- The project's own checks on the build of commit `6499e30` pass, except the drop at peak: flat timing in
  every mode at SS and FF (+3.61 ps setup, +9.68 ps hold), the scan flush of every chain of both final
  netlists and its two bad cases, the gate-level MBIST run through the TAP on the whole chip (5,133 cycles)
  and its fault and bad cases, equivalence of both routed netlists, the four-state reset check, power
  (idle 6.8% of full load), the layout targets, the bump feed points and the hand-off views.
- Own check that fails: `make ir-peak`. At the specification's peak (MBIST, 509.4 mW, each level with that
  case's own current map) the partition drops 0.673% on VDD against its 0.5% share, at rails in the
  channel between two table SRAMs that end short of their M5 strap. The top meets its 1.9% (0.705% on
  VDD, 0.939% on VSS), and the two levels together meet 3% at 1.25 times the peak (1.722% on VDD, 1.657% on
  VSS). The fix is a change of the partition's grid and needs a new partition layout
  ([runs/2026-12-26-drop-peak.rst](runs/2026-12-26-drop-peak.rst)).
- The flow's own `check_setup` lists three endpoints that the timer does time (the first stages of the
  reset synchronizers, bounded by `set_max_delay` from the board resets, and the forwarded clock's port
  `axil_clk_out`); the row `lhe_top_check_setup` names them for the flow gate and
  [runs/2026-12-26-top-spine.rst](runs/2026-12-26-top-spine.rst) shows why the report is wrong for them.
- The bench gained three runs after the whole runs started (`counts`, `mbist_heal`, `mbist_flag`, commit
  `44dca1b`). With them the top's mutant check catches 27 of 30 and 17 of 20 in control logic in a check
  run; the survivors that no bench can observe are argued one by one in
  [runs/2026-12-26-mutants.rst](runs/2026-12-26-mutants.rst). The whole runs above ran the bench of their
  own commits.
- Release 1.0, a `make signoff` from a clean checkout, has not been run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 714 ps | sign-off: partition 72 of 72 items, setup +16.5 ps, hold +9.2 ps; top 96 of 96 items, setup +5.8 ps, hold +9.1 ps; flat: worst setup +3.61 ps, worst hold +9.68 ps over all modes at SS and FF | partition whole run 6, top whole run 7, `make flat-timing` |
| boundary paths (flat) | 0 ps | top to partition +60.1 ps setup, +43.1 ps hold; partition to top +13.2 ps, +52.3 ps; event inputs to partitions +15.0 ps, +13.0 ps; partitions to event outputs +18.4 ps, +79.0 ps | `make flat-timing` |
| slew, capacitance, fanout | Liberty and SDC limits | partition 25 of 25 items; top 25 of 25 items | partition whole run 6, top whole run 7 |
| accepted events per 1,000 cycles, slowest link | 1,700 at least | 1,700 | bench `+test=workload` |
| completion to counter, no contention | 13 cycles at most | 13 | bench `+test=latency` |
| MBIST, all 102 macros, from the TAP | under 40,000 cycles | 5,133 at RTL and on the final netlists | bench `+test=mbist`, `make mbist-gate` |
| partition cells | about 72,000 | 75,008 synthesized at `LANES` = 2 | partition whole run 6 |
| top's own cells | about 28,000 | 16,365 synthesized | top whole run 7 |
| partition utilization | 63% | 62.5% placed, 64.7% routed (cells, taps, macros) | partition-9 |
| SLVT share | 35% at most | partition 11.3%, top 13.5% | partition-9, top-14 |
| channels between partitions | 12 um at most | 10.0 um | top-14 |
| scan chains | 12 a partition, 4 at the top, within 2% | 12 x 1,349 flops; 4 x 1,185 to 1,186; every chain flushed on the final netlists | partition-9, top-14, `make scan-lhe_top` |
| router violations | 0 | partition 0, top 0 | partition-9, top-14 |
| static IR drop at 1.25 x peak | 3% a rail, 0.5% partition and 1.9% top at peak | at peak: partition 0.673% VDD (over its share), 0.386% VSS; top 0.705% VDD, 0.939% VSS; at 1.25 x peak together 1.722% VDD, 1.657% VSS; at the sign-off command's 1,076 mW (conservative) partition 0.503%, 0.315%, top 1.566%, 2.037% | `make drop-peak` (own analysis) |
| idle standard-cell power | 15% of full load at most | 14.1 mW against 207.9 mW, 6.8% (partitions asleep, `CTRL.awake` clear, its reset value) | `make power` |
| peak power | higher of workload and MBIST, 2.5 mW a macro | MBIST: 254.4 mW of cells + 255 mW, 509.4 mW; workload 462.9 mW | `make power` |

## Building and testing

The project needs the machine's sign-off command (`signoff`), the installed synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: the sign-off command's lock, design and bench checks at both levels, mutants and coverage at the top |
| `make partition`, `make top` | the flow at full size to GDS; the top includes its routed repair stage |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels (table below), written from the final databases, and the bad case of their check |
| `make check-layout`, `make check-bumps` | floorplan and scan targets on the placed and routed layouts; the top's bump feed points |
| `make scan-lhe_partition scan-lhe_top scan-broken scan-ungated` | scan flush of every chain of the final netlists, and the two bad cases |
| `make flat-timing`, `make flat-bad` | flat timing across the levels at SS and FF in every mode, and its bad case |
| `make power`, `make power-bad` | standard-cell power at full load, idle and in MBIST, and the checker's bad case |
| `make drop-peak`, `make drop-peak-bad`, `make top-drop-bad`, `make ir-peak-bad` | static drop of the partition at its pin straps and of the top with the partitions' current at their pins, at the specification's peak and at 1.25 times it, the sign-off command's power beside them, and the bad cases |
| `make mbist-gate`, `make mbist-gate-fault`, `make mbist-gate-bad`, `make mbist-gate-fault-bad` | MBIST through the TAP on the whole chip's final netlists, with one faulty macro, and the two bad cases |
| `make xcheck` | four-state reset check of the RTL: no control output unknown after reset |
| `make pictures`, `make picture-zoom` | the layout pictures in `doc/images`, and a zoom with wiring, highlighted cells and congestion |
| `make ci-flow` | the flow, its gates, equivalence and the early sign-off, as CI runs them |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |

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
