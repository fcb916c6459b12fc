Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is release 1.0 with ECO 1 (the per-macro MBIST fail register) and ECO 2 (the export framing under
MBIST and the partition's idle flag through its walk), laid out together on release 1.0's routed databases,
with the hand-off SDC written one mode a session (:doc:`2026-12-28-eco2-layout`). Commit ``beb9299`` was
cloned afresh into an empty folder, ``build/`` was made a link to an empty folder, and one command rebuilt
release 1.0 from its sources to GDS, ran the ECO on both routed databases, ran the sign-off command on the
ECO's configurations with ``--record`` and ran every own check on the ECO's databases and netlists::

    make -k -j2 signoff SIGNOFF_FLAGS="-j 8 --record"
    start 05:22:44 commit beb92996318b5b1e2b707bf09255a4f310c845f4
    end 07:51:47 rc 2 elapsed 8943

The run took 2 h 29 min (UTC, 2026-12-28) and ended with status 2. The sign-off command passed the
partition. It failed the top on one check, the frozen table, and left it open on the ``tool:`` row
``lhe_top_eco:ir``. Every own check passed and every bad case failed as it must. The rows that the command
wrote to ``runs/signoff.csv`` are committed with this record.

The frozen check failed on the top's except entry for ``hold9139``, a released hold buffer that the ECO
resized where it stands. The command counts no such cell as a placement change, so the entry matched nothing.
Commit ``d486d9c`` keeps the ECO's record of that cell but writes no except entry for it. In the same clone,
pulled to ``d486d9c`` and with the same build, the command's frozen check then passed, and ``make eco-frozen
eco-frozen-bad`` passed::

    PASS  frozen       6 of 6 items passed, 142 s
            note: placement: frozen.except allows 150 changes

Release 1.0's partition DEF came out byte for byte equal to the one that the release 1.0 and 1.1 runs built
(its checksum is in the release 1.1 record). No checksum of the top's release 1.0 DEF was recorded before, so
it is listed here for later runs. The ECO's DEFs equal those of the working checkout, on which the trials of
the ECO 2 layout record ran and from which the pictures in ``doc/images`` were drawn::

    md5 9703b0939e00...  lhe_partition/6_final.def      (release 1.0)
    md5 fcddb84ced7e...  lhe_top/6_final.def            (release 1.0)
    md5 cb155622c0e4...  eco/lhe_partition/6_final.def  (release 1.2)
    md5 d2521348ce86...  eco/lhe_top/6_final.def        (release 1.2)

Partition
---------

The command's last lines::

    PASS  gatesim      22 of 22 items passed, 3108 s
    PASS  drc          3 of 3 items passed, 3142 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
            note: 62389 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3337 s
    PASS  sdc          38 of 38 items passed, 3379 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS lhe_partition_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup is +6.04 ps (goal +5.911 ps) and hold +9.091 ps (goal +9.091 ps). The ECO added 66 cells and removed
13, all in the replaced cones, and moved or resized none. Gate simulation passed 22 of 22, LVS passed, DRC
found no violation on the command's 84 of 416 windows, the drop is within the partition's share, and the
mutants are caught as in release 1.0 (survivors 11, 16, 18 and 28 over all modules, 95, 96 and 103 in
control logic). The command's lock check is not applicable in the clone, whose folder holds no locked copy of the
limits to compare with; in the working checkout ``make test`` runs it and it passes.

Top
---

The command's last lines::

    OPEN  ir           0 of 2 items passed, 2737 s
            fail drop/VDD: 5.4824 % (at most 1.9), 38.4 mV at u_part2 (666.18, 92.577) [open: tool: ...]
            fail drop/VSS: 5.237 % (at most 1.9), 36.7 mV at u_part1 (398.916, 92.193) [open: tool: ...]
    FAIL  frozen       5 of 6 items passed, 139 s
            fail listed: 1 frozen.except names that match no change: hold9139
    PASS  mutants      2 of 2 items passed, 3573 s
    PASS  drc          3 of 3 items passed, 4770 s
            note: the deck ran on 578 of the die's 2889 windows; --seed draws others
            note: 1570106 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL lhe_top_eco (not signed off): 27 passed; failed: frozen; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The goals::

    cells_added: 811 (at most 1000)
    cells_removed: 142 (at most 170)
    cells_moved: 8 (at most 8)
    cells_resized: 2 (at most 8)
    setup_slack_ns: 0.011007 (at least 0.010149)
    hold_slack_ns: 0.005927 (at least 0.005648)

Setup is +11.01 ps and hold +5.93 ps (release 1.1: +10.32 and +6.05), slack 96 of 96 items, crossings 11
of 11, electrical 25 of 25, LVS, gate simulation 24 of 24, the bench 16 of 16, coverage, and mutants 27 of
30 and 17 of 20 (survivors 3, 9, 19; 93, 97, 99, those of releases 1.0 and 1.1). DRC found no violation on
the 578 windows of seed 0.

The drop, ``lhe_top_eco:ir``, stays a ``tool:`` row. It was tried again in this run, with the command at
version 1.6d, and read 5.482% on VDD and 5.237% on VSS, as in release 1.1: the command counts each
partition's current into the top's grid at one M1 node at the partition's centre. The row of release 1.0,
``lhe_top:ir``, was not run again, since its layout and the command's version are unchanged. The project's
own analysis with the partitions' current at their pin straps stands in (Own checks).

Own checks
----------

Every own check passed on the ECO's databases and netlists (``build/eco``), and every bad case failed as it
must. Among them::

    HANDOFF SDC PASS    (8 files equal to single-mode reads; 48 of 48 chain outputs timed,
                         +341.85 ps setup at SS, +5098.89 ps hold at FF)
    FLAT TIMING PASS    (SS capture all max +6.05 ps at exp_tready; FF capture all min +7.88 ps)
    POWER PASS          (idle_ratio_percent 6.98, peak_mw 510.727, peak_case mbist)
    MBIST PASS: 5164 cycles, limit 40000
    MBIST FAULT PASS: u_part2.g_lane[1].u_lane.u_octable.g_sram[3] sets flags 0b000100 alone
    MBIST MACRO PASS: (14 of 14, from u_part0.u_front.u_flow_table to u_packer.g_buffer[1])
    MBIST FAILS PASS: every per-macro case of the bench on the final netlists
    XCHECK PERIOD PASS: core_clk 714 ps over 1079 periods
    SCAN PASS           (12 chains of the partition and 52 of the whole chip, 1454 cycles)
    TEST mbist_export   BENCH PASS; on release 1.1's RTL:
    MISMATCH start 2900 cycles into partition 0's sweep: partition 0 block, beat 514 at edge 18019: slot 0
        holds no record (0x0000000000003642), so exp_tlast is missing before it
    PASS LANES 2: 512 cases, 140800 checks
    PASS LANES 4: 512 cases, 140800 checks
    FAIL LANES 2: 510 of 512 cases failed ... pwr_idle 1 at walk edge 133   (release 1.1's RTL)

The hand-off check's bad case, the four modes written in one session as release 1.1 did, failed on the top's
shift file (48 ``set_case_analysis 0`` lines on ``u_part*/scan_out``) and timed no chain output. The drop at
the peak passed as in release 1.1 (the partitions' feed and the grid are unchanged)::

    PASS top_VDD: 0.809% at peak (share 1.9%)
    PASS top_VSS: 0.994% at peak (share 1.9%)
    PASS sum_VDD: 1.526% at 1.25 x peak (at most 3.0%)
    PASS sum_VSS: 1.733% at 1.25 x peak (at most 3.0%)
    IR PEAK PASS

Not run or not judged
---------------------

- The top is not signed off: its verdict is SIGNOFF FAIL on the frozen table, mended in ``d486d9c`` and
  checked again there, and open on the command's drop.
- No whole run of ``make signoff`` was made at ``d486d9c``. That commit changes only the frozen table's
  writer and the top's table, and the frozen check and ``make eco-frozen eco-frozen-bad`` were run on it.
- The command's DRC runs on sampled windows only: seed 0 at both levels in this run.
- The run ``mbist_export`` and the unit bench of the idle flag run at RTL only, outside the sign-off
  command's bench (twelve runs at most); the final netlists are tied to them by the equivalence proofs.
- Timing, power and drop that rest on the SRAM macros are estimates, since their views are typical only.
- The configurations of releases 1.0 and 1.1 were not run by the command in this run.
