module xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk;
  logic rst_core_n;
  logic rst_axil_n;
  logic trst_n;
  logic tck;
  real  period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // PORTS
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

  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode;
  logic         scan_en;
  logic [51:0]  scan_in;
  logic [51:0]  scan_out;

  initial begin
    for (int l = 0; l < 4; l++) begin
      ev_cmd_valid[l] = 1'b0;
      ev_cpl_valid[l] = 1'b0;
      ev_cmd_data[l] = '0;
      ev_cpl_data[l] = '0;
    end
    exp_tready = 1'b1;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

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
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  logic [9:0] core_control;
  logic [4:0] axil_control;

  always_comb begin
    core_control[0] = ev_cmd_ready[0];
    core_control[1] = ev_cpl_ready[0];
    core_control[2] = ev_cmd_ready[1];
    core_control[3] = ev_cpl_ready[1];
    core_control[4] = ev_cmd_ready[2];
    core_control[5] = ev_cpl_ready[2];
    core_control[6] = ev_cmd_ready[3];
    core_control[7] = ev_cpl_ready[3];
    core_control[8] = exp_tvalid;
    core_control[9] = exp_tlast;
    axil_control[0] = axil_awready;
    axil_control[1] = axil_wready;
    axil_control[2] = axil_arready;
    axil_control[3] = axil_bvalid;
    axil_control[4] = axil_rvalid;
  end

  int  checked;
  int  failures;
  bit  watching;

  initial begin
    checked = 0;
    failures = 0;
    watching = 1'b0;
  end

  task automatic report(string message);
    failures++;
    $error("%s", message);
  endtask

  // Sampled on the falling edge, away from the clock edges. The slave's
  // handshake outputs are judged once axil_rst_n_out has released the
  // master, because the divided clock only starts after the core reset.
  always @(negedge core_clk) begin
    if (watching) begin
      checked++;
      if ($isunknown(core_control)) begin
        report($sformatf("event or export control unknown: %b", core_control));
      end
      if ($isunknown(axil_rst_n_out)) begin
        report("axil_rst_n_out unknown");
      end
      if ($isunknown(axil_clk_out)) begin
        report("axil_clk_out unknown");
      end
      if (axil_rst_n_out === 1'b1 && $isunknown(axil_control)) begin
        report($sformatf("AXI4-Lite control unknown: %b", axil_control));
      end
      if ($isunknown(tdo)) begin
        report("tdo unknown");
      end
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out unknown: %h", scan_out));
      end
    end
  end

  // SEQUENCE
  initial begin
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    trst_n = 1'b0;
    repeat (32) @(posedge core_clk);
    #1;
    trst_n = 1'b1;
    rst_axil_n = 1'b1;
    rst_core_n = 1'b1;
    watching = 1'b1;

    // TAP clocked a few times in Test-Logic-Reset and Run-Test/Idle
    repeat (6) begin
      #20 tck = 1'b1;
      #20 tck = 1'b0;
    end
    tms = 1'b0;
    repeat (2) begin
      #20 tck = 1'b1;
      #20 tck = 1'b0;
    end

    repeat (600) @(posedge core_clk);
    if (axil_rst_n_out !== 1'b1) begin
      report("axil_rst_n_out still low 600 cycles after reset");
    end
    if (failures == 0 && checked > 0) begin
      $display("XCHECK PASS (%0d samples)", checked);
    end else begin
      $display("XCHECK FAIL (%0d of %0d samples)", failures, checked);
    end
    $finish;
  end

endmodule
