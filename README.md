# Patna-LHE latency histogram engine

The engine watches the command and completion streams of four 800GbE storage links, matches every
completion to its command, bins the latency into one of 32 logarithmic bins and counts it in a per-flow
histogram. Once a second the top reads and clears every counter and streams the non-zero bins to the telemetry
DMA on 256-bit AXI4-Stream. It is built in ASAP7 at 1.4 GHz as four hardened partitions (`lhe_partition`)
under a top (`lhe_top`), with scan, MBIST from an IEEE 1149.1 TAP and a closed power grid. The specification
is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![lhe_partition after clock tree synthesis](doc/images/lhe_partition.png)

`lhe_partition` after clock tree synthesis (run `partition-6`, picture by `scripts/picture.tcl`): the 16
histogram banks in eight facing pairs along the north edge, the outstanding-command table in two 2 x 2 blocks
at the west and east edges, the flow table at the south centre, event pins along the south edge.

## Status

The design is **not signed off**. The figures below come from commit `7c0058e` and the runs named in
the table ([runs/runs.rst](runs/runs.rst)); what is still open is listed in [signoff/pending](signoff/pending).

- Closed: the specification, the reference model, the full RTL at `LANES` = 2, the top-level testbench
  (seven runs pass in the sign-off command's bench check with all three figures inside their goals), both
  levels placed at full size with positive slack, the partition routed with no router violation and
  proved equal to its RTL, the partition's first whole sign-off run (setup met in every mode and corner).
- Open: the top's clock tree (setup after routing -108 ps), hold at the fast corner and the port buffers at
  the partition (mended in the flow, waiting for the next whole run), MBIST and scan simulations on the final
  netlists, the IR-drop and power figures, the top's whole sign-off run, flat timing across the levels,
  mutants and coverage, RTL freeze.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +4.4 ps setup, +25.4 ps hold after routing; top +27.3 ps placed, -108 ps routed | partition-5, top-3 |
| accepted events per 1,000 cycles, slowest link | 1,700 at least | 1,700 | bench `+test=workload` |
| completion to counter, no contention | 13 cycles at most | 13 | bench `+test=latency` |
| MBIST, all 102 macros | under 40,000 cycles | 5,133 | bench `+test=mbist` |
| partition cells | about 72,000 | 75,033 synthesized at `LANES` = 2 | partition-5 |
| top's own cells | about 28,000 | 16,109 synthesized | top-2 |
| partition utilization | 63% | 64.6% routed (cells, taps, macros) | partition-5 |
| SLVT share | 35% at most | partition 8.9%, top 9.5% | partition-5, top-3 |
| channels between partitions | 12 um at most | 10.0 um | top-2 |
| scan chains | 12 a partition, 4 at the top, within 2% | 12 x 1,349 flops; 4 x 1,182 to 1,183 | partition-5, top-3 |
| router violations | 0 | partition 0, top 0 | partition-5, top-3 |
| static IR drop at 1.25 x peak | 3% (0.5% partition, 1.9% top) | not measured yet | |
| idle standard-cell power | 15% of full load at most | not measured yet | |

## Building and testing

The project needs the machine's sign-off command (`signoff`), the installed synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: the sign-off command's lock, design and bench checks at both levels |
| `make partition`, `make top` | the flow at full size through the last stage that each level reaches today |
| `make check-layout` | floorplan and scan targets on the placed and routed layouts |
| `make ci-flow` | the flow, its gates, equivalence and the early sign-off, as CI runs them |

Stages are redone when the content of their inputs changes. `build/` holds every result and is never
committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/`, `models/` | the RTL, one module per file, and behavioural models of the SRAM macros |
| `model/` | the reference model: scoreboard package and throughput model |
| `tb/`, `tests/` | the top-level testbench, unit benches, test cases |
| `constraints/` | SDC of each level, by clock and interface, for the four modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/`, `runs/` | specification, interface, design review, run records |
| `tools/` | everything that names the installed tools |
