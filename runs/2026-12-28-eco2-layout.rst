ECO 2 layout: export framing under MBIST and the idle flag through the walk
============================================================================

Release 1.2 mends three faults of release 1.1. The packer ended a partition's block by the count of non-zero
counters taken as the sweep wrote the export buffers, so a block whose words MBIST rewrote after its start
lost ``exp_tlast`` or carried it in its middle. The partition raised ``pwr_idle`` 132 cycles into its walk.
The top's shift-mode hand-off SDC kept the functional mode's case analysis on the partitions' chain outputs.
The first two are RTL changes. They go in as ECO 2, patches after ECO 1's in ``eco/series``, and both ECOs
are laid out together on release 1.0's routed databases by ``flow/eco_layout.tcl``. The third is a change of
the hand-off flow only (``flow/handoff.tcl``, checked by ``make handoff-sdc``).

Each trial below was judged on the ECO's routed databases with the flow's final timing report, the
equivalence of both final netlists with the patched RTL (``make eco-run ECO_TARGETS=equiv-...``) and a run of
the sign-off command limited to ``slack`` (about 10 minutes a level).

RTL form of the packer's change
-------------------------------

The first form held ``push`` low once the block's last beat had gone. ``push`` loads the 512 data flops of
the output queue, so the cone finder counted 770 changed sinks at the top and copied 1,665 cells. The form
that was kept clears the record count of every half word taken after the last beat, so the scan still runs
to its last word as before and pushes nothing more. In normal operation the stream is the same as release
1.1's cycle for cycle. It changes the cones of the two last flags, the three count flops and the state, and
adds the flag ``ended``: 258 changed sinks, 208 of them ECO 1's.

Finding and copying the changed cones
-------------------------------------

The partition's change ANDs the walk and MBIST into ``pwr_idle``. It makes a difference only where some
thirty busy flags are all 0 at once, so the 16,384 random patterns of ``scripts/eco_diff.py`` missed it, and
the first ECO copied the three cones of ECO 1 alone. The final netlist would have failed equivalence. We
changed the finder in four steps:

==== ============================================= ===================================================================
step change                                        result
==== ============================================= ===================================================================
1    a sink whose cone reads other leaves than      ``u_front.pwr_idle`` found, but 57 more sinks of unchanged RTL whose
     before counts as changed                       synthesis kept a redundant leaf; 674 cells copied, 1,397 nets routed
                                                    again
2    such a sink is proved equal by the SMT solver  the 57 proved equal (z3, a miter of the two cones); only
     (z3) or else counted as changed                ``pwr_idle`` left, whose whole new cone takes 193 of 229 copied
                                                    cells; EQUIVALENT
3    a new cone reuses a released net of equal      eqcheck: NOT-EQUIVALENT at ``bist_fail[0]`` in frame 10 (86 cells
     function, read from release 1.0's synthesis    copied, 417 nets routed again). The released inverter
                                                    ``_076960_`` reads ``addr_q[1][0]`` through three inverters that
                                                    repair put in (``rebuffer1245``, ``6022``, ``10651``), so its
                                                    output has the other polarity
4    the function of a reused net read from the     EQUIVALENT at both levels; 84 cells copied
     routed netlist instead
5    a sink whose new function reads at most three  ``pwr_idle`` becomes an AND4 of its released cone and the three
     more leaves, and equals its released cone, 0   flags, and ECO 1's ``bist_fail[2:1]`` keep their released cones
     or 1 for each of their values, keeps that      behind select gates: 23 cells copied and 13 gates, 115 nets routed
     cone behind a few select gates                 again; EQUIVALENT
==== ============================================= ===================================================================

Timing against release 1.0's margins
------------------------------------

The ECO's goals keep release 1.0's sign-off margins: partition setup +5.911 ps and hold +9.091 ps, top setup
+10.149 ps and hold +5.648 ps. Sign-off runs limited to ``slack``:

============================================ =============== =============== =============== ===============
layout                                       partition setup partition hold  top setup       top hold
============================================ =============== =============== =============== ===============
step 4                                       +6.30 ps        +9.090 ps       +9.85 ps        +6.11 ps
step 5, first idle patch                     not run         not run         +9.61 ps        +5.96 ps
step 5, idle flag held during MBIST too      +6.04 ps        +9.091 ps       +9.53 ps        +5.91 ps
as above, one hold buffer downsized at top   (unchanged)     (unchanged)     +11.01 ps       +5.93 ps
============================================ =============== =============== =============== ===============

The top's worst path is a released one, the event input ``ev0_cmd_data[163]`` into ``u_part0``. It moved
because the partition's view moved: its setup at that pin grew by up to 1.1 ps. The partition's ECO reroutes
none of its 786 clock nets, but the nets it routes again pass beside the clock trunk and add load there
(``clkbuf_0_core_clk`` from 19.22 to 19.49 fF), so the capture clock of ``u_front.u_cmd_skid.head_data[163]``
arrives 0.58 ps later. The partition's worst hold path is a scan input whose clocks moved the same way (one
femtosecond under the goal at step 4).

The ECO stage now takes the top's released hold buffers on an event input whose setup reads under 12 ps in
its own session down to ``BUFx2``, one at a time, keeping 20 ps of hold at the partition pin. That session
reads this path 0.8 ps above the sign-off command. One buffer was changed, ``hold9139`` (``BUFx4`` to
``BUFx2``), which takes the path from +10.26 to +22.58 ps in the session, with +32.18 ps hold at FF. It is
listed in the top's frozen table as resized.

Idle flag during MBIST
----------------------

The unit bench at the partition's ports (``tests/unit/partition_idle_tb.sv``) failed the first patch in 1 of
512 cases at each ``LANES``: with ``pwr_sleep`` first sampled high at the edge that samples ``bist_active``
low, ``pwr_idle`` was 1 for the first walk edges, because ``bist_active`` reaches the front end two registers
after the port and ``pwr_idle`` could be 1 during MBIST. The patch now also holds ``pwr_idle`` low while the
front end sees ``bist_active``, and the specification says so (section *Sleep handshake*). Both LANES then
pass all 512 cases.

Not checked here
----------------

- Each figure above comes from a run limited to ``slack``. The whole sign-off of release 1.2 is
  :doc:`2026-12-28-release-1.2`.
- The cone finder still compares cones of equal leaves by random patterns only. A change that keeps a
  sink's leaves and differs in a rare case can still be missed, and the equivalence proofs stand behind it.
