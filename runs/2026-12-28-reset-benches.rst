Reset benches and the test command
==================================

The test command gained two benches that check what the resets leave at the ports
(``tests/reset/README.rst``): the partition's ``pwr_idle`` in reset, and the top's registers after reset.
Two one-line faults of release 1.0's RTL passed every test before them: ``pwr_idle`` of the partition's
front end without its reset, and the upper half of ``LATE_SWEEPS`` without its reset. Those two faults are
now the bad cases of the benches, as patches in ``tests/cases``. No RTL, constraint, flow or layout file
changed, so every layout and sign-off figure of release 1.2 stands.

Run
---

A fresh clone of commit ``1a2b6f0`` with an empty ``build/``, an empty ``HOME`` and only ``PATH`` and
``FLOW_HOME`` set, ran ``make test`` in 1,483 s, exit 0, with the simulator of the version that
``tools/README.rst`` gives and the sign-off command version 1.6d. The clone has no specification lock beside it, so
the command's ``lock`` check was not applicable there. It passed in a ``make test`` of the working
checkout on the same sources (the benches' error printing aside), which also passed every other step.

===================================== ============================================================
step                                  result
===================================== ============================================================
partition: design, bench              PASS (14 of 14 bench runs, 415 s); SIGNOFF PARTIAL
top: design, bench, coverage, mutants PASS (bench 15 of 15, 521 s; coverage 552 s; mutants 1,012 s,
                                      six survivors noted, as before); SIGNOFF PARTIAL
``reset-checks``, release 1.0's RTL   partition ``PASS LANES 2: 13 cases, 120 checks`` and the same
                                      at ``LANES`` 4; top ``PASS: 32 checks`` from the four-state
                                      start and from random starts 1, 2 and 3
``reset-checks-bad``                  ``RESET BAD PASS``, as below
``reset-checks-eco``, release 1.2's   the same six passing lines as on release 1.0's RTL
RTL in the ECO's copy
===================================== ============================================================

Bad cases
---------

``pwr_idle`` without its reset (``tests/cases/front_pwr_idle_no_reset.patch``), at ``LANES`` 2 and 4
alike::

    FAIL LANES 4: 13 of 13 cases failed, 96 errors in 120 checks; first: LANES 4, reset from the start
    state: pwr_idle x at edge e + 1 with rst_n sampled low at e to e + 19
    ERROR LANES 4, rst_n low for 1 edges, pwr_sleep held high: pwr_idle 1 at edge e + 1 with rst_n
    sampled low at e to e + 0

All 96 checks inside the resets failed, and each of the 12 cases that reset a drained partition failed
first at edge e + 1 with ``pwr_idle`` still 1 (lines folded here).

The upper half of ``LATE_SWEEPS`` without its reset (``tests/cases/sweep_late_high_no_reset.patch``)::

    top, start four, failed: FAIL: 1 errors in 32 checks; first: after the first reset: LATE_SWEEPS
    (0x0018) reads 0xxxxx0000, expected 0x00000000 in bits 0xffffffff
    top, start 1, failed: ... LATE_SWEEPS (0x0018) reads 0xdfe90000 ...
    top, start 2, passed: PASS: 32 checks
    top, start 3, failed: ... LATE_SWEEPS (0x0018) reads 0x7a290000 ...

Random start 2 passes with the fault. A probe of that run, not committed, printed the sweep's reset input
and ``late_high`` at the first edges: the reset reaches the sweep only at the third edge, since the reset
synchronizer starts drawn as well, and ``late_high`` is already 0 after the first edge, which is what a
drawn clearing read of ``LATE_SWEEPS`` at that edge gives.

The bad case's own check was seen to fail once: with ``RESET_SEEDS=2`` alone it printed ``RESET BAD
FAIL: LATE_SWEEPS shown in the four-state run 1 time, in 0 random starts`` and make stopped.

The premise of the top bench's second reset, that ``LATE_SWEEPS`` holds 1 when the reset comes, was
checked once in a scratch copy of the bench, not committed, that reads it there: it read 0x00000001.
