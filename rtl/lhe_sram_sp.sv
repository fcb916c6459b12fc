// Single-port SRAM wrapper with input flops and an MBIST collar.
module lhe_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,

  // FUNCTIONAL PORT
  input  logic             ce,
  input  logic             we,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // MBIST COLLAR
  input  logic             bist_active,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_invert,
  input  logic             bist_checker,
  output logic             bist_fail
);

  function automatic logic [WIDTH-1:0] background(input logic row, input logic invert, input logic board);
    logic [WIDTH-1:0] word;
    for (int j = 0; j < WIDTH; j++) begin
      word[j] = invert ^ (board & (row ^ j[0]));
    end
    return word;
  endfunction

  // BIST MUX
  logic             bist_hit;
  logic             ce_d;
  logic             we_d;
  logic [AW-1:0]    addr_d;
  logic [WIDTH-1:0] wdata_d;

  assign bist_hit = bist_valid && (32'(bist_addr) < DEPTH);

  always_comb begin
    if (bist_active) begin
      ce_d = bist_hit;
      we_d = bist_write;
      addr_d = bist_addr[AW-1:0];
      wdata_d = background(bist_addr[0], bist_invert, bist_checker);
    end else begin
      ce_d = ce;
      we_d = we;
      addr_d = addr;
      wdata_d = wdata;
    end
  end

  // INPUT FLOPS
  logic             ce_q;
  logic             we_q;
  logic [AW-1:0]    addr_q;
  logic [WIDTH-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_d;
      we_q <= we_d;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr_d;
    wdata_q <= wdata_d;
  end

  // MACRO
  if (DEPTH == 64 && WIDTH == 256) begin : g_macro
    fakeram7_64x256 u_macro (
      .clk    (clk),
      .ce_in  (ce_q),
      .we_in  (we_q),
      .addr_in(addr_q),
      .wd_in  (wdata_q),
      .rd_out (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk    (clk),
      .ce_in  (ce_q),
      .we_in  (we_q),
      .addr_in(addr_q),
      .wd_in  (wdata_q),
      .rd_out (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 256) begin : g_macro
    fakeram7_256x256 u_macro (
      .clk    (clk),
      .ce_in  (ce_q),
      .we_in  (we_q),
      .addr_in(addr_q),
      .wd_in  (wdata_q),
      .rd_out (rdata)
    );
  end

  // EXPECTED DATA
  // Only the row parity and the pattern bits travel with a read, and the word is rebuilt beside the compare.
  logic       check_q1;
  logic       check_q2;
  logic [2:0] expect_q1;
  logic [2:0] expect_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q1 <= 1'b0;
      check_q2 <= 1'b0;
    end else begin
      check_q1 <= bist_active && bist_hit && !bist_write;
      check_q2 <= check_q1;
    end
  end

  always_ff @(posedge clk) begin
    expect_q1 <= {bist_addr[0], bist_invert, bist_checker};
    expect_q2 <= expect_q1;
  end

  // COMPARE
  logic mismatch;
  logic active_q;

  assign mismatch = check_q2 && (rdata != background(expect_q2[2], expect_q2[1], expect_q2[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      active_q <= bist_active;
      if (bist_active && !active_q) begin
        bist_fail <= 1'b0;
      end else if (mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
