// One histogram bank: a two-port register file and its read-modify-write pipeline.
module lhe_bank
  import lhe_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inc_valid,
  input  logic [6:0]  inc_hist,
  input  logic        inc_half,
  output logic        inc_ready,

  input  logic        swp_valid,
  input  logic [6:0]  swp_word,
  output logic [63:0] swp_rdata,

  input  logic        init_active,
  input  logic [7:0]  init_addr,

  output logic        busy,

  input  logic        bist_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  output logic        bist_fail
);

  // OPERATION SELECT
  // While the init walk runs, the bank only clears. Increments are taken and dropped and sweeps
  // are ignored, because both could only carry values from before the walk.
  logic       op_valid;
  logic       op_read;
  logic       op_clear;
  logic       op_sweep;
  logic [6:0] op_addr;
  logic       op_half;

  assign inc_ready = !swp_valid;

  always_comb begin
    op_valid = 1'b0;
    op_read  = 1'b0;
    op_clear = 1'b0;
    op_sweep = 1'b0;
    op_addr  = inc_hist;
    op_half  = inc_half;
    if (init_active) begin
      op_valid = !init_addr[7];
      op_clear = 1'b1;
      op_addr  = init_addr[6:0];
    end else if (swp_valid) begin
      op_valid = 1'b1;
      op_read  = 1'b1;
      op_clear = 1'b1;
      op_sweep = 1'b1;
      op_addr  = swp_word;
    end else if (inc_valid) begin
      op_valid = 1'b1;
      op_read  = 1'b1;
    end
  end

  // PIPELINE REGISTERS
  // Stage A holds the operation whose read address is in the wrapper, stage B the one whose read
  // data is on rdata, stage C the one whose write is in the wrapper and stage D the one the macro
  // is writing at this edge. C and D are forwarded to B because the macro had not written them
  // when B was read.
  logic        a_valid;
  logic        a_clear;
  logic        a_sweep;
  logic        a_half;
  logic [6:0]  a_addr;

  logic        b_valid;
  logic        b_sweep;
  logic [6:0]  b_addr;
  logic        b_hit_c;               // newest copy of B's word is in C
  logic        b_forward;             // newest copy of B's word is in C or D
  logic [3:0]  b_low_select;          // one-hot: rdata + 1, rdata, forward + 1, forward
  logic [3:0]  b_high_select;

  logic        c_valid;
  logic [6:0]  c_addr;
  logic [63:0] c_word;

  logic [63:0] d_word;

  // The hits and the half selects are worked out a cycle early, so the late rdata only passes
  // an incrementer and one AND-OR on its way to the write-data flop.
  logic a_hit_c;
  logic a_hit_d;
  logic a_forward;
  logic a_bump_low;
  logic a_bump_high;

  assign a_hit_c     = b_valid & (a_addr == b_addr);
  assign a_hit_d     = c_valid & (a_addr == c_addr);
  assign a_forward   = a_hit_c | a_hit_d;
  assign a_bump_low  = a_valid & !a_clear & !a_half;
  assign a_bump_high = a_valid & !a_clear & a_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid       <= 1'b0;
      b_valid       <= 1'b0;
      b_sweep       <= 1'b0;
      b_low_select  <= '0;
      b_high_select <= '0;
      c_valid       <= 1'b0;
    end else begin
      a_valid       <= op_valid;
      b_valid       <= a_valid;
      b_sweep       <= a_sweep;
      b_low_select  <= {a_bump_high & a_forward, a_bump_low & a_forward,
                        a_bump_high & !a_forward, a_bump_low & !a_forward};
      b_high_select <= {a_bump_low & a_forward, a_bump_high & a_forward,
                        a_bump_low & !a_forward, a_bump_high & !a_forward};
      c_valid       <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_clear   <= op_clear;
    a_sweep   <= op_sweep;
    a_half    <= op_half;
    a_addr    <= op_addr;
    b_addr    <= a_addr;
    b_hit_c   <= a_hit_c;
    b_forward <= a_forward;
  end

  // SAME-COUNTER LOOP
  // Both sources of the old word are incremented in parallel and selected afterwards. A full
  // count moves its select from the incremented to the plain word, which saturates it without a
  // mux behind the adder. A clear leaves every select low.
  function automatic logic [31:0] pick(input logic [3:0] select, input logic [31:0] read_word,
                                       input logic [31:0] forward_word);
    logic read_full;
    logic forward_full;
    read_full    = &read_word;
    forward_full = &forward_word;
    return ({32{select[0] & !read_full}} & (read_word + 32'd1))
         | ({32{select[1] | (select[0] & read_full)}} & read_word)
         | ({32{select[2] & !forward_full}} & (forward_word + 32'd1))
         | ({32{select[3] | (select[2] & forward_full)}} & forward_word);
  endfunction

  logic [63:0] rdata;
  logic [63:0] forward_word;
  logic [63:0] old_word;
  logic [63:0] new_word;

  assign forward_word = b_hit_c ? c_word : d_word;
  assign old_word     = b_forward ? forward_word : rdata;

  assign new_word[31:0]  = pick(b_low_select, rdata[31:0], forward_word[31:0]);
  assign new_word[63:32] = pick(b_high_select, rdata[63:32], forward_word[63:32]);

  assign swp_rdata = b_sweep ? old_word : '0;

  always_ff @(posedge clk) begin
    c_addr <= b_addr;
    c_word <= new_word;
    d_word <= c_word;
  end

  // REGISTER FILE
  lhe_sram_2p #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .re           (op_valid & op_read),
    .raddr        (op_addr),
    .rdata        (rdata),
    .we           (b_valid),
    .waddr        (b_addr),
    .wdata        (new_word),
    .wmask        ('1),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_fail    (bist_fail)
  );

  assign busy = a_valid | b_valid | c_valid;

endmodule
