// Divided AXI4-Lite clock and the root clock gates of the partitions.
module lhe_clock_ctrl #(
  parameter int PARTS = 4
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             div_run,         // from the reset control, low holds the divider
  input  logic             test_mode,
  input  logic             scan_en,

  // DIVIDED CLOCK
  output logic             axil_clk,
  output logic             axil_clk_out,
  output logic             axil_edge,       // the next core_clk edge is also an axil_clk edge

  // ROOT GATES
  input  logic             bist_active,
  input  logic [PARTS-1:0] part_in_reset,
  input  logic [31:0]      idle_time,
  input  logic [PARTS-1:0] wake,
  input  logic [PARTS-1:0] pwr_idle,
  output logic [PARTS-1:0] pwr_sleep,
  output logic [PARTS-1:0] part_clk,
  output logic [PARTS-1:0] awake,
  output logic [PARTS-1:0] asleep
);

  // After a wake the partition needs its registered pwr_sleep, its pwr_idle flop and idle_q here to
  // settle, so a pwr_idle still low from before the wake is not taken as the answer.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // DIVIDER
  logic div_enable;

  always_ff @(posedge core_clk) begin
    if (!div_run) begin
      div_enable <= 1'b0;
    end else begin
      div_enable <= !div_enable;
    end
  end

  // In shift every edge is passed, so scan flops on axil_clk shift with the core chains.
  lhe_clock_gate u_div_gate (
    .clk        (core_clk),
    .enable     (div_enable),
    .test_enable(test_mode && scan_en),
    .gclk       (axil_clk)
  );

  assign axil_clk_out = axil_clk;
  assign axil_edge = div_enable;

  // SLEEP HANDSHAKE AND ROOT GATES
  typedef enum logic [1:0] {
    AWAKE,
    DRAIN,
    ASLEEP,
    WAKING
  } power_state_t;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    power_state_t state;
    logic [31:0]  idle_left;
    logic         idle_zero;     // idle_left is zero, set with each load of the count
    logic [2:0]   settle_count;
    logic         idle_q;
    logic         gate_open;
    logic         sleep_q;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        state <= AWAKE;
        idle_left <= idle_time;
        idle_zero <= (idle_time == 32'd0);
        settle_count <= '0;
        idle_q <= 1'b0;
        gate_open <= 1'b1;
        sleep_q <= 1'b0;
      end else begin
        idle_q <= pwr_idle[p];
        case (state)
          AWAKE: begin
            if (wake[p]) begin
              idle_left <= idle_time;
              idle_zero <= (idle_time == 32'd0);
            end else if (idle_zero) begin
              state <= DRAIN;
              sleep_q <= 1'b1;
            end else begin
              idle_left <= idle_left - 32'd1;
              idle_zero <= (idle_left == 32'd1);
            end
          end
          DRAIN: begin
            if (wake[p]) begin
              state <= WAKING;
              settle_count <= '0;
              sleep_q <= 1'b0;
            end else if (idle_q) begin
              state <= ASLEEP;
              gate_open <= 1'b0;
            end
          end
          ASLEEP: begin
            if (wake[p]) begin
              state <= WAKING;
              settle_count <= '0;
              gate_open <= 1'b1;
              sleep_q <= 1'b0;
            end
          end
          default: begin
            if (settle_count != SETTLE_CYCLES) begin
              settle_count <= settle_count + 3'd1;
            end else if (!idle_q) begin
              state <= AWAKE;
              idle_left <= idle_time;
              idle_zero <= (idle_time == 32'd0);
            end
          end
        endcase
      end
    end

    assign pwr_sleep[p] = sleep_q;
    assign awake[p] = (state == AWAKE);
    assign asleep[p] = (state == ASLEEP);

    // Reset and MBIST hold the gate open whatever the handshake says. Their term is registered here, next
    // to the gate at the partition's clock pin, because the enable must arrive well ahead of the top's own
    // registers; MBIST leads its first operation by four cycles, which covers the extra one.
    logic force_open;
    always_ff @(posedge core_clk) begin
      force_open <= part_in_reset[p] || bist_active;
    end

    // Test mode opens the gate through its test enable.
    lhe_clock_gate u_root_gate (
      .clk        (core_clk),
      .enable     (gate_open || force_open),
      .test_enable(test_mode),
      .gclk       (part_clk[p])
    );
  end

endmodule
