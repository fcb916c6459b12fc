diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -85,6 +85,10 @@
 ``mbist_fails``  ``MBIST_FAILS`` before, during and after runs, after ``trst_n``
                  and ``rst_core_n``, aborts in the drain window of the first
                  failing read, and starts and aborts in the read-out window
+``mbist_export`` MBIST started during a sweep at ``SLOT`` 4,096, in partition 0's
+                 bank reads and 0 and 2,800 cycles after partition 1's header;
+                 the export's framing only, then a normal sweep (run by make,
+                 not by the sign-off command, which takes twelve runs at most)
 ================ ===================================================================
 
 Checks
@@ -261,6 +265,22 @@
 ``MBIST_FAILS`` read 0. The unit testbench ``tests/unit/mbist_tb.sv`` takes a
 start and an abort in every cycle from s + 5133 to s + 5166.
 
+``mbist_export``: each case loads keys, sends 2,500 cycles of traffic on all
+links, lets it drain and writes ``CTRL.sweep_now``. MBIST is started 2,900
+cycles after the sweep_now edge, or, from a scan of ``MBIST_CTRL`` held in
+Pause-DR, 0 and 2,800 cycles after partition 1's header (the release through
+Exit2-DR adds about 112 cycles). After the run and its walk the waiting sweeps
+finish, and the bench takes every beat up to 600 cycles after the sweep and
+the packer are idle. Each block must end with ``exp_tlast``, the beat after it
+must be the header of the next partition in order 0 to 3, with bits above
+[97] zero, the interval number of the tick and a start count no earlier than
+its slot, every non-zero slot of a record beat must carry the record marker
+and the block's partition, and no beat may follow partition 3's last one.
+Record counts are compared only for partition 0 in the cases that start after
+its block has ended. MBIST must end with no fail flag. The run ends with a
+sweep of fresh traffic that must match the model record for record, and with
+the counters.
+
 Macro models
 ~~~~~~~~~~~~
 
diff -ruN a/tb/lhe_tb.sv b/tb/lhe_tb.sv
--- a/tb/lhe_tb.sv
+++ b/tb/lhe_tb.sv
@@ -2796,6 +2796,216 @@
     check_fails(status, '0, "after rst_core_n");
   endtask
 
+  // MBIST AGAINST A RUNNING EXPORT
+  // A sweep already running when MBIST starts goes on to its end, but what it reads after the start carries
+  // no meaning. Only the framing is checked then: every block ends with exp_tlast, the beat after it is the
+  // next partition's header, and nothing follows partition 3's last beat.
+  localparam int EXPORT_SLOT = 4096;
+  localparam int EXPORT_TRAFFIC = 2500;
+  localparam int EXPORT_FLOWS = 8;
+  localparam int EXPORT_QUIET = 600;     // cycles after the packer goes idle in which no beat may come
+
+  typedef struct {
+    string name;
+    int    after_header;    // partition whose header the delay counts from, or -1 for the sweep_now edge
+    int    delay;
+  } export_case_t;
+
+  // Checks the beats of one sweep sequence. Partition 0's records are compared only when its block ended
+  // before the start.
+  task automatic check_export_framing(string name, longint tick, logic [31:0] interval, bit compare_first,
+                                      logic [63:0] expected_first[$]);
+    int          part;
+    bit          in_block;
+    int          beats;
+    logic [63:0] records[$];
+    string       summary;
+    packet_t     header;
+    bit          stopped;
+    part = 0;
+    in_block = 1'b0;
+    beats = 0;
+    summary = "";
+    stopped = 1'b0;
+    foreach (sb.raw[n]) begin
+      beat_t value;
+      value = sb.raw[n];
+
+      // Header
+      if (!in_block) begin
+        if (part > 3) begin
+          bench_error($sformatf("%s: beat %0d at edge %0d follows partition 3's exp_tlast", name, n,
+                                value.cycle));
+          stopped = 1'b1;
+          break;
+        end
+        header.partition = int'(value.data[97:96]);
+        header.interval = value.data[95:64];
+        header.start = value.data[63:0];
+        header.header_cycle = value.cycle;
+        if (value.data[255:98] != '0 || header.partition != part) begin
+          bench_error({$sformatf("%s: beat %0d at edge %0d, after exp_tlast, ", name, n, value.cycle),
+                       $sformatf("is no header of partition %0d: %h", part, value.data)});
+          stopped = 1'b1;
+          break;
+        end
+        check(header.interval == interval,
+              $sformatf("%s: partition %0d header interval %0d, expected %0d", name, part, header.interval,
+                        interval));
+        check(start_edge(header) >= tick + longint'(part) * EXPORT_SLOT && start_edge(header) < value.cycle,
+              $sformatf("%s: partition %0d header count gives start edge %0d, due %0d, header at %0d", name,
+                        part, start_edge(header), tick + longint'(part) * EXPORT_SLOT, value.cycle));
+        records.delete();
+        beats = 1;
+        in_block = 1'b1;
+
+      // Records
+      end else begin
+        beats++;
+        for (int slot = 0; slot < 4; slot++) begin
+          logic [63:0] record;
+          record = value.data[64 * slot +: 64];
+          if (record != '0) begin
+            if (!record[63] || record[62:46] != '0 || int'(record[45:44]) != part) begin
+              bench_error({$sformatf("%s: partition %0d block, beat %0d at edge %0d: ", name, part, beats,
+                                     value.cycle),
+                           $sformatf("slot %0d holds no record (0x%016h), so exp_tlast is missing before it",
+                                     slot, record)});
+              stopped = 1'b1;
+              break;
+            end
+            records.push_back(record);
+          end
+        end
+        if (stopped) begin
+          break;
+        end
+      end
+
+      // Block end
+      if (value.last) begin
+        if (part == 0 && compare_first) begin
+          sb.compare_sweep_with(0, records, expected_first);
+        end
+        summary = {summary, $sformatf(" p%0d %0d beats", part, beats)};
+        in_block = 1'b0;
+        part++;
+      end
+    end
+    if (!stopped && in_block) begin
+      bench_error($sformatf("%s: partition %0d block has no exp_tlast after %0d beats", name, part, beats));
+    end
+    check(stopped || part == 4, $sformatf("%s: %0d blocks of 4 ended with exp_tlast", name, part));
+    $display("%s:%s", name, summary);
+  endtask
+
+  task automatic run_export_case(export_case_t test_case);
+    logic [31:0] intervals;
+    logic [31:0] status;
+    logic [23:0] mbist_status;
+    logic [63:0] expected_first[$];
+    longint      tick;
+    longint      header_cycle;
+    int          waited;
+    int          quiet;
+
+    offer_all(EXPORT_TRAFFIC, default_profile());
+    drain();
+    u_axil.read_ok(REG_INTERVALS, intervals);
+    sb.model[0].sweep(expected_first);
+    sb.clear_raw();
+    sb.framing = 1'b1;
+
+    // Start of MBIST, placed after the sweep_now edge or parked in Pause-DR until a header
+    u_tap.load_ir(IR_MBIST_CTRL);
+    if (test_case.after_header >= 0) begin
+      u_tap.park_mbist_ctrl(2'b01);
+    end
+    u_axil.write_ok(REG_CTRL, ctrl_value | 32'h2);
+    tick = u_axil.write_edge + T_SWEEP;
+    header_cycle = -1;
+    if (test_case.after_header >= 0) begin
+      waited = 0;
+      while (header_cycle < 0 && waited < 4 * sweep_limit()) begin
+        @(posedge core_clk);
+        waited++;
+        foreach (sb.raw_headers[n]) begin
+          if (sb.raw_headers[n] == test_case.after_header && header_cycle < 0) begin
+            header_cycle = sb.raw_header_cycles[n];
+          end
+        end
+      end
+      check(header_cycle >= 0, $sformatf("%s: no header of partition %0d", test_case.name,
+                                         test_case.after_header));
+      while (longint'(cycle) < header_cycle + test_case.delay) begin
+        @(posedge core_clk);
+      end
+      u_tap.release_parked();
+    end else begin
+      u_tap.update_mbist_ctrl_at(2'b01, mid_cycle(int'(tick + test_case.delay - longint'(cycle))));
+    end
+    $display("%s: Update-DR at sweep edge + %0d%s, %0d blocks begun", test_case.name,
+             u_tap.update_cycle - tick,
+             header_cycle >= 0 ? $sformatf(", header + %0d", u_tap.update_cycle - header_cycle) : "",
+             sb.raw_headers.size());
+
+    wait_mbist_done(mbist_status);
+    check(mbist_status[7:2] == '0, $sformatf("%s: MBIST fail flags 0b%06b", test_case.name,
+                                             mbist_status[7:2]));
+    after_walk();
+
+    // The sweeps that waited for the walk run now. The wait ends at partition 3's exp_tlast, or once the
+    // sweep and the packer have both been idle for two reads in a row.
+    waited = 0;
+    quiet = 0;
+    while (waited < sweep_limit() && quiet < 2 && sb.raw_lasts < 4) begin
+      wait_cycles(200);
+      waited += 200;
+      u_axil.read_ok(REG_STATUS, status);
+      quiet = status[9:8] == 2'b00 ? quiet + 1 : 0;
+    end
+    do begin
+      u_axil.read_ok(REG_STATUS, status);
+      waited += 20;
+    end while (status[9:8] != 2'b00 && waited < 2 * sweep_limit());
+    check(status[9:8] == 2'b00, $sformatf("%s: STATUS 0x%08h, sweep or packer still busy", test_case.name,
+                                          status));
+    wait_cycles(EXPORT_QUIET);
+    sb.framing = 1'b0;
+    check_export_framing(test_case.name, tick, intervals + 32'd1, test_case.after_header >= 1,
+                         expected_first);
+    u_axil.read_expect(REG_INTERVALS, intervals + 32'd1);
+
+    for (int p = 0; p < 4; p++) begin
+      install_similar_flows(p, EXPORT_FLOWS);
+    end
+  endtask
+
+  // Start points: partition 0's bank reads, the tail of partition 1's records, and partition 2's sweep.
+  // A parked scan reaches Update-DR about 112 cycles after its release.
+  task automatic test_mbist_export();
+    export_case_t cases[$];
+    bring_up(EXPORT_FLOWS, 4'h0, EXPORT_SLOT);
+    u_tap.reset_by_tms();
+    cases.push_back('{"start 2900 cycles into partition 0's sweep", -1, 2900});
+    cases.push_back('{"start right after partition 1's header", 1, 0});
+    cases.push_back('{"start 2800 cycles after partition 1's header", 1, 2800});
+    foreach (cases[n]) begin
+      run_export_case(cases[n]);
+    end
+
+    // A normal sweep on fresh traffic must match the model again
+    offer_all(EXPORT_TRAFFIC, default_profile());
+    drain();
+    check_all_counters();
+    sweep();
+    for (int p = 0; p < 4; p++) begin
+      check(sb.last_packet(p).records.size() > 0,
+            $sformatf("partition %0d exported no records after the MBIST cases", p));
+    end
+    check_all_counters();
+  endtask
+
   // RESETS
   task automatic test_resets();
     logic [31:0] value;
@@ -2967,6 +3177,7 @@
       "counts":      test_counts();
       "mbist_heal":  test_mbist_heal();
       "mbist_fails": test_mbist_fails();
+      "mbist_export": test_mbist_export();
       default:       bench_error($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/lhe_tb_score_pkg.sv b/tb/lhe_tb_score_pkg.sv
--- a/tb/lhe_tb_score_pkg.sv
+++ b/tb/lhe_tb_score_pkg.sv
@@ -24,6 +24,13 @@
     int          packet_count;
     bit          trace;        // +trace_export prints every packet
 
+    // Beats kept undecoded while framing is set, for a test that checks the framing itself
+    bit          framing;
+    beat_t       raw[$];
+    int          raw_lasts;
+    int          raw_headers[$];   // partition field of each beat that opens a block
+    longint      raw_header_cycles[$];
+
     // Counts taken from sweeps that overlap traffic, compared on settle()
     bit          accumulate[4];
     logic [31:0] received[4][HISTOGRAMS][BINS];
@@ -37,6 +44,8 @@
       in_packet = 1'b0;
       packet_count = 0;
       trace = $test$plusargs("trace_export");
+      framing = 1'b0;
+      clear_raw();
     endfunction
 
     function void clear_received();
@@ -45,6 +54,13 @@
       end
     endfunction
 
+    function void clear_raw();
+      raw.delete();
+      raw_lasts = 0;
+      raw_headers.delete();
+      raw_header_cycles.delete();
+    endfunction
+
     // Reset of the whole engine: models, decode state and counts
     function void reset_all();
       for (int p = 0; p < 4; p++) begin
@@ -68,6 +84,15 @@
     // EXPORT STREAM
     function void beat(beat_t value);
       logic [63:0] record;
+      if (framing) begin
+        if (raw.size() == 0 || raw[$].last) begin
+          raw_headers.push_back(int'(value.data[97:96]));
+          raw_header_cycles.push_back(value.cycle);
+        end
+        raw.push_back(value);
+        raw_lasts += int'(value.last);
+        return;
+      end
       if (!in_packet) begin
         current.records.delete();
         current.partition = int'(value.data[97:96]);
@@ -142,8 +167,13 @@
 
     function void compare_sweep(int p, logic [63:0] records[$]);
       logic [63:0] expected[$];
-      int shown;
       model[p].sweep(expected);
+      compare_sweep_with(p, records, expected);
+    endfunction
+
+    // Against records taken from the model earlier
+    function void compare_sweep_with(int p, logic [63:0] records[$], logic [63:0] expected[$]);
+      int shown;
       shown = 0;
       if (expected.size() != records.size()) begin
         bench_error($sformatf("partition %0d sweep: %0d records, model has %0d", p, records.size(),
diff -ruN a/tb/lhe_tb_tap.sv b/tb/lhe_tb_tap.sv
--- a/tb/lhe_tb_tap.sv
+++ b/tb/lhe_tb_tap.sv
@@ -215,6 +215,26 @@
     end
   endtask
 
+  // MBIST_CTRL shifted and held in Pause-DR with TCK stopped, IR already at MBIST_CTRL
+  task automatic park_mbist_ctrl(input logic [1:0] value);
+    logic bit_out;
+    step(1'b1);
+    step(1'b0);
+    step(1'b0);
+    clock(1'b0, value[0], bit_out);
+    clock(1'b1, value[1], bit_out);
+    step(1'b0);
+  endtask
+
+  // From Pause-DR through Exit2-DR to Update-DR, two TCK cycles, then Run-Test/Idle
+  task automatic release_parked();
+    step(1'b1);
+    step(1'b1);
+    update_cycle = longint'(cycle);
+    update_time = $realtime;
+    step(1'b0);
+  endtask
+
   // MBIST_CTRL scan whose Update-DR falls at update_at, with IR already at MBIST_CTRL
   task automatic update_mbist_ctrl_at(input logic [1:0] value, input realtime update_at);
     logic [63:0] captured;
diff -ruN a/tests/unit/partition_idle_tb.sv b/tests/unit/partition_idle_tb.sv
--- a/tests/unit/partition_idle_tb.sv
+++ b/tests/unit/partition_idle_tb.sv
@@ -0,0 +1,224 @@
+`timescale 1ns / 1ps
+module partition_idle_tb;
+  import lhe_pkg::*;
+
+  parameter int LANES = 2;
+
+  localparam int WALK = 256;            // walk length, counted from the edge that starts it
+  localparam int RESET_CYCLES = 20;
+  localparam int BIST_CYCLES = 12;
+  localparam int RISE_LIMIT = 24;       // edges after the walk for pwr_idle to rise with sleep held
+  localparam int HOLD_CYCLES = 16;
+  localparam int FALL_LIMIT = 4;        // edges after pwr_sleep is sampled low for pwr_idle to fall
+  localparam realtime DRIVE_DELAY = 0.05;
+
+  logic core_clk = 1'b0;
+
+  always #0.357 core_clk = ~core_clk;
+
+  // DUT PORTS
+  logic            rst_n = 1'b0;
+  logic            ev_cmd_valid = 1'b0;
+  logic            ev_cmd_ready;
+  logic [EV_W-1:0] ev_cmd_data = '0;
+  logic            ev_cpl_valid = 1'b0;
+  logic            ev_cpl_ready;
+  logic [EV_W-1:0] ev_cpl_data = '0;
+  logic            swp_valid = 1'b0;
+  logic [1:0]      swp_group = '0;
+  logic [6:0]      swp_word = '0;
+  logic            swp_rvalid;
+  logic [255:0]    swp_rdata;
+  logic            cfg_valid = 1'b0;
+  logic            cfg_write = 1'b0;
+  logic [7:0]      cfg_addr = '0;
+  logic [31:0]     cfg_wdata = '0;
+  logic            cfg_ack;
+  logic            cfg_err;
+  logic [31:0]     cfg_rdata;
+  logic            bist_active = 1'b0;
+  logic            bist_valid = 1'b0;
+  logic            bist_write = 1'b0;
+  logic [7:0]      bist_addr = '0;
+  logic            bist_invert = 1'b0;
+  logic            bist_checker = 1'b0;
+  logic [2:0]      bist_fail;
+  logic            pwr_sleep = 1'b0;
+  logic            pwr_idle;
+  logic            test_mode = 1'b0;
+  logic            scan_en = 1'b0;
+  logic [11:0]     scan_in = '0;
+  logic [11:0]     scan_out;
+
+  lhe_partition #(
+    .LANES(LANES)
+  ) dut (
+    .core_clk, .rst_n,
+    .ev_cmd_valid, .ev_cmd_ready, .ev_cmd_data,
+    .ev_cpl_valid, .ev_cpl_ready, .ev_cpl_data,
+    .swp_valid, .swp_group, .swp_word, .swp_rvalid, .swp_rdata,
+    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_err, .cfg_rdata,
+    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker, .bist_fail,
+    .pwr_sleep, .pwr_idle,
+    .test_mode, .scan_en, .scan_in, .scan_out
+  );
+
+  // EDGES
+  // tick() returns just after an edge with the outputs as that edge sampled them, then moves past the
+  // drive delay, so inputs set on return are sampled by the next edge.
+  longint edge_number = 0;
+  logic   idle_seen;
+  logic   ready_seen;
+
+  task automatic tick();
+    @(posedge core_clk);
+    edge_number++;
+    idle_seen = pwr_idle;
+    ready_seen = ev_cmd_ready | ev_cpl_ready;
+    #(DRIVE_DELAY);
+  endtask
+
+  task automatic ticks(int count);
+    repeat (count) tick();
+  endtask
+
+  // RESULTS
+  int    cases = 0;
+  int    failed_cases = 0;
+  int    checks = 0;
+  int    errors = 0;
+  int    earliest_rise = 1 << 30;
+  int    latest_rise = -1;
+  string first_error = "";
+
+  function automatic void fail(string message);
+    errors++;
+    if (first_error == "") begin
+      first_error = message;
+    end
+    if (errors <= 12) begin
+      $display("ERROR %s", message);
+    end
+  endfunction
+
+  // ONE CASE
+  // The walk starts at the first edge that samples rst_n high, or bist_active low. pwr_sleep is first
+  // sampled high at walk edge offset and then held, so pwr_idle must stay 0 to the walk's end, rise
+  // within RISE_LIMIT edges after it, and fall once pwr_sleep falls.
+  task automatic run_case(bit after_bist, int offset);
+    longint start;
+    longint rise;
+    int     case_errors;
+    bit     reported;
+    string  name;
+
+    name = $sformatf("LANES %0d, %s, sleep from walk edge %0d", LANES,
+                     after_bist ? "after bist_active" : "after rst_n", offset);
+    case_errors = errors;
+    cases++;
+
+    if (after_bist) begin
+      bist_active = 1'b1;
+      ticks(BIST_CYCLES);
+      bist_active = 1'b0;
+    end else begin
+      rst_n = 1'b0;
+      ticks(RESET_CYCLES);
+      rst_n = 1'b1;
+    end
+    start = edge_number + 1;
+
+    // Walk
+    rise = -1;
+    reported = 1'b0;
+    while (edge_number < start + WALK) begin
+      if (edge_number + 1 == start + offset) begin
+        pwr_sleep = 1'b1;
+      end
+      tick();
+      if (edge_number >= start && !reported) begin
+        checks++;
+        if (idle_seen !== 1'b0) begin
+          fail($sformatf("%s: pwr_idle %b at walk edge %0d", name, idle_seen, edge_number - start));
+          reported = 1'b1;
+        end else if (ready_seen !== 1'b0) begin
+          fail($sformatf("%s: a ready output high at walk edge %0d", name, edge_number - start));
+          reported = 1'b1;
+        end
+      end
+    end
+
+    // Handshake after the walk
+    while (rise < 0 && edge_number < start + WALK + RISE_LIMIT) begin
+      tick();
+      if (idle_seen === 1'b1) begin
+        rise = edge_number;
+      end
+    end
+    checks++;
+    if (rise < 0) begin
+      fail($sformatf("%s: pwr_idle still 0 at walk edge %0d", name, WALK + RISE_LIMIT));
+    end else begin
+      if (int'(rise - start) < earliest_rise) begin
+        earliest_rise = int'(rise - start);
+      end
+      if (int'(rise - start) > latest_rise) begin
+        latest_rise = int'(rise - start);
+      end
+      repeat (HOLD_CYCLES) begin
+        tick();
+        checks++;
+        if (idle_seen !== 1'b1) begin
+          fail($sformatf("%s: pwr_idle %b at edge %0d with pwr_sleep held", name, idle_seen,
+                         edge_number - start));
+          break;
+        end
+      end
+    end
+
+    pwr_sleep = 1'b0;
+    ticks(FALL_LIMIT);
+    checks++;
+    if (idle_seen !== 1'b0) begin
+      fail($sformatf("%s: pwr_idle %b %0d edges after pwr_sleep fell", name, idle_seen,
+                     FALL_LIMIT));
+    end
+    ticks(4);
+
+    if (errors != case_errors) begin
+      failed_cases++;
+    end
+  endtask
+
+  // SEQUENCE
+  initial begin
+    ticks(4);
+    for (int offset = 0; offset < WALK; offset++) begin
+      run_case(1'b0, offset);
+    end
+
+    // The MBIST cases follow one another with no reset, each after the previous walk.
+    for (int offset = 0; offset < WALK; offset++) begin
+      run_case(1'b1, offset);
+    end
+
+    $display("partition_idle_tb LANES %0d: pwr_idle rose %0d to %0d edges after the walk started",
+             LANES, earliest_rise, latest_rise);
+    if (errors == 0) begin
+      $display("PASS LANES %0d: %0d cases, %0d checks", LANES, cases, checks);
+    end else begin
+      $display("FAIL LANES %0d: %0d of %0d cases failed, %0d errors in %0d checks; first: %s", LANES,
+               failed_cases, cases, errors, checks, first_error);
+      $fatal(1, "partition_idle_tb failed");
+    end
+    $finish;
+  end
+
+  // Watchdog at 600,000 edges, well above the 512 cases
+  initial begin
+    #(600000 * 0.714);
+    $display("FAIL LANES %0d: watchdog after %0d cases", LANES, cases);
+    $fatal(1, "partition_idle_tb watchdog");
+  end
+
+endmodule
