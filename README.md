# Patna-LHE latency histogram engine

The engine watches the command and completion streams of four 800GbE storage links, matches every
completion to its command, bins the latency into one of 32 logarithmic bins and counts it in a per-flow
histogram. Once a second the top reads and clears every counter and streams the non-zero bins to the telemetry
DMA on 256-bit AXI4-Stream. It is built in ASAP7 at 1.4 GHz as four hardened partitions (`lhe_partition`)
under a top (`lhe_top`), with scan, MBIST from an IEEE 1149.1 TAP and a closed power grid. The specification
is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), scan and MBIST access in [doc/test.rst](doc/test.rst).

![lhe_top after routing](doc/images/lhe_top.png)

`lhe_top` after routing (layout of commit `5b8336b`, picture by `scripts/picture.tcl`): the four partitions
in a row along the south edge over their event pins, the spine along the north edge with the two export
buffers at its centre. The partition after its clock tree is in
[doc/images/lhe_partition.png](doc/images/lhe_partition.png).

## Status

The design is **not signed off**. RTL freeze is declared at commit `96bfe91`, the last change under `rtl/`;
later RTL changes need a reason from a report, a review or a failing test. The die outline is derived in
the specification (section *Partition size*): `die_area_um2` is 38,897 for the partition and 283,509 for
the top.

The figures below come from the layouts built by commit `5b8336b` and from the runs named in the table
([runs/runs.rst](runs/runs.rst)); every open item stands in [signoff/pending](signoff/pending) with its figure.

- Closed: the specification, the reference model, the full RTL at `LANES` = 2, the top-level testbench
  (eight runs), both levels routed at full size with no router violation and built to GDS by `make`, both
  final netlists proved equal to the RTL, the scan flush of every chain of both final netlists, flat timing
  across the levels in all four modes at SS and FF, the idle-power target.
- Partition, whole sign-off run 3 (previous grid): 22 checks pass, among them setup and hold in all four
  modes at SS and FF, DRC, LVS, equivalence, crossings, coverage, the bench and power. Open there: static drop,
  mutants, gate simulation (mended in the bench since).
- Open: the partition's static drop (0.70% on VDD against its 0.5% share with the new grid); mutants at 24
  of 30 over all modules against a bar of 26; the top's whole sign-off run on the final layout.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 714 ps | partition +0.72 ps setup, +26.84 ps hold; top +9.15 ps, +24.24 ps (flow, SS, func); flat: worst setup +0.75 ps, worst hold +4.29 ps over all modes at SS and FF | partition-8, top-8, `make flat-timing` |
| boundary paths (flat) | 0 ps | top to partition +73.3 ps setup, +49.4 ps hold; partition to top +33.8 ps, +49.1 ps | `make flat-timing` |
| accepted events per 1,000 cycles, slowest link | 1,700 at least | 1,700 | bench `+test=workload` |
| completion to counter, no contention | 13 cycles at most | 13 | bench `+test=latency` |
| MBIST, all 102 macros | under 40,000 cycles | 5,133 | bench `+test=mbist` |
| partition cells | about 72,000 | 75,033 synthesized at `LANES` = 2 | partition-8 |
| top's own cells | about 28,000 | 16,281 synthesized | top-8 |
| partition utilization | 63% | 62.5% placed, 64.8% routed (cells, taps, macros) | partition-8 |
| SLVT share | 35% at most | partition 11.9%, top 13.7% | partition-8, top-8 |
| channels between partitions | 12 um at most | 10.0 um | top-8 |
| scan chains | 12 a partition, 4 at the top, within 2% | 12 x 1,349 flops; 4 x 1,185 to 1,186; every chain flushed on the final netlists | partition-8, top-8 |
| router violations | 0 | partition 0, top 0 | partition-8, top-8 |
| static IR drop at 1.25 x peak | 3% (0.5% partition and 1.9% top at peak) | partition 0.70% VDD, 0.54% VSS at peak, over its share; top: see the top's sign-off record | 2026-12-26-partition-signoff |
| idle standard-cell power | 15% of full load at most | see [runs/2026-12-26-power.rst](runs/2026-12-26-power.rst) | `make power` |
| peak power | | see [runs/2026-12-26-power.rst](runs/2026-12-26-power.rst) | `make power` |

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
