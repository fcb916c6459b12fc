`timescale 1ps / 1ps

module top_units_tb;

  localparam int PARTS = 4;
  localparam int PERIOD_PS = 714;
  localparam int HALF_PS = PERIOD_PS / 2;

  // Documented cycle offsets, in core_clk edges
  localparam int CFG_OFFSET = 5;      // AXI4-Lite address handshake to the partition sampling cfg_valid
  localparam int TICK_OFFSET = 4;     // W handshake of CTRL.sweep_now to the edge loading the tick
  localparam int BEAT_OFFSET = 7;     // tick edge to the partition sampling beat 0 of partition 0
  localparam int HEADER_OFFSET = 5;   // cycle count in the header, against the count at beat 0's edge

  // CLOCK AND EDGE INDEX
  logic core_clk = 1'b0;

  always #(HALF_PS) core_clk = !core_clk;

  function automatic longint edge_index();
    return ($time - HALF_PS) / PERIOD_PS;
  endfunction

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // DUT WIRING
  logic             rst_core_n = 1'b0;
  logic             rst_axil_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic             bist_active = 1'b0;
  logic [PARTS-1:0] event_wake = '0;

  logic             axil_clk;
  logic             axil_clk_out;
  logic             axil_edge;
  logic             div_run;
  logic             core_rst_n;
  logic             link_up;
  logic             axil_rst_n;
  logic             axil_rst_n_out;
  logic [PARTS-1:0] part_rst_n;
  logic [PARTS-1:0] part_init;
  logic [PARTS-1:0] part_clk;
  logic [PARTS-1:0] part_awake;
  logic [PARTS-1:0] part_asleep;
  logic [PARTS-1:0] pwr_sleep;
  logic [PARTS-1:0] pwr_idle;
  logic [PARTS-1:0] wake;

  logic [15:0]      axil_awaddr = '0;
  logic             axil_awvalid = 1'b0;
  logic             axil_awready;
  logic [31:0]      axil_wdata = '0;
  logic [3:0]       axil_wstrb = '0;
  logic             axil_wvalid = 1'b0;
  logic             axil_wready;
  logic [1:0]       axil_bresp;
  logic             axil_bvalid;
  logic             axil_bready = 1'b0;
  logic [15:0]      axil_araddr = '0;
  logic             axil_arvalid = 1'b0;
  logic             axil_arready;
  logic [31:0]      axil_rdata;
  logic [1:0]       axil_rresp;
  logic             axil_rvalid;
  logic             axil_rready = 1'b0;

  logic                    sweep_enable;
  logic                    sweep_now;
  logic [PARTS-1:0]        soft_awake;
  logic [31:0]             interval;
  logic [31:0]             slot;
  logic [31:0]             idle_time;
  logic                    late_clear;
  logic [31:0]             late_sweeps;
  logic [31:0]             intervals;
  logic                    sweep_busy;
  logic                    packer_busy;
  logic [PARTS-1:0]        sweep_wake;
  logic [PARTS-1:0]        spine_swp_valid;
  logic [1:0]              spine_swp_group;
  logic [6:0]              spine_swp_word;
  logic [PARTS-1:0]        spine_swp_rvalid;
  logic [PARTS-1:0][255:0] spine_swp_rdata;
  logic [PARTS-1:0]        cfg_wake;
  logic [PARTS-1:0]        spine_cfg_valid;
  logic                    spine_cfg_write;
  logic [7:0]              spine_cfg_addr;
  logic [31:0]             spine_cfg_wdata;
  logic [PARTS-1:0]        spine_cfg_ack;
  logic [PARTS-1:0]        spine_cfg_err;
  logic [PARTS-1:0][31:0]  spine_cfg_rdata;

  // Partition pins, behind the top's link registers
  logic [PARTS-1:0]        swp_valid;
  logic [PARTS-1:0][1:0]   swp_group;
  logic [PARTS-1:0][6:0]   swp_word;
  logic [PARTS-1:0]        swp_rvalid;
  logic [PARTS-1:0][255:0] swp_rdata;
  logic [PARTS-1:0]        cfg_valid;
  logic [PARTS-1:0]        cfg_write;
  logic [PARTS-1:0][7:0]   cfg_addr;
  logic [PARTS-1:0][31:0]  cfg_wdata;
  logic [PARTS-1:0]        cfg_ack;
  logic [PARTS-1:0]        cfg_err;
  logic [PARTS-1:0][31:0]  cfg_rdata;
  logic [PARTS-1:0][2:0]   link_bist_fail;

  logic         pack_start;
  logic [1:0]   pack_part;
  logic [63:0]  pack_cycle;
  logic [31:0]  pack_interval;
  logic         wr_valid;
  logic [8:0]   wr_index;
  logic [255:0] wr_data;
  logic         exp_tvalid;
  logic         exp_tready = 1'b1;
  logic [255:0] exp_tdata;
  logic         exp_tlast;
  logic [1:0]   buffer_fail;
  logic [63:0]  cycle_count;

  assign wake = event_wake | sweep_wake | cfg_wake | soft_awake | part_init | {PARTS{bist_active}};

  lhe_reset_ctrl u_reset (
    .core_clk      (core_clk),
    .axil_clk      (axil_clk),
    .rst_core_n    (rst_core_n),
    .rst_axil_n    (rst_axil_n),
    .bist_active   (bist_active),
    .div_run       (div_run),
    .core_rst_n    (core_rst_n),
    .part_rst_n    (part_rst_n),
    .part_init     (part_init),
    .link_up       (link_up),
    .axil_rst_n    (axil_rst_n),
    .axil_rst_n_out(axil_rst_n_out)
  );

  lhe_clock_ctrl u_clock (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .div_run      (div_run),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .axil_clk     (axil_clk),
    .axil_clk_out (axil_clk_out),
    .axil_edge    (axil_edge),
    .bist_active  (bist_active),
    .part_in_reset(~part_rst_n),
    .idle_time    (idle_time),
    .wake         (wake),
    .pwr_idle     (pwr_idle),
    .pwr_sleep    (pwr_sleep),
    .part_clk     (part_clk),
    .awake        (part_awake),
    .asleep       (part_asleep)
  );

  lhe_axil u_axil (
    .axil_clk    (axil_clk),
    .axil_rst_n  (axil_rst_n),
    .axil_awaddr (axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_bresp  (axil_bresp),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_araddr (axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .link_up     (link_up),
    .axil_edge   (axil_edge),
    .sweep_enable(sweep_enable),
    .sweep_now   (sweep_now),
    .soft_awake  (soft_awake),
    .interval    (interval),
    .slot        (slot),
    .idle_time   (idle_time),
    .late_clear  (late_clear),
    .part_init   (part_init),
    .part_asleep (part_asleep),
    .sweep_busy  (sweep_busy),
    .packer_busy (packer_busy),
    .late_sweeps (late_sweeps),
    .intervals   (intervals),
    .part_awake  (part_awake),
    .cfg_wake    (cfg_wake),
    .cfg_valid   (spine_cfg_valid),
    .cfg_write   (spine_cfg_write),
    .cfg_addr    (spine_cfg_addr),
    .cfg_wdata   (spine_cfg_wdata),
    .cfg_ack     (spine_cfg_ack),
    .cfg_err     (spine_cfg_err),
    .cfg_rdata   (spine_cfg_rdata)
  );

  lhe_sweep u_sweep (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .enable       (sweep_enable),
    .sweep_now    (sweep_now),
    .interval     (interval),
    .slot         (slot),
    .late_clear   (late_clear),
    .late_sweeps  (late_sweeps),
    .intervals    (intervals),
    .busy         (sweep_busy),
    .cycle_count  (cycle_count),
    .part_init    (part_init),
    .bist_active  (bist_active),
    .wake         (sweep_wake),
    .swp_valid    (spine_swp_valid),
    .swp_group    (spine_swp_group),
    .swp_word     (spine_swp_word),
    .swp_rvalid   (spine_swp_rvalid),
    .swp_rdata    (spine_swp_rdata),
    .packer_busy  (packer_busy),
    .pack_start   (pack_start),
    .pack_part    (pack_part),
    .pack_cycle   (pack_cycle),
    .pack_interval(pack_interval),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_data      (wr_data)
  );

  lhe_packer u_packer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (pack_start),
    .part        (pack_part),
    .cycle       (pack_cycle),
    .interval    (pack_interval),
    .wr_valid    (wr_valid),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .busy        (packer_busy),
    .exp_tvalid  (exp_tvalid),
    .exp_tready  (exp_tready),
    .exp_tdata   (exp_tdata),
    .exp_tlast   (exp_tlast),
    .bist_active (1'b0),
    .bist_valid  (1'b0),
    .bist_write  (1'b0),
    .bist_addr   (8'd0),
    .bist_invert (1'b0),
    .bist_checker(1'b0),
    .bist_fail   (buffer_fail)
  );

  // PARTITION LINKS
  for (genvar p = 0; p < PARTS; p++) begin : g_link
    lhe_top_link u_link (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .swp_valid_in   (spine_swp_valid[p]),
      .swp_group_in   (spine_swp_group),
      .swp_word_in    (spine_swp_word),
      .swp_rvalid_out (spine_swp_rvalid[p]),
      .swp_rdata_out  (spine_swp_rdata[p]),
      .cfg_valid_in   (spine_cfg_valid[p]),
      .cfg_write_in   (spine_cfg_write),
      .cfg_addr_in    (spine_cfg_addr),
      .cfg_wdata_in   (spine_cfg_wdata),
      .cfg_ack_out    (spine_cfg_ack[p]),
      .cfg_err_out    (spine_cfg_err[p]),
      .cfg_rdata_out  (spine_cfg_rdata[p]),
      .bist_active_in (bist_active),
      .bist_valid_in  (1'b0),
      .bist_write_in  (1'b0),
      .bist_addr_in   (8'd0),
      .bist_invert_in (1'b0),
      .bist_checker_in(1'b0),
      .bist_fail_out  (link_bist_fail[p]),
      .swp_valid      (swp_valid[p]),
      .swp_group      (swp_group[p]),
      .swp_word       (swp_word[p]),
      .swp_rvalid     (swp_rvalid[p]),
      .swp_rdata      (swp_rdata[p]),
      .cfg_valid      (cfg_valid[p]),
      .cfg_write      (cfg_write[p]),
      .cfg_addr       (cfg_addr[p]),
      .cfg_wdata      (cfg_wdata[p]),
      .cfg_ack        (cfg_ack[p]),
      .cfg_err        (cfg_err[p]),
      .cfg_rdata      (cfg_rdata[p]),
      .bist_active    (),
      .bist_valid     (),
      .bist_write     (),
      .bist_addr      (),
      .bist_invert    (),
      .bist_checker   (),
      .bist_fail      (3'd0)
    );
  end

  // MBIST CONTROLLER
  logic        mbist_start = 1'b0;
  logic        mbist_abort = 1'b0;
  logic        mbist_active;
  logic        mbist_done;
  logic        mbist_running;
  logic [15:0] mbist_cycles;

  lhe_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (mbist_start),
    .abort       (mbist_abort),
    .bist_active (mbist_active),
    .bist_valid  (),
    .bist_write  (),
    .bist_addr   (),
    .bist_invert (),
    .bist_checker(),
    .fail_in     (6'd0),
    .done        (mbist_done),
    .running     (mbist_running),
    .fail        (),
    .cycles      (mbist_cycles)
  );

  // CYCLE COUNTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 64'd1;
    end
  end

  // SCHEDULING PROBE
  // A flop on axil_clk must see the value a core_clk flop held before their shared edge.
  logic probe_core = 1'b0;
  logic probe_seen;

  always_ff @(posedge core_clk) begin
    probe_core <= !probe_core;
  end

  always_ff @(posedge axil_clk_out) begin
    probe_seen <= probe_core;
  end

  initial begin
    forever begin
      @(posedge axil_clk_out);
      #1;
      check(probe_seen != probe_core, "axil_clk flop saw the new value of a core_clk flop");
    end
  end

  // PARTITION MODELS
  function automatic logic [31:0] counter_value(input int p, input int n, input int s);
    int code;
    code = 8 * n + s;
    case (p)
      0: return ((code % 37) == 5) ? 32'(code + 1) : 32'd0;
      1: return (((n + s) % 3) == 0) ? {8'h11, 24'(code)} : 32'd0;
      2: return 32'd0;
      default: return (code == 0 || code == 1 || code == 2000 || code == 4095) ? 32'hFFFF_FFFF - 32'(code) : 32'd0;
    endcase
  endfunction

  logic [31:0] part_mem [PARTS][256];
  int          beats_seen [PARTS];
  longint      first_beat_edge [PARTS];
  longint      first_beat_cycle [PARTS];
  longint      cfg_edge [PARTS];
  int          cfg_requests [PARTS];
  logic        cfg_last_write [PARTS];
  logic [7:0]  cfg_last_addr [PARTS];
  logic [31:0] cfg_last_wdata [PARTS];
  int          part_edges [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [3:0]       lat_valid;
    logic [3:0][8:0]  lat_beat;
    logic             sleep_q;
    logic [2:0]       drain_count;
    logic [2:0]       cfg_count;
    logic             cfg_pending;
    logic             req_write;
    logic [7:0]       req_addr;
    logic [31:0]      req_wdata;
    logic [255:0]     response;

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        response[32*s +: 32] = counter_value(p, {23'd0, lat_beat[3]}, s);
      end
    end

    always @(posedge part_clk[p]) begin
      part_edges[p] <= part_edges[p] + 1;
      if (!part_rst_n[p]) begin
        lat_valid <= '0;
        sleep_q <= 1'b0;
        pwr_idle[p] <= 1'b0;
        cfg_pending <= 1'b0;
        cfg_ack[p] <= 1'b0;
        cfg_err[p] <= 1'b0;
      end else begin
        lat_valid <= {lat_valid[2:0], swp_valid[p]};
        lat_beat <= {lat_beat[2:0], swp_word[p], swp_group[p]};
        sleep_q <= pwr_sleep[p];
        if (!sleep_q) begin
          drain_count <= 3'd5;
          pwr_idle[p] <= 1'b0;
        end else if (drain_count != 3'd0) begin
          drain_count <= drain_count - 3'd1;
        end else begin
          pwr_idle[p] <= 1'b1;
        end
        if (swp_valid[p]) begin
          if (beats_seen[p] == 0) begin
            first_beat_edge[p] = edge_index();
            first_beat_cycle[p] = longint'(cycle_count);
          end
          check({swp_word[p], swp_group[p]} == 9'(beats_seen[p]), $sformatf("partition %0d beat %0d out of order", p, beats_seen[p]));
          check(edge_index() == first_beat_edge[p] + 8 * beats_seen[p], $sformatf("partition %0d beat %0d off its 8-cycle spacing", p, beats_seen[p]));
          beats_seen[p] = beats_seen[p] + 1;
        end
        cfg_ack[p] <= 1'b0;
        if (cfg_valid[p]) begin
          check(!cfg_pending, $sformatf("partition %0d cfg_valid before cfg_ack", p));
          cfg_pending <= 1'b1;
          cfg_count <= 3'd3;
          req_write <= cfg_write[p];
          req_addr <= cfg_addr[p];
          req_wdata <= cfg_wdata[p];
          cfg_edge[p] = edge_index();
          cfg_requests[p] = cfg_requests[p] + 1;
          cfg_last_write[p] = cfg_write[p];
          cfg_last_addr[p] = cfg_addr[p];
          cfg_last_wdata[p] = cfg_wdata[p];
        end else if (cfg_pending) begin
          cfg_count <= cfg_count - 3'd1;
          if (cfg_count == 3'd1) begin
            cfg_pending <= 1'b0;
            cfg_ack[p] <= 1'b1;
            cfg_err[p] <= (req_addr == 8'hFF);
            cfg_rdata[p] <= part_mem[p][req_addr];
            if (req_write && req_addr != 8'hFF) begin
              part_mem[p][req_addr] = req_wdata;
            end
          end
        end
      end
    end

    assign swp_rvalid[p] = lat_valid[3];
    assign swp_rdata[p] = response;
  end

  // The root gate may close only once the partition reports idle.
  int edges_before [PARTS];

  always @(negedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (core_rst_n && !pwr_idle[p]) begin
        check(part_edges[p] != edges_before[p], $sformatf("partition %0d clock stopped while not idle", p));
      end
      edges_before[p] = part_edges[p];
    end
  end

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
      cfg_requests[p] = 0;
      part_edges[p] = 0;
      for (int a = 0; a < 256; a++) begin
        part_mem[p][a] = {8'(p), 8'(a), 16'hA5A5};
      end
    end
  end

  // EXPORT CHECKER
  int  export_part = 0;
  int  export_word = 0;
  int  export_slot = 0;
  logic export_header = 1'b1;
  int  export_records = 0;
  int  export_headers = 0;
  int  expected_interval = 0;
  logic follow_interval = 1'b0;      // back-to-back rounds: each header of partition 0 opens the next interval
  int  stall_export = 0;              // 0 always ready, 1 ready one cycle in three, 2 stall bursts
  int  stall_left = 0;

  function automatic logic [63:0] record_of(input int p, input int n, input int s, input logic [31:0] count);
    return {1'b1, 17'd0, 2'(p), 6'(n >> 3), 1'((n >> 2) & 1), 2'(n & 3), 3'(s), count};
  endfunction

  task automatic next_record(output logic [63:0] record, output logic found);
    found = 1'b0;
    record = '0;
    while (!found && export_word < 512) begin
      if (counter_value(export_part, export_word, export_slot) != 32'd0) begin
        record = record_of(export_part, export_word, export_slot,
                           counter_value(export_part, export_word, export_slot));
        found = 1'b1;
      end
      export_slot++;
      if (export_slot == 8) begin
        export_slot = 0;
        export_word++;
      end
    end
  endtask

  function automatic logic records_left();
    int n;
    int s;
    n = export_word;
    s = export_slot;
    while (n < 512) begin
      if (counter_value(export_part, n, s) != 32'd0) begin
        return 1'b1;
      end
      s++;
      if (s == 8) begin
        s = 0;
        n++;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    case (stall_export)
      1: begin
        exp_tready <= ($urandom_range(0, 2) == 0);
      end
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          exp_tready <= 1'b0;
        end else if ($urandom_range(0, 15) == 0) begin
          stall_left = $urandom_range(0, 11);
          exp_tready <= 1'b0;
        end else begin
          exp_tready <= ($urandom_range(0, 7) != 0);
        end
      end
      default: begin
        exp_tready <= 1'b1;
      end
    endcase
  end

  // A beat offered and not taken must stay on the port unchanged until it is taken.
  logic         offer_held = 1'b0;
  logic [255:0] offer_data;
  logic         offer_last;
  int           stalled_beats = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && offer_held) begin
      check(exp_tvalid && exp_tdata == offer_data && exp_tlast == offer_last, "export beat changed while stalled");
    end
    if (core_rst_n && exp_tvalid && !exp_tready) begin
      stalled_beats++;
    end
    offer_held <= core_rst_n && exp_tvalid && !exp_tready;
    offer_data <= exp_tdata;
    offer_last <= exp_tlast;
  end

  always @(posedge core_clk) begin
    logic [63:0] record;
    logic        found;
    if (core_rst_n && exp_tvalid && exp_tready) begin
      if (export_header) begin
        export_headers++;
        if (follow_interval && export_part == 0) begin
          expected_interval++;
        end
        check(exp_tdata[97:96] == 2'(export_part), $sformatf("header names partition %0d, expected %0d", exp_tdata[97:96], export_part));
        check(exp_tdata[95:64] == 32'(expected_interval), $sformatf("header interval %0d, expected %0d", exp_tdata[95:64], expected_interval));
        check(exp_tdata[63:0] == 64'(first_beat_cycle[export_part] - HEADER_OFFSET), $sformatf("partition %0d header cycle %0d, beat 0 seen at cycle %0d", export_part, exp_tdata[63:0], first_beat_cycle[export_part]));
        check(exp_tdata[255:98] == '0, "header upper bits not zero");
        export_word = 0;
        export_slot = 0;
        check(exp_tlast == !records_left(), "header tlast wrong");
        export_header = !records_left();
        if (!records_left()) begin
          export_part = (export_part + 1) % PARTS;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          next_record(record, found);
          check(exp_tdata[64*k +: 64] == record, $sformatf("partition %0d record slot %0d: %h, expected %h", export_part, k, exp_tdata[64*k +: 64], record));
          if (found) begin
            export_records++;
          end
        end
        check(exp_tlast == !records_left(), $sformatf("partition %0d tlast %0d wrong", export_part, exp_tlast));
        if (exp_tlast) begin
          export_header = 1'b1;
          export_part = (export_part + 1) % PARTS;
        end
      end
    end
  end

  // AXI4-LITE MASTER
  always @(negedge axil_rst_n_out) begin
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_arvalid <= 1'b0;
    axil_bready <= 1'b0;
    axil_rready <= 1'b0;
  end

  // Signals are driven 1 ps after an axil_clk_out edge and read there, so the bench never races
  // the flops that share the edge. A handshake seen ready then completes at the next edge.
  longint handshake_edge;

  task automatic next_edge();
    @(posedge axil_clk_out);
    #1;
  endtask

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    next_edge();
    axil_awaddr = addr;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strb;
    axil_wvalid = 1'b1;
    while (!(axil_awready && axil_wready)) begin
      next_edge();
    end
    @(posedge axil_clk_out);
    handshake_edge = edge_index();
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    while (!axil_bvalid) begin
      next_edge();
    end
    resp = axil_bresp;
    next_edge();
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    next_edge();
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    while (!axil_arready) begin
      next_edge();
    end
    @(posedge axil_clk_out);
    handshake_edge = edge_index();
    #1;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    while (!axil_rvalid) begin
      next_edge();
    end
    data = axil_rdata;
    resp = axil_rresp;
    next_edge();
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axil_read(addr, data, resp);
    check(resp == expected_resp, $sformatf("read %h: resp %0d, expected %0d", addr, resp, expected_resp));
    check(data == value, $sformatf("read %h: %h, expected %h", addr, data, value));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input logic [1:0] expected_resp);
    logic [1:0] resp;
    axil_write(addr, value, strb, resp);
    check(resp == expected_resp, $sformatf("write %h: resp %0d, expected %0d", addr, resp, expected_resp));
  endtask

  // RESET SEQUENCE
  longint release_edge;
  longint first_axil_edge;
  longint core_release_edge;
  longint slave_release_edge;
  longint master_release_edge;
  int     axil_edges_before_core;
  int     axil_edges_before_master;

  task automatic reset_core(input int cycles);
    rst_core_n <= 1'b0;
    rst_axil_n <= 1'b0;
    repeat (cycles) @(negedge core_clk);
    rst_core_n <= 1'b1;
    rst_axil_n <= 1'b1;
    release_edge = edge_index() + 1;
    first_axil_edge = -1;
    axil_edges_before_core = 0;
    axil_edges_before_master = 0;
    fork
      begin
        @(posedge axil_clk);
        first_axil_edge = edge_index();
      end
      begin
        @(posedge core_rst_n);
        core_release_edge = edge_index();
      end
      begin
        @(posedge axil_rst_n);
        slave_release_edge = edge_index();
      end
      begin
        @(posedge axil_rst_n_out);
        master_release_edge = edge_index();
      end
      begin
        while (!core_rst_n) begin
          @(posedge axil_clk or posedge core_rst_n);
          if (!core_rst_n) begin
            axil_edges_before_core++;
          end
        end
      end
      begin
        while (!axil_rst_n_out) begin
          @(posedge axil_clk_out or posedge axil_rst_n_out);
          if (!axil_rst_n_out) begin
            axil_edges_before_master++;
          end
        end
      end
    join
  endtask

  // CLOCK CHECKS
  int axil_edge_count = 0;

  always @(posedge axil_clk_out) begin
    axil_edge_count <= axil_edge_count + 1;
  end

  task automatic count_edges(input int cycles, output int axil_count, output int part_count [PARTS]);
    int axil_start;
    int part_start [PARTS];
    @(negedge core_clk);
    axil_start = axil_edge_count;
    for (int p = 0; p < PARTS; p++) begin
      part_start[p] = part_edges[p];
    end
    repeat (cycles) @(negedge core_clk);
    axil_count = axil_edge_count - axil_start;
    for (int p = 0; p < PARTS; p++) begin
      part_count[p] = part_edges[p] - part_start[p];
    end
  endtask

  // TESTS
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic test_reset();
    int axil_count;
    int part_count [PARTS];
    reset_core(40);
    $display("reset: rst_core_n released before edge %0d, first axil_clk edge %0d, core_rst_n %0d, axil_rst_n %0d, axil_rst_n_out %0d",
             release_edge, first_axil_edge, core_release_edge, slave_release_edge, master_release_edge);
    $display("reset: %0d axil_clk edges before the core release, %0d axil_clk_out edges before axil_rst_n_out",
             axil_edges_before_core, axil_edges_before_master);
    check(axil_edges_before_core >= 2, "fewer than two axil_clk edges before the domains are released");
    check(axil_edges_before_master >= 2, "fewer than two axil_clk_out edges before axil_rst_n_out");
    check(master_release_edge > slave_release_edge, "axil_rst_n_out released before the slave");
    count_edges(100, axil_count, part_count);
    check(axil_count == 50, $sformatf("divider gave %0d edges in 100 cycles", axil_count));

    // divider stopped while rst_core_n is held
    rst_core_n <= 1'b0;
    repeat (20) @(negedge core_clk);
    check(!axil_rst_n_out, "axil_rst_n_out not asserted during core reset");
    count_edges(20, axil_count, part_count);
    check(axil_count == 0, $sformatf("axil_clk ran during core reset (%0d edges)", axil_count));
    for (int p = 0; p < PARTS; p++) begin
      check(part_count[p] == 20, $sformatf("partition %0d gate closed during reset", p));
    end
    reset_core(4);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    expect_read(16'h0000, 32'h4C48_4501, OKAY);
    expect_read(16'h0004, 32'h0000_0000, OKAY);
    expect_read(16'h0008, 32'd1_400_000_000, OKAY);
    expect_read(16'h000C, 32'd8192, OKAY);
    expect_read(16'h0010, 32'd1024, OKAY);
    expect_read(16'h0018, 32'd0, OKAY);
    expect_read(16'h001C, 32'd0, OKAY);

    expect_write(16'h0008, 32'h1234_5678, 4'hF, OKAY);
    expect_read(16'h0008, 32'h1234_5678, OKAY);
    expect_write(16'h0008, 32'hAABB_CCDD, 4'b0101, OKAY);
    expect_read(16'h0008, 32'h12BB_56DD, OKAY);
    expect_write(16'h000C, 32'd100, 4'hF, OKAY);
    expect_read(16'h000C, 32'd4096, OKAY);
    expect_write(16'h000C, 32'd5000, 4'hF, OKAY);
    expect_read(16'h000C, 32'd5000, OKAY);
    expect_write(16'h0004, 32'h0000_00A1, 4'hF, OKAY);
    expect_read(16'h0004, 32'h0000_00A1, OKAY);
    expect_write(16'h0004, 32'h0000_0000, 4'hF, OKAY);

    // read-only and unmapped
    expect_write(16'h0000, 32'h0, 4'hF, OKAY);
    expect_read(16'h0000, 32'h4C48_4501, OKAY);
    expect_read(16'h0020, 32'h0, SLVERR);
    expect_read(16'h0800, 32'h0, SLVERR);
    expect_read(16'h2000, 32'h0, SLVERR);
    expect_write(16'hF000, 32'h1, 4'hF, SLVERR);

    // read wins when AR and AW/W arrive together
    next_edge();
    axil_araddr = 16'h0000;
    axil_arvalid = 1'b1;
    axil_awaddr = 16'h0010;
    axil_awvalid = 1'b1;
    axil_wdata = 32'd77;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_rready = 1'b1;
    axil_bready = 1'b1;
    while (!axil_bvalid) begin
      check(!(axil_awready && axil_arvalid), "write accepted before the read");
      check(!(axil_bvalid && axil_rvalid), "B and R together");
      if (axil_arready) begin
        next_edge();
        axil_arvalid = 1'b0;
      end else if (axil_awready) begin
        next_edge();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end else begin
        next_edge();
      end
    end
    next_edge();
    axil_rready = 1'b0;
    axil_bready = 1'b0;
    expect_read(16'h0010, 32'd77, OKAY);
    axil_read(16'h0014, data, resp);
    $display("registers: STATUS after reset %h", data);
  endtask

  task automatic test_windows();
    logic [31:0] data;
    logic [1:0]  resp;
    for (int p = 0; p < PARTS; p++) begin
      expect_write(16'(16'h1000 + 16'h400 * p + 4 * 16'h02), 32'hC0DE_0000 + 32'(p), 4'hF, OKAY);
      check(cfg_last_write[p] && cfg_last_addr[p] == 8'h02 && cfg_last_wdata[p] == 32'hC0DE_0000 + 32'(p),
            $sformatf("partition %0d did not see the window write", p));
      expect_read(16'(16'h1000 + 16'h400 * p + 4 * 16'h02), 32'hC0DE_0000 + 32'(p), OKAY);
      check(cfg_edge[p] - handshake_edge == CFG_OFFSET,
            $sformatf("cfg_valid sampled %0d edges after the AR handshake", cfg_edge[p] - handshake_edge));
    end
    $display("windows: cfg_valid sampled by the partition %0d core edges after the address handshake", cfg_edge[3] - handshake_edge);

    // error from the partition, merged partial write, empty strobe
    expect_read(16'h1000 + 16'h400 + 16'h3FC, 32'h0, SLVERR);
    expect_write(16'h1000 + 16'h3FC, 32'h1, 4'hF, SLVERR);
    expect_write(16'h1000 + 16'h800 + 4 * 16'h05, 32'h1122_3344, 4'b0110, OKAY);
    expect_read(16'h1000 + 16'h800 + 4 * 16'h05, 32'h0222_33A5, OKAY);
    begin
      int requests_before;
      requests_before = cfg_requests[2];
      expect_write(16'h1000 + 16'h800 + 4 * 16'h05, 32'hFFFF_FFFF, 4'b0000, OKAY);
      check(cfg_requests[2] == requests_before + 2 && cfg_last_write[2] && cfg_last_wdata[2] == 32'h0222_33A5,
            "empty-strobe write not carried out as a read and an unchanged write");
      expect_read(16'h1000 + 16'h800 + 4 * 16'h05, 32'h0222_33A5, OKAY);
    end
    axil_read(16'h1000, data, resp);
    check(resp == OKAY, "window read failed");
  endtask

  task automatic test_sleep();
    int axil_count;
    int part_count [PARTS];
    logic [31:0] data;
    logic [1:0]  resp;
    expect_write(16'h0010, 32'd40, 4'hF, OKAY);
    wait (part_init == '0);
    repeat (200) @(negedge core_clk);
    check(part_asleep == '1, $sformatf("partitions not asleep: %b", part_asleep));
    check(pwr_sleep == '1, "pwr_sleep not raised");
    expect_read(16'h0014, 32'h0000_00F0, OKAY);
    count_edges(50, axil_count, part_count);
    for (int p = 0; p < PARTS; p++) begin
      check(part_count[p] == 0, $sformatf("partition %0d clock ran while asleep", p));
    end

    // a window access wakes its partition only
    expect_read(16'h1000 + 16'h400 * 1 + 4 * 16'h02, 32'hC0DE_0001, OKAY);
    check(!part_asleep[1] && !pwr_sleep[1], "window access did not wake partition 1");
    check(part_asleep[0] && part_asleep[2] && part_asleep[3], "window access woke another partition");

    // event wake and software wake
    @(negedge core_clk);
    event_wake[3] <= 1'b1;
    repeat (10) @(negedge core_clk);
    check(part_awake[3], "event did not wake partition 3");
    event_wake[3] <= 1'b0;
    expect_write(16'h0004, 32'h0000_0010, 4'hF, OKAY);
    repeat (300) @(negedge core_clk);
    check(part_awake[0] && part_asleep[3], "software wake wrong");
    expect_write(16'h0004, 32'h0000_0000, 4'hF, OKAY);
    repeat (300) @(negedge core_clk);
    check(part_asleep == '1, "partitions did not fall asleep again");

    // test mode forces the gates on and the divider passes every edge in shift
    test_mode <= 1'b1;
    repeat (2) @(negedge core_clk);
    count_edges(20, axil_count, part_count);
    for (int p = 0; p < PARTS; p++) begin
      check(part_count[p] == 20, $sformatf("partition %0d gate not forced by test_mode", p));
    end
    check(axil_count == 10, "divider changed in capture");
    scan_en <= 1'b1;
    repeat (2) @(negedge core_clk);
    count_edges(20, axil_count, part_count);
    check(axil_count == 20, $sformatf("divider gave %0d of 20 edges in shift", axil_count));
    scan_en <= 1'b0;
    test_mode <= 1'b0;

    // MBIST forces the gates on
    @(negedge core_clk);
    bist_active <= 1'b1;
    repeat (2) @(negedge core_clk);
    count_edges(20, axil_count, part_count);
    for (int p = 0; p < PARTS; p++) begin
      check(part_count[p] == 20, $sformatf("partition %0d gate not forced by bist_active", p));
    end
    bist_active <= 1'b0;
    wait (part_init == '0);
    repeat (200) @(negedge core_clk);
    check(part_asleep == '1, "partitions awake after MBIST");
    axil_read(16'h0014, data, resp);
  endtask

  task automatic wait_round(input int p_last);
    wait (beats_seen[p_last] == 512);
    wait (!sweep_busy && !packer_busy);
    repeat (4) @(negedge core_clk);
  endtask

  task automatic test_sweep();
    longint tick_edge;
    longint round_edge;
    longint walk_end_edge;
    logic [31:0] data;
    logic [1:0]  resp;

    // partitions asleep, slots long enough for the packer
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
    end
    expect_write(16'h000C, 32'd6000, 4'hF, OKAY);
    expected_interval = 1;
    expect_write(16'h0004, 32'h0000_0002, 4'hF, OKAY);
    tick_edge = handshake_edge + TICK_OFFSET;
    wait_round(3);
    for (int p = 0; p < PARTS; p++) begin
      check(beats_seen[p] == 512, $sformatf("partition %0d got %0d beats", p, beats_seen[p]));
      check(first_beat_edge[p] == tick_edge + BEAT_OFFSET + 6000 * p,
            $sformatf("partition %0d beat 0 at tick + %0d", p, first_beat_edge[p] - tick_edge));
    end
    $display("sweep: beat 0 of partition p sampled at tick + %0d + p * SLOT, tick %0d edges after the W handshake",
             first_beat_edge[0] - tick_edge, TICK_OFFSET);
    expect_read(16'h0018, 32'd0, OKAY);
    expect_read(16'h001C, 32'd1, OKAY);
    check(export_headers == 4, $sformatf("%0d headers exported", export_headers));

    // minimum slot: every later partition waits for the packer, export stalls
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
    end
    stall_export = 1;
    expect_write(16'h000C, 32'd0, 4'hF, OKAY);
    expected_interval = 2;
    expect_write(16'h0004, 32'h0000_0002, 4'hF, OKAY);
    wait_round(3);
    stall_export = 0;
    for (int p = 1; p < PARTS; p++) begin
      check(first_beat_edge[p] > first_beat_edge[p - 1] + 4096, $sformatf("partition %0d did not wait", p));
    end
    expect_read(16'h0018, 32'd3, OKAY);
    expect_read(16'h0018, 32'd0, OKAY);
    check(export_headers == 8, $sformatf("%0d headers exported", export_headers));

    // interval timer
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
    end
    expect_write(16'h000C, 32'd4096, 4'hF, OKAY);
    expect_write(16'h0008, 32'd30000, 4'hF, OKAY);
    expected_interval = 3;
    stall_export = 2;
    expect_write(16'h0004, 32'h0000_0001, 4'hF, OKAY);
    wait_round(3);
    stall_export = 0;
    expect_write(16'h0004, 32'h0000_0000, 4'hF, OKAY);
    axil_read(16'h001C, data, resp);
    check(data == 32'd3, $sformatf("INTERVALS %0d after the timer tick", data));
    check(export_records > 0, "no records exported");

    // INTERVAL below 4 x SLOT acts as 4 x SLOT and reads back as written
    expect_write(16'h000C, 32'd6000, 4'hF, OKAY);
    expect_write(16'h0008, 32'd100, 4'hF, OKAY);
    expect_read(16'h0008, 32'd100, OKAY);
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
    end
    follow_interval = 1'b1;
    expect_write(16'h0004, 32'h0000_0001, 4'hF, OKAY);
    wait (beats_seen[3] == 512);
    round_edge = first_beat_edge[0];
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
    end
    wait_round(3);
    expect_write(16'h0004, 32'h0000_0000, 4'hF, OKAY);
    check(first_beat_edge[0] - round_edge == 4 * 6000,
          $sformatf("ticks %0d cycles apart at INTERVAL 100 and SLOT 6000", first_beat_edge[0] - round_edge));
    expect_read(16'h001C, 32'd5, OKAY);

    // ticks that fall due in a running round start one more round and count once
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
    end
    expect_write(16'h0004, 32'h0000_0002, 4'hF, OKAY);
    wait (beats_seen[0] == 1);
    expect_write(16'h0004, 32'h0000_0002, 4'hF, OKAY);
    expect_write(16'h0004, 32'h0000_0002, 4'hF, OKAY);
    wait (beats_seen[3] == 512);
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
    end
    wait_round(3);
    expect_read(16'h001C, 32'd7, OKAY);

    // a sweep waits for MBIST and the walk after it, and is not late for them; the hold is short
    // enough for partition 0's export to end before partition 1 is due
    for (int p = 0; p < PARTS; p++) begin
      beats_seen[p] = 0;
    end
    axil_read(16'h0018, data, resp);
    @(negedge core_clk);
    bist_active <= 1'b1;
    expect_write(16'h0004, 32'h0000_0002, 4'hF, OKAY);
    repeat (300) @(negedge core_clk);
    check(beats_seen[0] == 0, "sweep ran during MBIST");
    bist_active <= 1'b0;
    wait (part_init == '0);
    walk_end_edge = edge_index();
    wait_round(3);
    check(first_beat_edge[0] > walk_end_edge, "sweep started before the walk ended");
    expect_read(16'h0018, 32'd0, OKAY);
    expect_read(16'h001C, 32'd8, OKAY);
    follow_interval = 1'b0;
    check(stalled_beats > 0, "export never stalled");
    $display("sweep: %0d headers and %0d records exported, %0d cycles with a beat stalled",
             export_headers, export_records, stalled_beats);
  endtask

  task automatic test_axil_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    // reset the AXI4-Lite domain while a window read waits for its partition
    fork
      begin
        next_edge();
        axil_araddr = 16'h1000 + 16'h400 * 2 + 4 * 16'h02;
        axil_arvalid = 1'b1;
        axil_rready = 1'b1;
      end
      begin
        wait (cfg_wake[2]);
        @(negedge core_clk);
        rst_axil_n <= 1'b0;
        @(negedge axil_rst_n_out);
        repeat (2) @(negedge core_clk);
        rst_axil_n <= 1'b1;
      end
    join
    wait (axil_rst_n_out);
    check(!axil_rvalid, "R valid straight after the AXI4-Lite reset");
    expect_read(16'h0000, 32'h4C48_4501, OKAY);
    expect_read(16'h0010, 32'd40, OKAY);
    expect_read(16'h1000 + 16'h400 * 2 + 4 * 16'h05, 32'h0222_33A5, OKAY);
  endtask

  task automatic test_mbist();
    // a start and an abort in one update leave the idle controller idle
    @(negedge core_clk);
    mbist_start <= 1'b1;
    mbist_abort <= 1'b1;
    @(negedge core_clk);
    mbist_start <= 1'b0;
    mbist_abort <= 1'b0;
    repeat (20) @(negedge core_clk);
    check(!mbist_running && !mbist_active && !mbist_done && mbist_cycles == 16'd0, "start and abort in one update started a run");
    mbist_start <= 1'b1;
    @(negedge core_clk);
    mbist_start <= 1'b0;
    wait (mbist_done);
    check(mbist_cycles == 16'd5133, $sformatf("MBIST run took %0d cycles", mbist_cycles));
    $display("mbist: %0d cycles", mbist_cycles);
  endtask

  // The sequence runs in two processes, which keeps each one small enough for Verilator's code
  // splitter to leave its forks intact.
  logic first_half_done = 1'b0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    test_reset();
    test_registers();
    test_windows();
    test_sleep();
    first_half_done = 1'b1;
  end

  initial begin
    wait (first_half_done);
    test_sweep();
    test_axil_reset();
    test_mbist();
    finish_run();
  end

  initial begin
    #(64'd400_000 * PERIOD_PS);
    $error("watchdog");
    errors++;
    finish_run();
  end

endmodule
