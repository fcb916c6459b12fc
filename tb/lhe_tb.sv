module lhe_tb;

  import lhe_pkg::*;
  import lhe_ref_pkg::*;
  import lhe_tb_pkg::*;
  import lhe_tb_score_pkg::*;

  // SETTINGS
  localparam int CORE_RESET_CYCLES = 16;      // rst_core_n minimum, core_clk cycles
  localparam int AXIL_RESET_CYCLES = 4;       // rst_axil_n minimum, axil_clk cycles
  localparam realtime TRST_NS = 20.0;         // trst_n minimum
  localparam int T_RESET = 9;                 // R to the edge whose cycle count is 0
  localparam int T_SWEEP = 10;                // sweep_now write edge to partition 0's beat 0
  localparam int HEADER_LEAD = 5;             // header count is that of edge S - 5
  localparam int WALK_END = 266;              // R to the last edge of the walk, which starts at R + 10
  localparam int DRAIN_CYCLES = 200;
  localparam int SWEEP_CYCLES = 4096;
  localparam int SLOT_NORMAL = 5200;
  localparam int WATCHDOG_CYCLES = 1_500_000;

  // CLOCKS
  real         period_ns;
  logic        core_clk;
  logic [63:0] cycle;
  realtime     core_edge_time;
  realtime     core_period;

  initial begin
    core_clk = 1'b0;
    cycle = '0;
    core_edge_time = 0;
    core_period = 0;
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 64'd1;
    core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // PORTS
  logic         rst_core_n;
  logic         rst_axil_n;

  logic         ev_cmd_valid [4];
  logic         ev_cmd_ready [4];
  logic [191:0] ev_cmd_data  [4];
  logic         ev_cpl_valid [4];
  logic         ev_cpl_ready [4];
  logic [191:0] ev_cpl_data  [4];

  logic         exp_tvalid;
  logic         exp_tready;
  logic [255:0] exp_tdata;
  logic         exp_tlast;

  logic         axil_clk_out;
  logic         axil_rst_n_out;
  logic [15:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [15:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;

  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         test_mode;
  logic         scan_en;
  logic [51:0]  scan_in;
  logic [51:0]  scan_out;

  // DESIGN
  lhe_top dut (
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .rst_axil_n    (rst_axil_n),
    .ev0_cmd_valid (ev_cmd_valid[0]),
    .ev0_cmd_ready (ev_cmd_ready[0]),
    .ev0_cmd_data  (ev_cmd_data[0]),
    .ev0_cpl_valid (ev_cpl_valid[0]),
    .ev0_cpl_ready (ev_cpl_ready[0]),
    .ev0_cpl_data  (ev_cpl_data[0]),
    .ev1_cmd_valid (ev_cmd_valid[1]),
    .ev1_cmd_ready (ev_cmd_ready[1]),
    .ev1_cmd_data  (ev_cmd_data[1]),
    .ev1_cpl_valid (ev_cpl_valid[1]),
    .ev1_cpl_ready (ev_cpl_ready[1]),
    .ev1_cpl_data  (ev_cpl_data[1]),
    .ev2_cmd_valid (ev_cmd_valid[2]),
    .ev2_cmd_ready (ev_cmd_ready[2]),
    .ev2_cmd_data  (ev_cmd_data[2]),
    .ev2_cpl_valid (ev_cpl_valid[2]),
    .ev2_cpl_ready (ev_cpl_ready[2]),
    .ev2_cpl_data  (ev_cpl_data[2]),
    .ev3_cmd_valid (ev_cmd_valid[3]),
    .ev3_cmd_ready (ev_cmd_ready[3]),
    .ev3_cmd_data  (ev_cmd_data[3]),
    .ev3_cpl_valid (ev_cpl_valid[3]),
    .ev3_cpl_ready (ev_cpl_ready[3]),
    .ev3_cpl_data  (ev_cpl_data[3]),
    .exp_tvalid    (exp_tvalid),
    .exp_tready    (exp_tready),
    .exp_tdata     (exp_tdata),
    .exp_tlast     (exp_tlast),
    .axil_clk_out  (axil_clk_out),
    .axil_rst_n_out(axil_rst_n_out),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH COMPONENTS
  lhe_tb_events u_events (
    .clk      (core_clk),
    .cycle    (cycle),
    .cmd_valid(ev_cmd_valid),
    .cmd_ready(ev_cmd_ready),
    .cmd_data (ev_cmd_data),
    .cpl_valid(ev_cpl_valid),
    .cpl_ready(ev_cpl_ready),
    .cpl_data (ev_cpl_data)
  );

  lhe_tb_axil u_axil (
    .aclk   (axil_clk_out),
    .cycle  (cycle),
    .aresetn(axil_rst_n_out),
    .awaddr (axil_awaddr),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .wdata  (axil_wdata),
    .wstrb  (axil_wstrb),
    .wvalid (axil_wvalid),
    .wready (axil_wready),
    .bresp  (axil_bresp),
    .bvalid (axil_bvalid),
    .bready (axil_bready),
    .araddr (axil_araddr),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .rdata  (axil_rdata),
    .rresp  (axil_rresp),
    .rvalid (axil_rvalid),
    .rready (axil_rready)
  );

  logic core_settled_n;   // low once rst_core_n has had time to act

  lhe_tb_sink u_sink (
    .clk   (core_clk),
    .rst_n (core_settled_n),
    .cycle (cycle),
    .tvalid(exp_tvalid),
    .tready(exp_tready),
    .tdata (exp_tdata),
    .tlast (exp_tlast)
  );

  lhe_tb_tap u_tap (
    .cycle (cycle),
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .trst_n(trst_n),
    .tdo   (tdo)
  );

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // SCOREBOARD
  lhe_tb_scoreboard sb;

  initial begin
    sb = new();
  end

  always @(posedge core_clk) begin
    if (sb != null) begin
      for (int l = 0; l < 4; l++) begin
        while (u_events.accepted[l].size() > 0) begin
          accept_t entry;
          entry = u_events.accepted[l].pop_front();
          sb.accept(l, entry);
        end
      end
      while (u_sink.beats.size() > 0) begin
        sb.beat(u_sink.beats.pop_front());
      end
    end
  end

  // RESET CHECKS
  // Edges are those of the bench's cycle count: A is the first edge that
  // samples rst_core_n low and R the first that samples it high again.
  longint  core_assert_edge;
  longint  core_release_edge;
  realtime core_release_time;
  bit      core_low;
  bit      core_seen;               // a core reset has been applied
  int      axil_low_rises;          // axil_clk_out rises with axil_rst_n_out low in rst_core_n
  bit      core_warm;               // the reset came after a release, not at power-up
  bit      axil_free_at_release;    // rst_axil_n high at edge R

  initial begin
    core_assert_edge = -1;
    core_release_edge = -1;
    core_release_time = 0;
    core_low = 1'b0;
    core_seen = 1'b0;
    axil_low_rises = 0;
    core_warm = 1'b0;
    axil_free_at_release = 1'b0;
    core_settled_n = 1'b1;
  end

  always @(posedge core_clk) begin
    longint age;
    longint since;
    if (rst_core_n === 1'b0 && !core_low) begin
      core_assert_edge <= longint'(cycle);
      core_warm <= core_release_edge >= 0;
    end
    if (rst_core_n === 1'b1 && core_low) begin
      core_release_edge <= longint'(cycle);
      core_release_time <= $realtime;
      axil_free_at_release <= rst_axil_n === 1'b1;
      if (core_release_edge >= 0 && longint'(cycle) - core_assert_edge >= CORE_RESET_CYCLES) begin
        check(axil_low_rises >= 1,
              "no axil_clk_out edge with axil_rst_n_out low before the divider stopped");
      end
    end
    core_low <= rst_core_n === 1'b0;
    if (rst_core_n === 1'b0) begin
      core_seen <= 1'b1;
    end
    core_settled_n <= !(core_low && longint'(cycle) - core_assert_edge >= 6);

    if (core_low && rst_core_n === 1'b0) begin
      age = longint'(cycle) - core_assert_edge;
      if (age >= 6) begin
        check(exp_tvalid !== 1'b1, "exp_tvalid high 6 cycles into rst_core_n");
      end
      if (age >= 10) begin
        for (int l = 0; l < 4; l++) begin
          check(ev_cmd_ready[l] !== 1'b1 && ev_cpl_ready[l] !== 1'b1,
                $sformatf("link %0d ready high 10 cycles into rst_core_n", l));
        end
      end
      if (age >= 12 && core_release_edge >= 0) begin
        check(axil_rst_n_out !== 1'b1, "axil_rst_n_out high 12 cycles into rst_core_n");
      end
    end else if (!core_low && core_release_edge >= 0 && rst_core_n === 1'b1) begin
      since = longint'(cycle) - core_release_edge;
      if (since <= WALK_END) begin
        for (int l = 0; l < 4; l++) begin
          check(ev_cmd_ready[l] !== 1'b1 && ev_cpl_ready[l] !== 1'b1,
                $sformatf("link %0d ready high at edge R + %0d, inside the walk", l, since));
        end
      end
      if (since <= 16 && core_warm) begin
        check(axil_rst_n_out !== 1'b1, $sformatf("axil_rst_n_out high at edge R + %0d", since));
      end
      if (since == 17 && axil_free_at_release && rst_axil_n === 1'b1) begin
        check(axil_rst_n_out === 1'b1, "axil_rst_n_out not high at edge R + 17");
      end
    end
  end

  // FORWARDED CLOCK AND AXI4-LITE RESET
  // axil_clk_out rises with core_clk every second cycle. In rst_core_n it
  // stops by edge A + 14 and starts again at R + 4.
  realtime axil_rise_time;
  int      axil_checked;
  longint  axil_edges;
  longint  axil_assert_edge;        // first axil_clk_out edge that samples rst_axil_n low
  longint  axil_release_edge;       // first that samples it high again
  bit      axil_low;
  bit      axil_alone;              // rst_axil_n fell while the core was running

  initial begin
    axil_rise_time = 0;
    axil_checked = 0;
    axil_edges = 0;
    axil_assert_edge = -1;
    axil_release_edge = -1;
    axil_low = 1'b0;
    axil_alone = 1'b0;
  end

  always @(posedge axil_clk_out) begin
    longint edge_number;
    edge_number = longint'(cycle);
    if (core_seen && test_mode === 1'b0) begin
      check(core_clk === 1'b1 && $realtime == core_edge_time,
            $sformatf("axil_clk_out rose at %0t, away from a core_clk edge", $realtime));
      if (core_low && core_release_edge >= 0) begin
        check(edge_number - core_assert_edge <= 14,
              $sformatf("axil_clk_out rose at edge A + %0d of rst_core_n",
                        edge_number - core_assert_edge));
        if (axil_rst_n_out === 1'b0) begin
          axil_low_rises <= axil_low_rises + 1;
        end
      end else if (!core_low) begin
        axil_low_rises <= 0;
      end
      if (!core_low && core_release_edge >= 0) begin
        check(edge_number - core_release_edge >= 4 && (edge_number - core_release_edge) % 2 == 0,
              $sformatf("axil_clk_out rose at edge R + %0d", edge_number - core_release_edge));
        if (axil_rise_time > core_release_time) begin
          check($realtime - axil_rise_time > 2 * core_period - 0.001
                && $realtime - axil_rise_time < 2 * core_period + 0.001,
                $sformatf("axil_clk_out period %0.3f ns, core_clk %0.3f ns",
                          $realtime - axil_rise_time, core_period));
        end
      end
      axil_checked++;
    end
    axil_rise_time = $realtime;

    // rst_axil_n alone, counted in axil_clk edges
    axil_edges <= axil_edges + 1;
    if (rst_axil_n === 1'b0 && !axil_low) begin
      axil_assert_edge <= axil_edges;
      axil_alone <= !core_low && rst_core_n === 1'b1;
      axil_release_edge <= -1;
    end
    if (rst_axil_n === 1'b1 && axil_low) begin
      axil_release_edge <= axil_edges;
    end
    axil_low <= rst_axil_n === 1'b0;
    if (axil_alone && axil_low && axil_edges - axil_assert_edge >= 4) begin
      check(axil_rst_n_out !== 1'b1, "axil_rst_n_out high 4 axil_clk cycles into rst_axil_n");
    end
    if (axil_alone && !axil_low && axil_release_edge >= 0 && rst_core_n === 1'b1
        && axil_edges > axil_release_edge) begin
      if (axil_rst_n_out === 1'b1) begin
        check(axil_edges - axil_release_edge >= 2,
              $sformatf("axil_rst_n_out high at axil_clk edge R' + %0d, with the slave",
                        axil_edges - axil_release_edge));
        axil_alone <= 1'b0;
      end else begin
        check(axil_edges - axil_release_edge <= 17,
              "axil_rst_n_out still low 16 axil_clk cycles after rst_axil_n");
      end
    end
  end

  // TEST STATE
  string       test_name;
  logic [63:0] random_state;
  key_t        flow_keys [4][$];
  key_t        stray_keys[4][$];  // never installed
  logic [31:0] ctrl_value;
  int          slot_value;
  bit          traffic_on[4];
  int          next_index[4];     // directed events take indices in turn
  int          next_word[4][8];   // and words of one SRAM in turn

  // Acceptance cycles of directed events, by link and record without its arrival time
  longint      cmd_accepted_at[4][logic [143:0]];
  longint      cpl_accepted_at[4][logic [143:0]];

  // Events accepted inside a window, for throughput over a sweep
  longint      window_low[4];
  longint      window_high[4];
  longint      window_count[4];

  initial begin
    for (int l = 0; l < 4; l++) begin
      traffic_on[l] = 1'b0;
      next_index[l] = 0;
      for (int s = 0; s < 8; s++) begin
        next_word[l][s] = 0;
      end
      window_low[l] = -1;
      window_high[l] = -1;
      window_count[l] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (ev_cmd_valid[l] && ev_cmd_ready[l] === 1'b1) begin
        cmd_accepted_at[l][ev_cmd_data[l][191:48]] = longint'(cycle);
      end
      if (ev_cpl_valid[l] && ev_cpl_ready[l] === 1'b1) begin
        cpl_accepted_at[l][ev_cpl_data[l][191:48]] = longint'(cycle);
      end
      if (longint'(cycle) >= window_low[l] && longint'(cycle) < window_high[l]) begin
        window_count[l] += longint'(ev_cmd_valid[l] && ev_cmd_ready[l] === 1'b1)
                           + longint'(ev_cpl_valid[l] && ev_cpl_ready[l] === 1'b1);
      end
    end
  end

  function automatic int random_below(int limit);
    return rand_below(random_state, limit);
  endfunction

  // BASIC STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Bench state after a core reset: models, queues and decode start over.
  function automatic void restart_bench();
    sb.reset_all();
    u_events.flush_all();
    u_sink.beats.delete();
    for (int p = 0; p < 4; p++) begin
      flow_keys[p].delete();
      traffic_on[p] = 1'b0;
    end
    ctrl_value = '0;
    slot_value = int'(SLOT_RESET);
  endfunction

  // Each reset is held for its own length from one falling core_clk edge, so
  // rst_core_n is sampled low by exactly core_cycles edges.
  task automatic apply_resets(int core_cycles, int axil_cycles, realtime trst_ns,
                              bit core = 1'b1, bit axil = 1'b1, bit tap = 1'b1);
    @(negedge core_clk);
    fork
      if (core) begin
        rst_core_n = 1'b0;
        repeat (core_cycles) @(posedge core_clk);
        @(negedge core_clk);
        rst_core_n = 1'b1;
        restart_bench();
      end
      if (axil) begin
        rst_axil_n = 1'b0;
        repeat (2 * axil_cycles) @(posedge core_clk);
        @(negedge core_clk);
        rst_axil_n = 1'b1;
      end
      if (tap) begin
        u_tap.pulse_reset(trst_ns);
      end
    join
  endtask

  // Returns at the master's first edge out of reset
  task automatic wait_axil_up();
    int waited;
    waited = 0;
    while ((rst_core_n !== 1'b1 || axil_rst_n_out !== 1'b1) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    check(axil_rst_n_out === 1'b1, "axil_rst_n_out did not rise after the resets");
    while (axil_rst_n_out !== 1'b1) begin
      @(posedge axil_clk_out);
    end
  endtask

  task automatic wait_master_edge();
    @(posedge axil_clk_out);
    while (axil_rst_n_out !== 1'b1) begin
      @(posedge axil_clk_out);
    end
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_axil.read_ok(REG_STATUS, status);
      polls++;
    end while (status[3:0] != 4'h0 && polls < 2000);
    check(status[3:0] == 4'h0, $sformatf("partitions still initializing, STATUS 0x%08h", status));
  endtask

  task automatic write_ctrl(logic [31:0] value);
    ctrl_value = value & 32'h0000_00F1;
    u_axil.write_ok(REG_CTRL, value);
  endtask

  task automatic write_slot(int value);
    slot_value = value < 4096 ? 4096 : value;
    u_axil.write_ok(REG_SLOT, 32'(value));
  endtask

  // PARTITION ACCESS
  task automatic part_write(int p, logic [7:0] word, logic [31:0] data);
    u_axil.write_ok(part_address(p, word), data);
  endtask

  task automatic part_read(int p, logic [7:0] word, output logic [31:0] data);
    u_axil.read_ok(part_address(p, word), data);
  endtask

  task automatic part_expect_error(int p, logic [7:0] word, bit write);
    resp_t resp;
    logic [31:0] data;
    if (write) begin
      u_axil.write(part_address(p, word), 32'h5A5A_5A5A, resp);
    end else begin
      u_axil.read(part_address(p, word), data, resp);
      check(data == '0, $sformatf("partition %0d word 0x%02h: SLVERR read returned 0x%08h", p,
                                  word, data));
    end
    check(resp == RESP_SLVERR, $sformatf("partition %0d word 0x%02h %s: response %0d, expected SLVERR",
                                         p, word, write ? "write" : "read", resp));
  endtask

  // Keys go in as flows 0..n-1 with the seed that the model's search finds
  task automatic install_flows(int p, key_t keys[$]);
    logic [31:0] seed;
    logic [5:0]  sets[$];
    logic        ways[$];
    int          tried;
    key_t        staged;
    tried = find_seed(keys, seed);
    check(tried > 0, $sformatf("partition %0d: no seed places %0d keys", p, keys.size()));
    assign_slots(keys, seed, sets, ways);
    part_write(p, PART_SEED, seed);
    sb.model[p].set_seed(seed);
    staged = '0;
    for (int n = 0; n < keys.size(); n++) begin
      for (int w = 0; w < 4; w++) begin
        logic [31:0] word;
        word = 32'(keys[n] >> (32 * w));
        if (n == 0 || word != 32'(staged >> (32 * w))) begin
          part_write(p, PART_KEY0 + 8'(w), word);
        end
      end
      staged = keys[n];
      part_write(p, PART_FT_WRITE, {18'h0, 1'b1, 6'(n), ways[n], sets[n]});
      sb.model[p].write_flow(sets[n], ways[n], 6'(n), 1'b1, keys[n]);
      flow_keys[p].push_back(keys[n]);
    end
  endtask

  // Keys of one partition share their upper words, which saves staging writes
  task automatic install_similar_flows(int p, int count);
    key_t keys[$];
    key_t base;
    base = random_key(random_state);
    for (int n = 0; n < count; n++) begin
      key_t key;
      key = base;
      key[31:0] = base[31:0] ^ 32'(n * 32'h0101_0103);
      keys.push_back(key);
    end
    install_flows(p, keys);
  endtask

  task automatic make_stray_keys(int count);
    for (int p = 0; p < 4; p++) begin
      stray_keys[p].delete();
      for (int n = 0; n < count; n++) begin
        stray_keys[p].push_back(random_key(random_state));
      end
    end
  endtask

  // Reset at the minimum lengths, registers, and flows in every partition
  task automatic bring_up(int flows, logic [3:0] awake, int slot = SLOT_NORMAL);
    apply_resets(CORE_RESET_CYCLES, AXIL_RESET_CYCLES, TRST_NS);
    wait_axil_up();
    u_axil.read_expect(REG_ID, ID_VALUE);
    wait_init_done();
    write_ctrl({24'h0, awake, 4'h0});
    write_slot(slot);
    make_stray_keys(8);
    if (flows > 0) begin
      for (int p = 0; p < 4; p++) begin
        install_similar_flows(p, flows);
      end
    end
  endtask

  // COUNTERS AND SWEEPS
  task automatic check_counters(int p);
    logic [7:0] words[6];
    string      names[6];
    words = '{PART_CMD_MISS, PART_CPL_MISS, PART_OVERWRITE, PART_ORPHAN, PART_CMD_COUNT,
              PART_CPL_COUNT};
    names = '{"CMD_MISS", "CPL_MISS", "OVERWRITE", "ORPHAN", "CMD_COUNT", "CPL_COUNT"};
    for (int n = 0; n < 6; n++) begin
      logic [31:0] value;
      logic [31:0] expected;
      part_read(p, words[n], value);
      expected = sb.model[p].read_config(words[n]);
      check(value == expected, $sformatf("partition %0d %s: %0d, model %0d", p, names[n], value,
                                         expected));
    end
  endtask

  task automatic check_all_counters();
    for (int p = 0; p < 4; p++) begin
      check_counters(p);
    end
  endtask

  task automatic drain();
    u_events.wait_idle();
    wait_cycles(DRAIN_CYCLES);
  endtask

  task automatic wait_packets(int count, int limit);
    int waited;
    waited = 0;
    while (sb.packet_count < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    check(sb.packet_count >= count,
          $sformatf("%0d export packets after %0d cycles, expected %0d", sb.packet_count, limit,
                    count));
  endtask

  function automatic int sweep_limit();
    return 4 * slot_value + 2 * SWEEP_CYCLES + 4000;
  endfunction

  // Bench edge of a header's start, from the cycle count
  function automatic longint start_edge(packet_t packet);
    return longint'(packet.start) + core_release_edge + T_RESET + HEADER_LEAD;
  endfunction

  // The last four packets are one tick: partitions in order, one interval
  // number equal to INTERVALS, and each start at tick + p x SLOT unless late.
  task automatic check_tick(longint tick, bit allow_late);
    packet_t     packets[4];
    logic [31:0] intervals;
    int          base;
    longint      due;
    base = sb.packets.size() - 4;
    for (int p = 0; p < 4; p++) begin
      packets[p] = sb.packets[base + p];
      check(packets[p].partition == p, $sformatf("packet %0d of a tick is from partition %0d", p,
                                                 packets[p].partition));
      check(packets[p].interval == packets[0].interval,
            $sformatf("partition %0d header interval %0d, partition 0 has %0d", p,
                      packets[p].interval, packets[0].interval));
      due = tick + longint'(p) * longint'(slot_value);
      if (allow_late) begin
        check(start_edge(packets[p]) >= due,
              $sformatf("partition %0d started at edge %0d, before its slot at %0d", p,
                        start_edge(packets[p]), due));
      end else begin
        check(start_edge(packets[p]) == due,
              $sformatf("partition %0d started at edge %0d, slot at %0d", p,
                        start_edge(packets[p]), due));
      end
      check(start_edge(packets[p]) + SWEEP_CYCLES < packets[p].header_cycle,
            $sformatf("partition %0d header at edge %0d, before its sweep could end (start %0d)", p,
                      packets[p].header_cycle, start_edge(packets[p])));
    end
    u_axil.read_ok(REG_INTERVALS, intervals);
    check(intervals == packets[0].interval,
          $sformatf("INTERVALS %0d, header interval %0d", intervals, packets[0].interval));
  endtask

  // The packer reads all 1,024 buffer words of a partition whatever it sends,
  // so a sweep started right after a short packet's tlast would wait for it.
  task automatic wait_packer_free();
    longint free_at;
    if (sb.packets.size() > 0) begin
      free_at = sb.packets[$].header_cycle + 1100;
      if (sb.packets[$].last_cycle + 50 > free_at) begin
        free_at = sb.packets[$].last_cycle + 50;
      end
      while (longint'(cycle) < free_at) begin
        @(posedge core_clk);
      end
    end
  endtask

  // Sweep of all four partitions on CTRL.sweep_now, up to partition 3's tlast
  task automatic sweep(int extra_cycles = 0, bit allow_late = 1'b0);
    int first;
    wait_packer_free();
    first = sb.packet_count;
    u_axil.write_ok(REG_CTRL, ctrl_value | 32'h2);
    wait_packets(first + 4, sweep_limit() + extra_cycles);
    check_tick(u_axil.write_edge + T_SWEEP, allow_late || slot_value < SLOT_NORMAL);
  endtask

  function automatic bit packet_has(packet_t packet, int flow, int cls, int bin);
    foreach (packet.records[n]) begin
      if (int'(packet.records[n][43:38]) == flow && int'(packet.records[n][37]) == cls
          && int'(packet.records[n][36:32]) == bin) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // TRAFFIC
  typedef struct {
    int rate_percent;      // commands offered per 100 cycles
    int stray_percent;     // events with keys that are not installed
    int other_percent;     // commands of class other
    int reuse_percent;     // commands that reuse the last tag on another queue
    int delay_min;         // cycles from command acceptance to completion
    int delay_max;
    int jump_every;        // cycles between jumps of the arrival time, 0 for none
    int jump_bits;         // largest jump is 2^jump_bits
    bit nvme;              // random queue numbers on half the events
  } profile_t;

  function automatic profile_t default_profile();
    profile_t profile;
    profile.rate_percent = 85;
    profile.stray_percent = 10;
    profile.other_percent = 5;
    profile.reuse_percent = 10;
    profile.delay_min = 60;
    profile.delay_max = 100;
    profile.jump_every = 400;
    profile.jump_bits = 36;
    profile.nvme = 1'b1;
    return profile;
  endfunction

  // Latencies of 100 to 180 cycles land in bins 6 and 7, both in bank 3
  function automatic profile_t hot_bank_profile();
    profile_t profile;
    profile = default_profile();
    profile.stray_percent = 0;
    profile.other_percent = 0;
    profile.reuse_percent = 0;
    profile.delay_min = 100;
    profile.delay_max = 180;
    profile.jump_every = 0;
    return profile;
  endfunction

  logic [15:0] last_tag[4];
  logic [11:0] last_qid[4];

  // One command with its completion, on a free index of the link
  function automatic void offer_pair(int link, profile_t profile);
    key_t         key;
    logic [15:0]  tag;
    logic [11:0]  qid;
    logic [3:0]   opclass;
    logic [191:0] command;
    int           tries;
    if (flow_keys[link].size() == 0 || random_below(100) < profile.stray_percent) begin
      key = stray_keys[link][random_below(stray_keys[link].size())];
    end else begin
      key = flow_keys[link][random_below(flow_keys[link].size())];
    end
    qid = (profile.nvme && random_below(2) == 1) ? 12'(1 + random_below(4000)) : 12'h0;
    tag = last_tag[link];
    tries = 0;
    if (random_below(100) >= profile.reuse_percent || qid == last_qid[link]
        || !u_events.index_free(link, key_index(key, tag, qid))) begin
      do begin
        tag = 16'(random_below(65536));
        tries++;
      end while (!u_events.index_free(link, key_index(key, tag, qid)) && tries < 64);
    end
    last_tag[link] = tag;
    last_qid[link] = qid;
    if (random_below(100) < profile.other_percent) begin
      opclass = random_below(2) == 1 ? 4'h3 : 4'h0;
    end else begin
      opclass = random_below(2) == 1 ? CLASS_WRITE : CLASS_READ;
    end
    command = make_event(key, tag, opclass, qid, u_events.now(link));
    u_events.push_pair(link, command, command,
                       profile.delay_min + random_below(profile.delay_max - profile.delay_min + 1));
  endfunction

  // Offered load at an exact rate, so the throughput figure is not noise
  task automatic offer_traffic(int link, int cycles, profile_t profile);
    int credit;
    credit = random_below(100);
    traffic_on[link] = 1'b1;
    for (int c = 0; c < cycles && traffic_on[link]; c++) begin
      @(posedge core_clk);
      credit += profile.rate_percent;
      if (credit >= 100 && traffic_on[link]) begin
        credit -= 100;
        offer_pair(link, profile);
      end
      if (profile.jump_every > 0 && c % profile.jump_every == profile.jump_every - 1) begin
        u_events.advance_time(link, 48'h1 << random_below(profile.jump_bits + 1));
      end
    end
    traffic_on[link] = 1'b0;
  endtask

  task automatic offer_all(int cycles, profile_t profile);
    fork
      offer_traffic(0, cycles, profile);
      offer_traffic(1, cycles, profile);
      offer_traffic(2, cycles, profile);
      offer_traffic(3, cycles, profile);
    join
  endtask

  function automatic void stop_traffic();
    for (int l = 0; l < 4; l++) begin
      traffic_on[l] = 1'b0;
    end
  endfunction

  function automatic longint accepted_events(int link);
    return u_events.cmd_count[link] + u_events.cpl_count[link];
  endfunction

  // DIRECTED EVENTS
  function automatic logic [10:0] fresh_index(int link);
    next_index[link] = (next_index[link] + 1) % 2048;
    return 11'((next_index[link] * 1031 + 17 * link) % 2048);
  endfunction

  function automatic logic [191:0] directed(int link, key_t key, logic [15:0] tag,
                                            logic [3:0] opclass, logic [11:0] qid,
                                            logic [47:0] offset = '0);
    return make_event(key, tag, opclass, qid, u_events.now(link) + offset);
  endfunction

  // Command and completion on a fresh index; the completion is offered
  // delay + 1 cycles after the command is accepted.
  function automatic logic [15:0] directed_pair(int link, key_t key, logic [3:0] opclass,
                                                int delay, logic [11:0] qid = '0);
    logic [15:0] tag;
    tag = tag_for_index(key, qid, fresh_index(link), 5'(random_below(32)));
    u_events.push_pair(link, directed(link, key, tag, opclass, qid),
                       directed(link, key, tag, opclass, qid), delay);
    return tag;
  endfunction

  task automatic wait_link_idle(int link);
    int waited;
    waited = 0;
    while (u_events.backlog(link) != 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    check(u_events.backlog(link) == 0, $sformatf("link %0d still busy", link));
  endtask

  // WORKLOAD
  task automatic test_workload();
    localparam int WARMUP = 600;
    localparam int WINDOW = 8000;
    profile_t    profile;
    longint      first_count[4];
    longint      last_count[4];
    int          figure;
    logic [31:0] late;
    bring_up(8, 4'hF);

    // One delay for every completion keeps the completion rate as exact as
    // the command rate, and the jumps of the arrival time still spread the bins.
    profile = default_profile();
    profile.delay_min = 80;
    profile.delay_max = 80;
    fork
      offer_all(WARMUP + WINDOW + 200, profile);
      begin
        wait_cycles(WARMUP);
        for (int l = 0; l < 4; l++) begin
          first_count[l] = accepted_events(l);
        end
        wait_cycles(WINDOW);
        for (int l = 0; l < 4; l++) begin
          last_count[l] = accepted_events(l);
        end
      end
    join
    figure = 1 << 30;
    for (int l = 0; l < 4; l++) begin
      int rate;
      rate = int'((1000 * (last_count[l] - first_count[l]) + WINDOW / 2) / WINDOW);
      $display("link %0d: %0d events accepted per 1,000 cycles", l, rate);
      if (rate < figure) begin
        figure = rate;
      end
    end
    $display("FIGURE link_events_per_kcycle %0d", figure);
    check(figure >= 1690, $sformatf("%0d events per 1,000 cycles on the slowest link", figure));

    drain();
    check_all_counters();
    sweep();
    for (int p = 0; p < 4; p++) begin
      check(sb.last_packet(p).records.size() > 0,
            $sformatf("partition %0d exported no records after the workload", p));
    end
    u_axil.read_ok(REG_LATE_SWEEPS, late);
    check(late == 0, $sformatf("LATE_SWEEPS %0d at SLOT %0d", late, slot_value));
  endtask

  // IDLE
  // Links up as in the workload, no events offered, the export stream ready.
  // The host first reads the top's and every partition's STATUS back to back
  // with CTRL.awake set, then only the top's STATUS, with CTRL.awake clear so
  // that the partitions' idle timers close their clock gates.
  task automatic test_idle();
    localparam int IDLE_CYCLES = 12000;
    longint first_edge;
    int     reads;
    bring_up(8, 4'hF);
    u_sink.ready_percent = 100;
    first_edge = longint'(cycle);
    reads = 0;
    fork
      while (longint'(cycle) < first_edge + IDLE_CYCLES) begin
        u_axil.read_expect(REG_STATUS, 32'h0, 32'h0000_03FF);
        for (int p = 0; p < 4; p++) begin
          u_axil.read_expect(part_address(p, PART_STATUS), 32'h0);
        end
        reads += 5;
      end
      for (int c = 0; c < IDLE_CYCLES; c++) begin
        @(posedge core_clk);
        check(exp_tvalid !== 1'b1, "export beat while idle");
        for (int l = 0; l < 4; l++) begin
          check(ev_cmd_ready[l] === 1'b1 && ev_cpl_ready[l] === 1'b1,
                $sformatf("link %0d ready low while idle and awake", l));
        end
      end
    join
    $display("idle, awake: %0d status reads from edge %0d to edge %0d", reads, first_edge, cycle);

    write_ctrl(32'h0);
    wait_cycles(int'(IDLE_TIME_RESET) + 400);
    first_edge = longint'(cycle);
    reads = 0;
    while (longint'(cycle) < first_edge + IDLE_CYCLES) begin
      u_axil.read_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_03FF);
      reads++;
    end
    $display("idle, asleep: %0d status reads from edge %0d to edge %0d", reads, first_edge, cycle);
    check(exp_tvalid !== 1'b1, "export beat while idle");
    check_all_counters();
  endtask

  // LATENCY
  // Completions placed d cycles before the beat that reads their counter.
  // The smallest d that the beat still counts gives L = d + 2.
  task automatic test_latency();
    localparam int PROBES = 24;
    localparam int FIRST_DISTANCE = -4;
    localparam int FIRST_FLOW = 8;
    int           probe_bins[4];
    logic [47:0]  latency_of_bin[4];
    logic [15:0]  tags[4][PROBES];
    logic [47:0]  arrivals[4][PROBES];
    logic [143:0] probes[4][PROBES];
    longint       beat_edge[4][PROBES];
    packet_t      header;
    longint       sweep_start[4];
    int           figure;
    int           first_packet;
    bring_up(0, 4'hF);
    for (int p = 1; p < 4; p++) begin
      install_similar_flows(p, FIRST_FLOW + PROBES);
    end
    probe_bins = '{0, 0, 12, 31};
    latency_of_bin = '{48'd1, 48'd1, 48'd5000, 48'h8000_0010};

    // live entries
    for (int p = 1; p < 4; p++) begin
      for (int i = 0; i < PROBES; i++) begin
        tags[p][i] = tag_for_index(flow_keys[p][FIRST_FLOW + i], 12'h0, fresh_index(p),
                                   5'(random_below(32)));
        arrivals[p][i] = u_events.now(p);
        u_events.push_command(p, directed(p, flow_keys[p][FIRST_FLOW + i], tags[p][i], CLASS_READ,
                                          12'h0));
      end
    end
    drain();
    for (int p = 1; p < 4; p++) begin
      sb.accumulate[p] = 1'b1;
    end

    // sweep, each partition at its slot after the write
    wait_packer_free();
    first_packet = sb.packet_count;
    u_axil.write_ok(REG_CTRL, ctrl_value | 32'h2);
    sweep_start[0] = u_axil.write_edge + T_SWEEP;
    for (int p = 1; p < 4; p++) begin
      sweep_start[p] = sweep_start[0] + longint'(p) * longint'(slot_value);
      for (int i = 0; i < PROBES; i++) begin
        int word;
        int beat;
        logic [191:0] completion;
        word = 2 * (FIRST_FLOW + i);
        beat = 4 * word + (probe_bins[p] >> 3);
        beat_edge[p][i] = sweep_start[p] + 8 * longint'(beat) + 1;
        completion = make_event(flow_keys[p][FIRST_FLOW + i], tags[p][i], CLASS_READ, 12'h0,
                                arrivals[p][i] + latency_of_bin[p]);
        probes[p][i] = completion[191:48];
        u_events.push_completion(p, completion,
                                 beat_edge[p][i] - longint'(FIRST_DISTANCE) - longint'(i));
      end
    end
    wait_packets(first_packet + 4, sweep_limit());
    header = sb.packets[sb.packets.size() - 4];
    $display("sweep_now write at edge %0d, partition 0 started at edge %0d", u_axil.write_edge,
             start_edge(header));
    check_tick(sweep_start[0], 1'b0);

    // boundary of each partition
    figure = 0;
    for (int p = 1; p < 4; p++) begin
      packet_t packet;
      int      smallest;
      int      largest_missed;
      packet = sb.packets[sb.packets.size() - 4 + p];
      check(start_edge(packet) == sweep_start[p],
            $sformatf("partition %0d sweep at edge %0d, expected %0d", p, start_edge(packet),
                      sweep_start[p]));
      smallest = 1 << 30;
      largest_missed = -1;
      for (int i = 0; i < PROBES; i++) begin
        int distance;
        check(cpl_accepted_at[p].exists(probes[p][i]),
              $sformatf("partition %0d probe %0d not accepted", p, i));
        distance = int'(beat_edge[p][i] - cpl_accepted_at[p][probes[p][i]]);
        if (packet_has(packet, FIRST_FLOW + i, 0, probe_bins[p])) begin
          smallest = distance < smallest ? distance : smallest;
        end else begin
          largest_missed = distance > largest_missed ? distance : largest_missed;
        end
      end
      check(smallest < (1 << 30) && largest_missed >= 0,
            $sformatf("partition %0d: no boundary between distances %0d and %0d", p,
                      FIRST_DISTANCE, FIRST_DISTANCE + PROBES - 1));
      check(largest_missed < smallest,
            $sformatf("partition %0d: distance %0d missed but %0d counted", p, largest_missed,
                      smallest));
      $display("partition %0d bin %0d: smallest distance counted %0d, L = %0d", p, probe_bins[p],
               smallest, smallest + 2);
      figure = smallest + 2 > figure ? smallest + 2 : figure;
    end
    $display("FIGURE completion_latency_cycles %0d", figure);

    // the probes left out are in the next sweep
    sweep();
    for (int p = 1; p < 4; p++) begin
      sb.settle(p);
    end
    check_all_counters();
  endtask

  // AXI4-LITE
  task automatic test_axil();
    resp_t       resp;
    resp_t       write_resp;
    logic [31:0] data;
    logic [31:0] lanes;
    logic [15:0] unmapped[9];
    logic [7:0]  unmapped_words[7];
    logic [31:0] shadow[5];
    logic [15:0] shadow_address[5];
    longint      command_total;
    longint      read_total;

    // first access after the resets, during the walk
    apply_resets(CORE_RESET_CYCLES, AXIL_RESET_CYCLES, TRST_NS);
    wait_axil_up();
    u_axil.read_expect(REG_STATUS, 32'h0000_000F, 32'h0000_030F);
    part_expect_error(0, PART_SEED, 1'b0);
    part_expect_error(3, PART_KEY0, 1'b1);
    wait_init_done();

    // reset values
    u_axil.read_expect(REG_ID, ID_VALUE);
    u_axil.read_expect(REG_CTRL, 32'h0);
    u_axil.read_expect(REG_INTERVAL, INTERVAL_RESET);
    u_axil.read_expect(REG_SLOT, SLOT_RESET);
    u_axil.read_expect(REG_IDLE_TIME, IDLE_TIME_RESET);
    u_axil.read_expect(REG_STATUS, 32'h0, 32'hFFFF_FF0F);
    u_axil.read_expect(REG_LATE_SWEEPS, 32'h0);
    u_axil.read_expect(REG_INTERVALS, 32'h0);
    for (int p = 0; p < 4; p++) begin
      part_read(p, PART_LANES, data);
      check(data == 32'd2 || data == 32'd4, $sformatf("partition %0d LANES %0d", p, data));
      if (p == 0) begin
        lanes = data;
      end
      check(data == lanes, $sformatf("partition %0d LANES %0d, partition 0 has %0d", p, data, lanes));
      u_axil.read_expect(part_address(p, PART_SEED), SEED_RESET);
      u_axil.read_expect(part_address(p, PART_STATUS), 32'h0);
      for (int w = 0; w < 4; w++) begin
        u_axil.read_expect(part_address(p, PART_KEY0 + 8'(w)), 32'h0);
      end
      for (int a = 0; a < 6; a++) begin
        u_axil.read_expect(part_address(p, PART_CMD_MISS + 8'(a)), 32'h0);
      end
      u_axil.read_expect(part_address(p, PART_FT_WRITE), 32'h0);
    end

    // read and write, strobes, clamping
    u_axil.write_ok(REG_INTERVAL, 32'h1234_5678);
    u_axil.read_expect(REG_INTERVAL, 32'h1234_5678);
    u_axil.write(REG_INTERVAL, 32'hAABB_CCDD, resp, 4'b0101);
    check(resp == RESP_OKAY, "INTERVAL strobed write not OKAY");
    u_axil.read_expect(REG_INTERVAL, 32'h12BB_56DD);
    u_axil.write_ok(REG_SLOT, 32'd100);
    u_axil.read_expect(REG_SLOT, 32'd4096);
    u_axil.write_ok(REG_SLOT, 32'd6000);
    u_axil.read_expect(REG_SLOT, 32'd6000);
    u_axil.write_ok(REG_IDLE_TIME, 32'h0000_0777);
    u_axil.read_expect(REG_IDLE_TIME, 32'h0000_0777);
    u_axil.write_ok(REG_CTRL, 32'hFFFF_FFFC);
    u_axil.read_expect(REG_CTRL, 32'h0000_00F0);
    u_axil.write_ok(REG_CTRL, 32'h0000_00F0);
    ctrl_value = 32'h0000_00F0;
    u_axil.read_expect(REG_ID + 16'h2, ID_VALUE);

    // read-only registers ignore writes
    u_axil.write_ok(REG_ID, 32'h0);
    u_axil.read_expect(REG_ID, ID_VALUE);
    u_axil.write_ok(REG_INTERVALS, 32'h55);
    u_axil.read_expect(REG_INTERVALS, 32'h0);
    u_axil.write_ok(REG_STATUS, 32'hFFFF_FFFF);
    u_axil.write_ok(REG_LATE_SWEEPS, 32'h7);
    u_axil.read_expect(REG_LATE_SWEEPS, 32'h0);

    // unmapped top addresses
    unmapped = '{16'h0020, 16'h0024, 16'h0100, 16'h0800, 16'h0FFC, 16'h2000, 16'h4000, 16'h8000,
                 16'hFFFC};
    foreach (unmapped[n]) begin
      u_axil.read(unmapped[n], data, resp);
      check(resp == RESP_SLVERR && data == '0,
            $sformatf("read of unmapped 0x%04h: response %0d, data 0x%08h", unmapped[n], resp, data));
      u_axil.write(unmapped[n], 32'hFFFF_FFFF, resp);
      check(resp == RESP_SLVERR, $sformatf("write to unmapped 0x%04h: response %0d", unmapped[n],
                                           resp));
    end
    u_axil.read_expect(REG_INTERVAL, 32'h12BB_56DD);
    u_axil.read_expect(REG_SLOT, 32'd6000);
    u_axil.read_expect(REG_IDLE_TIME, 32'h0000_0777);
    u_axil.read_expect(REG_CTRL, 32'h0000_00F0);

    // partition window
    unmapped_words = '{8'h03, 8'h09, 8'h0F, 8'h16, 8'h40, 8'h80, 8'hFF};
    for (int p = 0; p < 4; p++) begin
      part_write(p, PART_SEED, 32'h1357_9BDF + 32'(p));
      u_axil.read_expect(part_address(p, PART_SEED), 32'h1357_9BDF + 32'(p));
      part_write(p, PART_KEY0, 32'hFFFF_FFFF);
      part_write(p, PART_KEY0 + 8'd1, 32'h8765_4321);
      part_write(p, PART_KEY0 + 8'd2, 32'h0F0F_0F0F);
      part_write(p, PART_KEY0 + 8'd3, 32'hFFFF_FFFF);
      u_axil.read_expect(part_address(p, PART_KEY0), 32'hFFFF_FFFF);
      u_axil.read_expect(part_address(p, PART_KEY0 + 8'd1), 32'h8765_4321);
      u_axil.read_expect(part_address(p, PART_KEY0 + 8'd2), 32'h0F0F_0F0F);
      u_axil.read_expect(part_address(p, PART_KEY0 + 8'd3), 32'h0000_FFFF);
      u_axil.write(part_address(p, PART_KEY0), 32'h1122_3344, resp, 4'b0011);
      check(resp == RESP_OKAY, "partition strobed write not OKAY");
      u_axil.read_expect(part_address(p, PART_KEY0), 32'hFFFF_3344);
      part_write(p, PART_LANES, 32'h0);
      u_axil.read_expect(part_address(p, PART_LANES), lanes);
      part_write(p, PART_CMD_COUNT, 32'h99);
      u_axil.read_expect(part_address(p, PART_CMD_COUNT), 32'h0);
      foreach (unmapped_words[n]) begin
        part_expect_error(p, unmapped_words[n], 1'b0);
        part_expect_error(p, unmapped_words[n], 1'b1);
      end
      part_write(p, PART_SEED, SEED_RESET);
      sb.model[p].set_seed(SEED_RESET);
    end

    // a read and a write of one register at the same edge: the read goes first
    u_axil.write_and_read(REG_IDLE_TIME, 32'h0000_0555, data, write_resp, resp);
    check(write_resp == RESP_OKAY && resp == RESP_OKAY, "same-edge IDLE_TIME access failed");
    check(data == 32'h0000_0777, $sformatf("same-edge read of IDLE_TIME gave 0x%08h, expected the old value",
                                           data));
    u_axil.read_expect(REG_IDLE_TIME, 32'h0000_0555);
    u_axil.write_and_read(part_address(2, PART_SEED), 32'hCAFE_F00D, data, write_resp, resp);
    check(write_resp == RESP_OKAY && resp == RESP_OKAY, "same-edge SEED access failed");
    check(data == SEED_RESET, $sformatf("same-edge read of SEED gave 0x%08h, expected the old value",
                                        data));
    u_axil.read_expect(part_address(2, PART_SEED), 32'hCAFE_F00D);
    part_write(2, PART_SEED, SEED_RESET);

    // random accesses with random response and data delays
    shadow_address[0] = REG_INTERVAL;
    shadow_address[1] = REG_IDLE_TIME;
    shadow_address[2] = part_address(0, PART_KEY0);
    shadow_address[3] = part_address(1, PART_KEY0 + 8'd1);
    shadow_address[4] = part_address(3, PART_KEY0 + 8'd2);
    foreach (shadow_address[n]) begin
      u_axil.read_ok(shadow_address[n], shadow[n]);
    end
    u_axil.response_delay = -1;
    for (int k = 0; k < 40; k++) begin
      int n;
      n = random_below(5);
      u_axil.data_delay = random_below(3);
      if (random_below(2) == 1) begin
        data = 32'(random_below(1 << 30)) ^ 32'(random_below(4) << 30);
        u_axil.write_ok(shadow_address[n], data);
        shadow[n] = data;
      end else begin
        u_axil.read_expect(shadow_address[n], shadow[n]);
      end
    end
    u_axil.response_delay = 0;
    u_axil.data_delay = 0;

    // clear-on-read counters read during traffic add up to the total
    make_stray_keys(8);
    command_total = u_events.cmd_count[0];
    read_total = 0;
    fork
      offer_traffic(0, 3000, default_profile());
      begin
        repeat (12) begin
          wait_cycles(200);
          part_read(0, PART_CMD_COUNT, data);
          read_total += longint'(data);
        end
      end
    join
    drain();
    part_read(0, PART_CMD_COUNT, data);
    read_total += longint'(data);
    check(read_total == u_events.cmd_count[0] - command_total,
          $sformatf("CMD_COUNT reads add up to %0d, %0d commands accepted", read_total,
                    u_events.cmd_count[0] - command_total));
    void'(sb.model[0].read_config(PART_CMD_COUNT));
    check_counters(0);

    // a sweep at the reset SLOT, where partitions 1 to 3 wait for the packer
    write_slot(4096);
    u_axil.write_ok(REG_INTERVAL, 32'd100);
    sweep(0, 1'b1);
    u_axil.read_expect(REG_LATE_SWEEPS, 32'd3);
    u_axil.read_expect(REG_LATE_SWEEPS, 32'd0);
    u_axil.read_expect(REG_INTERVALS, 32'd1);
    u_axil.read_expect(REG_INTERVAL, 32'd100);
    u_axil.read_expect(REG_STATUS, 32'h0, 32'h0000_030F);
  endtask

  // REVIEW CASES
  // R2: 64 random flows in partition 0, each counted for reads and writes
  task automatic case_r2();
    key_t keys[$];
    for (int n = 0; n < 64; n++) begin
      keys.push_back(random_key(random_state));
    end
    install_flows(0, keys);
    for (int n = 0; n < 64; n++) begin
      void'(directed_pair(0, keys[n], CLASS_READ, 20 + random_below(20), 12'(random_below(4096))));
      void'(directed_pair(0, keys[n], CLASS_WRITE, 20 + random_below(20)));
      wait_cycles(2);
    end
  endtask

  // R1: stray completions on the index and check bits of live entries
  task automatic case_r1();
    logic [15:0] tags[16];
    logic [11:0] queues[16];
    logic [10:0] indices[16];
    for (int i = 0; i < 16; i++) begin
      key_t key;
      key = flow_keys[1][i % flow_keys[1].size()];
      queues[i] = random_below(2) == 1 ? 12'(random_below(4096)) : 12'h0;
      indices[i] = fresh_index(1);
      tags[i] = tag_for_index(key, queues[i], indices[i], 5'(i));
      u_events.push_pair(1, directed(1, key, tags[i], CLASS_READ, queues[i]),
                         directed(1, key, tags[i], CLASS_READ, queues[i]), 400);
    end
    wait_cycles(60);
    for (int i = 0; i < 16; i++) begin
      key_t        key;
      key_t        stray;
      logic [11:0] queue;
      logic [15:0] tag;
      key = flow_keys[1][i % flow_keys[1].size()];
      stray = stray_keys[1][i % stray_keys[1].size()];
      queue = qid_for_check(hash_check(fold32(key)) ^ queue_check(queues[i])
                            ^ hash_check(fold32(stray)));
      tag = tag_for_index(stray, queue, indices[i], tags[i][15:11]);
      check(key_index(stray, tag, queue) == indices[i]
            && key_check(stray, tag, queue) == key_check(key, tags[i], queues[i]),
            "R1 stray completion does not collide as built");
      u_events.push_completion(1, directed(1, stray, tag, CLASS_READ, queue));
      tag = tag_for_index(stray, 12'h0, indices[i], 5'(random_below(32)));
      u_events.push_completion(1, directed(1, stray, tag, CLASS_WRITE, 12'h0));
    end
  endtask

  // R5: completions 0 to 20 cycles after their commands
  task automatic case_r5();
    key_t key;
    for (int latency = 0; latency <= 20; latency++) begin
      logic [15:0]  tag;
      logic [11:0]  queue;
      logic [3:0]   opclass;
      logic [191:0] command;
      key = flow_keys[2][latency % flow_keys[2].size()];
      queue = 12'(random_below(4096));
      opclass = latency % 2 == 1 ? CLASS_WRITE : CLASS_READ;
      tag = tag_for_index(key, queue, fresh_index(2), 5'(latency));
      command = directed(2, key, tag, opclass, queue);
      if (latency == 0) begin
        u_events.push_command(2, command, longint'(cycle) + 2);
        u_events.push_completion(2, command, longint'(cycle) + 2);
      end else begin
        u_events.push_pair(2, command, command, latency - 1);
      end
      wait_cycles(40);
      check(cmd_accepted_at[2].exists(command[191:48]) && cpl_accepted_at[2].exists(command[191:48])
            && cpl_accepted_at[2][command[191:48]] - cmd_accepted_at[2][command[191:48]]
               == longint'(latency),
            $sformatf("R5 pair of latency %0d not accepted %0d cycles apart", latency, latency));
    end
  endtask

  // Q1: one key and tag on two NVMe queues, 40,000 ns apart
  task automatic case_q1();
    key_t        key;
    logic [15:0] tag;
    key = flow_keys[3][0];
    tag = 16'd5;
    u_events.push_command(3, directed(3, key, tag, CLASS_READ, 12'd1));
    wait_cycles(4);
    u_events.advance_time(3, 48'd40000);
    u_events.push_command(3, directed(3, key, tag, CLASS_READ, 12'd2));
    wait_cycles(20);
    u_events.advance_time(3, 48'd10000);
    u_events.push_completion(3, directed(3, key, tag, CLASS_READ, 12'd1));
    wait_cycles(4);
    u_events.push_completion(3, directed(3, key, tag, CLASS_READ, 12'd2));
    wait_cycles(20);
  endtask

  // Both skids with one head and one event offered a cycle: the older head
  // is taken with the other, since its own skid holds nothing behind it, so
  // every event goes in at the edge it is offered. Stray keys keep the lanes
  // empty. First the completions are older, then the commands.
  task automatic case_both_heads(int link);
    for (int order = 0; order < 2; order++) begin
      longint       first_edge;
      logic [191:0] commands[40];
      logic [191:0] completions[40];
      first_edge = longint'(cycle) + 4;
      for (int n = 0; n < 40; n++) begin
        commands[n] = directed(link, stray_keys[link][2], 16'(64 * order + n), CLASS_READ, 12'h0,
                               48'(n + (order == 0 ? 10 : 0)));
        completions[n] = directed(link, stray_keys[link][3], 16'(64 * order + n), CLASS_READ,
                                  12'h0, 48'(n + (order == 0 ? 0 : 10)));
        u_events.push_command(link, commands[n], first_edge + longint'(n));
        u_events.push_completion(link, completions[n], first_edge + longint'(n));
      end
      wait_link_idle(link);
      for (int n = 0; n < 40; n++) begin
        check(cmd_accepted_at[link][commands[n][191:48]] == first_edge + longint'(n)
              && cpl_accepted_at[link][completions[n][191:48]] == first_edge + longint'(n),
              $sformatf("link %0d: pair %0d with the %0s older accepted at edges %0d and %0d, offered at %0d",
                        link, n, order == 0 ? "completion" : "command",
                        cmd_accepted_at[link][commands[n][191:48]],
                        cpl_accepted_at[link][completions[n][191:48]], first_edge + longint'(n)));
      end
    end
  endtask

  // Q2: a completion and a command of another flow on one index, both orders
  task automatic case_q2();
    key_t        first_key;
    key_t        second_key;
    logic [10:0] index;
    logic [15:0] first_tag;
    logic [15:0] second_tag;
    first_key = flow_keys[3][1];
    second_key = flow_keys[3][2];
    for (int order = 0; order < 2; order++) begin
      index = fresh_index(3);
      first_tag = tag_for_index(first_key, 12'h0, index, 5'd3);
      second_tag = tag_for_index(second_key, 12'h0, index, 5'd9);
      u_events.push_command(3, directed(3, first_key, first_tag, CLASS_READ, 12'h0));
      wait_cycles(30);
      u_events.advance_time(3, 48'd10000);
      // order 0: the completion is older and goes first; order 1: the command does
      u_events.push_completion(3, directed(3, first_key, first_tag, CLASS_READ, 12'h0,
                                           order == 0 ? 48'd0 : 48'd5),
                               longint'(cycle) + 2);
      u_events.push_command(3, directed(3, second_key, second_tag, CLASS_WRITE, 12'h0,
                                        order == 0 ? 48'd5 : 48'd0),
                            longint'(cycle) + 2);
      wait_cycles(30);
      u_events.push_completion(3, directed(3, second_key, second_tag, CLASS_WRITE, 12'h0));
      wait_cycles(30);
    end
  endtask

  // Q2 under load: the completion waits for a bank credit while the command
  // of another flow on its index queues behind it.
  task automatic case_q2_loaded();
    profile_t     profile;
    key_t         first_key;
    key_t         second_key;
    logic [10:0]  index;
    logic [15:0]  first_tag;
    logic [15:0]  second_tag;
    logic [191:0] command;
    profile = hot_bank_profile();
    profile.rate_percent = 100;
    first_key = flow_keys[2][3];
    second_key = flow_keys[2][4];
    fork
      offer_traffic(2, 1200, profile);
      begin
        for (int k = 0; k < 6; k++) begin
          wait_cycles(150);
          index = fresh_index(2);
          u_events.reserve_index(2, index);
          first_tag = tag_for_index(first_key, 12'h0, index, 5'd1);
          second_tag = tag_for_index(second_key, 12'h0, index, 5'd2);
          command = directed(2, first_key, first_tag, CLASS_READ, 12'h0);
          u_events.push_command(2, command);
          while (!cmd_accepted_at[2].exists(command[191:48])) begin
            @(posedge core_clk);
          end
          wait_cycles(120);
          u_events.push_completion(2, directed(2, first_key, first_tag, CLASS_READ, 12'h0));
          while (!cpl_accepted_at[2].exists(command[191:48])) begin
            @(posedge core_clk);
          end
          u_events.push_command(2, directed(2, second_key, second_tag, CLASS_WRITE, 12'h0, 48'd5));
          wait_cycles(20);
          u_events.release_index(2, index);
        end
      end
    join
  endtask

  // Q4: a completion of flow B built to hit flow A's entry
  task automatic case_q4();
    key_t        a_key;
    key_t        b_key;
    logic [15:0] a_tag;
    logic [15:0] b_tag;
    logic [11:0] a_queue;
    logic [11:0] b_queue;
    logic [10:0] index;
    a_key = flow_keys[3][3];
    b_key = flow_keys[3][4];
    a_queue = 12'd77;
    index = fresh_index(3);
    a_tag = tag_for_index(a_key, a_queue, index, 5'd0);
    b_queue = qid_for_check(hash_check(fold32(a_key)) ^ queue_check(a_queue)
                            ^ hash_check(fold32(b_key)));
    b_tag = tag_for_index(b_key, b_queue, index, a_tag[15:11]);
    check(key_index(b_key, b_tag, b_queue) == index
          && key_check(b_key, b_tag, b_queue) == key_check(a_key, a_tag, a_queue),
          "Q4 pair does not share index and check bits as built");
    u_events.push_command(3, directed(3, a_key, a_tag, CLASS_WRITE, a_queue));
    wait_cycles(30);
    u_events.push_completion(3, directed(3, b_key, b_tag, CLASS_WRITE, b_queue));
    wait_cycles(30);
    u_events.push_completion(3, directed(3, a_key, a_tag, CLASS_WRITE, a_queue));
    wait_cycles(30);
  endtask

  // Q5: an aborted read whose tag comes back 30 s later on a command of class other
  task automatic case_q5();
    key_t key;
    key = flow_keys[3][5];
    u_events.push_command(3, directed(3, key, 16'd7, CLASS_READ, 12'h0));
    wait_cycles(20);
    u_events.advance_time(3, 48'd30_000_000_000);
    u_events.push_command(3, directed(3, key, 16'd7, 4'h0, 12'h0));
    wait_cycles(20);
    u_events.push_completion(3, directed(3, key, 16'd7, 4'h0, 12'h0));
    wait_cycles(20);
    u_events.push_completion(3, directed(3, key, 16'd7, CLASS_READ, 12'h0));
    u_events.push_command(3, directed(3, stray_keys[3][0], 16'd8, 4'h7, 12'h0));
    wait_cycles(20);
  endtask

  // S1: a lane stop leaves two events in one stream's skid and, in the other,
  // a head younger than the second entry and on its index. The head must
  // wait for that entry. A burst into SRAM 0 fills lane 0, and its length
  // moves the stop across the three events.
  function automatic logic [10:0] index_off_burst(int link);
    logic [10:0] index;
    do begin
      index = fresh_index(link);
    end while (index[2:0] == 3'd0);
    return index;
  endfunction

  task automatic case_s1(int link);
    key_t         a_key;
    key_t         b_key;
    key_t         burst_key;
    logic [10:0]  first_index;
    logic [10:0]  second_index;
    logic [15:0]  first_tag;
    logic [15:0]  second_tag;
    logic [15:0]  other_tag;
    logic [191:0] first_command;
    logic [191:0] second_command;
    logic [191:0] other_command;
    logic [191:0] second_completion;
    int           burst;
    a_key = flow_keys[link][6];
    b_key = flow_keys[link][7];
    burst_key = flow_keys[link][8];
    for (int trial = 0; trial < 32; trial++) begin
      burst = 4 + trial / 2;
      first_index = index_off_burst(link);
      second_index = index_off_burst(link);
      first_tag = tag_for_index(a_key, 12'h0, first_index, 5'(random_below(32)));
      second_tag = tag_for_index(a_key, 12'h0, second_index, 5'(random_below(32)));
      other_tag = tag_for_index(b_key, 12'h0, second_index, 5'(random_below(32)));
      if (trial % 2 == 0) begin
        // completion skid C0, C1 and command head K2 of flow B on C1's index
        u_events.push_command(link, directed(link, a_key, first_tag, CLASS_READ, 12'h0));
        u_events.push_command(link, directed(link, a_key, second_tag, CLASS_WRITE, 12'h0));
        wait_cycles(30);
      end
      for (int k = 0; k < burst; k++) begin
        u_events.push_command(link, directed(link, burst_key,
                                          tag_for_index(burst_key, 12'h0, {8'(k), 3'd0}, 5'(trial)),
                                          CLASS_READ, 12'h0, 48'(k)));
        u_events.push_completion(link, directed(link, burst_key,
                                             tag_for_index(burst_key, 12'h0, {8'(128 + k), 3'd0},
                                                           5'(trial)),
                                             CLASS_READ, 12'h0, 48'(k)));
      end
      if (trial % 2 == 0) begin
        second_completion = directed(link, a_key, second_tag, CLASS_WRITE, 12'h0, 48'(burst + 4));
        other_command = directed(link, b_key, other_tag, CLASS_READ, 12'h0, 48'(burst + 5));
        u_events.push_completion(link, directed(link, a_key, first_tag, CLASS_READ, 12'h0,
                                             48'(burst + 2)));
        u_events.push_completion(link, second_completion);
        u_events.push_command_paired(link, other_command, second_completion);
        wait_cycles(burst + 60);
        u_events.push_completion(link, directed(link, b_key, other_tag, CLASS_READ, 12'h0));
      end else begin
        // command skid K0, K1 and completion head C1 of K1
        first_command = directed(link, a_key, first_tag, CLASS_READ, 12'h0, 48'(burst + 2));
        second_command = directed(link, a_key, second_tag, CLASS_WRITE, 12'h0, 48'(burst + 4));
        u_events.push_command(link, first_command);
        u_events.push_command(link, second_command);
        u_events.push_completion_paired(link, directed(link, a_key, second_tag, CLASS_WRITE, 12'h0,
                                                    48'(burst + 5)), second_command);
        wait_cycles(burst + 60);
        u_events.push_completion(link, directed(link, a_key, first_tag, CLASS_READ, 12'h0));
      end
      wait_link_idle(link);
      wait_cycles(20);
    end
  endtask

  // Stray completions one h16 bit away from each installed flow. The seed's
  // masks have rank 16, so a fold difference exists for every target hash.
  function automatic logic [31:0] fold_for_hash(logic [31:0] seed, logic [15:0] target);
    logic [15:0] value[16];
    logic [31:0] combo[16];
    bit          used[16];
    logic [15:0] v;
    logic [31:0] c;
    foreach (used[b]) begin
      used[b] = 1'b0;
      value[b] = '0;
      combo[b] = '0;
    end
    for (int j = 0; j < 32; j++) begin
      v = hash16(32'h1 << j, seed);
      c = 32'h1 << j;
      for (int b = 15; b >= 0; b--) begin
        if (v[b]) begin
          if (!used[b]) begin
            value[b] = v;
            combo[b] = c;
            used[b] = 1'b1;
            break;
          end
          v ^= value[b];
          c ^= combo[b];
        end
      end
    end
    v = target;
    c = '0;
    for (int b = 15; b >= 0; b--) begin
      if (v[b] && used[b]) begin
        v ^= value[b];
        c ^= combo[b];
      end
    end
    check(v == '0, $sformatf("no fold difference gives h16 0x%04h under seed 0x%08h", target,
                             seed));
    return c;
  endfunction

  task automatic case_screen_neighbours(int link);
    logic [31:0] delta[16];
    for (int b = 0; b < 16; b++) begin
      delta[b] = fold_for_hash(sb.model[link].seed, 16'h1 << b);
    end
    foreach (flow_keys[link][n]) begin
      for (int b = 0; b < 16; b++) begin
        key_t neighbour;
        neighbour = flow_keys[link][n] ^ key_t'(delta[b]);
        u_events.push_completion(link, directed(link, neighbour, 16'(random_below(65536)),
                                                CLASS_READ, 12'h0));
      end
      wait_cycles(16);
    end
    wait_link_idle(link);
  endtask

  // Latencies 2^k - 1 and 2^k for every bin edge, reads on lane 0 and writes
  // on lane 1, so every beat of both words carries eight non-zero counters.
  task automatic case_bin_edges(int link);
    key_t key;
    key = flow_keys[link][9];
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 41; k++) begin
        for (int step = 0; step < 2; step++) begin
          logic [47:0]  latency;
          logic [10:0]  index;
          logic [15:0]  tag;
          logic [3:0]   opclass;
          logic [191:0] command;
          latency = (48'h1 << k) - 48'(step == 0 && k > 0);
          do begin
            index = fresh_index(link);
          end while (index[0] != 1'(lane));
          opclass = lane == 0 ? CLASS_READ : CLASS_WRITE;
          tag = tag_for_index(key, 12'h0, index, 5'(random_below(32)));
          command = directed(link, key, tag, opclass, 12'h0);
          u_events.push_command(link, command);
          u_events.push_completion_paired(link, directed(link, key, tag, opclass, 12'h0, latency),
                                          command);
          u_events.advance_time(link, latency);
          wait_cycles(1);
        end
      end
    end
    wait_link_idle(link);
  endtask

  // BANK ARBITERS
  // Lane 0 sends one completion a cycle into bank B, and a command on its
  // SRAM next to the first one holds the stream a cycle late, so that it
  // meets a lone completion of lane 1 at the bank. Round robin lets that one
  // in at once, and its beat comes 20 cycles after its acceptance. A lane that
  // waited for the stream to end would miss the beat by some 10 cycles.
  localparam int FAIR_LEAD = 20;      // acceptance of the lane 1 completion to its beat
  localparam int FAIR_BEFORE = 4;     // stream completions ahead of it
  localparam int FAIR_AFTER = 14;     // and behind it

  typedef struct {
    logic [191:0] data;
    longint       edge_number;    // acceptance edge from the lane 1 completion's
  } timed_event_t;

  function automatic logic [47:0] bin_latency(int bin);
    return bin == 0 ? 48'd0 : 48'h1 << bin;
  endfunction

  function automatic logic [10:0] index_in_sram(int link, int sram);
    next_word[link][sram] = (next_word[link][sram] + 1) % 256;
    return {8'(next_word[link][sram]), 3'(sram)};
  endfunction

  function automatic logic [31:0] record_count(packet_t packet, int flow, int cls, int bin);
    foreach (packet.records[n]) begin
      if (int'(packet.records[n][43:38]) == flow && int'(packet.records[n][37]) == cls
          && int'(packet.records[n][36:32]) == bin) begin
        return packet.records[n][31:0];
      end
    end
    return '0;
  endfunction

  task automatic case_arbiters();
    logic [31:0]  lanes;
    logic [47:0]  start_time[4];
    int           first_word[4];
    timed_event_t holds[4][$];
    timed_event_t completions[4][$];
    logic [191:0] probes[4][16];
    longint       probe_due[4][16];
    longint       tick;
    int           first_packet;
    part_read(0, PART_LANES, lanes);

    // live entries, every command of a partition with one arrival time
    for (int p = 0; p < 4; p++) begin
      sb.accumulate[p] = 1'b1;
      first_word[p] = p == 0 ? 2 : 0;
      start_time[p] = u_events.now(p);
      for (int bank = 0; bank < 16; bank++) begin
        key_t         probe_key;
        key_t         stream_key;
        int           stream_sram;
        int           probe_sram;
        logic [10:0]  index;
        logic [15:0]  tag;
        logic [191:0] command;
        timed_event_t item;
        probe_key = flow_keys[p][bank + first_word[p] / 2];
        stream_key = flow_keys[p][15 + first_word[p] / 2];
        stream_sram = int'(lanes) * (bank % (8 / int'(lanes)));
        probe_sram = stream_sram + 1;
        for (int n = 0; n < FAIR_BEFORE + FAIR_AFTER; n++) begin
          index = index_in_sram(p, stream_sram);
          tag = tag_for_index(stream_key, 12'h0, index, 5'(random_below(32)));
          command = make_event(stream_key, tag, CLASS_WRITE, 12'h0, start_time[p]);
          u_events.push_command(p, command);
          item.data = make_event(stream_key, tag, CLASS_WRITE, 12'h0,
                                 start_time[p] + bin_latency(2 * bank));
          item.edge_number = n - (n < FAIR_BEFORE ? FAIR_BEFORE : FAIR_BEFORE - 1);
          completions[p].push_back(item);
        end
        index = index_in_sram(p, probe_sram);
        tag = tag_for_index(probe_key, 12'h0, index, 5'(random_below(32)));
        u_events.push_command(p, make_event(probe_key, tag, CLASS_READ, 12'h0, start_time[p]));
        probes[p][bank] = make_event(probe_key, tag, CLASS_READ, 12'h0,
                                     start_time[p] + bin_latency(2 * bank + 1));
        index = index_in_sram(p, stream_sram);
        tag = tag_for_index(stream_key, 12'h0, index, 5'(random_below(32)));
        item.data = make_event(stream_key, tag, 4'h0, 12'h0, start_time[p]);
        item.edge_number = -FAIR_BEFORE;
        holds[p].push_back(item);
      end
    end
    drain();

    // each probe FAIR_LEAD cycles before the beat of word 2 x bank (+ 2 in
    // partition 0), its stream around it
    wait_packer_free();
    first_packet = sb.packet_count;
    u_axil.write_ok(REG_CTRL, ctrl_value | 32'h2);
    tick = u_axil.write_edge + T_SWEEP;
    for (int p = 0; p < 4; p++) begin
      for (int bank = 0; bank < 16; bank++) begin
        int     beat;
        longint accept_edge;
        beat = 4 * (2 * bank + first_word[p]) + bank / 4;
        accept_edge = tick + longint'(p) * longint'(slot_value) + 8 * longint'(beat) + 1
                      - FAIR_LEAD;
        probe_due[p][bank] = accept_edge;
        u_events.push_command(p, holds[p][bank].data, accept_edge + holds[p][bank].edge_number);
        for (int n = 0; n < FAIR_BEFORE + FAIR_AFTER; n++) begin
          timed_event_t item;
          item = completions[p][bank * (FAIR_BEFORE + FAIR_AFTER) + n];
          if (n == FAIR_BEFORE) begin
            u_events.push_completion(p, probes[p][bank], accept_edge);
          end
          u_events.push_completion(p, item.data, accept_edge + item.edge_number);
        end
      end
    end
    wait_packets(first_packet + 4, sweep_limit());
    check_tick(tick, 1'b0);

    for (int p = 0; p < 4; p++) begin
      packet_t packet;
      packet = sb.packets[sb.packets.size() - 4 + p];
      for (int bank = 0; bank < 16; bank++) begin
        logic [143:0] probe;
        logic [31:0]  count;
        probe = probes[p][bank][191:48];
        check(cpl_accepted_at[p].exists(probe) && cpl_accepted_at[p][probe] == probe_due[p][bank],
              $sformatf("partition %0d bank %0d: lane 1 completion not accepted at edge %0d", p,
                        bank, probe_due[p][bank]));
        count = record_count(packet, bank + first_word[p] / 2, 0, 2 * bank + 1);
        check(count == 1, $sformatf("partition %0d bank %0d: lane 1 completion counted %0d times by its beat",
                                    p, bank, count));
      end
      sb.settle(p);
    end
    $display("bank arbiters: 64 lane 1 completions counted %0d cycles before their beats",
             FAIR_LEAD);
    check_all_counters();
  endtask

  task automatic test_review();
    profile_t    profile;
    packet_t     header;
    logic [31:0] late;
    logic [31:0] value;
    longint      first_packet;
    longint      sweep_one;
    longint      tick;
    longint      first_beat;
    int          rate;
    bit          counted[64][2];

    bring_up(0, 4'hF);
    for (int p = 1; p < 4; p++) begin
      install_similar_flows(p, 16);
    end

    // directed cases, one link each where they overlap
    fork
      case_r2();
      case_r1();
      begin
        case_r5();
        case_q2_loaded();
      end
      begin
        case_q1();
        case_q2();
        case_q4();
        case_q5();
      end
    join
    drain();
    check_all_counters();

    // S1, screen neighbours and bin edges on every link
    fork
      begin
        case_both_heads(0);
        case_s1(0);
        case_screen_neighbours(0);
        case_bin_edges(0);
      end
      begin
        case_both_heads(1);
        case_s1(1);
        case_screen_neighbours(1);
        case_bin_edges(1);
      end
      begin
        case_both_heads(2);
        case_s1(2);
        case_screen_neighbours(2);
        case_bin_edges(2);
      end
      begin
        case_both_heads(3);
        case_s1(3);
        case_screen_neighbours(3);
        case_bin_edges(3);
      end
    join
    drain();
    check_all_counters();

    // R4: hot bank on link 1 while partition 1 is swept
    sb.accumulate[1] = 1'b1;
    wait_packer_free();
    first_packet = sb.packet_count;
    profile = hot_bank_profile();
    fork
      offer_traffic(1, 4 * slot_value + 4 * SWEEP_CYCLES, profile);
      begin
        u_axil.write_ok(REG_CTRL, ctrl_value | 32'h2);
        tick = u_axil.write_edge + T_SWEEP;
        sweep_one = tick + longint'(slot_value);
        window_low[1] = sweep_one;
        window_high[1] = sweep_one + SWEEP_CYCLES;
        window_count[1] = 0;
        wait_packets(first_packet + 2, sweep_limit());
        traffic_on[1] = 1'b0;
        wait_packets(first_packet + 4, sweep_limit());
      end
    join
    check_tick(tick, 1'b0);
    for (int f = 0; f < 64; f++) begin
      counted[f][0] = 1'b0;
      counted[f][1] = 1'b0;
    end
    header = sb.packets[sb.packets.size() - 4];
    foreach (header.records[n]) begin
      counted[header.records[n][43:38]][header.records[n][37]] = 1'b1;
    end
    for (int f = 0; f < 64; f++) begin
      check(counted[f][0] && counted[f][1], $sformatf("R2 flow %0d: read %0d, write %0d counted", f,
                                                      counted[f][0], counted[f][1]));
    end
    rate = int'((1000 * window_count[1] + SWEEP_CYCLES / 2) / SWEEP_CYCLES);
    $display("R4: %0d events per 1,000 cycles on link 1 during its sweep", rate);
    check(rate >= 1690, $sformatf("R4: %0d events per 1,000 cycles during the sweep", rate));
    drain();

    // R10: exp_tready held low in partition 0's records, across the next slot
    for (int n = 0; n < 64; n++) begin
      void'(directed_pair(0, flow_keys[0][n], CLASS_READ, 10 + random_below(10)));
      u_events.advance_time(0, 48'h1 << (n % 30));
      wait_cycles(3);
    end
    drain();
    wait_packer_free();
    first_packet = sb.packet_count;
    first_beat = u_sink.beat_count;
    fork
      begin
        u_axil.write_ok(REG_CTRL, ctrl_value | 32'h2);
        tick = u_axil.write_edge + T_SWEEP;
      end
      begin
        while (u_sink.beat_count < first_beat + 3) begin
          @(posedge core_clk);
        end
        u_sink.stall = 1'b1;
        wait_cycles(slot_value);
        u_sink.stall = 1'b0;
      end
    join
    wait_packets(first_packet + 4, sweep_limit() + slot_value);
    check_tick(tick, 1'b1);
    header = sb.packets[sb.packets.size() - 3];
    check(start_edge(header) > sb.packets[sb.packets.size() - 4].last_cycle,
          $sformatf("R10: partition 1 started at edge %0d, before partition 0's tlast at %0d",
                    start_edge(header), sb.packets[sb.packets.size() - 4].last_cycle));
    u_axil.read_ok(REG_LATE_SWEEPS, late);
    check(late >= 1, "R10: LATE_SWEEPS did not count the stalled slot");
    sb.settle(1);
    check_all_counters();

    case_arbiters();

    // Q3: rst_axil_n alone at its minimum, registers kept
    apply_resets(0, AXIL_RESET_CYCLES, 0, 1'b0, 1'b1, 1'b0);
    wait_axil_up();
    u_axil.read_expect(REG_SLOT, 32'(slot_value));
    u_axil.read_expect(REG_CTRL, ctrl_value);
    part_read(1, PART_SEED, value);
    check(value == sb.model[1].seed, $sformatf("SEED 0x%08h after rst_axil_n", value));
    $display("R6: %0d axil_clk_out edges checked against core_clk", axil_checked);
  endtask

  // SLEEP
  // Every distance from the first event puts the second one's wake at
  // another step of the idle count, the drain and the gate closing.
  task automatic second_events(int link);
    for (int distance = 56; distance <= 90; distance++) begin
      logic [191:0] first;
      logic [191:0] second;
      first = directed(link, stray_keys[link][0], 16'(2 * distance), CLASS_READ, 12'h0);
      second = directed(link, stray_keys[link][1], 16'(2 * distance + 1), CLASS_READ, 12'h0);
      u_events.push_command(link, first);
      wait_link_idle(link);
      u_events.push_command(link, second,
                            cmd_accepted_at[link][first[191:48]] + longint'(distance));
      wait_link_idle(link);
      wait_cycles(200);
    end
  endtask

  task automatic test_sleep();
    logic [31:0] status;
    logic [31:0] value;
    int          waited;
    int          first_packet;
    bring_up(0, 4'h0);
    u_axil.write_ok(REG_IDLE_TIME, 32'd64);
    for (int p = 0; p < 4; p++) begin
      install_similar_flows(p, 8);
    end
    wait_cycles(600);
    u_axil.read_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_00FF);

    // a sleeping partition's ready rises within 16 cycles of a valid
    for (int p = 0; p < 4; p++) begin
      logic [15:0]  tag;
      logic [191:0] command;
      longint       offered;
      tag = tag_for_index(flow_keys[p][0], 12'h0, fresh_index(p), 5'd0);
      offered = longint'(cycle) + 2;
      command = directed(p, flow_keys[p][0], tag, CLASS_READ, 12'h0);
      u_events.push_command(p, command, offered);
      wait_link_idle(p);
      check(cmd_accepted_at[p][command[191:48]] - offered <= 17,
            $sformatf("partition %0d woke %0d cycles after a valid", p,
                      cmd_accepted_at[p][command[191:48]] - offered));
      u_events.push_completion(p, directed(p, flow_keys[p][0], tag, CLASS_READ, 12'h0));
    end

    // ticks every 4 x SLOT while bursts, accesses and quiet gaps cross the idle time
    u_axil.write_ok(REG_INTERVAL, 32'd100);
    first_packet = sb.packets.size();
    write_ctrl(32'h0000_0001);
    for (int p = 0; p < 4; p++) begin
      sb.accumulate[p] = 1'b1;
    end
    for (int k = 0; k < 150; k++) begin
      profile_t profile;
      int       link;
      link = random_below(4);
      profile = default_profile();
      profile.rate_percent = 20 + random_below(81);
      profile.delay_min = 5;
      profile.delay_max = 90;
      profile.jump_every = 0;
      case (random_below(6))
        0: begin
          part_read(link, PART_SEED, value);
          check(value == sb.model[link].seed, $sformatf("partition %0d SEED 0x%08h", link, value));
        end
        1: begin
          write_ctrl(32'h0000_0001 | (32'(random_below(16)) << 4));
        end
        default: begin
          u_events.idle_percent[link] = random_below(40);
          offer_traffic(link, 10 + random_below(60), profile);
        end
      endcase
      wait_cycles(20 + random_below(160));
    end
    write_ctrl(32'h0000_0000);
    drain();

    // the software wake bit holds partition 2 awake
    write_ctrl(32'h0000_0040);
    wait_cycles(64 + 400);
    u_axil.read_ok(REG_STATUS, status);
    check(status[6] == 1'b0, $sformatf("partition 2 asleep with CTRL.awake set, STATUS 0x%08h",
                                       status));

    // a tick may still be running: wait for it, then a sweep of sleeping partitions
    waited = 0;
    do begin
      wait_cycles(500);
      u_axil.read_ok(REG_STATUS, status);
      waited += 500;
    end while ((status[8] || status[9]) && waited < 4 * sweep_limit());
    write_ctrl(32'h0000_0000);
    wait_cycles(400);
    u_axil.read_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_00FF);

    // the wake bits keep every ready output high across many idle times
    write_ctrl(32'h0000_00F0);
    wait_cycles(40);
    for (int c = 0; c < 10 * 64; c++) begin
      @(posedge core_clk);
      for (int l = 0; l < 4; l++) begin
        check(ev_cmd_ready[l] === 1'b1 && ev_cpl_ready[l] === 1'b1,
              $sformatf("link %0d ready low with CTRL.awake set and no traffic", l));
      end
    end
    write_ctrl(32'h0000_0000);
    wait_cycles(400);

    // a second event offered across the idle time, the drain and the sleep
    fork
      second_events(0);
      second_events(1);
      second_events(2);
      second_events(3);
    join
    wait_cycles(200);

    // a partition access is a wake cause only until its answer
    for (int p = 0; p < 4; p++) begin
      part_read(p, PART_SEED, value);
      wait_cycles(64 + 400);
      u_axil.read_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_00FF);
    end
    u_sink.ready_percent = 40;

    // ticks at least 4 x SLOT apart, merged ticks counted once
    for (int n = first_packet + 4; n < sb.packets.size(); n++) begin
      if (sb.packets[n].partition == 0) begin
        check(sb.packets[n].interval == sb.packets[n - 4].interval + 1,
              $sformatf("interval %0d follows interval %0d", sb.packets[n].interval,
                        sb.packets[n - 4].interval));
        check(sb.packets[n].start >= sb.packets[n - 4].start + 64'(4 * slot_value),
              $sformatf("ticks %0d cycles apart with INTERVAL below 4 x SLOT",
                        sb.packets[n].start - sb.packets[n - 4].start));
      end
    end
    sweep(0, 1'b1);
    for (int p = 0; p < 4; p++) begin
      sb.settle(p);
    end
    check_all_counters();
  endtask

  // LARGE COUNTS
  // The bank models named by +sram_preload set word +sram_preload_word to
  // +sram_preload_data at +sram_preload_ns, once the walk is over, and the
  // model takes the same counts. Completions into both counters of each such
  // word then carry them across 2^24 or into saturation.
  localparam int PRELOAD_STEPS = 4;

  function automatic int preload_banks(output bit banks[4][16]);
    string list;
    int    count;
    count = 0;
    foreach (banks[p, b]) begin
      banks[p][b] = 1'b0;
    end
    if ($value$plusargs("sram_preload=%s", list)) begin
      foreach (banks[p, b]) begin
        banks[p][b] = path_listed($sformatf("lhe_tb.dut.u_part%0d.g_bank[%0d].u_bank.u_sram.g_macro.u_macro",
                                            p, b), list);
        count += int'(banks[p][b]);
      end
    end
    return count;
  endfunction

  task automatic test_counts();
    bit           banks[4][16];
    int           targets;
    int           word;
    logic [63:0]  data;
    real          load_ns;
    logic [3:0]   opclass;
    logic [31:0]  value;
    logic [31:0]  expected;

    word = 0;
    data = '0;
    load_ns = 0.0;
    check($value$plusargs("sram_preload_word=%d", word), "no +sram_preload_word");
    check($value$plusargs("sram_preload_data=%h", data), "no +sram_preload_data");
    check($value$plusargs("sram_preload_ns=%f", load_ns), "no +sram_preload_ns");
    targets = preload_banks(banks);
    check(targets > 0, "+sram_preload names no histogram bank");
    check(word >= 0 && word < 16, $sformatf("+sram_preload_word %0d is not a word of flows 0 to 7", word));
    opclass = word % 2 == 1 ? CLASS_WRITE : CLASS_READ;
    bring_up(8, 4'hF);

    // preloaded words
    check($realtime < load_ns, $sformatf("flows installed at %0.1f ns, after the preload at %0.1f ns",
                                         $realtime, load_ns));
    if ($realtime < load_ns) begin
      #(load_ns - $realtime);
    end
    wait_cycles(4);
    foreach (banks[p, b]) begin
      if (banks[p][b]) begin
        sb.model[p].hist[word][2 * b] = data[31:0];
        sb.model[p].hist[word][2 * b + 1] = data[63:32];
      end
    end
    $display("%0d banks preloaded at word %0d with 0x%016h", targets, word, data);

    // completions back to back into each counter, then one more after the
    // sweep has cleared it
    for (int round = 0; round < 2; round++) begin
      logic [191:0] completions[4][$];
      for (int p = 0; p < 4; p++) begin
        key_t        key;
        logic [47:0] start_time;
        key = flow_keys[p][word / 2];
        start_time = u_events.now(p);
        for (int b = 0; b < 16; b++) begin
          for (int bin = 2 * b; bin < 2 * b + 2 && banks[p][b]; bin++) begin
            for (int n = 0; n < (round == 0 ? PRELOAD_STEPS : 1); n++) begin
              logic [15:0] tag;
              tag = tag_for_index(key, 12'h0, fresh_index(p), 5'(random_below(32)));
              u_events.push_command(p, make_event(key, tag, opclass, 12'h0, start_time));
              completions[p].push_back(make_event(key, tag, opclass, 12'h0,
                                                  start_time + bin_latency(bin)));
            end
          end
        end
      end
      drain();
      for (int p = 0; p < 4; p++) begin
        foreach (completions[p][n]) begin
          u_events.push_completion(p, completions[p][n]);
        end
      end
      drain();
      sweep();
    end

    // completions that the screen drops, so CPL_MISS is read non-zero
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 2 + p; n++) begin
        u_events.push_completion(p, directed(p, stray_keys[p][n], 16'(n), CLASS_READ, 12'h0));
      end
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      part_read(p, PART_CPL_MISS, value);
      expected = sb.model[p].read_config(PART_CPL_MISS);
      check(value == expected && expected == 32'(2 + p),
            $sformatf("partition %0d CPL_MISS: %0d, model %0d, %0d stray completions", p, value,
                      expected, 2 + p));
    end
    check_all_counters();
  endtask

  // MBIST
  // The walk after MBIST clears the flow table, the outstanding table and the
  // banks. The screen, SEED and the counters keep their values.
  function automatic void model_walk(int p);
    logic        valid[FLOWS];
    logic [15:0] hash[FLOWS];
    sb.model[p].drain();
    for (int f = 0; f < FLOWS; f++) begin
      valid[f] = sb.model[p].screen_valid[f];
      hash[f] = sb.model[p].screen_hash[f];
    end
    sb.model[p].init_walk();
    for (int f = 0; f < FLOWS; f++) begin
      sb.model[p].screen_valid[f] = valid[f];
      sb.model[p].screen_hash[f] = hash[f];
    end
    flow_keys[p].delete();
  endfunction

  // trst_n is pulsed with TCK stopped once the run is going, which must not stop it
  task automatic run_mbist(output logic [23:0] status, output longint started,
                           output longint seen_done);
    logic [63:0] captured;
    int          polls;
    u_tap.write_mbist_ctrl(2'b01);
    started = u_tap.update_cycle;
    #(200.0);
    u_tap.pulse_reset(TRST_NS);
    u_tap.step(1'b0);
    u_tap.load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      u_tap.shift_dr(24, 64'h0, captured);
      status = captured[23:0];
      polls++;
    end while (!status[0] && polls < 200);
    seen_done = longint'(cycle);
    check(status[0], "MBIST did not finish");
  endtask

  task automatic test_mbist();
    logic [23:0] status;
    logic [31:0] idcode;
    logic [31:0] value;
    logic [63:0] captured;
    longint      started;
    longint      seen_done;
    resp_t       resp;
    logic [191:0] stray;
    int          cycles;

    bring_up(8, 4'h0);
    offer_all(600, default_profile());
    drain();
    u_tap.reset_by_tms();
    u_tap.read_idcode(idcode);
    check(idcode == 32'h0A5C_0E0F, $sformatf("IDCODE 0x%08h", idcode));
    u_tap.read_mbist_status(status);
    check(status[1:0] == 2'b00, $sformatf("MBIST_STATUS 0x%06h before any run", status));

    // scans with pauses, and an empty one, give the same registers
    begin
      logic [3:0] ir_captured;
      u_tap.shift_ir_paused(IR_IDCODE, ir_captured);
      check(ir_captured[1:0] == 2'b01, $sformatf("paused IR capture 0b%04b", ir_captured));
      u_tap.empty_dr_scan();
      u_tap.shift_dr_paused(32, 13, 64'h0, captured);
      check(captured[31:0] == 32'h0A5C_0E0F, $sformatf("IDCODE 0x%08h through Pause-DR",
                                                        captured[31:0]));
    end

    // a run, with a stray command held at link 0 and accesses during it
    fork
      run_mbist(status, started, seen_done);
      begin
        wait_cycles(1500);
        stray = directed(0, stray_keys[0][0], 16'h0BAD, CLASS_READ, 12'h0);
        u_events.push_command(0, stray);
        u_axil.read(part_address(1, PART_SEED), value, resp);
        check(resp == RESP_SLVERR, $sformatf("partition access during MBIST: response %0d", resp));
        u_axil.read_expect(REG_STATUS, 32'h0000_000F, 32'h0000_000F);
      end
    join
    cycles = int'(status[23:8]);
    check(status[7:2] == 6'h0, $sformatf("MBIST fail flags 0b%06b", status[7:2]));
    check(status[1] == 1'b0, "MBIST still running after done");
    check(cycles >= 5120 && longint'(cycles) <= seen_done - started,
          $sformatf("MBIST_CYCLES %0d, run seen between edges %0d and %0d", cycles, started,
                    seen_done));
    $display("FIGURE mbist_cycles %0d", cycles);
    for (int p = 0; p < 4; p++) begin
      model_walk(p);
    end
    wait_init_done();
    wait_link_idle(0);
    check(cmd_accepted_at[0][stray[191:48]] - started >= longint'(cycles) + 250,
          $sformatf("link 0 accepted a command %0d cycles after the MBIST start, run of %0d",
                    cmd_accepted_at[0][stray[191:48]] - started, cycles));

    // R9: counters kept, tables empty, then only the traffic's counts
    check_all_counters();
    for (int p = 0; p < 4; p++) begin
      install_similar_flows(p, 8);
    end
    for (int l = 0; l < 4; l++) begin
      u_events.idle_percent[l] = 20;
    end
    u_sink.ready_percent = 30;
    offer_all(600, default_profile());
    drain();
    sweep(0, 1'b1);
    u_sink.ready_percent = 100;
    check_all_counters();

    // abort
    u_tap.write_mbist_ctrl(2'b01);
    wait_cycles(800);
    u_tap.write_mbist_ctrl(2'b10);
    wait_cycles(40);
    u_tap.read_mbist_status(status);
    check(status[1:0] == 2'b00, $sformatf("MBIST_STATUS 0x%06h after an abort", status));
    check(int'(status[23:8]) < 5120, $sformatf("MBIST_CYCLES %0d after an abort", status[23:8]));
    for (int p = 0; p < 4; p++) begin
      model_walk(p);
    end
    wait_init_done();

    // a run after the abort starts the march from its first address
    run_mbist(status, started, seen_done);
    check(status[7:1] == 7'h0, $sformatf("MBIST_STATUS 0x%06h after a run that follows an abort",
                                         status));
    check(int'(status[23:8]) == cycles, $sformatf("MBIST_CYCLES %0d after an abort, first run %0d",
                                                  status[23:8], cycles));
    for (int p = 0; p < 4; p++) begin
      model_walk(p);
    end
    wait_init_done();
    u_tap.load_ir(IR_BYPASS);
    u_tap.shift_dr(8, 64'hA5, captured);
    check(captured[7:0] == 8'h4A, $sformatf("BYPASS shifted out 0x%02h", captured[7:0]));
    install_similar_flows(1, 4);
    offer_traffic(1, 300, default_profile());
    drain();
    check_all_counters();
  endtask

  // The faults of +sram_fault heal at +sram_fault_ns, and the start's
  // Update-DR goes HEAL_AT cycles ahead of it, so that they heal early in
  // M1. A collar with fewer than 256 words reads word a at address a, so
  // each faulty macro is read before the heal, and the flags of +mbist_flags
  // (bits [7:2], MSB first) must be set.
  localparam int HEAL_AT = 330;
  localparam int HEAL_SLACK = 20;

  task automatic test_mbist_heal();
    logic [23:0] status;
    logic [63:0] captured;
    logic [5:0]  expected;
    real         heal_ns;
    real         start_ns;
    longint      heal_at;
    longint      started;
    longint      seen_done;
    int          polls;

    heal_ns = 0.0;
    expected = '0;
    check($value$plusargs("sram_fault_ns=%f", heal_ns), "no +sram_fault_ns for the faulty macros");
    check($value$plusargs("mbist_flags=%b", expected), "no +mbist_flags for the faulty macros");
    bring_up(0, 4'h0);
    u_tap.reset_by_tms();
    u_tap.load_ir(IR_MBIST_CTRL);

    // a two-bit DR scan reaches Update-DR in six TCK cycles
    start_ns = heal_ns - real'(HEAL_AT) * period_ns - 6.0 * 2.0 * u_tap.half_period;
    check($realtime < start_ns, $sformatf("bench ready at %0.1f ns, after the start due at %0.1f ns",
                                          $realtime, start_ns));
    if ($realtime < start_ns) begin
      #(start_ns - $realtime);
    end
    u_tap.shift_dr(2, 64'h1, captured);
    heal_at = longint'((heal_ns - u_tap.update_time) / period_ns);
    check(heal_at >= HEAL_AT - HEAL_SLACK && heal_at <= HEAL_AT + HEAL_SLACK,
          $sformatf("faults healed %0d cycles after the start, expected %0d", heal_at, HEAL_AT));
    u_tap.load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      u_tap.shift_dr(24, 64'h0, captured);
      status = captured[23:0];
      polls++;
    end while (!status[0] && polls < 200);
    $display("MBIST_STATUS 0x%06h with faults healed %0d cycles after the start", status, heal_at);
    check(status[1:0] == 2'b01, $sformatf("MBIST_STATUS 0x%06h at the end", status));
    check(status[7:2] == expected, $sformatf("MBIST fail flags 0b%06b, expected 0b%06b", status[7:2],
                                             expected));
    for (int p = 0; p < 4; p++) begin
      model_walk(p);
    end
    wait_init_done();

    // healed for the whole of the next run
    run_mbist(status, started, seen_done);
    check(status[7:1] == 7'h0, $sformatf("MBIST_STATUS 0x%06h after the faults healed", status));
    for (int p = 0; p < 4; p++) begin
      model_walk(p);
    end
    wait_init_done();
  endtask

  // The run's plusargs give one macro behind each of the fail flags [6:2] a
  // stuck read bit until +sram_fault_ns. Traffic would read those macros, so
  // none goes ahead of the first run.
  task automatic test_mbist_fault();
    logic [23:0] status;
    logic [31:0] idcode;
    longint      started;
    longint      seen_done;
    real         heal_ns;
    int          cycles;

    heal_ns = 0.0;
    check($value$plusargs("sram_fault_ns=%f", heal_ns), "no +sram_fault_ns for the faulty macros");
    bring_up(0, 4'h0);
    u_tap.reset_by_tms();
    u_tap.read_idcode(idcode);
    check(idcode == 32'h0A5C_0E0F, $sformatf("IDCODE 0x%08h", idcode));

    // faulty macros: bank 1, flow table, table SRAM 5, bank 4, buffer 0
    run_mbist(status, started, seen_done);
    check($realtime < heal_ns, $sformatf("faults healed at %0.1f ns, before the first run ended",
                                         heal_ns));
    check(status[1:0] == 2'b01, $sformatf("MBIST_STATUS 0x%06h with faults", status));
    check(status[7:2] == 6'b011111, $sformatf("MBIST fail flags 0b%06b, expected 0b011111",
                                              status[7:2]));
    cycles = int'(status[23:8]);
    check(cycles >= 5120, $sformatf("MBIST_CYCLES %0d with faults", cycles));
    for (int p = 0; p < 4; p++) begin
      model_walk(p);
    end
    wait_init_done();

    // healed macros, so the next start must clear every flag
    if ($realtime < heal_ns) begin
      #(heal_ns - $realtime);
    end
    wait_cycles(1);
    run_mbist(status, started, seen_done);
    check(status[7:1] == 7'h0, $sformatf("MBIST_STATUS 0x%06h after the faults healed", status));
    check(int'(status[23:8]) == cycles,
          $sformatf("MBIST_CYCLES %0d after the faults healed, %0d with them", status[23:8], cycles));
    for (int p = 0; p < 4; p++) begin
      model_walk(p);
    end
    wait_init_done();

    // traffic through every partition and both buffers
    for (int p = 0; p < 4; p++) begin
      install_similar_flows(p, 8);
    end
    offer_all(400, default_profile());
    drain();
    sweep(0, 1'b1);
    check_all_counters();
  endtask

  // The macros named by +sram_fault stay faulty, and the fail flags read
  // through the TAP must be exactly +mbist_flags (bits [7:2], MSB first).
  task automatic test_mbist_flag();
    logic [23:0] status;
    logic [31:0] idcode;
    logic [5:0]  expected;
    longint      started;
    longint      seen_done;
    int          cycles;

    expected = 6'h0;
    check($value$plusargs("mbist_flags=%b", expected), "no +mbist_flags for the faulty macros");
    bring_up(0, 4'h0);
    u_tap.reset_by_tms();
    u_tap.read_idcode(idcode);
    check(idcode == 32'h0A5C_0E0F, $sformatf("IDCODE 0x%08h", idcode));
    u_tap.read_mbist_status(status);
    check(status[1:0] == 2'b00, $sformatf("MBIST_STATUS 0x%06h before any run", status));

    run_mbist(status, started, seen_done);
    cycles = int'(status[23:8]);
    $display("MBIST_STATUS 0x%06h, fail flags 0b%06b", status, status[7:2]);
    check(status[1:0] == 2'b01, $sformatf("MBIST_STATUS 0x%06h at the end", status));
    check(status[7:2] == expected, $sformatf("MBIST fail flags 0b%06b, expected 0b%06b", status[7:2],
                                             expected));
    check(cycles >= 5120 && longint'(cycles) <= seen_done - started,
          $sformatf("MBIST_CYCLES %0d, run seen between edges %0d and %0d", cycles, started,
                    seen_done));
    $display("FIGURE mbist_cycles %0d", cycles);
  endtask

  // RESETS
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] idcode;
    logic [23:0] status;
    logic [63:0] captured;
    resp_t       resp;
    key_t        old_keys[4][$];
    logic [31:0] old_key0[4];

    bring_up(8, 4'hF);

    // rst_core_n alone in mid-traffic, during a partition read
    fork
      offer_all(3000, default_profile());
      begin
        wait_cycles(800);
        for (int p = 0; p < 4; p++) begin
          old_keys[p] = flow_keys[p];
        end
        fork
          u_axil.read(part_address(1, PART_SEED), value, resp);
          begin
            wait_cycles(3 + random_below(6));
            apply_resets(CORE_RESET_CYCLES, 0, 0, 1'b1, 1'b0, 1'b0);
          end
        join
        check(resp == RESP_ABORT || resp == RESP_OKAY, "read across rst_core_n gave an error");
        stop_traffic();
      end
    join
    u_events.flush_all();
    wait_cycles(1);
    for (int l = 0; l < 4; l++) begin
      u_events.push_command(l, directed(l, old_keys[l][0], 16'h1111, CLASS_READ, 12'h0));
    end
    wait_axil_up();
    u_axil.read_expect(REG_STATUS, 32'h0000_000F, 32'h0000_000F);
    wait_init_done();
    u_axil.read_expect(REG_CTRL, 32'h0);
    u_axil.read_expect(REG_SLOT, SLOT_RESET);
    u_axil.read_expect(REG_INTERVALS, 32'h0);
    u_axil.read_expect(part_address(2, PART_SEED), SEED_RESET);

    // S3: a new flow set, the old keys only miss
    write_ctrl(32'h0000_00F0);
    write_slot(SLOT_NORMAL);
    make_stray_keys(8);
    for (int p = 0; p < 4; p++) begin
      install_similar_flows(p, 8);
      for (int n = 0; n < old_keys[p].size(); n++) begin
        stray_keys[p].push_back(old_keys[p][n]);
      end
    end

    // rst_axil_n alone in mid-traffic, during a write
    fork
      offer_all(2500, default_profile());
      begin
        wait_cycles(600);
        u_axil.read_ok(part_address(3, PART_KEY0), old_key0[3]);
        fork
          u_axil.write(part_address(3, PART_KEY0), 32'h0BAD_CAFE, resp);
          begin
            wait_cycles(2 + random_below(8));
            apply_resets(0, AXIL_RESET_CYCLES, 0, 1'b0, 1'b1, 1'b0);
          end
        join
        wait_master_edge();
        u_axil.read_ok(part_address(3, PART_KEY0), value);
        check(value == old_key0[3] || value == 32'h0BAD_CAFE,
              $sformatf("KEY0 0x%08h after a write cut by rst_axil_n", value));
        u_axil.read_expect(REG_SLOT, 32'(SLOT_NORMAL));
        u_axil.read_expect(REG_CTRL, 32'h0000_00F0);
      end
    join

    // trst_n alone in mid-traffic and mid-scan, with TCK stopped
    fork
      offer_all(2500, default_profile());
      begin
        u_tap.reset_by_tms();
        u_tap.load_ir(IR_MBIST_CTRL);
        u_tap.shift_dr_no_update(2, 64'h1);
        u_tap.pulse_reset(TRST_NS);
        u_tap.step(1'b1);
        u_tap.step(1'b0);
        u_tap.shift_dr(32, 64'h0, captured);
        check(captured[31:0] == 32'h0A5C_0E0F,
              $sformatf("IDR after trst_n: 0x%08h, expected IDCODE", captured[31:0]));
        wait_cycles(200);
        u_tap.read_mbist_status(status);
        check(status[1:0] == 2'b00 && status[23:8] == 16'h0,
              $sformatf("MBIST_STATUS 0x%06h: MBIST started through a reset TAP", status));
        u_axil.read_expect(REG_STATUS, 32'h0, 32'h0000_000F);
        u_tap.load_ir(IR_MBIST_CTRL);
        u_tap.shift_dr(2, 64'h0, captured);
        check(captured[1:0] == 2'b00, $sformatf("MBIST_CTRL 0b%02b after trst_n", captured[1:0]));
      end
    join
    drain();
    check_all_counters();
    sweep();

    // rst_axil_n in each cycle of a partition write
    for (int k = 0; k < 24; k++) begin
      int p;
      p = k % 4;
      u_axil.read_ok(part_address(p, PART_KEY0), old_key0[p]);
      fork
        u_axil.write(part_address(p, PART_KEY0), 32'(k) * 32'h0101_0101, resp);
        begin
          wait_cycles(k);
          apply_resets(0, AXIL_RESET_CYCLES, 0, 1'b0, 1'b1, 1'b0);
        end
      join
      wait_master_edge();
      u_axil.read_ok(part_address(p, PART_KEY0), value);
      check(value == old_key0[p] || value == 32'(k) * 32'h0101_0101,
            $sformatf("KEY0 0x%08h after rst_axil_n at cycle %0d of a write", value, k));
      u_axil.read_expect(part_address(p, PART_SEED), sb.model[p].seed);
    end

    // rst_core_n at its minimum in each cycle of a register write
    for (int k = 0; k < 14; k++) begin
      fork
        u_axil.write(REG_IDLE_TIME, 32'h0000_0100 + 32'(k), resp);
        begin
          wait_cycles(k);
          apply_resets(CORE_RESET_CYCLES, 0, 0, 1'b1, 1'b0, 1'b0);
        end
      join
      wait_axil_up();
      u_axil.read_expect(REG_IDLE_TIME, IDLE_TIME_RESET);
    end

    // all three together at their minimum lengths
    apply_resets(CORE_RESET_CYCLES, AXIL_RESET_CYCLES, TRST_NS);
    wait_axil_up();
    u_axil.read_expect(REG_ID, ID_VALUE);
    wait_init_done();
    u_tap.step(1'b0);
    u_tap.shift_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h0A5C_0E0F, "IDCODE after all resets");
    write_ctrl(32'h0000_00F0);
    write_slot(SLOT_NORMAL);
    make_stray_keys(8);
    for (int p = 0; p < 4; p++) begin
      install_similar_flows(p, 4);
    end
    offer_all(800, default_profile());
    drain();
    check_all_counters();
    sweep();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "idle":        test_idle();
      "latency":     test_latency();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "mbist_flag":  test_mbist_flag();
      "resets":      test_resets();
      "review":      test_review();
      "sleep":       test_sleep();
      "axil":        test_axil();
      "counts":      test_counts();
      "mbist_heal":  test_mbist_heal();
      default:       bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // WATCHDOG
  initial begin
    wait (period_ns > 0.0);
    #(WATCHDOG_CYCLES * period_ns);
    bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name,
                          WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    logic [63:0] seed_value;
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    ctrl_value = '0;
    slot_value = int'(SLOT_RESET);
    for (int l = 0; l < 4; l++) begin
      last_tag[l] = '0;
      last_qid[l] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed_value = 64'd1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = seed_value * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    u_events.seed(random_state);
    u_axil.seed(random_state);
    u_sink.seed(random_state);
    keep_going = $test$plusargs("keep_going");
    $display("TEST %s, seed %0d, core_clk period %0.3f ns", test_name, seed_value, period_ns);

    run_test(test_name);

    $display("cycles %0d, errors %0d", cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
