# Patna-LHE latency histogram engine

The engine watches the command and completion streams of four 800GbE storage links, matches every
completion to its command, bins the latency into one of 32 logarithmic bins and counts it in a per-flow
histogram. Once a second the top reads and clears every counter and streams the non-zero bins to the telemetry
DMA on 256-bit AXI4-Stream. It is built in ASAP7 at 1.4 GHz as four hardened partitions (`lhe_partition`)
under a top (`lhe_top`), with scan, MBIST from an IEEE 1149.1 TAP and a closed power grid. The specification
is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), scan and MBIST access in [doc/test.rst](doc/test.rst).

![lhe_top after routing](doc/images/lhe_top.png)

`lhe_top` after routing (layout of commit `5c91636`, picture by `scripts/picture.tcl`): the four partitions
in a row along the south edge over their event pins, the spine along the north edge with the two export
buffers at its centre, and the M8 and M9 bump mesh over the whole die. The partition after its clock tree,
with its M5 and M6 straps, is in [doc/images/lhe_partition.png](doc/images/lhe_partition.png).

## Status

The design is **not signed off**. RTL freeze is declared at commit `96bfe91`; since then the RTL has
changed only in its simulation-only assertion code (commits `657b2b0` and `5c91636`), which the top's gate
simulation failed on. The die outline is derived in the specification (section *Partition size*):
`die_area_um2` is 38,897 for the partition and 283,509 for the top.

The layout figures below come from the build of commit `5c91636`, the sign-off figures from the runs named
in the table ([runs/runs.rst](runs/runs.rst); this session's work is in
[runs/2026-12-26-drop-and-hold.rst](runs/2026-12-26-drop-and-hold.rst)). Every open item stands in
[signoff/pending](signoff/pending) with its figure.

- Top, whole sign-off run 6 (commit `7efd61c`, layout of `5c91636`), complete: SIGNOFF FAIL, 27 checks
  passed, electrical and levels open, record failed (the run was not started with `--record`, so
  `runs/signoff.csv` has no row for the top). Passed: setup and hold
  in all four modes at SS, TT and FF (96 of 96), gate simulation on both netlists from random and all-one
  starts (the partitions' assertions now start at the first reset), LVS with the partitions drawn,
  equivalence, crossings, the bench (nine runs, among them the new run with faulty macros), coverage,
  mutants (26 of 30, one of them by a hang, and 16 of 20 in control logic), power, routing, clocks and
  the constraint audits, and DRC on the command's 578 sampled windows of 2,889 (1,565,165 markers
  in 16 rules that stock blocks also break, which it does not judge); worst slack at sign-off +3.4 ps setup
  and +0.8 ps hold. Open: electrical (44 pins over the slew limit at
  SS, up to 0.383 ns against 0.32 ns, on nets of the link registers that detour round congestion just
  above the partitions) and levels (the partition has no passing whole run on this layout). The command's
  top drop passed at 0.53% and 0.59%, but it counted the partitions at 0 W, since the partition run that it
  found was a check run; with a whole run of the partition it feeds each partition at one node (12.2% in
  whole run 4), so neither figure is the top's drop, and the project's own analysis stands in for it.
- Partition: its last whole sign-off run (5) is on the layout before this session's grid change (SIGNOFF
  OPEN, 24 checks passed; drop, mutants and gate simulation open). On the final layout every item that run
  left open now passes in check runs of the command: drop 0.438% on VDD and 0.285% on VSS against 0.5%
  (power and drop check, commit `346c212`), gate simulation of both netlists from random and all-one starts
  in every run, mutants 26 of 30 (86.7%) and 17 of 20 in control logic, the bench (nine runs) and coverage
  (99.7% of lines, 99.5% of branches) (check run on commit `7efd61c`), setup and hold (72 of 72) and
  electrical (25 of 25). DRC, LVS and the other checks have not been run on the final layout in one whole
  run, so the partition is not signed off either.
- The project's own checks pass on the build of commit `5c91636`: flat timing in every mode at SS and FF
  (+3.30 ps setup, +2.94 ps hold), the scan flush of every chain of both final netlists and its two bad
  cases, equivalence of both routed netlists, the layout targets and the bump feed points.
- Own checks that fail: the top's drop with the partitions' current at their pins (`make top-drop`, 1.57%
  on VDD and 2.04% on VSS against 1.9%, worst at the die's west edge), and so the two levels together at
  1.25 times the sign-off command's power (`make ir-peak`, 3.09% against 3%; at the specification's peak
  power the same drops give 1.47%).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 714 ps | sign-off: partition 72 of 72 items on its new layout, top 96 of 96 items; flat: worst setup +3.30 ps, worst hold +2.94 ps over all modes at SS and FF | partition check run of commit `346c212`, top whole run 6, `make flat-timing` |
| boundary paths (flat) | 0 ps | top to partition +87.7 ps setup, +59.0 ps hold; partition to top +17.5 ps, +51.2 ps; event inputs to partitions +3.3 ps, +2.9 ps | `make flat-timing` |
| accepted events per 1,000 cycles, slowest link | 1,700 at least | 1,700 | bench `+test=workload` |
| completion to counter, no contention | 13 cycles at most | 13 | bench `+test=latency` |
| MBIST, all 102 macros | under 40,000 cycles | 5,133 | bench `+test=mbist` |
| partition cells | about 72,000 | 75,008 at sign-off (75,033 synthesized) at `LANES` = 2 | partition whole run 5 |
| top's own cells | about 28,000 | 16,281 synthesized | top-9 |
| partition utilization | 63% | 62.5% placed, 64.7% routed (cells, taps, macros) | partition-9 |
| SLVT share | 35% at most | partition 11.3%, top 13.4% | partition-9, top-13 |
| channels between partitions | 12 um at most | 10.0 um | top-13 |
| scan chains | 12 a partition, 4 at the top, within 2% | 12 x 1,349 flops; 4 x 1,185 to 1,186; every chain flushed on the final netlists | partition-9, top-13 |
| router violations | 0 | partition 0, top 0 | partition-9, top-13 |
| static IR drop at 1.25 x peak | 3% (0.5% partition and 1.9% top at peak) | partition 0.438% VDD, 0.285% VSS; top 1.57% VDD, 2.04% VSS with the partitions' current at their pins (own analysis); together 3.09% at 1.25 times the sign-off command's power, which is 2.1 times the peak | partition check run of commit `346c212`, `make top-drop`, `make ir-peak` |
| idle standard-cell power | 15% of full load at most | 14.2 mW against 208.4 mW, 6.8% (partitions asleep, `CTRL.awake` clear, its reset value) | `make power` (layouts of commit `5b8336b`) |
| peak power | higher of workload and MBIST, 2.5 mW a macro | MBIST: 255.2 mW of cells + 255 mW, 510.2 mW; workload 463.4 mW | `make power` (layouts of commit `5b8336b`) |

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
| `make top-drop`, `make top-drop-bad` | the top's static drop with the partitions' current at their pins, and its bad case |
| `make ir-peak`, `make ir-peak-bad` | both levels' drop together at 1.25 times peak, and its bad case |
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
