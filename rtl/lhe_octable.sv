// Outstanding-command table SRAMs owned by one context lane.
module lhe_octable
  import lhe_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        ce [OT_SRAMS / LANES],
  input  logic        we [OT_SRAMS / LANES],
  input  logic [7:0]  addr [OT_SRAMS / LANES],
  input  logic [63:0] wdata,                    // one command a cycle, shared by the SRAMs
  output logic [63:0] rdata [OT_SRAMS / LANES],

  // MBIST
  input  logic        bist_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  output logic        bist_fail
);

  localparam int SRAMS = OT_SRAMS / LANES;

  // Local SRAM s of lane LANE is table SRAM s * LANES + LANE.
  logic [SRAMS-1:0] sram_fail;

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    lhe_sram_sp #(
      .DEPTH(OT_DEPTH),
      .WIDTH(64)
    ) u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .ce          (ce[s]),
      .we          (we[s]),
      .addr        (addr[s]),
      .wdata       (wdata),
      .rdata       (rdata[s]),
      .bist_active (bist_active),
      .bist_valid  (bist_valid),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_invert (bist_invert),
      .bist_checker(bist_checker),
      .bist_fail   (sram_fail[s])
    );
  end

  assign bist_fail = |sram_fail;

endmodule
