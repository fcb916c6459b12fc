Patna-LHE design review
=======================

The architecture was checked against the requirements before any RTL, by
working concrete cases through it and recomputing its budgets. Every row below
is a fault shown by such a case. Rows R1 to R12 come from the first review of
the plan, rows Q1 to Q5 from a second review, and rows S1 to S7 were found
while writing *Patna-LHE specification*, the reference model and the RTL.
Every Q and S fix is in the specification, and S4 and S6 are also fixed in
the RTL.

A test named ``+test=...`` is a run of the top-level testbench. A test still
marked planned is not written yet.

The first review also recomputed budgets that close: macro area, core and die
size, the 13-cycle completion latency, MBIST at about 5,120 cycles, the
same-counter loop at about 380 ps, the bank read-increment-write path at about
630 ps with the SRAM derate, the IR-drop split and the pin counts on each
edge.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Completions matched only by index and 8 check bits. NVMe identifiers
       below 2,048 have tag[15:11] = 0, so 3 hash bits separate two flows, and
       with the table 10% full about a quarter of monitored commands were
       binned with a stranger's latency.
     - serious
     - Start time cut to 40 bits, which frees 16 check bits (tag[15:11] and 11
       hash bits independent of the index). Completions are screened against
       the installed keys' 16-bit hashes before the table.
     - ``+test=review``, and a model run at full load with half the
       traffic unmonitored that reports the false-match rate
   * - R2
     - 64 keys hashed into 64 two-way sets overflow some set in over 99% of
       configurations, leaving about 6 flows that never hit.
     - serious
     - Seeded set hash (a constant XORed into a linear hash would not move
       collisions), and a software seed search.
     - ``+test=review``: 64 random keys with a seed from the model's
       search, every flow counted
   * - R3
     - One skid a stream, one event a lane a cycle and two SRAM accesses an
       event give 1.75 events a cycle at 4 lanes and 1.5 at 2.
     - serious
     - Lane FIFO, a command and a completion in one cycle on different SRAMs,
       valid bits in flops so an event costs one SRAM access.
     - ``+test=workload``, ``link_events_per_kcycle``, and the model
       at ``LANES`` = 2 and 4
   * - R4
     - With latencies in one bank that bank takes 0.85 updates a cycle. A sweep
       with priority every cycle left it no service for 128 cycles and both
       ready outputs low.
     - serious
     - One sweep beat every 8 cycles with the groups interleaved, so a bank
       gives up one cycle in 32 and a sweep takes 4,096 cycles.
     - ``+test=review``: all completions in one bank during a sweep,
       throughput over that window
   * - R5
     - A command spent about two cycles longer in the lookup than its
       completion needed to reach the lane, so a very short latency found no
       entry.
     - minor
     - Arrival order at the front end and in-order lane FIFOs (with Q2), and
       forwarding of in-flight commands in the lane.
     - ``+test=review``: latencies of 0 to 20 cycles
   * - R6
     - The divider's phase follows the synchronized reset release, so a master
       on its own 700 MHz clock is a core cycle off after half of all resets,
       while STA with one phase passes.
     - serious
     - ``axil_clk`` forwarded on ``axil_clk_out``, which clocks the master and
       is the reference of the AXI4-Lite port delays.
     - ``+test=review`` and ``+test=axil``, the bench driving
       AXI4-Lite from ``axil_clk_out``, and sign-off timing of the forwarded
       clock
   * - R7
     - ``rst_core_n`` stopped ``axil_clk`` with a read accepted, so R never came,
       and a slave idling with ready high completed handshakes nothing
       captured.
     - serious
     - ``rst_core_n`` resets the AXI4-Lite slave too and holds the divider.
       The domains are released two ``axil_clk`` edges after the divider.
       ``rst_axil_n`` alone resets only the AXI4-Lite domain with its ready
       outputs low.
     - ``+test=resets``: each reset alone in mid-traffic and
       mid-transaction, and an access in the first cycle after it
   * - R8
     - With a synchronized ``trst_n``, a board holding TCK still and ``trst_n``
       low leaves the TAP and the MBIST register at power-up values.
     - serious
     - TAP controller, instruction register and MBIST register cleared
       asynchronously, outside the scan chains, recovery and removal timed
       against ``tck``. MBIST starts only by instruction.
     - ``+test=resets``: ``trst_n`` pulsed with TCK stopped, then
       IDCODE read and no MBIST start
   * - R9
     - March C- leaves its last background in every macro, so the first sweep
       after MBIST exported 4,096 pattern counts a partition.
     - minor
     - The initialization walk runs when MBIST ends or is aborted, with both
       ready outputs low. Software reloads the flow table.
     - ``+test=mbist``: MBIST, traffic, then a sweep that exports
       only the traffic's counts
   * - R10
     - A DMA stall delays later partitions' sweeps, and the records did not
       show how long their intervals were.
     - minor
     - Header beat with the interval number and the 64-bit cycle count at the
       sweep's start.
     - ``+test=review``: ``exp_tready`` stalled across a slot
   * - R11
     - A column of four 256x64 SRAMs is 168 um tall against a 143 um
       partition.
     - serious
     - Two 2 x 2 blocks of facing pairs, about 44 x 84 um, below the bank
       row.
     - floorplan script and the CI floorplan check
   * - R12
     - Flat, partition registers arrive later than the top's by the trunk, the
       root gate and the partition's tree, so two half-period budgets
       over-allocate a top-to-partition path.
     - serious
     - 45% of the period to each side from its own mean clock arrival,
       leaving 71 ps for skew. The top's tree balances to the partition's
       internal registers.
     - ``make flat-timing``: every boundary path in all four modes at SS and FF
       meets, the worst top-to-partition setup path by +87.7 ps and the worst
       partition-to-top one by +17.5 ps (SS, layouts of commit ``5c91636``)
   * - Q1
     - Queue 1 sends a read with identifier 5 at t = 0 and queue 2 of the same
       host, target and namespace one with identifier 5 at 40,000 ns. Index
       and check bits are equal, the second overwrites the first, queue 1's
       completion is counted as 10,000 ns and queue 2's becomes an orphan.
     - serious
     - Record bits [79:68] carry the NVMe queue number, folded into the index
       and check hashes of both streams but not into the flow key.
     - ``+test=workload``: NVMe traffic with several queues a host
       reusing identifiers
   * - Q2
     - K1 starts at t = 0, and its completion C1 (10,000 ns) waits in the lane
       for a bank credit. K2 of another flow, same index, arrives at
       10,005 ns and writes first, so C1 fails its check and is lost. With the
       same flow and tag, C1 passes and its negative latency lands in bin 31.
     - serious
     - Arrival order in both directions at the front end, one in-order FIFO
       per lane for both kinds of event.
     - ``+test=review``: the case as written, with a bank held
       without credits
   * - Q3
     - The master has a read accepted when ``rst_core_n`` falls. The divider
       stops, so a master with synchronous reset sees no edge in reset. Its
       reset ends before the clock restarts, the slave forgets the read and
       the host port hangs.
     - serious
     - New output ``axil_rst_n_out``, released after at least two
       ``axil_clk_out`` edges following the restart and after the slave's own
       reset. The master must use it.
     - ``+test=resets`` and ``+test=axil``, with a bench master
       that resets synchronously
   * - Q4
     - 64 flows make 2,016 pairs, and 11 check-hash bits give a pair with equal
       bits in about 63% of configurations. With index hashes differing by 3,
       A's tag 5 and B's tag 6 share index and check, and A's completion is
       counted in B's histogram.
     - serious
     - The screen returns the flow number and the lane compares it with the
       entry's. The screen hash is seeded, and the seed search keeps the 64
       values distinct.
     - ``+test=review``: such a pair of flows, found by the model
   * - Q5
     - An iSCSI read with tag 7 is aborted and its entry stays valid. Thirty
       seconds later tag 7 is reused for a command of class other, which was
       dropped, so its completion matched the old entry and a 30 s latency was
       counted.
     - minor
     - Commands of class other with an installed key are written as
       uncounted entries, and their completions clear the entry without an
       update.
     - ``+test=review``: the case as written
   * - S1
     - After a stall the completion skid holds C0 (100 ns) and C1 (101 ns)
       and the command skid K2 (101.5 ns), another flow at C1's index. Taking both
       heads takes C0 and K2 together, K2 overwrites C1's entry, C1 becomes an
       orphan and OVERWRITE counts one.
     - minor
     - The second head is taken in the same cycle only if it goes ahead of the
       next waiting entry of the first head's stream. The reference model
       takes the same rule.
     - ``+test=review`` (planned): the case as written, skids filled by a lane
       stop
   * - S2
     - Keys (I, T, 0) and (I, T ^ 0x10000, 0x80) have equal fold32: LUN bit 7
       and target bit 16 (w1 bit 0, rotated to bit 7) cancel. Their h16 is
       equal for every seed, so the seed search never ends.
     - minor
     - The search first refuses a key whose fold32 equals a chosen key's, and
       gives up after 65,536 seeds.
     - the reference package's unit testbench refuses such a pair, and the
       model's own report fails unless it does
   * - S3
     - The walk cleared the outstanding and bank words but not the flow table.
       After ``rst_core_n`` software installs a new set of flows, the old ways
       stay valid, and an old key whose new set is its old slot hits with an
       old flow number. Its completions miss the screen, so its entries only
       overwrite live ones, whose completions become orphans.
     - serious
     - The walk also clears the 64 flow-table words.
     - ``+test=resets``: reset mid-traffic, a new flow set, old keys
       counted in CMD_MISS only
   * - S4
     - ``SLOT`` resets to 4,096, the length of one sweep. The last beat's
       response reaches the buffer about 4,100 cycles after the start and the
       packer needs up to 1,025 more beats, so at every tick partitions 1 to 3
       wait and ``LATE_SWEEPS`` counts three with the DMA always ready.
     - minor
     - Fixed. ``SLOT`` resets to 8,192 (minimum 4,096). A partition's sweep
       takes 4,096 cycles plus its lead and the packer about 1,030 more, so
       no sweep is late at the reset value with the DMA always ready.
     - ``+test=workload`` (planned): ``LATE_SWEEPS`` 0 at the reset value of
       ``SLOT``
   * - S5
     - If a lane stop only closed the input ports, events accepted in the five
       cycles before the ready outputs fall, up to 10, would still reach a
       lane FIFO that may have 8 free entries, with its head stalled on a
       credit.
     - serious
     - A lane stop stops the front end taking from its skids. At most 8
       events are then beyond the skids.
     - ``+test=review`` (planned), the R4 run, with a FIFO overflow assertion
   * - S6
     - Queues q and q ^ 12'h801 (such as 1 and 2,048) give equal ``qidx`` and
       ``qchk``, so the two commands of one key and tag on these queues share
       an entry as in Q1.
     - minor
     - Fixed. ``qchk = rev(q[10:0]) ^ {10'b0, q[11]}`` puts q[11] at bit 0,
       so q and q ^ 12'h801 differ in ``qchk`` bits 10 and 0, and no two
       queues share an entry with equal tags.
     - directed case in ``+test=review`` (planned): queues 1 and 2,048 with
       one key and one tag
   * - S7
     - The seed search checked only the set loads and distinct h16 values. For
       about one seed in four the 16 masks ``rotl32(seed, 2i)`` have rank 15
       or less over GF(2), so h16 takes at most 2^15 values and at rank 15
       twice the expected number of unmonitored completions pass the screen.
     - minor
     - The search also requires the 16 masks to have rank 16.
     - model seed search (planned): every accepted seed has rank 16, and the
       screen's false-pass rate at half the traffic unmonitored

ECO 1: per-macro MBIST fail register
------------------------------------

Release 1.1 changes the architecture, so the change had the same review. Rows E1 to E4 come from a review of
its plan, against the requirements, the whole plan and release 1.0's RTL and documents of the MBIST path.
Rows F1 to F11 come from a second review, by a reviewer who had no part in the change, of the specified
change (*Patna-LHE specification*, sections *MBIST run* and *Per-macro fail register*, and the matching
parts of *Patna-LHE ports and registers* and *Patna-LHE scan and MBIST*), worked through release 1.0's RTL
and a testbench of the reviewer's own on the patched RTL. Every fix is in those documents, and E1, E2, E3 and
E4 also in the ECO's RTL, scripts and configurations.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - E1
     - The frozen table kept placement with only the added cells excepted. Copying the new cones of the
       changed registers removes the old gates of those cones, and every cell that repair resizes or moves
       counts against placement.
     - serious
     - ``scripts/eco_frozen.py`` lists every removed, moved or resized released cell from the start and
       final databases with the reason that the ECO's own records give, and fails on a change with no
       record. The ECO locks every released cell, so only the old cones and the chains' tail cells change.
     - the frozen check of both ECO configurations; ``make eco-frozen`` (the lists equal the committed
       ones) and ``make eco-frozen-bad`` (a start with one more cell moved fails)
   * - E2
     - After an abort the status flags stopped at once while compares already issued still set collar
       flags up to six cycles later: bank 1 of ``u_part0`` with one bad word at 200, aborted 1 to 9 cycles
       after its read, gave status flag 0 and a per-macro bit 1.
     - serious
     - An abort stops the operations, passes the drain and then the read-out before ``running`` falls.
     - bench runs that abort inside the drain window of a faulty word and at 800 cycles with a stuck
       macro, with the OR rule checked
   * - E3
     - A read-out between ``done`` and idle lost a start taken in that window or was cut short by an abort
       (bank 15 of ``u_part3`` faulty, abort at read-out cycle 10: status flag 1, bits 75 to 99 zero).
     - serious
     - The read-out belongs to the run: ``running`` is 1 and ``done`` 0 until its last write, a start there
       is ignored and an abort has no effect.
     - bench runs with a start and an abort in each cycle of the read-out window
   * - E4
     - A synchronizer for each of the 102 bits and a 102-bit shift register put about 900 cells and 274 new
       sinks on ``tck``, with no clock step for them.
     - minor
     - One synchronized valid flag qualifies the capture; the cell goals are counted from the change; the
       new registers get leaf buffers of their own on a branch buffer of their own.
     - the goals ``cells_added`` of both ECO configurations; hold at FF in every mode on the ECO's layout
       (run record *ECO 1 layout on the release 1.0 databases*)
   * - F1
     - The test description still gave the 1.0 abort: a run that "ends at once", ``running`` 1 "until the
       run ends or is aborted".
     - minor
     - Worded as the specification gives it.
     - none needed
   * - F2
     - Stale 1.0 figures: 3.67 us (5,164 cycles take 3.69 us), the TAP's 108 flops outside the chains (212
       patched), 5,133 cycles and 0x140D01 in the integration notes.
     - minor
     - Figures updated; release 1.0's are named as such.
     - none needed
   * - F3
     - ``bist_fail`` "holds the flag from edge e + 2 on" held for one cycle only: partition 3 gave flag 23 at
       edge 14714, flag 24 at 14715 and the group ORs again at 14716.
     - minor
     - Stated for the cycle after edge e + 2, with the groups loaded again at edge e + 3 of the last request.
     - the reviewer's bench at every read-out return
   * - F4
     - Two rows of the capture table could not be reached: after ``trst_n`` the TAP selects IDCODE, so a
       capture of ``MBIST_FAILS`` comes 13 TCK edges later at the earliest, and with TCK stopped ``trst_n``
       does not clear the synchronizer.
     - minor
     - Both rows dropped; ``trst_n`` does not change what ``MBIST_FAILS`` captures.
     - bench read after ``trst_n``
   * - F5
     - The end of a run was not defined at the edge, and after an abort no scan showed that ``MBIST_FAILS``
       was valid.
     - minor
     - The run ends at the edge after the read-out's last write; after an abort ``running`` = 0 plays the
       part of ``done`` = 1.
     - bench start in the closing cycle and the first idle cycle
   * - F6
     - The crossing argument's counts were one off: the first write comes 5,140 edges after the start and
       16 after the abort, and an abort can follow a start by 5 TCK cycles.
     - minor
     - Counts corrected; the conclusion stands.
     - none needed
   * - F7
     - The top's count of about 560 cells left out the flags' hold multiplexers and the two new control
       flops: 644 cells before buffering, 104 core flops.
     - minor
     - Counted again (about 650 before buffering); the goals follow the ECO's own count.
     - the goal ``cells_added`` of the top's ECO configuration
   * - F8
     - ``MBIST_CYCLES`` after an abort had no exact value: A - S - 1 or A - S.
     - minor
     - Stated: the edge that takes the abort is not counted, as in release 1.0.
     - bench abort runs check the count
   * - F9
     - Inserting each new flop at its chain's nearest point puts at least 54 of them on chain 51, 4.6% longer
       than chain 48.
     - minor
     - The walk is cut again into four chains of 1,211 and 1,212 flops after the flops join it.
     - ``make check-layout`` and ``make scan-lhe_top`` on the ECO's layout
   * - F10
     - The interface's name of table SRAM t named a generate scope, not the wrapper, and held only at
       ``LANES`` = 2.
     - minor
     - The name ends in ``.u_sram``; ``LANES`` is 2 in this design.
     - none needed
   * - F11
     - Not every 1.0 TAP register kept its cone: ``u_tap.tdo`` takes the new register's bit 0.
     - minor
     - Stated, and ``tdo`` is one of the replaced cones.
     - ``scripts/eco_diff.py`` lists ``u_tap.tdo`` among the changed sinks
