`timescale 1ns / 1ps
module mbist_tb;

  localparam logic [31:0] IDCODE = 32'h0A5C_0E0F;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MARCH_CYCLES = 5120;
  localparam real TCK_HALF = 10.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  int   errors = 0;

  always #0.357 core_clk = ~core_clk;

  // TAP
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic        mbist_start;
  logic        mbist_abort;
  logic        mbist_done;
  logic        mbist_running;
  logic [5:0]  mbist_fail;
  logic [15:0] mbist_cycles;

  lhe_tap u_tap (
    .tck, .trst_n, .tms, .tdi, .tdo,
    .core_clk, .core_rst_n,
    .mbist_start, .mbist_abort,
    .mbist_done, .mbist_running, .mbist_fail, .mbist_cycles
  );

  // CONTROLLER
  logic       bist_active;
  logic       bist_valid;
  logic       bist_write;
  logic [7:0] bist_addr;
  logic       bist_invert;
  logic       bist_checker;
  logic [5:0] fail_in;

  lhe_mbist u_mbist (
    .clk(core_clk), .rst_n(core_rst_n),
    .start(mbist_start), .abort(mbist_abort),
    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker,
    .fail_in,
    .done(mbist_done), .running(mbist_running), .fail(mbist_fail), .cycles(mbist_cycles)
  );

  // PARTITION-LIKE GROUP BEHIND A DISTRIBUTOR
  logic       collar_active;
  logic       collar_valid;
  logic       collar_write;
  logic [7:0] collar_addr;
  logic       collar_invert;
  logic       collar_checker;
  logic [2:0] collar_fail;
  logic [2:0] group_fail;

  lhe_bist_dist u_dist (
    .clk(core_clk), .rst_n(core_rst_n),
    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker,
    .collar_active, .collar_valid, .collar_write, .collar_addr, .collar_invert, .collar_checker,
    .fail_in(collar_fail),
    .bist_fail(group_fail)
  );

  logic [255:0] flow_rdata;
  logic [63:0]  table_rdata;
  logic [63:0]  bank_rdata;
  logic [255:0] buffer_rdata;
  logic         buffer_fail;

  lhe_sram_sp #(.DEPTH(64), .WIDTH(256)) u_flow (
    .clk(core_clk), .rst_n(core_rst_n),
    .ce(1'b0), .we(1'b0), .addr(6'h0), .wdata('0), .rdata(flow_rdata),
    .bist_active(collar_active), .bist_valid(collar_valid), .bist_write(collar_write),
    .bist_addr(collar_addr), .bist_invert(collar_invert), .bist_checker(collar_checker),
    .bist_fail(collar_fail[0])
  );

  lhe_sram_sp #(.DEPTH(256), .WIDTH(64)) u_table (
    .clk(core_clk), .rst_n(core_rst_n),
    .ce(1'b0), .we(1'b0), .addr(8'h0), .wdata('0), .rdata(table_rdata),
    .bist_active(collar_active), .bist_valid(collar_valid), .bist_write(collar_write),
    .bist_addr(collar_addr), .bist_invert(collar_invert), .bist_checker(collar_checker),
    .bist_fail(collar_fail[1])
  );

  lhe_sram_2p u_bank (
    .clk(core_clk), .rst_n(core_rst_n),
    .re(1'b0), .raddr(7'h0), .rdata(bank_rdata),
    .we(1'b0), .waddr(7'h0), .wdata('0), .wmask('0),
    .bist_active(collar_active), .bist_valid(collar_valid), .bist_write(collar_write),
    .bist_addr(collar_addr), .bist_invert(collar_invert), .bist_checker(collar_checker),
    .bist_fail(collar_fail[2])
  );

  // BUFFER COLLAR DRIVEN STRAIGHT FROM THE CONTROLLER
  lhe_sram_sp #(.DEPTH(256), .WIDTH(256)) u_buffer (
    .clk(core_clk), .rst_n(core_rst_n),
    .ce(1'b0), .we(1'b0), .addr(8'h0), .wdata('0), .rdata(buffer_rdata),
    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker,
    .bist_fail(buffer_fail)
  );

  assign fail_in = {1'b0, buffer_fail, 3'b000, |group_fail};

  // FAULT SHADOWS
  // A stuck bit is made by forcing the whole macro word to the last word written there with that bit
  // overridden, because Verilator cannot release a force on one bit of a memory word.
  logic [63:0]  table_shadow;
  logic [255:0] buffer_shadow;

  always @(posedge core_clk) begin
    if (u_table.g_macro.u_macro.ce_in && u_table.g_macro.u_macro.we_in && u_table.g_macro.u_macro.addr_in == 8'd17) begin
      table_shadow <= u_table.g_macro.u_macro.wd_in;
    end
    if (u_buffer.g_macro.u_macro.ce_in && u_buffer.g_macro.u_macro.we_in && u_buffer.g_macro.u_macro.addr_in == 8'd200) begin
      buffer_shadow <= u_buffer.g_macro.u_macro.wd_in;
    end
  end

  // REQUEST MONITOR
  int starts = 0;
  int aborts = 0;
  bit counting = 1'b0;

  always @(posedge core_clk) begin
    if (counting && mbist_start) begin
      starts++;
    end
    if (counting && mbist_abort) begin
      aborts++;
    end
  end

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("BENCH FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  // TAP DRIVER
  // TMS and TDI change while TCK is low, and TDO is sampled just before the rising edge.
  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic reset_tap();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      clock_tap(1'b1, 1'b0, unused);
    end
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, value[i], captured[i]);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, value[i], captured[i]);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic write_ctrl(input logic [1:0] value);
    logic [3:0]  ir_out;
    logic [31:0] dr_out;
    shift_ir(IR_MBIST_CTRL, ir_out);
    shift_dr(2, {30'h0, value}, dr_out);
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [3:0]  ir_out;
    logic [31:0] dr_out;
    shift_ir(IR_MBIST_STATUS, ir_out);
    shift_dr(24, '0, dr_out);
    status = dr_out[23:0];
  endtask

  task automatic run_mbist(output logic [23:0] status, output bit seen_running);
    int polls;
    polls = 0;
    seen_running = 1'b0;
    write_ctrl(2'b01);
    do begin
      read_status(status);
      if (status[1]) begin
        seen_running = 1'b1;
      end
      polls++;
    end while (!status[0] && polls < 40);
  endtask

  // TESTS
  logic [3:0]  ir_out;
  logic [31:0] dr_out;
  logic [23:0] status;
  bit          seen_running;
  logic        ignored;

  initial begin
    // Both resets fall after time zero, because a reset that is low from the start gives no edge to
    // the asynchronous flops.
    #1;
    trst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    counting = 1'b1;
    #(4 * TCK_HALF);
    trst_n = 1'b1;
    #(2 * TCK_HALF);

    // IDCODE after reset, IR capture, BYPASS
    clock_tap(1'b0, 1'b0, ignored);
    shift_dr(32, '0, dr_out);
    expect_value("IDCODE selected by reset", dr_out, IDCODE);
    shift_ir(IR_IDCODE, ir_out);
    expect_value("IR capture", {28'h0, ir_out}, 32'h1);
    shift_dr(32, 32'hFFFF_FFFF, dr_out);
    expect_value("IDCODE", dr_out, IDCODE);
    shift_ir(IR_BYPASS, ir_out);
    shift_dr(9, 32'h0000_01A5, dr_out);
    expect_value("BYPASS", dr_out, 32'h0000_014A);
    shift_ir(4'b0110, ir_out);
    shift_dr(9, 32'h0000_01A5, dr_out);
    expect_value("unused instruction as BYPASS", dr_out, 32'h0000_014A);

    // CLEAN RUN
    run_mbist(status, seen_running);
    $display("MBIST cycles %0d", status[23:8]);
    expect_value("pass: done", {31'h0, status[0]}, 32'h1);
    expect_value("pass: running seen", {31'h0, seen_running}, 32'h1);
    expect_value("pass: running after done", {31'h0, status[1]}, 32'h0);
    expect_value("pass: fail flags", {26'h0, status[7:2]}, 32'h0);
    expect_value("pass: cycle count", {16'h0, status[23:8]}, MARCH_CYCLES + 13);
    expect_value("pass: one start", starts, 1);
    expect_value("pass: bus released", {31'h0, bist_active}, 32'h0);
    shift_ir(IR_MBIST_CTRL, ir_out);
    shift_dr(2, '0, dr_out);
    expect_value("control register readback", dr_out, 32'h1);

    // STUCK BIT IN A PARTITION TABLE
    force u_table.g_macro.u_macro.mem[17] = table_shadow | (64'h1 << 5);
    run_mbist(status, seen_running);
    release u_table.g_macro.u_macro.mem[17];
    expect_value("table fault: done", {31'h0, status[0]}, 32'h1);
    expect_value("table fault: flags", {26'h0, status[7:2]}, 32'h01);
    expect_value("table fault: group flags", {29'h0, group_fail}, 32'h2);

    // STUCK BIT IN A BUFFER, FLAGS OF THE LAST RUN CLEARED
    force u_buffer.g_macro.u_macro.mem[200] = buffer_shadow & ~(256'h1 << 130);
    run_mbist(status, seen_running);
    release u_buffer.g_macro.u_macro.mem[200];
    expect_value("buffer fault: flags", {26'h0, status[7:2]}, 32'h10);
    expect_value("buffer fault: group flags", {29'h0, group_fail}, 32'h0);
    expect_value("buffer fault: cycle count", {16'h0, status[23:8]}, MARCH_CYCLES + 13);

    // ABORT
    write_ctrl(2'b01);
    read_status(status);
    expect_value("abort: running", {30'h0, status[1:0]}, 32'h2);
    expect_value("abort: bus active", {31'h0, bist_active}, 32'h1);
    write_ctrl(2'b10);
    read_status(status);
    expect_value("abort: stopped", {30'h0, status[1:0]}, 32'h0);
    expect_value("abort: bus released", {31'h0, bist_active}, 32'h0);
    expect_value("abort: partial count", {31'h0, status[23:8] < 16'(MARCH_CYCLES)}, 32'h1);
    expect_value("abort: one abort", aborts, 1);

    // TRST_N WITH TCK STOPPED
    shift_ir(IR_MBIST_STATUS, ir_out);
    clock_tap(1'b1, 1'b0, ignored);
    clock_tap(1'b0, 1'b0, ignored);
    clock_tap(1'b0, 1'b0, ignored);
    #(TCK_HALF);
    trst_n = 1'b0;
    #(3 * TCK_HALF);
    expect_value("trst: state", {28'h0, u_tap.state}, 32'h0);
    expect_value("trst: IR", {28'h0, u_tap.ir}, {28'h0, IR_IDCODE});
    expect_value("trst: control register", {30'h0, u_tap.mbist_ctrl}, 32'h0);
    expect_value("trst: TDO", {31'h0, tdo}, 32'h0);
    trst_n = 1'b1;
    #(3 * TCK_HALF);
    expect_value("trst: no request", starts * 16 + aborts, 4 * 16 + 1);
    expect_value("trst: controller idle", {31'h0, bist_active}, 32'h0);
    clock_tap(1'b0, 1'b0, ignored);
    shift_dr(32, '0, dr_out);
    expect_value("trst: IDCODE", dr_out, IDCODE);
    shift_ir(IR_MBIST_CTRL, ir_out);
    shift_dr(2, '0, dr_out);
    expect_value("trst: control readback", dr_out, 32'h0);

    // TAP RESET BY TMS
    shift_ir(IR_BYPASS, ir_out);
    reset_tap();
    shift_dr(32, '0, dr_out);
    expect_value("TMS reset: IDCODE", dr_out, IDCODE);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
