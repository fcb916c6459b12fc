# Patna-LHE latency histogram engine

The engine watches the command and completion streams of four 800GbE storage links, matches every
completion to its command, bins the latency into one of 32 logarithmic bins and counts it in a per-flow
histogram. Once a second the top reads and clears every counter and streams the non-zero bins to the telemetry
DMA on 256-bit AXI4-Stream. It is built in ASAP7 at 1.4 GHz as four hardened partitions (`lhe_partition`)
under a top (`lhe_top`), with scan, MBIST from an IEEE 1149.1 TAP and a closed power grid. The specification
is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), scan and MBIST access in [doc/test.rst](doc/test.rst).

![lhe_partition after clock tree synthesis](doc/images/lhe_partition.png)

`lhe_partition` after clock tree synthesis (run `partition-6`, picture by `scripts/picture.tcl`): the 16
histogram banks in eight facing pairs along the north edge, the outstanding-command table in two 2 x 2 blocks
at the west and east edges, the flow table at the south centre, event pins along the south edge.

## Status

The design is **not signed off**. The figures below come from the build of commit `0b44810` and the runs
named in the table ([runs/runs.rst](runs/runs.rst)); every open item stands in [signoff/pending](signoff/pending)
with its figure. RTL freeze is not declared.

- Closed: the specification, the reference model, the full RTL at `LANES` = 2, the top-level testbench
  (seven runs pass in the sign-off command's bench check, the three figures inside their goals), both levels
  routed at full size with no router violation, both final netlists proved equal to the RTL, the scan flush
  of every chain of both final netlists, and the partition's whole sign-off run: 20 checks pass, among them
  setup and hold in all four modes at SS and FF, DRC, LVS, equivalence, crossings, clocks and constraints.
- Open: the partition's static drop (1.35% against its 0.5% share); the routed top misses setup by 3.9 ps at SS; the partition's whole run has not yet run the bench,
  gate simulation and coverage (its configuration missed a model, mended since; power and IR drop ran on their own since) and had 12 scan
  outputs without a port buffer (mended in the flow); no whole sign-off run of the top; flat timing across
  the levels, the IR-drop, idle-power and MBIST-power figures; mutants at 24 of 30 over all modules against
  a bar of 26.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +17.9 ps setup, +22.7 ps hold after routing; sign-off run 2 met setup and hold in all modes at SS and FF (+7.7 ps, +9.7 ps); top -3.9 ps setup, +24.3 ps hold after routing | partition-6, partition-5, top-5 |
| accepted events per 1,000 cycles, slowest link | 1,700 at least | 1,700 | bench `+test=workload` |
| completion to counter, no contention | 13 cycles at most | 13 | bench `+test=latency` |
| MBIST, all 102 macros | under 40,000 cycles | 5,133 | bench `+test=mbist` |
| partition cells | about 72,000 | 75,033 synthesized at `LANES` = 2 | partition-6 |
| top's own cells | about 28,000 | 16,273 synthesized | top-5 |
| partition utilization | 63% | 64.6% routed (cells, taps, macros) | partition-6 |
| SLVT share | 35% at most | partition 11.3%, top 15.9% | partition-6, top-5 |
| channels between partitions | 12 um at most | 10.0 um | top-5 |
| scan chains | 12 a partition, 4 at the top, within 2% | 12 x 1,349 flops; 4 x 1,185 to 1,186; every chain flushed on the final netlists | partition-6, top-5 |
| router violations | 0 | partition 0, top 0 | partition-6, top-5 |
| static IR drop at 1.25 x peak | 3% (0.5% partition and 1.9% top at peak) | partition 1.35% VDD, 1.30% VSS at peak, over its 0.5% share; top not measured | partition-6 |
| power, full traffic | | partition 262.5 mW (25 macros at 2.5 mW included) | partition-6 |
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
