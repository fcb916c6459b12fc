// Registers at the top's side of one partition's sweep, configuration and MBIST ports.
module lhe_top_link (
  input  logic         clk,
  input  logic         rst_n,

  // SPINE SIDE
  input  logic         swp_valid_in,
  input  logic [1:0]   swp_group_in,
  input  logic [6:0]   swp_word_in,
  output logic         swp_rvalid_out,
  output logic [255:0] swp_rdata_out,
  input  logic         cfg_valid_in,
  input  logic         cfg_write_in,
  input  logic [7:0]   cfg_addr_in,
  input  logic [31:0]  cfg_wdata_in,
  output logic         cfg_ack_out,
  output logic         cfg_err_out,
  output logic [31:0]  cfg_rdata_out,
  input  logic         bist_active_in,
  input  logic         bist_valid_in,
  input  logic         bist_write_in,
  input  logic [7:0]   bist_addr_in,
  input  logic         bist_invert_in,
  input  logic         bist_checker_in,
  output logic [2:0]   bist_fail_out,

  // PARTITION SIDE
  output logic         swp_valid,
  output logic [1:0]   swp_group,
  output logic [6:0]   swp_word,
  input  logic         swp_rvalid,
  input  logic [255:0] swp_rdata,
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic         cfg_err,
  input  logic [31:0]  cfg_rdata,
  output logic         bist_active,
  output logic         bist_valid,
  output logic         bist_write,
  output logic [7:0]   bist_addr,
  output logic         bist_invert,
  output logic         bist_checker,
  input  logic [2:0]   bist_fail
);

  // Every flop here has a pin of the partition on one side and nothing else, so each side of the
  // partition boundary keeps its 45% of the period. The data flops load every cycle, which keeps
  // the valid bits off their enables.

  // REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swp_valid <= 1'b0;
      cfg_valid <= 1'b0;
      bist_active <= 1'b0;
      bist_valid <= 1'b0;
    end else begin
      swp_valid <= swp_valid_in;
      cfg_valid <= cfg_valid_in;
      bist_active <= bist_active_in;
      bist_valid <= bist_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    swp_group <= swp_group_in;
    swp_word <= swp_word_in;
    cfg_write <= cfg_write_in;
    cfg_addr <= cfg_addr_in;
    cfg_wdata <= cfg_wdata_in;
    bist_write <= bist_write_in;
    bist_addr <= bist_addr_in;
    bist_invert <= bist_invert_in;
    bist_checker <= bist_checker_in;
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swp_rvalid_out <= 1'b0;
      cfg_ack_out <= 1'b0;
      bist_fail_out <= '0;
    end else begin
      swp_rvalid_out <= swp_rvalid;
      cfg_ack_out <= cfg_ack;
      bist_fail_out <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    swp_rdata_out <= swp_rdata;
    cfg_err_out <= cfg_err;
    cfg_rdata_out <= cfg_rdata;
  end

endmodule
