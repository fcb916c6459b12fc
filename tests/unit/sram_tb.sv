`timescale 1ns / 1ps
module sram_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #0.357 clk = ~clk;

  // BIST BUS
  logic       bist_active = 1'b0;
  logic       bist_valid = 1'b0;
  logic       bist_write = 1'b0;
  logic [7:0] bist_addr = '0;
  logic       bist_invert = 1'b0;
  logic       bist_checker = 1'b0;

  // SINGLE PORT 256x64
  logic        sp_ce = 1'b0;
  logic        sp_we = 1'b0;
  logic [7:0]  sp_addr = '0;
  logic [63:0] sp_wdata = '0;
  logic [63:0] sp_rdata;
  logic        sp_fail;

  lhe_sram_sp #(.DEPTH(256), .WIDTH(64)) u_sp (
    .clk, .rst_n,
    .ce(sp_ce), .we(sp_we), .addr(sp_addr), .wdata(sp_wdata), .rdata(sp_rdata),
    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker,
    .bist_fail(sp_fail)
  );

  // SINGLE PORT 64x256
  logic         ft_ce = 1'b0;
  logic         ft_we = 1'b0;
  logic [5:0]   ft_addr = '0;
  logic [255:0] ft_wdata = '0;
  logic [255:0] ft_rdata;
  logic         ft_fail;

  lhe_sram_sp #(.DEPTH(64), .WIDTH(256)) u_ft (
    .clk, .rst_n,
    .ce(ft_ce), .we(ft_we), .addr(ft_addr), .wdata(ft_wdata), .rdata(ft_rdata),
    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker,
    .bist_fail(ft_fail)
  );

  // TWO PORT 128x64
  logic        rf_re = 1'b0;
  logic [6:0]  rf_raddr = '0;
  logic [63:0] rf_rdata;
  logic        rf_we = 1'b0;
  logic [6:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_wmask = '0;
  logic        rf_fail;

  lhe_sram_2p u_rf (
    .clk, .rst_n,
    .re(rf_re), .raddr(rf_raddr), .rdata(rf_rdata),
    .we(rf_we), .waddr(rf_waddr), .wdata(rf_wdata), .wmask(rf_wmask),
    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker,
    .bist_fail(rf_fail)
  );

  task automatic check64(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("BENCH FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  // Each task drives at a falling edge and returns at the next one, so the request is loaded by the rising edge between.
  task automatic sp_access(input logic write, input logic [7:0] address, input logic [63:0] data);
    sp_ce = 1'b1;
    sp_we = write;
    sp_addr = address;
    sp_wdata = data;
    @(negedge clk);
    sp_ce = 1'b0;
    sp_we = 1'b0;
  endtask

  task automatic bist_op(input logic write, input logic [7:0] address, input logic invert, input logic board);
    bist_valid = 1'b1;
    bist_write = write;
    bist_addr = address;
    bist_invert = invert;
    bist_checker = board;
    @(negedge clk);
    bist_valid = 1'b0;
  endtask

  logic [63:0] word_a = 64'h0123_4567_89AB_CDEF;
  logic [63:0] word_b = 64'hFEDC_BA98_7654_3210;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // SINGLE PORT TIMING
    sp_access(1'b1, 8'd10, word_a);
    sp_access(1'b1, 8'd11, word_b);
    sp_access(1'b0, 8'd10, '0);
    check64("sp read before macro edge", {63'h0, sp_rdata === word_a}, 64'h0);
    @(negedge clk);
    check64("sp read after macro edge", sp_rdata, word_a);
    sp_access(1'b1, 8'd10, word_b);
    @(negedge clk);
    check64("sp read held over write", sp_rdata, word_a);
    sp_access(1'b0, 8'd10, '0);
    @(negedge clk);
    check64("sp write replaces", sp_rdata, word_b);

    // TWO PORT SAME-WORD ACCESS
    rf_we = 1'b1;
    rf_waddr = 7'd5;
    rf_wdata = word_a;
    rf_wmask = '1;
    @(negedge clk);
    rf_wdata = word_b;
    rf_wmask = 64'h0000_0000_FFFF_FFFF;
    rf_re = 1'b1;
    rf_raddr = 7'd5;
    @(negedge clk);
    rf_we = 1'b0;
    rf_re = 1'b0;
    @(negedge clk);
    check64("rf read returns old word", rf_rdata, word_a);
    rf_re = 1'b1;
    @(negedge clk);
    rf_re = 1'b0;
    @(negedge clk);
    check64("rf masked write", rf_rdata, {word_a[63:32], word_b[31:0]});

    // COLLAR PASS
    bist_active = 1'b1;
    sp_ce = 1'b1;
    sp_we = 1'b1;
    @(negedge clk);
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b1, 8'(a), 1'b1, 1'b1);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b0, 8'(a), 1'b1, 1'b1);
    end
    repeat (4) @(negedge clk);
    check64("collar pass", {61'h0, sp_fail, ft_fail, rf_fail}, 64'h0);
    check64("rf checkerboard word 127", rf_rdata, 64'hAAAA_AAAA_AAAA_AAAA);
    check64("sp checkerboard word 255", sp_rdata, 64'hAAAA_AAAA_AAAA_AAAA);

    // COLLAR FAIL
    bist_op(1'b0, 8'd3, 1'b0, 1'b1);
    repeat (4) @(negedge clk);
    check64("collar fail", {61'h0, sp_fail, ft_fail, rf_fail}, 64'h7);

    // CLEAR AND DEPTH LIMIT
    bist_active = 1'b0;
    sp_ce = 1'b0;
    sp_we = 1'b0;
    @(negedge clk);
    check64("fail held after run", {61'h0, sp_fail, ft_fail, rf_fail}, 64'h7);
    bist_active = 1'b1;
    repeat (2) @(negedge clk);
    check64("fail cleared on bist_active", {61'h0, sp_fail, ft_fail, rf_fail}, 64'h0);
    bist_op(1'b1, 8'd1, 1'b0, 1'b0);
    bist_op(1'b1, 8'd65, 1'b1, 1'b0);
    bist_op(1'b1, 8'd129, 1'b1, 1'b0);
    bist_op(1'b0, 8'd1, 1'b0, 1'b0);
    repeat (4) @(negedge clk);
    check64("upper addresses ignored", {62'h0, ft_fail, rf_fail}, 64'h0);
    check64("sp upper address written", {63'h0, sp_fail}, 64'h0);
    bist_op(1'b0, 8'd65, 1'b0, 1'b0);
    repeat (4) @(negedge clk);
    check64("sp word 65 holds ones", {63'h0, sp_fail}, 64'h1);
    bist_active = 1'b0;
    repeat (2) @(negedge clk);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
