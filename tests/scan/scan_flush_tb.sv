`timescale 1ns / 10ps

module scan_flush_tb;

  parameter string LEVEL = "lhe_partition";
  localparam int CHAINS = (LEVEL == "lhe_top") ? 52 : 12;
  localparam int MARKER_BITS = 32;
  localparam logic [MARKER_BITS-1:0] MARKER = 32'hA5C3_96E1;
  localparam int MARKER_START = 8;
  localparam int TAIL_CYCLES = 64;
  localparam int HISTORY = 16384;

  // CLOCK AND PATTERN
  // Each cycle starts at a rising edge of core_clk. scan_in changes at the falling edge, and scan_out is
  // sampled twice: in the high phase, where the lockup latch must still hold the previous bit, and just
  // before the next rising edge.
  logic core_clk;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = !core_clk;
  end

  function automatic logic pattern_bit(int cycle);
    if (cycle >= MARKER_START && cycle < MARKER_START + MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - (cycle - MARKER_START)];
    end
    return cycle[1];
  endfunction

  // DESIGN
  if (LEVEL == "lhe_top") begin : g_top
    lhe_top u_dut (
      .core_clk     (core_clk),
      .rst_core_n   (1'b0),
      .rst_axil_n   (1'b0),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .tck          (1'b0),
      .tms          (1'b1),
      .tdi          (1'b0),
      .trst_n       (1'b0),
      .tdo          (),
      .axil_awvalid (1'b0),
      .axil_awaddr  (16'd0),
      .axil_awready (),
      .axil_wvalid  (1'b0),
      .axil_wdata   (32'd0),
      .axil_wstrb   (4'd0),
      .axil_wready  (),
      .axil_bvalid  (),
      .axil_bresp   (),
      .axil_bready  (1'b0),
      .axil_arvalid (1'b0),
      .axil_araddr  (16'd0),
      .axil_arready (),
      .axil_rvalid  (),
      .axil_rdata   (),
      .axil_rresp   (),
      .axil_rready  (1'b0),
      .axil_clk_out (),
      .axil_rst_n_out(),
      .ev0_cmd_valid(1'b0),
      .ev0_cmd_data (192'd0),
      .ev0_cmd_ready(),
      .ev0_cpl_valid(1'b0),
      .ev0_cpl_data (192'd0),
      .ev0_cpl_ready(),
      .ev1_cmd_valid(1'b0),
      .ev1_cmd_data (192'd0),
      .ev1_cmd_ready(),
      .ev1_cpl_valid(1'b0),
      .ev1_cpl_data (192'd0),
      .ev1_cpl_ready(),
      .ev2_cmd_valid(1'b0),
      .ev2_cmd_data (192'd0),
      .ev2_cmd_ready(),
      .ev2_cpl_valid(1'b0),
      .ev2_cpl_data (192'd0),
      .ev2_cpl_ready(),
      .ev3_cmd_valid(1'b0),
      .ev3_cmd_data (192'd0),
      .ev3_cmd_ready(),
      .ev3_cpl_valid(1'b0),
      .ev3_cpl_data (192'd0),
      .ev3_cpl_ready(),
      .exp_tvalid   (),
      .exp_tdata    (),
      .exp_tlast    (),
      .exp_tready   (1'b1)
    );
  end else begin : g_partition
    lhe_partition u_dut (
      .core_clk    (core_clk),
      .rst_n       (1'b0),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .ev_cmd_valid(1'b0),
      .ev_cmd_ready(),
      .ev_cmd_data (192'd0),
      .ev_cpl_valid(1'b0),
      .ev_cpl_ready(),
      .ev_cpl_data (192'd0),
      .swp_valid   (1'b0),
      .swp_group   (2'd0),
      .swp_word    (7'd0),
      .swp_rvalid  (),
      .swp_rdata   (),
      .cfg_valid   (1'b0),
      .cfg_write   (1'b0),
      .cfg_addr    (8'd0),
      .cfg_wdata   (32'd0),
      .cfg_ack     (),
      .cfg_err     (),
      .cfg_rdata   (),
      .bist_active (1'b0),
      .bist_valid  (1'b0),
      .bist_write  (1'b0),
      .bist_addr   (8'd0),
      .bist_invert (1'b0),
      .bist_checker(1'b0),
      .bist_fail   (),
      .pwr_sleep   (1'b0),
      .pwr_idle    ()
    );
  end

  // CHECKER
  logic [CHAINS-1:0] sent [HISTORY];
  logic [CHAINS-1:0] seen [HISTORY];
  logic [CHAINS-1:0] held [HISTORY];
  logic [MARKER_BITS-1:0] window [CHAINS];
  int length [CHAINS];
  int expected [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int max_length = 8192;
  int cycle = 0;
  int total_errors = 0;
  int passed = 0;

  task automatic fail(int chain, string message);
    if (errors[chain] < 4) begin
      $display("FAIL scan_out[%0d]: %s", chain, message);
    end
    errors[chain]++;
  endtask

  // Bit t of a locked chain must equal input bit t - length, inverted for an odd length, and the high-phase
  // sample of cycle t must still show bit t - 1.
  task automatic check_bit(int chain, int at);
    logic want;
    want = sent[(at - length[chain]) % HISTORY][chain] ^ inverted[chain];
    if ($isunknown(seen[at % HISTORY][chain])) begin
      fail(chain, $sformatf("%b at cycle %0d", seen[at % HISTORY][chain], at));
    end else if (seen[at % HISTORY][chain] !== want) begin
      fail(chain, $sformatf("cycle %0d shows %b, expected %b", at, seen[at % HISTORY][chain], want));
    end
    if (at > length[chain] && held[at % HISTORY][chain] !== seen[(at - 1) % HISTORY][chain]) begin
      fail(chain, $sformatf("changed in the high phase of cycle %0d (%b after %b): no half-cycle hold",
                            at, held[at % HISTORY][chain], seen[(at - 1) % HISTORY][chain]));
    end
  endtask

  initial begin
    int last_length;
    bit all_locked;
    if (!$value$plusargs("scan_max_length=%d", max_length)) begin
      max_length = 8192;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      length[chain] = -1;
      errors[chain] = 0;
      window[chain] = '0;
      name = $sformatf("scan_length_%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        expected[chain] = -1;
      end
    end
    if (max_length + MARKER_START + MARKER_BITS + TAIL_CYCLES >= HISTORY) begin
      $fatal(1, "scan_max_length %0d is beyond the history of %0d cycles", max_length, HISTORY);
    end

    forever begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(cycle);
      end
      sent[cycle % HISTORY] = scan_in;
      #4;
      seen[cycle % HISTORY] = scan_out;
      @(posedge core_clk);
      #2;
      held[(cycle + 1) % HISTORY] = scan_out;

      // Lock on the marker, then check everything behind it
      all_locked = 1'b1;
      last_length = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        window[chain] = {window[chain][MARKER_BITS-2:0], seen[cycle % HISTORY][chain]};
        if (length[chain] < 0) begin
          if (window[chain] === MARKER || window[chain] === ~MARKER) begin
            length[chain] = cycle - (MARKER_START + MARKER_BITS - 1);
            inverted[chain] = (window[chain] === ~MARKER);
            if (inverted[chain] != length[chain][0]) begin
              fail(chain, $sformatf("%0d flops but %s output", length[chain],
                                    inverted[chain] ? "inverted" : "true"));
            end
            if (expected[chain] >= 0 && expected[chain] != length[chain]) begin
              fail(chain, $sformatf("%0d flops, the netlist has %0d", length[chain], expected[chain]));
            end
            for (int at = length[chain]; at <= cycle; at++) begin
              check_bit(chain, at);
            end
          end
        end else begin
          check_bit(chain, cycle);
        end
        if (length[chain] < 0) begin
          all_locked = 1'b0;
        end else if (length[chain] > last_length) begin
          last_length = length[chain];
        end
      end

      if (all_locked && cycle >= last_length + MARKER_START + MARKER_BITS + TAIL_CYCLES) begin
        break;
      end
      if (cycle >= max_length + MARKER_START + MARKER_BITS + TAIL_CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] < 0) begin
            fail(chain, $sformatf("time-out: no marker after %0d cycles, last bit %b", cycle,
                                  seen[cycle % HISTORY][chain]));
          end
        end
        break;
      end
      cycle++;
    end

    // GATED OUTPUTS
    // With scan_en low every chain output must stay low, whatever its last flop holds. scan_en drops in the low
    // phase of four shift cycles, so that the last flops show both values. The top's constraints hold the
    // partitions' chain outputs at 0 outside shift on this account.
    for (int gated = 0; gated < 4; gated++) begin
      @(negedge core_clk);
      scan_en = 1'b0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== 1'b0) begin
          fail(chain, $sformatf("%b with scan_en low", scan_out[chain]));
        end
      end
      scan_en = 1'b1;
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
        $display("scan_out[%0d]: %0d flops, %s, passed", chain, length[chain],
                 inverted[chain] ? "inverted" : "true");
      end else begin
        $display("scan_out[%0d]: %0d flops, %0d errors", chain, length[chain], errors[chain]);
      end
      total_errors += errors[chain];
    end
    $display("%s: %0d chains shifted over %0d cycles", LEVEL, CHAINS, cycle + 1);
    $display("%0d passed, %0d failed", passed, CHAINS - passed);
    if (total_errors != 0) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
