// One link's partition: front end, context lanes, crossbar, histogram banks, sweep port and BIST distribution.
module lhe_partition
  import lhe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic            core_clk,
  input  logic            rst_n,

  // EVENT STREAMS
  input  logic            ev_cmd_valid,
  output logic            ev_cmd_ready,
  input  logic [EV_W-1:0] ev_cmd_data,
  input  logic            ev_cpl_valid,
  output logic            ev_cpl_ready,
  input  logic [EV_W-1:0] ev_cpl_data,

  // SWEEP PORT
  input  logic            swp_valid,
  input  logic [1:0]      swp_group,
  input  logic [6:0]      swp_word,
  output logic            swp_rvalid,
  output logic [255:0]    swp_rdata,

  // CONFIGURATION PORT
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic            cfg_err,
  output logic [31:0]     cfg_rdata,

  // MBIST
  input  logic            bist_active,
  input  logic            bist_valid,
  input  logic            bist_write,
  input  logic [7:0]      bist_addr,
  input  logic            bist_invert,
  input  logic            bist_checker,
  output logic [2:0]      bist_fail,

  // POWER HANDSHAKE
  input  logic            pwr_sleep,
  output logic            pwr_idle,

  // TEST
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [11:0]     scan_in,
  output logic [11:0]     scan_out
);

  logic clk;
  assign clk = core_clk;

  // RESET
  // The top's registered reset is registered once more here, so that its fan-out starts at a local flop and
  // not at the port's 45% budget.
  logic rst_local_n;
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // BIST DISTRIBUTION
  logic       collar_active;
  logic       collar_valid;
  logic       collar_write;
  logic [7:0] collar_addr;
  logic       collar_invert;
  logic       collar_checker;
  logic       front_fail;
  logic [LANES-1:0] lane_fail;
  logic [BANKS-1:0] bank_fail;

  lhe_bist_dist u_bist_dist (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .bist_active    (bist_active),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_invert    (bist_invert),
    .bist_checker   (bist_checker),
    .collar_active  (collar_active),
    .collar_valid   (collar_valid),
    .collar_write   (collar_write),
    .collar_addr    (collar_addr),
    .collar_invert  (collar_invert),
    .collar_checker (collar_checker),
    .fail_in        ({|bank_fail, |lane_fail, front_fail}),
    .bist_fail      (bist_fail)
  );

  // POWER HANDSHAKE
  logic sleep;
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      sleep <= 1'b0;
    end else begin
      sleep <= pwr_sleep;
    end
  end

  // FRONT END
  logic        lane_push [LANES][2];
  lane_event_t lane_event [LANES][2];
  logic        lane_stop [LANES];
  logic        cnt_overwrite [LANES];
  logic        cnt_orphan [LANES];
  logic        init_active;
  logic [7:0]  init_addr;
  logic        drained;
  logic        fe_busy;

  lhe_front #(
    .LANES (LANES)
  ) u_front (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .ev_cmd_valid  (ev_cmd_valid),
    .ev_cmd_ready  (ev_cmd_ready),
    .ev_cmd_data   (ev_cmd_data),
    .ev_cpl_valid  (ev_cpl_valid),
    .ev_cpl_ready  (ev_cpl_ready),
    .ev_cpl_data   (ev_cpl_data),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .lane_push     (lane_push),
    .lane_event    (lane_event),
    .lane_stop     (lane_stop),
    .cnt_overwrite (cnt_overwrite),
    .cnt_orphan    (cnt_orphan),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .sleep         (sleep),
    .drained       (drained),
    .pwr_idle      (pwr_idle),
    .fe_busy       (fe_busy),
    .bist_active   (collar_active),
    .bist_valid    (collar_valid),
    .bist_write    (collar_write),
    .bist_addr     (collar_addr),
    .bist_invert   (collar_invert),
    .bist_checker  (collar_checker),
    .bist_fail     (front_fail)
  );

  // CONTEXT LANES
  logic [LANES-1:0] upd_valid;
  update_t          upd [LANES];
  logic [BANKS-1:0] credit [LANES];
  logic [LANES-1:0] lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lhe_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_local_n),
      .push            ({lane_push[lane][1], lane_push[lane][0]}),
      .push_event      (lane_event[lane]),
      .stop            (lane_stop[lane]),
      .upd_valid       (upd_valid[lane]),
      .upd             (upd[lane]),
      .upd_bank_credit (credit[lane]),
      .cnt_overwrite   (cnt_overwrite[lane]),
      .cnt_orphan      (cnt_orphan[lane]),
      .init_active     (init_active),
      .busy            (lane_busy[lane]),
      .bist_active     (collar_active),
      .bist_valid      (collar_valid),
      .bist_write      (collar_write),
      .bist_addr       (collar_addr),
      .bist_invert     (collar_invert),
      .bist_checker    (collar_checker),
      .bist_fail       (lane_fail[lane])
    );
  end

  // CROSSBAR
  logic [BANKS-1:0] bank_valid;
  logic [6:0]       bank_hist [BANKS];
  logic [BANKS-1:0] bank_half;
  logic [BANKS-1:0] bank_ready;
  logic             xbar_busy;

  lhe_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .upd_valid  (upd_valid),
    .upd        (upd),
    .credit     (credit),
    .bank_valid (bank_valid),
    .bank_hist  (bank_hist),
    .bank_half  (bank_half),
    .bank_ready (bank_ready),
    .busy       (xbar_busy)
  );

  // SWEEP PORT
  logic [BANKS-1:0] bank_swp_valid;
  logic [6:0]       bank_swp_word;
  logic [63:0]      bank_swp_rdata [BANKS];

  lhe_sweep_port u_sweep_port (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .swp_valid      (swp_valid),
    .swp_group      (swp_group),
    .swp_word       (swp_word),
    .bank_swp_valid (bank_swp_valid),
    .bank_swp_word  (bank_swp_word),
    .bank_swp_rdata (bank_swp_rdata),
    .swp_rvalid     (swp_rvalid),
    .swp_rdata      (swp_rdata)
  );

  // HISTOGRAM BANKS
  logic [BANKS-1:0] bank_busy;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    lhe_bank #(
      .BANK (bank)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_local_n),
      .inc_valid    (bank_valid[bank]),
      .inc_hist     (bank_hist[bank]),
      .inc_half     (bank_half[bank]),
      .inc_ready    (bank_ready[bank]),
      .swp_valid    (bank_swp_valid[bank]),
      .swp_word     (bank_swp_word),
      .swp_rdata    (bank_swp_rdata[bank]),
      .init_active  (init_active),
      .init_addr    (init_addr),
      .busy         (bank_busy[bank]),
      .bist_active  (collar_active),
      .bist_valid   (collar_valid),
      .bist_write   (collar_write),
      .bist_addr    (collar_addr),
      .bist_invert  (collar_invert),
      .bist_checker (collar_checker),
      .bist_fail    (bank_fail[bank])
    );
  end

  assign drained = !(|lane_busy) && !xbar_busy && !(|bank_busy);

endmodule
