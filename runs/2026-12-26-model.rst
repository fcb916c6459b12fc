Reference model: keys of equal fold32 and the front end's dispatch stage
========================================================================

Two faults were found in the reference model, one in the seed search of both the Python model and the
testbench's package, and one in the Python throughput model.

Keys of equal fold32
--------------------

*Patna-LHE specification*, section *Flow-table seed search*, has software compare the keys' fold32 values
before the search and refuse a key whose fold32 equals that of a key already chosen. The model did not.
Such a pair has one h16 under every seed, so ``find_seed`` tried all 65,536 seeds and gave up, and
``install`` installed no key at all (the Python model raised an error, the package returned 0).

The search in both models now drops every key whose fold32 equals an earlier key's and searches the rest.
``assign_slots`` gives a refused key no way, and ``install`` leaves its flow empty. The package records the
refused flows of its last install in ``refused_flows`` and offers ``key_refused``, and the Python
``install`` returns them.

The package's unit testbench (``tests/unit/ref_pkg_tb.sv``) gained a case with eight keys, flow 2 and flow
5 being the pair of row S2 of *Patna-LHE design review*, written out by hand. The target bit 16 and the
LUN bit 7 of the second key are flipped, and they cancel in fold32. The case expects flow 5 to be refused,
a seed after 2 tries, every other key to hit with its own flow, and a command with the refused key to
count in ``CMD_MISS``. The Python model's report runs a pair built the same way from one of its random
keys, and fails unless the second key is refused.

With ``key_refused`` made to return 0 in a copy of the package outside the checkout, the case failed in
the simulator with 19 errors::

    ERROR: .../ref_pkg_tb.sv:48: second twin refused: got 0000000000000000, expected 0000000000000001
    ERROR: .../ref_pkg_tb.sv:48: twin seeds tried: got 0000000000000000, expected 0000000000000002
    ERROR: .../ref_pkg_tb.sv:48: twin install: got 0000000000000000, expected 0000000000000002
    ref_pkg_tb FAIL (19 errors)

The same change in a copy of the Python model ended in ``RuntimeError: no seed places every key``.
With the fix the testbench prints ``ref_pkg_tb PASS`` in the simulator and in Verilator.

Front-end stages of the throughput model
----------------------------------------

The throughput model in ``model/lhe_model.py`` had three front-end stages between the skid and the lane
FIFO. The specification (section *Pipeline and latency*) and the RTL have four, the fourth being the
dispatch register, with the lane FIFO written at edge 5. The model's completion reached the bank's
write-data flop at edge 12, against 13 in the specification and ``FIGURE completion_latency_cycles 13``
from the testbench. The model now has the four stages, and its report fails unless the shortest
completion latency at ``LANES`` = 2 and 4 is 13 edges. With the old three stages it prints::

    completion to write-data flop 12 to 16 edges
    completion to write-data flop 12 to 17 edges
    MODEL FAIL: LANES=2 latency, LANES=4 latency

While the stages were compared with the RTL, a second difference was found. The model set a lane's stop
from its FIFO level before that edge's writes, while the RTL's lane (``stop`` in ``lhe_lane``) takes the
level after them, so the RTL's stop rises one cycle earlier. The model now takes the level after the
writes. At the offered loads
below, the stop is raised only in the 2-lane capacity case.

Figures of ``python3 model/lhe_model.py`` (36,000 cycles each, the first 6,000 not counted). Accepted
events are per 1,000 cycles, and the offered load is 1,700 except in the capacity rows (2,000).

.. list-table::
   :header-rows: 1

   * - case
     - before: accepted
     - before: stall, stop edges
     - after: accepted
     - after: stall, stop edges
   * - ``LANES`` = 2, spread tags
     - 1,700.0
     - 1, 0
     - 1,700.0
     - 1, 0
   * - ``LANES`` = 4, spread tags
     - 1,700.0
     - 0, 0
     - 1,700.0
     - 0, 0
   * - ``LANES`` = 2, hot bank with sweeps
     - 1,700.0
     - 130, 0
     - 1,700.0
     - 133, 0
   * - ``LANES`` = 4, hot bank with sweeps
     - 1,700.0
     - 14, 0
     - 1,700.0
     - 14, 0
   * - ``LANES`` = 2, capacity
     - 2,000.0
     - 34, 0
     - 1,999.7
     - 25, 4
   * - ``LANES`` = 4, capacity
     - 2,000.0
     - 2, 0
     - 2,000.0
     - 2, 0

.. list-table::
   :header-rows: 1

   * - completion to write-data flop (edges)
     - before
     - after
   * - ``LANES`` = 2
     - 12 to 16
     - 13 to 17
   * - ``LANES`` = 4
     - 12 to 17
     - 13 to 18

The ``LANES`` = 2 figure before the fix is from a run of the old model's ``run_throughput``, whose report
printed only the 4-lane range. The largest lane FIFO level is unchanged (8 of 16 at 2 lanes). The 1.7
events a cycle at both lane counts hold. Three more workload seeds at each lane count also gave 1,700.0
and a shortest latency of 13. The false-match run and the hash vectors are unchanged (``--vectors``
writes the committed file exactly).

Testbench
---------

The sign-off command's bench check ran on the changed package (``signoff run signoff/lhe_top.toml --only
bench -j 4``), with the testbench as it stood in the working tree at the time. All nine runs printed
``BENCH PASS``::

    PASS  bench        13 of 13 items passed, 383 s
    figures: bench_link_events_per_kcycle=1700 bench_completion_latency_cycles=13 bench_mbist_cycles=5133

Not checked
-----------

- When no seed fits within 65,536 tries, both models still install no key, where the specification has
  software install fewer keys. Which keys software leaves out is not specified.
- The lane model still stalls its pipeline on a missing bank credit, as the specification describes,
  while the RTL's lane holds such updates in a small buffer and stops issuing completions only when it is
  full. The two were not compared beyond the uncontended latency.
- The model does not drop the skids' ready outputs on a lane stop, which the RTL does, and its credit
  return was not compared with the RTL's cycle by cycle.
- The model and the package's unit testbench have no make target. They were run by hand, as
  ``python3 model/lhe_model.py`` and as a simulator run of ``rtl/lhe_pkg.sv``, ``model/lhe_ref_pkg.sv`` and
  ``tests/unit/ref_pkg_tb.sv`` with top ``ref_pkg_tb``.
- The top-level testbench takes its seeds and slots from ``find_seed`` and ``assign_slots`` but writes
  every key it is given, so it does not consult ``key_refused``. Its lists of similar keys differ in the
  low word only, so their fold32 values differ, and its one list of 64 random keys holds an equal pair
  with a chance of about 5 x 10^-7.
