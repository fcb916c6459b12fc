// Two-port register file wrapper with input flops and an MBIST collar.
module lhe_sram_2p #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,

  // READ PORT
  input  logic             re,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata,

  // WRITE PORT
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [WIDTH-1:0] wmask,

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
  logic             re_d;
  logic [AW-1:0]    raddr_d;
  logic             we_d;
  logic [AW-1:0]    waddr_d;
  logic [WIDTH-1:0] wdata_d;
  logic [WIDTH-1:0] wmask_d;

  assign bist_hit = bist_valid && (32'(bist_addr) < DEPTH);

  always_comb begin
    if (bist_active) begin
      re_d = bist_hit && !bist_write;
      raddr_d = bist_addr[AW-1:0];
      we_d = bist_hit && bist_write;
      waddr_d = bist_addr[AW-1:0];
      wdata_d = background(bist_addr[0], bist_invert, bist_checker);
      wmask_d = '1;
    end else begin
      re_d = re;
      raddr_d = raddr;
      we_d = we;
      waddr_d = waddr;
      wdata_d = wdata;
      wmask_d = wmask;
    end
  end

  // INPUT FLOPS
  logic             re_q;
  logic [AW-1:0]    raddr_q;
  logic             we_q;
  logic [AW-1:0]    waddr_q;
  logic [WIDTH-1:0] wdata_q;
  logic [WIDTH-1:0] wmask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      re_q <= re_d;
      we_q <= we_d;
    end
  end

  always_ff @(posedge clk) begin
    raddr_q <= raddr_d;
    waddr_q <= waddr_d;
    wdata_q <= wdata_d;
    wmask_q <= wmask_d;
  end

  // MACRO
  if (DEPTH == 128 && WIDTH == 64) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk     (clk),
      .ren_in   (re_q),
      .raddr_in (raddr_q),
      .rdata_out(rdata),
      .wclk     (clk),
      .wen_in   (we_q),
      .waddr_in (waddr_q),
      .wdata_in (wdata_q),
      .wmask_in (wmask_q)
    );
  end

  // EXPECTED DATA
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
