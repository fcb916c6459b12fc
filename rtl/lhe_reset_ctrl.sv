// Reset synchronizers and the release order of the divider, the core domain and the AXI4-Lite domain.
module lhe_reset_ctrl #(
  parameter int PARTS = 4
) (
  input  logic             core_clk,
  input  logic             axil_clk,
  input  logic             rst_core_n,
  input  logic             rst_axil_n,
  input  logic             bist_active,

  output logic             div_run,
  output logic             core_rst_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic [PARTS-1:0] part_init,       // partition still in its clearing walk
  output logic             link_up,         // core-side view of the AXI4-Lite domain being out of reset
  output logic             axil_rst_n,
  output logic             axil_rst_n_out
);

  // The divider keeps running for STOP_CYCLES after the reset is seen, so the AXI4-Lite reset and
  // axil_rst_n_out are clocked low before axil_clk stops.
  localparam int STOP_CYCLES = 8;
  localparam int RELEASE_CYCLES = 6;
  localparam int LINK_CYCLES = 4;

  // The clearing walk takes 256 cycles from the partition's own view of the reset or of bist_active
  // falling. The margin covers the registers on the way into the partition.
  localparam logic [8:0] INIT_CYCLES = 9'd264;

  // SYNCHRONIZERS
  logic core_sync_n;
  logic axil_sync_n;

  lhe_sync u_core_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (rst_core_n),
    .q    (core_sync_n)
  );

  lhe_sync u_axil_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (rst_axil_n),
    .q    (axil_sync_n)
  );

  // DIVIDER HOLD
  logic [STOP_CYCLES-1:0] run_pipe;

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      run_pipe <= {run_pipe[STOP_CYCLES-2:0], 1'b0};
    end else begin
      run_pipe <= '1;
    end
  end

  assign div_run = run_pipe[STOP_CYCLES-1];

  // CORE DOMAIN RELEASE
  logic [RELEASE_CYCLES-1:0] release_pipe;
  logic                      core_release;

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      release_pipe <= '0;
    end else begin
      release_pipe <= {release_pipe[RELEASE_CYCLES-2:0], div_run};
    end
  end

  assign core_release = release_pipe[RELEASE_CYCLES-1];

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_release;
  end

  // One flop a partition, so each can sit at its partition's edge.
  for (genvar p = 0; p < PARTS; p++) begin : g_part_reset
    logic part_rst_q;

    always_ff @(posedge core_clk) begin
      part_rst_q <= core_release;
    end

    assign part_rst_n[p] = part_rst_q;
  end

  // AXI4-LITE DOMAIN RELEASE
  logic [LINK_CYCLES-1:0] link_pipe;

  always_ff @(posedge core_clk) begin
    if (!core_release || !axil_sync_n) begin
      link_pipe <= '0;
    end else begin
      link_pipe <= {link_pipe[LINK_CYCLES-2:0], 1'b1};
    end
  end

  always_ff @(posedge core_clk) begin
    link_up <= link_pipe[LINK_CYCLES-1];
  end

  logic slave_rst_q;
  logic master_rst_q;

  always_ff @(posedge axil_clk) begin
    slave_rst_q <= link_up;
    master_rst_q <= link_up && slave_rst_q;
  end

  assign axil_rst_n = slave_rst_q;
  assign axil_rst_n_out = master_rst_q;

  // CLEARING WALK
  // The walk flag is a flop set from the count's next value, so the wake logic and the sweep see no
  // compare on the count.
  logic [8:0] init_count;
  logic       init_busy;         // init_count is not zero

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || bist_active) begin
      init_count <= INIT_CYCLES;
      init_busy <= 1'b1;
    end else if (init_count != 9'd0) begin
      init_count <= init_count - 9'd1;
      init_busy <= (init_count != 9'd1);
    end
  end

  assign part_init = {PARTS{init_busy}};

endmodule
