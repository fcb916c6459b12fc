Patna-LHE ports and registers
=============================

The engine is one top, ``lhe_top``, with four instances of the hardened
partition ``lhe_partition``. This note lists what is seen at their ports and
registers. Edges are counted as in *Patna-LHE specification*, section *Timing
convention*, and the behaviour behind each port is in the same document.

Top ports
---------

Every port on ``core_clk`` is sampled and driven at its rising edge. N is the
link number 0 to 3, and link N feeds partition N.

======================= ===== ====== ============== ============================================================
port                    dir   width  clock          description
======================= ===== ====== ============== ============================================================
``core_clk``            in    1                     core clock, 714 ps
``rst_core_n``          in    1      async          engine reset, active low
``rst_axil_n``          in    1      async          AXI4-Lite domain reset, active low
``evN_cmd_valid``       in    1      core_clk       command record valid, held until ready
``evN_cmd_ready``       out   1      core_clk       command accepted when valid and ready are high
``evN_cmd_data``        in    192    core_clk       command record
``evN_cpl_valid``       in    1      core_clk       completion record valid, held until ready
``evN_cpl_ready``       out   1      core_clk       completion accepted when valid and ready are high
``evN_cpl_data``        in    192    core_clk       completion record
``exp_tvalid``          out   1      core_clk       export beat valid, AXI4-Stream
``exp_tready``          in    1      core_clk       export beat taken
``exp_tdata``           out   256    core_clk       header or four records
``exp_tlast``           out   1      core_clk       last beat of one partition's records
``axil_clk_out``        out   1                     forwarded ``axil_clk``, clocks the AXI4-Lite master
``axil_rst_n_out``      out   1      axil_clk_out   reset for the AXI4-Lite master, active low, synchronous
``axil_awaddr``         in    16     axil_clk_out   write byte address
``axil_awvalid``        in    1      axil_clk_out
``axil_awready``        out   1      axil_clk_out
``axil_wdata``          in    32     axil_clk_out
``axil_wstrb``          in    4      axil_clk_out   bytes without strobe keep their value
``axil_wvalid``         in    1      axil_clk_out
``axil_wready``         out   1      axil_clk_out
``axil_bresp``          out   2      axil_clk_out   2'b00 OKAY, 2'b10 SLVERR
``axil_bvalid``         out   1      axil_clk_out
``axil_bready``         in    1      axil_clk_out
``axil_araddr``         in    16     axil_clk_out   read byte address
``axil_arvalid``        in    1      axil_clk_out
``axil_arready``        out   1      axil_clk_out
``axil_rdata``          out   32     axil_clk_out
``axil_rresp``          out   2      axil_clk_out   2'b00 OKAY, 2'b10 SLVERR
``axil_rvalid``         out   1      axil_clk_out
``axil_rready``         in    1      axil_clk_out
``tck``                 in    1                     TAP clock, 40 ns, asynchronous
``tms``                 in    1      tck            sampled at the rising edge
``tdi``                 in    1      tck            sampled at the rising edge
``tdo``                 out   1      tck            changes at the falling edge, 0 outside Shift-IR and Shift-DR
``trst_n``              in    1      async          TAP reset, active low
``test_mode``           in    1      core_clk       0 in functional operation
``scan_en``             in    1      core_clk       0 in functional operation
``scan_in``             in    52     core_clk       [12N+11:12N] partition N, [51:48] top
``scan_out``            out   52     core_clk       as ``scan_in``, 0 in the RTL
======================= ===== ====== ============== ============================================================

The AXI4-Lite interface has no ``awprot`` or ``arprot``. The export port has no
``tkeep``, since every beat is full width. The event ports pass straight to
the partition's ports, so an event is accepted at the same edge at both
levels.

AXI4-Lite master rules
~~~~~~~~~~~~~~~~~~~~~~

- The master is clocked by ``axil_clk_out`` and reset by ``axil_rst_n_out``.
- The slave handles one transaction at a time. The address and data of a
  write can come in either order or together. The write takes effect when both
  are in, and then the B response is sent.
- Address bits [1:0] are ignored. Every register is 32 bits.
- Response latency is not fixed. A partition access takes longer than a top
  register access, and longer still when the partition has to wake.

Counted in ``core_clk`` edges from the ``axil_clk_out`` edge k at which the AR
handshake, or the AW and W handshakes together, take place:

============================================ ================
step                                         edge
============================================ ================
top register: response loaded in the core    k + 4
domain
top register: ``axil_bvalid`` or             k + 6
``axil_rvalid`` loaded
partition window: ``cfg_valid`` sampled by   k + 5
an awake partition
============================================ ================

A write to a top register takes effect at k + 3.

Partition ports
---------------

Every partition port is registered on both sides, with 45% of the period for
each side.

=================== ===== ====== ===========================================================
port                dir   width  description
=================== ===== ====== ===========================================================
``core_clk``        in    1      gated root clock from the top
``rst_n``           in    1      synchronous, registered in the top
``ev_cmd_valid``    in    1      as the top's ``evN_cmd_valid``
``ev_cmd_ready``    out   1      low in reset, in the walk, in MBIST, while ``pwr_sleep`` is
                                 high and while a lane stops the front end; loaded low
                                 at edge e + 1 for an edge e that samples ``rst_n`` low
                                 or ``pwr_sleep`` high, at e + 2 for ``bist_active`` high
``ev_cmd_data``     in    192
``ev_cpl_valid``    in    1
``ev_cpl_ready``    out   1      as ``ev_cmd_ready``
``ev_cpl_data``     in    192
``swp_valid``       in    1      one sweep beat, at most one every 8 cycles
``swp_group``       in    2      banks 4g to 4g + 3
``swp_word``        in    7      word ``{flow, cls}``
``swp_rvalid``      out   1      loaded at edge s + 3 for a beat sampled at edge s; a
                                 beat in flight when ``rst_n`` is sampled low may go
                                 unanswered
``swp_rdata``       out   256    ``[32j+31:32j]`` is bin 8g + j, with ``swp_rvalid``
``cfg_valid``       in    1      one-cycle request, no new one before ``cfg_ack``
``cfg_write``       in    1      1 write, 0 read
``cfg_addr``        in    8      word address
``cfg_wdata``       in    32
``cfg_ack``         out   1      one cycle, loaded 1 to 8 cycles after the request
``cfg_err``         out   1      with ``cfg_ack``: initializing, MBIST or unmapped address;
                                 a request sampled at the edge e that samples
                                 ``bist_active`` high, or at e + 1, is carried out, and
                                 one from e + 2 on ends with ``cfg_err``
``cfg_rdata``       out   32     with ``cfg_ack``, 0 on a write or an error
``bist_active``     in    1      MBIST running, the collars own every macro
``bist_valid``      in    1      one march operation this cycle; with ``bist_active`` 0 a
                                 read-out request for collar flag ``bist_addr``
``bist_write``      in    1      1 write, 0 read and compare
``bist_addr``       in    8      collars with fewer words ignore addresses above their depth
``bist_invert``     in    1      data is background XOR invert
``bist_checker``    in    1      background: 0 solid zeros, 1 checkerboard
``bist_fail``       out   3      sticky: [0] flow table, [1] outstanding table, [2] banks;
                                 after a read-out request sampled at edge e, the flag in [0]
                                 and 0 in [2:1] for the cycle after edge e + 2; the groups
                                 are loaded again at edge e + 3 of the last request
``pwr_sleep``       in    1      drain and stop accepting
``pwr_idle``        out   1      drained, the root gate may close; loaded low at edge e + 1
                                 for an edge e that samples ``rst_n`` low, and at every edge
                                 up to the first that samples ``rst_n`` high
``test_mode``       in    1
``scan_en``         in    1
``scan_in``         in    12
``scan_out``        out   12     0 in the RTL
=================== ===== ====== ===========================================================

The BIST operations reach the collars two registers after the ports.

AXI4-Lite registers
-------------------

Byte addresses, 32-bit registers. Unused bits read 0 and ignore writes. A
write to a read-only register is ignored and answered OKAY. An unmapped
address gives SLVERR, the write changes nothing and the read returns 0.

====================== ============ ====== =============== ======================================================
address                name         access reset           content
====================== ============ ====== =============== ======================================================
0x0000                 ID           RO     0x4C48_4501     identification
0x0004                 CTRL         RW     0               [0] ``sweep_enable``, [1] ``sweep_now`` (a write of 1
                                                           makes a tick, reads 0), [7:4] ``awake[3:0]``
0x0008                 INTERVAL     RW     1,400,000,000   cycles between ticks, values below 4 x SLOT act
                                                           as 4 x SLOT and read back as written
0x000C                 SLOT         RW     8,192           cycles between partitions' sweep starts, writes
                                                           below 4,096 after the byte merge are taken as
                                                           4,096
0x0010                 IDLE_TIME    RW     1,024           cycles without a wake cause before a root gate
                                                           closes
0x0014                 STATUS       RO     0               [3:0] ``init`` (partition initializing or in
                                                           MBIST), [7:4] ``asleep`` (root gate closed),
                                                           [8] ``sweep_busy``, [9] ``packer_busy``
0x0018                 LATE_SWEEPS  RC     0               sweeps that waited for the packer
0x001C                 INTERVALS    RO     0               ticks that started a sweep sequence since reset,
                                                           wraps at 2^32
0x1000 + 0x400p + 4a   PART[p][a]   as a   as a            register a of partition p
====================== ============ ====== =============== ======================================================

RC means that a read returns the value and clears it. The counters saturate
at 2^32 - 1. An increment in the same cycle as the clearing read is kept, so
the reads add up to the total.

A new value of ``INTERVAL``, ``SLOT`` or ``IDLE_TIME`` takes effect at the
next load of its count: the next tick, the next partition's slot, or the next
wake cause. The count under way ends at the old value.

The reset value of INTERVAL is 0x5372_4E00. ``STATUS.init[p]`` is 1 from reset,
or from the start of MBIST, until partition p's walk has ended. Once software has
read it as 0, accesses to ``PART[p]`` no longer fail for that reason.

Partition window
~~~~~~~~~~~~~~~~

An access to ``PART[p][a]`` wakes partition p if it is asleep and is then sent
on its configuration port with address a. The answer comes back as the AXI4-Lite
response. ``cfg_err`` gives SLVERR, in which case a write has changed nothing
and a read returns 0.

A write with ``axil_wstrb`` other than 4'hF is carried out as a read of the
register, a merge of the strobed bytes and a write. Note that the read clears
a clear-on-read counter.

Partition configuration space
-----------------------------

Word addresses on ``cfg_addr``. Unused bits read 0. Writes to RO and RC
registers are ignored, and a read of FT_WRITE returns 0. Addresses 0x03, 0x09
to 0x0F and 0x16 to 0xFF are unmapped and end with ``cfg_err``.

========== ============ ====== ============ ==============================================================
address    name         access reset        content
========== ============ ====== ============ ==============================================================
0x00       LANES        RO     ``LANES``    number of context lanes
0x01       STATUS       RO     0            [0] walk running, [1] ``pwr_idle``
0x02       SEED         RW     0x9E3779B9   seed of h16
0x04       KEY0         RW     0            staged key[31:0]
0x05       KEY1         RW     0            staged key[63:32]
0x06       KEY2         RW     0            staged key[95:64]
0x07       KEY3         RW     0            [15:0] staged key[111:96]
0x08       FT_WRITE     WO                  [5:0] set, [6] way, [12:7] flow, [13] valid
0x10       CMD_MISS     RC     0            commands dropped on a key miss
0x11       CPL_MISS     RC     0            completions dropped by the screen
0x12       OVERWRITE    RC     0            commands that overwrote a valid entry
0x13       ORPHAN       RC     0            completions with no matching entry
0x14       CMD_COUNT    RC     0            commands accepted at the input
0x15       CPL_COUNT    RC     0            completions accepted at the input
========== ============ ====== ============ ==============================================================

A write to FT_WRITE stores ``{valid, flow, staged key}`` in the flow table at
(set, way) and sets ``screen[flow] = {valid, h16(staged key, SEED)}``. The
clear-on-read counters follow the same rules as the top's. Counters of events
at the input (CMD_COUNT, CPL_COUNT) count at acceptance, and the others count
when the event reaches the point where it is dropped or matched.

TAP instructions
----------------

The instruction register is 4 bits and captures 4'b0001. Codes not listed
select BYPASS.

====== ============== ====== ================================== ================================================
IR     instruction    DR     capture                            update
====== ============== ====== ================================== ================================================
0001   IDCODE         32     0x0A5C_0E0F                        none
1000   MBIST_CTRL     2      current register value             [0] = 1 starts a run, [1] = 1 aborts it
1001   MBIST_STATUS   24     [0] done, [1] running,             none
                             [7:2] fail flags, [23:8]
                             ``MBIST_CYCLES``
1010   MBIST_FAILS    102    per-macro fail flags of the last   none
                             run while ``fails valid`` is 1,
                             else 0
1111   BYPASS         1      0                                  none
====== ============== ====== ================================== ================================================

The fail flags are, from bit 2 up: partitions 0 to 3 (any bit of their
``bist_fail``), export buffer 0 and export buffer 1.

``MBIST_FAILS`` has one bit for each macro and shifts out least significant
bit first. Release 1.0 has no such register, and its code 1010 selects BYPASS.

=========== ================================================ ==============================================
bits        macro                                            instance under ``u_partp`` or the top
=========== ================================================ ==============================================
25p         flow table of partition p                        ``u_front.u_flow_table``
25p + 1 + t table SRAM t of partition p, t = 0 to 7          ``g_lane[t % 2].u_lane.u_octable.g_sram[t / 2].u_sram``
25p + 9 + b bank b of partition p, b = 0 to 15               ``g_bank[b].u_bank.u_sram``
100         export buffer 0                                  ``u_packer.g_buffer[0].u_sram``
101         export buffer 1                                  ``u_packer.g_buffer[1].u_sram``
=========== ================================================ ==============================================

At the end of a run the OR of bits 25p to 25p + 24 equals status flag
[2 + p], and bits 100 and 101 equal status flags [6] and [7]. The register is
loaded at the read-out's last write, before ``done`` rises, so a scan that shows
``done`` = 1 in ``MBIST_STATUS`` is followed by a valid ``MBIST_FAILS``
capture. What a capture returns at each point of a run is given in *Patna-LHE
specification*, section *Per-macro fail register*. The status reaches
``tck`` through per-bit synchronizers, so it is read after ``done`` = 1, when
it no longer changes. IDCODE is the register selected after Test-Logic-Reset.
The instruction register and ``MBIST_CTRL`` are updated on the falling edge
of ``tck``.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

Flow-table write against lookup
  ``cfg_ack`` of an FT_WRITE comes after the write has taken its lookup slot.
  A command accepted after the edge at which ``cfg_ack`` is sampled sees the new
  way, and a completion accepted after it sees the new screen entry. Events
  accepted before the request see the old contents. For events accepted in
  between the order is free. At the top, an event accepted after the B
  response of the write sees it. Entries already in the outstanding table are
  not changed by a flow-table write.

Sweep against update on one word
  Let s be the edge at which the sweep port's request register samples
  ``swp_valid``. The beat counts and clears exactly the updates whose
  increment is in the bank's write-data flop at edge s + 2 or earlier. The
  bank takes no increment at s + 1, and a later update is counted by the next
  sweep. Every update is counted exactly once.

Command against completion on one table index
  Events of one index are executed in the order taken. Of two events on
  different streams, the older (the command on a tie) is executed first if it
  was accepted at the same edge as the other or earlier. An older event
  accepted after a younger event of the other stream may follow it. Two completions,
  or two commands, keep their stream order.

Configuration access against sleep
  A waiting or running configuration request is a wake cause. The top wakes
  the partition, sends the request when ``pwr_sleep`` and ``pwr_idle`` are both 0,
  and counts ``IDLE_TIME`` again from ``cfg_ack``. An access is never refused
  because of sleep.

AXI4-Lite write against read of one register
  Transactions are done one at a time in the order the slave takes them. When
  a read and a write arrive at the same edge, the read is taken first and
  returns the old value. A read of a clear-on-read counter and an increment in
  the same cycle lose nothing.

Sweep against packer on the buffers
  In a cycle in which a sweep write and a packer read use one buffer, the write
  goes first and the read waits a cycle. A sweep never overwrites words that
  the packer has not read, because it waits for the packer to finish the
  previous partition.

MBIST against traffic
  From the fifth edge after ``bist_active`` rises until the walk after it has
  ended, the event ready outputs are low. Events accepted at the first four
  edges are lost, as are the others inside the partition at the start, and
  the counters of the current interval are lost with the bank contents. A
  sweep due in that time waits until the walk has ended. A sweep or export
  already running goes on to its end with ``exp_tlast`` as usual, but what it
  reads after the start carries no meaning, and software discards that
  interval. The packer counts a partition's records as the sweep writes them,
  and the march can change the words before they are read back. The block then
  still carries ``exp_tlast`` on exactly one beat, its last: the beat that
  reaches the count, or, where fewer records are read back, the last word's
  beat, which can hold four empty slots.

MBIST against configuration
  From the rise of ``bist_active`` until the walk has ended, partition
  accesses end with SLVERR and change nothing. ``SEED``, the staged key and
  the counters keep their values. The flow table and the screen are empty after
  the walk, so every completion counts in ``CPL_MISS`` until the keys are loaded
  again. The top's own registers are accessed as usual, and an MBIST start
  through the TAP is taken whatever the AXI4-Lite side is doing.

MBIST read-out against start, abort, resets and reads
  The read-out belongs to the run, with ``running`` 1 and ``done`` 0 until its
  last write. A start in the drain or the read-out is ignored, and an abort
  there has no effect. An abort in the lead or the march stops the operations
  at once and is followed by the drain and the read-out, so the per-macro
  flags and the status flags agree. The core reset ends a run in any cycle,
  read-out included, and clears ``fails valid``, so ``MBIST_FAILS`` reads 0 until
  the next read-out ends. ``trst_n`` does not change what ``MBIST_FAILS``
  captures: it resets the TAP to IDCODE, and the next capture of ``MBIST_FAILS``
  comes at least 12 TCK cycles later, when its synchronizer has settled. A
  capture while ``fails valid`` changes loads all the flags of the last read-out
  or 0, never a mix.
  A run ends at the edge after the read-out's last write: ``running`` falls
  there, and ``done`` rises unless the run was aborted. After an abort,
  ``running`` = 0 in ``MBIST_STATUS`` shows that ``MBIST_FAILS`` is valid, as
  ``done`` = 1 does after a complete run.

Reset against transfers
  A port never accepts a transfer while the logic behind it is in reset. The
  timing of each reset is in *Patna-LHE specification*, section *Resets*.
