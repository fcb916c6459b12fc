// Saturating 32-bit event counter that is cleared when it is read.
module lhe_front_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STEP_W-1:0] step,
  input  logic              clear,
  output logic [31:0]       value
);

  logic [31:0]     sum;
  logic [STEP_W:0] low_sum;
  logic            overflow;

  // The step is below 2^STEP_W, so the sum overflows only when every upper bit is set and the low
  // bits carry out. This keeps the 32-bit carry off the saturation select.
  assign sum = value + 32'(step);
  assign low_sum = {1'b0, value[STEP_W-1:0]} + {1'b0, step};
  assign overflow = (&value[31:STEP_W]) && low_sum[STEP_W];

  // Events of the clearing cycle are kept, so the next read counts them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (clear) begin
      value <= 32'(step);
    end else if (overflow) begin
      value <= 32'hFFFF_FFFF;
    end else begin
      value <= sum;
    end
  end

endmodule
