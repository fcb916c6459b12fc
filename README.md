# Patna-LHE latency histogram engine

The engine watches the command and completion streams of four 800GbE storage links, matches every
completion to its command, bins the latency into one of 32 logarithmic bins and counts it in a per-flow
histogram. Once a second the top reads and clears every counter and streams the non-zero bins to the telemetry
DMA on 256-bit AXI4-Stream. It is built in ASAP7 at 1.4 GHz as four hardened partitions (`lhe_partition`)
under a top (`lhe_top`), with scan, MBIST from an IEEE 1149.1 TAP and a closed power grid. The specification
is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), scan and MBIST access in [doc/test.rst](doc/test.rst).

![lhe_top after routing](doc/images/lhe_top.png)

`lhe_top` after routing (layout of commit `bbd96a6`, picture by `scripts/picture.tcl`): the four partitions
in a row along the south edge over their event pins, the spine along the north edge with the two export
buffers at its centre. The partition after its clock tree is in
[doc/images/lhe_partition.png](doc/images/lhe_partition.png).

## Status

The design is **not signed off**. RTL freeze is declared at commit `96bfe91`, the last change under `rtl/`;
later RTL changes need a reason from a report, a review or a failing test. The die outline is derived in
the specification (section *Partition size*): `die_area_um2` is 38,897 for the partition and 283,509 for
the top.

The layout figures below come from the build of commit `bbd96a6` (the partition as built since commit
`ccf8993`, the top with its wider bump mesh), the sign-off figures from the runs named in the table
([runs/runs.rst](runs/runs.rst)). Every open item stands in [signoff/pending](signoff/pending) with its figure.

- Closed: the specification, the reference model, the full RTL at `LANES` = 2 (frozen), the top-level
  testbench (eight runs), both levels built to GDS by `make` at full size with no router violation, setup
  and hold at sign-off in all four modes at SS, TT and FF at both levels, flat timing across the levels,
  LVS and DRC of the partition, LVS of the top with its partitions, equivalence of both routed netlists,
  the scan flush of every chain, coverage, and idle power (6.8% of full load).
- Partition, whole sign-off run 5: SIGNOFF OPEN, 24 checks pass, among them setup and hold in all four
  modes at SS, TT and FF, electrical, DRC, LVS, equivalence, crossings, coverage, the bench and power.
  Open: static drop (0.70% on VDD against the partition's 0.5% share), mutants (24 of 30 against 26), gate
  simulation (power-on beats taken by the bench's sink, mended in the bench since, not rerun).
- Top, whole sign-off run 3 (mesh of commit `5b8336b`): 22 checks pass, among them setup and hold in all
  four modes at SS, TT and FF, electrical, LVS with the partitions drawn, equivalence, crossings, coverage,
  the bench, routing and constraints. Failed: gate simulation (the partitions' RTL assertions fire from
  random power-on values before the first reset) and static drop (3.08%, the partitions counted at 0 W).
  It stopped before drc, mutants and levels when the layout was replaced.
- Top, whole sign-off run 4 (commit `bbd96a6`, wider bump mesh), not complete when this was written: 19
  checks pass, among them slack (96 of 96), electrical and LVS; gate simulation fails as in run 3, and the
  drop is 12.2% on VDD because the sign-off command feeds each partition's 262.5 mW into the top's grid at
  one M1 node at its centre. That item is listed as a fault of the command (`tool:` in
  [signoff/pending](signoff/pending)); our own drop analysis with the partitions' current over their M6
  pins, which is to stand in for it, is not written yet. With the partitions at 0 W the new mesh gives 0.82%.
- The project's own checks pass on the build of commit `bbd96a6`: flat timing in every mode at SS and FF,
  scan flush of every chain of both final netlists and its two bad cases, equivalence of both routed
  netlists, the layout targets, the bump feed points, the four-state reset check and idle power.
- Open besides: the two levels' drop together at 1.25 times peak, which cannot be formed from the top's
  point-fed figure; mutants at both levels (partition 24 and top 25 of 30, bar 26); the top's whole run
  to its end.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 714 ps | sign-off: partition +2.1 ps setup, +9.7 ps hold over all modes and corners; top met in all 96 items (run 3); flat: worst setup +0.54 ps, worst hold +7.78 ps over all modes at SS and FF | partition whole run 5, top whole run 3, `make flat-timing` |
| boundary paths (flat) | 0 ps | top to partition +71.2 ps setup, +62.9 ps hold; partition to top +21.6 ps, +37.2 ps | `make flat-timing` |
| accepted events per 1,000 cycles, slowest link | 1,700 at least | 1,700 | bench `+test=workload` |
| completion to counter, no contention | 13 cycles at most | 13 | bench `+test=latency` |
| MBIST, all 102 macros | under 40,000 cycles | 5,133 | bench `+test=mbist` |
| partition cells | about 72,000 | 75,008 at sign-off (75,033 synthesized) at `LANES` = 2 | partition whole run 5 |
| top's own cells | about 28,000 | 16,281 synthesized | top-9 |
| partition utilization | 63% | 62.5% placed, 64.8% routed (cells, taps, macros) | partition-8 |
| SLVT share | 35% at most | partition 11.9%, top 17.8% | partition-8, top-9 |
| channels between partitions | 12 um at most | 10.0 um | top-9 |
| scan chains | 12 a partition, 4 at the top, within 2% | 12 x 1,349 flops; 4 x 1,185 to 1,186; every chain flushed on the final netlists | partition-8, top-9 |
| router violations | 0 | partition 0, top 0 | partition-8, top-9 |
| static IR drop at 1.25 x peak | 3% (0.5% partition and 1.9% top at peak) | partition 0.70% VDD, 0.52% VSS at peak; top 0.82% VDD, 0.96% VSS with the partitions at 0 W, 12.2% with their current fed at one point each (a fault of the command); together not measured | partition whole run 5, top whole run 4 and its drop check alone |
| idle standard-cell power | 15% of full load at most | 14.2 mW against 208.4 mW, 6.8% (partitions asleep, `CTRL.awake` clear, its reset value) | `make power` |
| peak power | higher of workload and MBIST, 2.5 mW a macro | MBIST: 255.2 mW of cells + 255 mW, 510.2 mW; workload 463.4 mW | `make power` |

## Building and testing

The project needs the machine's sign-off command (`signoff`), the installed synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: the sign-off command's lock, design and bench checks at both levels, mutants and coverage at the top |
| `make partition`, `make top` | the flow at full size to GDS; the top includes its routed repair stage |
| `make handoff` | SPEF and per-mode SDC of each level, beside the netlist, LEF, Liberty and GDS |
| `make check-layout`, `make check-bumps` | floorplan and scan targets on the placed and routed layouts; the top's bump feed points |
| `make scan-lhe_partition scan-lhe_top scan-broken scan-ungated` | scan flush of every chain of the final netlists, and the two bad cases |
| `make flat-timing`, `make flat-bad` | flat timing across the levels at SS and FF in every mode, and its bad case |
| `make power`, `make power-bad` | standard-cell power at full load, idle and in MBIST, and the checker's bad case |
| `make ci-flow` | the flow, its gates, equivalence and the early sign-off, as CI runs them |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |

Stages are redone when the content of their inputs changes. `build/` holds every result and is never
committed.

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
