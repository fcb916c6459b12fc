Surviving mutants of the sign-off draw
======================================

The sign-off command's mutant check (version 1.6d) passed at both levels, but left eight survivors in the
top's draw (whole run 6) and seven in the partition's (the run under ``build/signoff/s3p_func``). We went
through each of them, added two bench runs for the ones that a bench can observe, and wrote down for the
others why no bench can. The RTL is unchanged, so the draws are the same in the runs below.

New runs
--------

``+test=counts`` preloads histogram words through the bank model. With ``+sram_preload`` the
``fakeregfile_128x64`` model writes ``+sram_preload_data`` into word ``+sram_preload_word`` at its first
write-clock edge from ``+sram_preload_ns`` on. The run names all four partitions, word 5 (flow 2, writes),
data 0xFFFFFFFD_FEFFFFFE and 2,500 ns, which falls after the walk and the flow set-up (done at 1,349 ns).
The bench sets the same counters in the reference model. Four completions back to back into each of the
128 counters take the even bin of every bank from 0xFEFFFFFE across 2^24 to 0xFF000002 and saturate the
odd one at 0xFFFFFFFF. A sweep must match the model record for record, then one more completion each and a
second sweep must give 1. The run ends with stray completions (2 + p on link p), whose ``CPL_MISS`` must
read exactly that count, and with all counters against the model.

``+test=mbist_heal`` lets faults heal inside the march. Bank 8 of ``u_part0``, the flow table of
``u_part1``, bank 15 of ``u_part2`` and bank 0 of ``u_part3`` have a stuck read bit until
``+sram_fault_ns`` (3,000 ns), and the bench places the start's Update-DR 330 cycles before it. M1's first
reads reach the macros 269 cycles after the Update-DR (a heal at 268 cycles left every flag clear, one at
270 set them), so the heal falls after the reads of the first 30 words and before address 64. A
collar with fewer than 256 words reads word a at address a, so every listed macro is read while faulty and
the flags must read 001111. A second run after the heal must end with none.

Both runs take under 2.5 s each in Verilator. The bench now has 11 runs, which took 27 s together in
``h_bench_top``.

Survivors
---------

The change is the mutant's own text, shortened. In the netlist that the check writes, the inputs of each
mutant's selector show the logic that was changed, and for 9 and 97 this differs from what the text
suggests: mutant 9 sits in the comparison with 2^15 only, and mutant 97 holds the root gate open rather
than ignoring the wake.

======== ===================================================== ========== =========================================
mutant   change                                                after      run that catches it, or reason
======== ===================================================== ========== =========================================
top 3    ``re_d`` of bank 15 of ``u_part2`` stuck at 1         survived   extra reads that no output uses (a)
top 9    ``latency`` bit 12 stuck at 1 against 2^15, lane 0    survived   equivalent, proved (b)
top 19   ``OVERWRITE`` saturation term of ``u_part0``          survived   needs 2^32 - 4 in a flop counter (c)
top 29   ``swp_rdata[24]`` of bank 9 of ``u_part2`` stuck at 0 caught     ``counts``
top 93   ``!head.cpl`` stuck at 0 in lane 0's ``head_ready``   survived   a stall that the specification allows (d)
top 97   partition 3's root gate never closes                  survived   power only (e)
top 99   ``re`` of bank 15 of ``u_part0`` stuck at 1           survived   extra reads that no output uses (a)
top 106  bank 8 collar of ``u_part0`` takes addresses 128-255  caught     ``mbist_heal``
part 11  screen valid bits not cleared by ``rst_n``            survived   equivalent, argued (f)
part 16  ``bist_valid`` stuck at 1 in bank 2's ``bist_hit``    survived   equivalent, argued (g)
part 18  lane 0 table SRAM 0 enabled every cycle               survived   extra reads that no output uses (a)
part 28  ``CPL_MISS`` value[0] inverted in the overflow term   survived   needs 2^32 - 1 in a flop counter (c)
part 95  ``re_d`` of bank 8 stuck at 1                         survived   extra reads that no output uses (a)
part 96  bank 10 clears in the walk's second half              survived   within the specification (h)
part 103 ``bist_hit`` stuck at 1 in bank 13's ``re_d``         survived   extra reads that no output uses (a)
======== ===================================================== ========== =========================================

Every mutant in this table survived before, and the rows marked "caught" name the run that failed first.
Top 3, 9, 19, 29 and part 11, 16, 18, 28 are in the draws over all modules, the others in the control
draws.

(a) Extra reads. Each of these mutants makes a macro read at cycles where the design would not, and
changes nothing else (top 3 and part 95 in every mode, top 99 in functional operation, part 103 in MBIST at
addresses above the bank's depth and in the drain, part 18 on table SRAM 0 of lane 0). A bank uses its read
data only in the cycle after a read of its own, in stage B of an increment or a sweep beat; the write data
of a clear does not depend on it. A lane uses a table word only with ``cpl6_valid``, in the cycle after the
completion's read, and a collar compares only the data of a march read, two cycles after it. The write
enables and addresses are those of the design, so the memories hold the same words and no output changes.
The check's own analysis of reads that no output uses did not finish on the design, so they stay
survivors. This is argued from the RTL and was not proved.

(b) The netlist compares ``{latency[39:13], latency[12] | on, latency[11:0]} >= 16'h8000``. Setting a bit
below bit 15 cannot change whether a number reaches 2^15; yosys's ``sat -prove`` showed this for every
40-bit latency.

(c) The saturation of the front end's 32-bit counters is reachable only at their limit. ``low_sum`` feeds
only the overflow term, not the sum, so top 19 (overflow never set) lets ``OVERWRITE`` wrap when a step
takes it past 2^32 - 1, and part 28 wraps ``CPL_MISS`` from 2^32 - 1 to 0 (from 2^32 - 2 it still ends at
2^32 - 1). ``OVERWRITE`` counts at most two a cycle with two lanes and ``CPL_MISS`` one, so that takes at
least 2^31 cycles (1.5 s of ``core_clk``). The bench runs at 10 to 24 us of simulated time a second in
Verilator, which would be 17 to 42 hours. The counters are flops, cleared by ``rst_n`` and loaded with the
step on a read, so no memory model can preload them, and the bench may not reach inside the design. For
part 28
we also checked whether any run reads ``CPL_MISS`` non-zero: ``workload``, ``resets``, ``sleep``,
``axil``, ``mbist``, ``mbist_fault`` and ``review`` do, against the model (after the workload 770, 741, 772
and 773), so the counter itself is tested and only its limit is not. ``counts`` adds a read of an exact
count.

(d) With the mutant a command at the head of lane 0 also waits while the lane's update buffer has no room
for another completion, which happens only while completions already issued wait for bank credits. Order
and counts do not change. The specification says that a completion waiting for a bank credit stalls its
lane and that the events behind it wait too, so the extra wait is allowed. The workload's throughput check
(at least 1,690 events a kilocycle with spread tags) passed with the mutant.

(e) The netlist holds ``gate_open`` in DRAIN instead of clearing it, so partition 3's gate stays open
while the handshake goes through DRAIN and ASLEEP as before. ``pwr_sleep``, ``STATUS.asleep`` and the
wake are unchanged, and a drained partition with its ready outputs low keeps the same state whether its
clock runs or not, so it wakes at the same edges. A probe of the RTL showed that ``sleep`` does offer a
wake in the very cycle in which the gate would close (partition 3 at cycle 29,317), so the run would
catch the change that the text describes.

(f) The same reset edge sets ``init_active``, which clears the screen at the next edge, so the valid bits
differ for one cycle inside the reset. In that cycle the screen's hit is used only together with
``s1_cpl_valid``, which the same edge cleared, and the flow number goes into data registers whose valid
bits are low.

(g) ``bist_valid`` is low with ``bist_active`` high only in the lead cycles, where the controller holds
address 0 with a write of the solid background (which M0 writes again first) and no read, and in the drain
and the closing cycle, at address 255, above the bank's depth.

(h) Bank 10 clears word a at walk address 128 + a instead of a. Every word is still cleared within the
walk's 256 cycles, increments and sweeps are not taken during the walk, and only the bank's busy flag lasts
three cycles past the walk's last address. The specification does not say at which walk cycle a word is
cleared, and every run passed with the mutant.

Mutant checks
-------------

Before, from the whole run 6 of the top and from the partition's run of the same RTL::

    top        all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    top        control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    partition  all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    partition  control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

After, ``signoff run signoff/lhe_top.toml --only mutants -j 4 --out build/signoff/h_mutants_top``
(1,302 s)::

    PASS  mutants      2 of 2 items passed, 1302 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The caught mutants failed with::

    29:  MISMATCH partition 2 sweep record 18: 0x800020b2fe000002, model 0x800020b2ff000002
    106: MISMATCH MBIST fail flags 0b001110, expected 0b001111

``signoff run signoff/lhe_partition.toml --only mutants -j 4 --out build/signoff/h_mutants_partition``
(1,088 s), with the same verdict for every mutant as before::

    PASS  mutants      2 of 2 items passed, 1088 s
    all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The bench check passed at both levels with the 11 runs: at the top (``--only bench --out
build/signoff/h_bench_top``, 15 of 15 items, 582 s) and at the partition (``--out
build/signoff/h_bench_partition``, 14 of 14 items, 644 s), which the command tests through the top as
``lhe_tb.dut.u_part0`` to ``u_part3``. The gate-level check passed as well at both levels, every run from
three random starts and from all ones on the synthesized and the final netlist of the build folder
(``--only gatesim``: ``h_gatesim_top`` 22 of 22 items, 927 s, and ``h_gatesim_partition`` 22 of 22,
2,169 s).

Bad inputs
----------

Each new check was seen to fail, in Verilator on the bench of ``h_bench_top`` unless noted:

- ``counts`` with ``+sram_preload_ns=1``, a preload that the walk then clears: ``MISMATCH flows installed
  at 1349.2 ns, after the preload at 1.0 ns``, and with ``+keep_going`` the eight sweep mismatches shown for
  each partition, such as ``partition 0 sweep record 0: 0x800000a000000004, model 0x800000a0ff000002``.
- ``counts`` with ``+sram_preload=u_part2.u_front``, which names no bank: ``MISMATCH +sram_preload names no
  histogram bank``.
- ``counts`` with the expected ``CPL_MISS`` changed to 3 + p in a copy of the bench, in the four-state
  simulator: ``MISMATCH partition 0 CPL_MISS: 2, model 2, 2 stray completions`` and the same for the other
  partitions.
- ``mbist_heal`` with ``+mbist_flags=011111``: ``MISMATCH MBIST fail flags 0b001111, expected 0b011111``.
- ``mbist_heal`` with ``+sram_fault_ns=600``, too early to place the start: ``MISMATCH bench ready at
  869.6 ns, after the start due at 124.4 ns``.
- ``counts`` and ``mbist_heal`` on copies of ``lhe_bank.sv`` and ``lhe_sram_2p.sv`` outside the repository
  with the changes of top 29 and top 106 in every bank, in the four-state simulator: one sweep mismatch in
  each partition (record 18, 0x...fe000002 against 0x...ff000002) and ``MISMATCH MBIST fail flags
  0b000010, expected 0b001111``.

No make target runs these bad cases yet.

Not checked
-----------

- The arguments (a) and (c) to (h) are from the RTL and the mutated netlist, not from a proof. Only (b)
  was proved.
- Coverage and the other checks of a whole run were not run with the new runs.
- The front end's counter limits stay untested by any bench (c).
