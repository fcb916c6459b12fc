`timescale 1ns / 1ps
// Register values after reset, at the ports of lhe_top. The resets are held from time 0 for 32 core_clk
// cycles and released together; every register of the AXI4-Lite map outside the partition windows is then
// read and compared with its reset value in the port and register description. Nothing that the bench
// drives sets a register before these reads, so they show what the reset leaves from the simulator's start
// state: unknown in four states, or drawn at random in two states (the make target runs both).
//
// A second reset comes in a sweep that waits for the packer, with every writable register changed, so that
// INTERVALS and LATE_SWEEPS hold counts of their own when the reset comes; the registers are read again.
// LATE_SWEEPS counts at most one sweep per partition slot of at least 4,096 cycles, so its upper half can
// hold a count at a reset only after 65,536 late sweeps, some 2.7e8 cycles, which no run here reaches: the
// upper half is shown by the first reset alone, from the start state.
module top_reset_tb;

  localparam realtime DRIVE_DELAY = 0.05;
  localparam int AXIL_TIMEOUT = 200;       // axil_clk_out cycles for one handshake
  localparam int RELEASE_LIMIT = 2000;     // core cycles for axil_rst_n_out to rise

  // Register map and reset values
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_INTERVAL = 16'h0008;
  localparam logic [15:0] A_SLOT = 16'h000C;
  localparam logic [15:0] A_IDLE_TIME = 16'h0010;
  localparam logic [15:0] A_STATUS = 16'h0014;
  localparam logic [15:0] A_LATE_SWEEPS = 16'h0018;
  localparam logic [15:0] A_INTERVALS = 16'h001C;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axil_n = 1'b0;
  logic trst_n = 1'b0;
  logic tck = 1'b0;

  always #0.357 core_clk = ~core_clk;

  // PORTS
  logic         ev_cmd_valid [4];
  logic         ev_cmd_ready [4];
  logic [191:0] ev_cmd_data  [4];
  logic         ev_cpl_valid [4];
  logic         ev_cpl_ready [4];
  logic [191:0] ev_cpl_data  [4];

  logic         exp_tvalid;
  logic         exp_tready = 1'b1;
  logic [255:0] exp_tdata;
  logic         exp_tlast;

  logic         axil_clk_out;
  logic         axil_rst_n_out;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [15:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;

  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [51:0]  scan_in = '0;
  logic [51:0]  scan_out;

  initial begin
    for (int l = 0; l < 4; l++) begin
      ev_cmd_valid[l] = 1'b0;
      ev_cpl_valid[l] = 1'b0;
      ev_cmd_data[l] = '0;
      ev_cpl_data[l] = '0;
    end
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

  // RESULTS
  int    checks = 0;
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    $display("ERROR %s", message);
  endfunction

  // AXI4-LITE MASTER
  // Inputs are taken at an edge of axil_clk_out and outputs change a little after it.
  task automatic axil_edge();
    @(posedge axil_clk_out);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    data = 'x;
    resp = 'x;
    #(DRIVE_DELAY);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    do begin
      axil_edge();
      waited++;
    end while (axil_arready !== 1'b1 && waited < AXIL_TIMEOUT);
    #(DRIVE_DELAY);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    if (waited >= AXIL_TIMEOUT) begin
      fail($sformatf("read of 0x%04h: no ARREADY", address));
      axil_rready = 1'b0;
      return;
    end
    waited = 0;
    do begin
      axil_edge();
      waited++;
    end while (axil_rvalid !== 1'b1 && waited < AXIL_TIMEOUT);
    data = axil_rdata;
    resp = axil_rresp;
    #(DRIVE_DELAY);
    axil_rready = 1'b0;
    if (waited >= AXIL_TIMEOUT) begin
      fail($sformatf("read of 0x%04h: no RVALID", address));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    bit address_done;
    bit data_done;
    #(DRIVE_DELAY);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < AXIL_TIMEOUT) begin
      axil_edge();
      waited++;
      address_done |= axil_awvalid && axil_awready === 1'b1;
      data_done |= axil_wvalid && axil_wready === 1'b1;
      #(DRIVE_DELAY);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
    end
    axil_bready = 1'b1;
    if (waited >= AXIL_TIMEOUT) begin
      fail($sformatf("write to 0x%04h: no AWREADY or WREADY", address));
      axil_bready = 1'b0;
      return;
    end
    waited = 0;
    do begin
      axil_edge();
      waited++;
    end while (axil_bvalid !== 1'b1 && waited < AXIL_TIMEOUT);
    checks++;
    if (waited >= AXIL_TIMEOUT) begin
      fail($sformatf("write to 0x%04h: no BVALID", address));
    end else if (axil_bresp !== 2'b00) begin
      fail($sformatf("write of 0x%08h to 0x%04h: response %b", data, address, axil_bresp));
    end
    #(DRIVE_DELAY);
    axil_bready = 1'b0;
  endtask

  // One register against its expected value, in the bits of mask; the other bits must be known.
  task automatic expect_register(string when, string name, logic [15:0] address, logic [31:0] expected,
                                 logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0]  resp;
    read(address, data, resp);
    checks++;
    if (resp !== 2'b00) begin
      fail($sformatf("%s: %s (0x%04h) response %b", when, name, address, resp));
    end else if ($isunknown(data) || ((data & mask) !== (expected & mask))) begin
      fail($sformatf("%s: %s (0x%04h) reads 0x%08h, expected 0x%08h in bits 0x%08h", when, name, address,
                     data, expected, mask));
    end else begin
      $display("%s: %s = 0x%08h", when, name, data);
    end
  endtask

  // Waits for the AXI4-Lite master's reset to be released, then a few divided-clock edges.
  task automatic wait_release(string when);
    int waited;
    waited = 0;
    while (axil_rst_n_out !== 1'b1 && waited < RELEASE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    checks++;
    if (axil_rst_n_out !== 1'b1) begin
      fail($sformatf("%s: axil_rst_n_out not high %0d cycles after the resets rose", when, RELEASE_LIMIT));
      $display("FAIL: %0d errors in %0d checks; first: %s", errors, checks, first_error);
      $fatal(1, "top_reset_tb failed");
    end
    repeat (4) axil_edge();
  endtask

  // Every register outside the partition windows. STATUS is judged in the bits that no partition state
  // sets: [31:10] and sweep_busy and packer_busy, since no tick has come. [7:0] follow the walks and the
  // root gates, and must be known.
  task automatic expect_reset_values(string when);
    expect_register(when, "ID", A_ID, 32'h4C48_4501);
    expect_register(when, "CTRL", A_CTRL, 32'h0000_0000);
    expect_register(when, "INTERVAL", A_INTERVAL, 32'h5372_4E00);
    expect_register(when, "SLOT", A_SLOT, 32'd8192);
    expect_register(when, "IDLE_TIME", A_IDLE_TIME, 32'd1024);
    expect_register(when, "STATUS", A_STATUS, 32'h0000_0000, 32'hFFFF_FF00);
    expect_register(when, "LATE_SWEEPS", A_LATE_SWEEPS, 32'h0000_0000);
    expect_register(when, "INTERVALS", A_INTERVALS, 32'h0000_0000);
  endtask

  task automatic resets(bit low);
    rst_core_n = !low;
    rst_axil_n = !low;
    trst_n = !low;
  endtask

  // Takes export beats up to one with exp_tlast, then holds the stream not ready again.
  task automatic take_block();
    int waited;
    bit last;
    waited = 0;
    last = 1'b0;
    #(DRIVE_DELAY);
    exp_tready = 1'b1;
    while (!last && waited < 4 * AXIL_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
      last = exp_tvalid === 1'b1 && exp_tlast === 1'b1;
    end
    #(DRIVE_DELAY);
    exp_tready = 1'b0;
    checks++;
    if (!last) begin
      fail($sformatf("no beat with exp_tlast in %0d cycles of exp_tready", waited));
    end
  endtask

  // SEQUENCE
  initial begin
    // First reset, from the start state
    resets(1'b1);
    repeat (32) @(posedge core_clk);
    #(DRIVE_DELAY);
    resets(1'b0);
    wait_release("after the first reset");
    expect_reset_values("after the first reset");

    // A sweep that waits for the packer: the export stream is held not ready, so partition 0's block does
    // not end, and partition 1 is late at its slot, 4,096 cycles after the tick. Every writable register is
    // changed; sweep_enable is left clear so that no second tick comes.
    exp_tready = 1'b0;
    write(A_INTERVAL, 32'h0001_2345);
    write(A_SLOT, 32'd4096);
    write(A_IDLE_TIME, 32'd77);
    write(A_CTRL, 32'h0000_00F2);        // awake[3:0] and sweep_now
    repeat (4096 + 600) @(posedge core_clk);
    expect_register("partition 1 late", "STATUS", A_STATUS, 32'h0000_0300);
    expect_register("partition 1 late", "INTERVALS", A_INTERVALS, 32'd1);
    expect_register("partition 1 late", "LATE_SWEEPS", A_LATE_SWEEPS, 32'd1);

    // Partition 0's block is taken up to its last beat, and the stream is held again, so that partition 1's
    // block does not end either and partition 2 is late at its slot, 8,192 cycles after the tick.
    take_block();
    repeat (4096 + 600) @(posedge core_clk);
    expect_register("partition 2 late", "STATUS", A_STATUS, 32'h0000_0300);
    expect_register("partition 2 late", "INTERVALS", A_INTERVALS, 32'd1);
    expect_register("partition 2 late", "CTRL", A_CTRL, 32'h0000_00F0);
    expect_register("partition 2 late", "INTERVAL", A_INTERVAL, 32'h0001_2345);
    expect_register("partition 2 late", "SLOT", A_SLOT, 32'd4096);
    expect_register("partition 2 late", "IDLE_TIME", A_IDLE_TIME, 32'd77);

    // Second reset, in that sweep. LATE_SWEEPS holds partition 2's late count and is not read before the
    // reset, since a read clears it.
    @(posedge core_clk);
    #(DRIVE_DELAY);
    resets(1'b1);
    repeat (32) @(posedge core_clk);
    #(DRIVE_DELAY);
    resets(1'b0);
    exp_tready = 1'b1;
    wait_release("after a reset in a late sweep");
    expect_reset_values("after a reset in a late sweep");

    if (errors == 0) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $display("FAIL: %0d errors in %0d checks; first: %s", errors, checks, first_error);
      $fatal(1, "top_reset_tb failed");
    end
    $finish;
  end

  // Watchdog at 30,000 core cycles
  initial begin
    #(30000 * 0.714);
    $display("FAIL: watchdog, %0d errors in %0d checks", errors, checks);
    $fatal(1, "top_reset_tb watchdog");
  end

endmodule
