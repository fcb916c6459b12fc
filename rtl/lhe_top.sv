// Top of the latency histogram engine: four partitions and the shared spine.
module lhe_top (
  // CLOCK AND RESETS
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_axil_n,

  // EVENTS
  input  logic         ev0_cmd_valid,
  output logic         ev0_cmd_ready,
  input  logic [191:0] ev0_cmd_data,
  input  logic         ev0_cpl_valid,
  output logic         ev0_cpl_ready,
  input  logic [191:0] ev0_cpl_data,

  input  logic         ev1_cmd_valid,
  output logic         ev1_cmd_ready,
  input  logic [191:0] ev1_cmd_data,
  input  logic         ev1_cpl_valid,
  output logic         ev1_cpl_ready,
  input  logic [191:0] ev1_cpl_data,

  input  logic         ev2_cmd_valid,
  output logic         ev2_cmd_ready,
  input  logic [191:0] ev2_cmd_data,
  input  logic         ev2_cpl_valid,
  output logic         ev2_cpl_ready,
  input  logic [191:0] ev2_cpl_data,

  input  logic         ev3_cmd_valid,
  output logic         ev3_cmd_ready,
  input  logic [191:0] ev3_cmd_data,
  input  logic         ev3_cpl_valid,
  output logic         ev3_cpl_ready,
  input  logic [191:0] ev3_cpl_data,

  // EXPORT
  output logic         exp_tvalid,
  input  logic         exp_tready,
  output logic [255:0] exp_tdata,
  output logic         exp_tlast,

  // AXI4-LITE
  output logic         axil_clk_out,
  output logic         axil_rst_n_out,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [15:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  localparam int PARTS = 4;

  // CLOCKS AND RESETS
  logic             axil_clk;
  logic             axil_edge;
  logic             div_run;
  logic             core_rst_n;
  logic             link_up;
  logic             axil_rst_n;
  logic [PARTS-1:0] part_rst_n;
  logic [PARTS-1:0] part_init;
  logic [PARTS-1:0] part_clk;
  logic [PARTS-1:0] part_awake;
  logic [PARTS-1:0] part_asleep;
  logic [PARTS-1:0] pwr_sleep;
  logic [PARTS-1:0] pwr_idle;
  logic [PARTS-1:0] wake;

  // MBIST BUS
  logic             bist_active;
  logic             bist_valid;
  logic             bist_write;
  logic [7:0]       bist_addr;
  logic             bist_invert;
  logic             bist_checker;
  logic [PARTS-1:0][2:0] part_bist_fail;
  logic [PARTS-1:0][2:0] link_bist_fail;
  logic [1:0]       buffer_bist_fail;

  lhe_reset_ctrl #(
    .PARTS(PARTS)
  ) u_reset (
    .core_clk      (core_clk),
    .axil_clk      (axil_clk),
    .rst_core_n    (rst_core_n),
    .rst_axil_n    (rst_axil_n),
    .bist_active   (bist_active),
    .div_run       (div_run),
    .core_rst_n    (core_rst_n),
    .part_rst_n    (part_rst_n),
    .part_init     (part_init),
    .link_up       (link_up),
    .axil_rst_n    (axil_rst_n),
    .axil_rst_n_out(axil_rst_n_out)
  );

  // WAKE FLOPS
  // The wake flops sit in the south strip at the event ports, and the root gates at the partitions'
  // north edge. A second flop for each partition, placed at its root gate, gives that wire a full cycle.
  logic [PARTS-1:0] cmd_wake;
  logic [PARTS-1:0] cpl_wake;
  logic [PARTS-1:0] event_wake;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_wake <= '0;
      cpl_wake <= '0;
      event_wake <= '0;
    end else begin
      cmd_wake[0] <= ev0_cmd_valid;
      cpl_wake[0] <= ev0_cpl_valid;
      cmd_wake[1] <= ev1_cmd_valid;
      cpl_wake[1] <= ev1_cpl_valid;
      cmd_wake[2] <= ev2_cmd_valid;
      cpl_wake[2] <= ev2_cpl_valid;
      cmd_wake[3] <= ev3_cmd_valid;
      cpl_wake[3] <= ev3_cpl_valid;
      event_wake <= cmd_wake | cpl_wake;
    end
  end

  // REGISTERS AND SWEEP WIRING
  logic                    sweep_enable;
  logic                    sweep_now;
  logic [PARTS-1:0]        soft_awake;
  logic [31:0]             interval;
  logic [31:0]             slot;
  logic [31:0]             idle_time;
  logic                    late_clear;
  logic [31:0]             late_sweeps;
  logic [31:0]             intervals;
  logic                    sweep_busy;
  logic                    packer_busy;
  logic [PARTS-1:0]        sweep_wake;
  logic [PARTS-1:0]        swp_valid;
  logic [1:0]              swp_group;
  logic [6:0]              swp_word;
  logic [PARTS-1:0]        swp_rvalid;
  logic [PARTS-1:0][255:0] swp_rdata;
  logic [PARTS-1:0]        cfg_wake;
  logic [PARTS-1:0]        cfg_valid;
  logic                    cfg_write;
  logic [7:0]              cfg_addr;
  logic [31:0]             cfg_wdata;
  logic [PARTS-1:0]        cfg_ack;
  logic [PARTS-1:0]        cfg_err;
  logic [PARTS-1:0][31:0]  cfg_rdata;

  // PARTITION PINS
  logic [PARTS-1:0]        part_swp_valid;
  logic [PARTS-1:0][1:0]   part_swp_group;
  logic [PARTS-1:0][6:0]   part_swp_word;
  logic [PARTS-1:0]        part_swp_rvalid;
  logic [PARTS-1:0][255:0] part_swp_rdata;
  logic [PARTS-1:0]        part_cfg_valid;
  logic [PARTS-1:0]        part_cfg_write;
  logic [PARTS-1:0][7:0]   part_cfg_addr;
  logic [PARTS-1:0][31:0]  part_cfg_wdata;
  logic [PARTS-1:0]        part_cfg_ack;
  logic [PARTS-1:0]        part_cfg_err;
  logic [PARTS-1:0][31:0]  part_cfg_rdata;
  logic [PARTS-1:0]        part_bist_active;
  logic [PARTS-1:0]        part_bist_valid;
  logic [PARTS-1:0]        part_bist_write;
  logic [PARTS-1:0][7:0]   part_bist_addr;
  logic [PARTS-1:0]        part_bist_invert;
  logic [PARTS-1:0]        part_bist_checker;

  assign wake = event_wake | sweep_wake | cfg_wake | soft_awake | part_init | {PARTS{bist_active}};

  lhe_clock_ctrl #(
    .PARTS(PARTS)
  ) u_clock (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .div_run      (div_run),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .axil_clk     (axil_clk),
    .axil_clk_out (axil_clk_out),
    .axil_edge    (axil_edge),
    .bist_active  (bist_active),
    .part_in_reset(~part_rst_n),
    .idle_time    (idle_time),
    .wake         (wake),
    .pwr_idle     (pwr_idle),
    .pwr_sleep    (pwr_sleep),
    .part_clk     (part_clk),
    .awake        (part_awake),
    .asleep       (part_asleep)
  );

  lhe_axil #(
    .PARTS(PARTS)
  ) u_axil (
    .axil_clk    (axil_clk),
    .axil_rst_n  (axil_rst_n),
    .axil_awaddr (axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_bresp  (axil_bresp),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_araddr (axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .link_up     (link_up),
    .axil_edge   (axil_edge),
    .sweep_enable(sweep_enable),
    .sweep_now   (sweep_now),
    .soft_awake  (soft_awake),
    .interval    (interval),
    .slot        (slot),
    .idle_time   (idle_time),
    .late_clear  (late_clear),
    .part_init   (part_init),
    .part_asleep (part_asleep),
    .sweep_busy  (sweep_busy),
    .packer_busy (packer_busy),
    .late_sweeps (late_sweeps),
    .intervals   (intervals),
    .part_awake  (part_awake),
    .cfg_wake    (cfg_wake),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata)
  );

  // CYCLE COUNTER
  // The carry into the high word is registered one cycle ahead, so the 32-bit compare stays off the
  // high word's enable.
  logic [31:0] cycle_low;
  logic [31:0] cycle_high;
  logic        low_wrap;       // cycle_low is all ones

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle_low <= '0;
      cycle_high <= '0;
      low_wrap <= 1'b0;
    end else begin
      cycle_low <= cycle_low + 32'd1;
      low_wrap <= (cycle_low == 32'hFFFF_FFFE);
      if (low_wrap) begin
        cycle_high <= cycle_high + 32'd1;
      end
    end
  end

  // SWEEP AND EXPORT
  logic         pack_start;
  logic [1:0]   pack_part;
  logic [63:0]  pack_cycle;
  logic [31:0]  pack_interval;
  logic         wr_valid;
  logic [8:0]   wr_index;
  logic [255:0] wr_data;

  lhe_sweep #(
    .PARTS(PARTS)
  ) u_sweep (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .enable       (sweep_enable),
    .sweep_now    (sweep_now),
    .interval     (interval),
    .slot         (slot),
    .late_clear   (late_clear),
    .late_sweeps  (late_sweeps),
    .intervals    (intervals),
    .busy         (sweep_busy),
    .cycle_count  ({cycle_high, cycle_low}),
    .part_init    (part_init),
    .bist_active  (bist_active),
    .wake         (sweep_wake),
    .swp_valid    (swp_valid),
    .swp_group    (swp_group),
    .swp_word     (swp_word),
    .swp_rvalid   (swp_rvalid),
    .swp_rdata    (swp_rdata),
    .packer_busy  (packer_busy),
    .pack_start   (pack_start),
    .pack_part    (pack_part),
    .pack_cycle   (pack_cycle),
    .pack_interval(pack_interval),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_data      (wr_data)
  );

  lhe_packer u_packer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (pack_start),
    .part        (pack_part),
    .cycle       (pack_cycle),
    .interval    (pack_interval),
    .wr_valid    (wr_valid),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .busy        (packer_busy),
    .exp_tvalid  (exp_tvalid),
    .exp_tready  (exp_tready),
    .exp_tdata   (exp_tdata),
    .exp_tlast   (exp_tlast),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .bist_fail   (buffer_bist_fail)
  );

  // MBIST AND TAP
  logic        mbist_start;
  logic        mbist_abort;
  logic        mbist_done;
  logic        mbist_running;
  logic [5:0]  mbist_fail;
  logic [15:0] mbist_cycles;
  logic [5:0]  mbist_fail_in;

  assign mbist_fail_in = {buffer_bist_fail, |link_bist_fail[3], |link_bist_fail[2], |link_bist_fail[1], |link_bist_fail[0]};

  lhe_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (mbist_start),
    .abort       (mbist_abort),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .fail_in     (mbist_fail_in),
    .done        (mbist_done),
    .running     (mbist_running),
    .fail        (mbist_fail),
    .cycles      (mbist_cycles)
  );

  lhe_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mbist_start  (mbist_start),
    .mbist_abort  (mbist_abort),
    .mbist_done   (mbist_done),
    .mbist_running(mbist_running),
    .mbist_fail   (mbist_fail),
    .mbist_cycles (mbist_cycles)
  );

  // PARTITION LINKS
  // pwr_sleep, pwr_idle and the partition reset already have a flop of their own at the top, in the
  // clock and reset control.
  for (genvar p = 0; p < PARTS; p++) begin : g_link
    lhe_top_link u_link (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .swp_valid_in   (swp_valid[p]),
      .swp_group_in   (swp_group),
      .swp_word_in    (swp_word),
      .swp_rvalid_out (swp_rvalid[p]),
      .swp_rdata_out  (swp_rdata[p]),
      .cfg_valid_in   (cfg_valid[p]),
      .cfg_write_in   (cfg_write),
      .cfg_addr_in    (cfg_addr),
      .cfg_wdata_in   (cfg_wdata),
      .cfg_ack_out    (cfg_ack[p]),
      .cfg_err_out    (cfg_err[p]),
      .cfg_rdata_out  (cfg_rdata[p]),
      .bist_active_in (bist_active),
      .bist_valid_in  (bist_valid),
      .bist_write_in  (bist_write),
      .bist_addr_in   (bist_addr),
      .bist_invert_in (bist_invert),
      .bist_checker_in(bist_checker),
      .bist_fail_out  (link_bist_fail[p]),
      .swp_valid      (part_swp_valid[p]),
      .swp_group      (part_swp_group[p]),
      .swp_word       (part_swp_word[p]),
      .swp_rvalid     (part_swp_rvalid[p]),
      .swp_rdata      (part_swp_rdata[p]),
      .cfg_valid      (part_cfg_valid[p]),
      .cfg_write      (part_cfg_write[p]),
      .cfg_addr       (part_cfg_addr[p]),
      .cfg_wdata      (part_cfg_wdata[p]),
      .cfg_ack        (part_cfg_ack[p]),
      .cfg_err        (part_cfg_err[p]),
      .cfg_rdata      (part_cfg_rdata[p]),
      .bist_active    (part_bist_active[p]),
      .bist_valid     (part_bist_valid[p]),
      .bist_write     (part_bist_write[p]),
      .bist_addr      (part_bist_addr[p]),
      .bist_invert    (part_bist_invert[p]),
      .bist_checker   (part_bist_checker[p]),
      .bist_fail      (part_bist_fail[p])
    );
  end

  // PARTITIONS
  // The partitions' scan outputs pass straight to the top's pins above each partition. The top's own
  // four chains, scan_out[51:48], are tied low until scan insertion.
  lhe_partition u_part0 (
    .core_clk    (part_clk[0]),
    .rst_n       (part_rst_n[0]),
    .ev_cmd_valid(ev0_cmd_valid),
    .ev_cmd_ready(ev0_cmd_ready),
    .ev_cmd_data (ev0_cmd_data),
    .ev_cpl_valid(ev0_cpl_valid),
    .ev_cpl_ready(ev0_cpl_ready),
    .ev_cpl_data (ev0_cpl_data),
    .swp_valid   (part_swp_valid[0]),
    .swp_group   (part_swp_group[0]),
    .swp_word    (part_swp_word[0]),
    .swp_rvalid  (part_swp_rvalid[0]),
    .swp_rdata   (part_swp_rdata[0]),
    .cfg_valid   (part_cfg_valid[0]),
    .cfg_write   (part_cfg_write[0]),
    .cfg_addr    (part_cfg_addr[0]),
    .cfg_wdata   (part_cfg_wdata[0]),
    .cfg_ack     (part_cfg_ack[0]),
    .cfg_err     (part_cfg_err[0]),
    .cfg_rdata   (part_cfg_rdata[0]),
    .bist_active (part_bist_active[0]),
    .bist_valid  (part_bist_valid[0]),
    .bist_write  (part_bist_write[0]),
    .bist_addr   (part_bist_addr[0]),
    .bist_invert (part_bist_invert[0]),
    .bist_checker(part_bist_checker[0]),
    .bist_fail   (part_bist_fail[0]),
    .pwr_sleep   (pwr_sleep[0]),
    .pwr_idle    (pwr_idle[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:0]),
    .scan_out    (scan_out[11:0])
  );

  lhe_partition u_part1 (
    .core_clk    (part_clk[1]),
    .rst_n       (part_rst_n[1]),
    .ev_cmd_valid(ev1_cmd_valid),
    .ev_cmd_ready(ev1_cmd_ready),
    .ev_cmd_data (ev1_cmd_data),
    .ev_cpl_valid(ev1_cpl_valid),
    .ev_cpl_ready(ev1_cpl_ready),
    .ev_cpl_data (ev1_cpl_data),
    .swp_valid   (part_swp_valid[1]),
    .swp_group   (part_swp_group[1]),
    .swp_word    (part_swp_word[1]),
    .swp_rvalid  (part_swp_rvalid[1]),
    .swp_rdata   (part_swp_rdata[1]),
    .cfg_valid   (part_cfg_valid[1]),
    .cfg_write   (part_cfg_write[1]),
    .cfg_addr    (part_cfg_addr[1]),
    .cfg_wdata   (part_cfg_wdata[1]),
    .cfg_ack     (part_cfg_ack[1]),
    .cfg_err     (part_cfg_err[1]),
    .cfg_rdata   (part_cfg_rdata[1]),
    .bist_active (part_bist_active[1]),
    .bist_valid  (part_bist_valid[1]),
    .bist_write  (part_bist_write[1]),
    .bist_addr   (part_bist_addr[1]),
    .bist_invert (part_bist_invert[1]),
    .bist_checker(part_bist_checker[1]),
    .bist_fail   (part_bist_fail[1]),
    .pwr_sleep   (pwr_sleep[1]),
    .pwr_idle    (pwr_idle[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:12]),
    .scan_out    (scan_out[23:12])
  );

  lhe_partition u_part2 (
    .core_clk    (part_clk[2]),
    .rst_n       (part_rst_n[2]),
    .ev_cmd_valid(ev2_cmd_valid),
    .ev_cmd_ready(ev2_cmd_ready),
    .ev_cmd_data (ev2_cmd_data),
    .ev_cpl_valid(ev2_cpl_valid),
    .ev_cpl_ready(ev2_cpl_ready),
    .ev_cpl_data (ev2_cpl_data),
    .swp_valid   (part_swp_valid[2]),
    .swp_group   (part_swp_group[2]),
    .swp_word    (part_swp_word[2]),
    .swp_rvalid  (part_swp_rvalid[2]),
    .swp_rdata   (part_swp_rdata[2]),
    .cfg_valid   (part_cfg_valid[2]),
    .cfg_write   (part_cfg_write[2]),
    .cfg_addr    (part_cfg_addr[2]),
    .cfg_wdata   (part_cfg_wdata[2]),
    .cfg_ack     (part_cfg_ack[2]),
    .cfg_err     (part_cfg_err[2]),
    .cfg_rdata   (part_cfg_rdata[2]),
    .bist_active (part_bist_active[2]),
    .bist_valid  (part_bist_valid[2]),
    .bist_write  (part_bist_write[2]),
    .bist_addr   (part_bist_addr[2]),
    .bist_invert (part_bist_invert[2]),
    .bist_checker(part_bist_checker[2]),
    .bist_fail   (part_bist_fail[2]),
    .pwr_sleep   (pwr_sleep[2]),
    .pwr_idle    (pwr_idle[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:24]),
    .scan_out    (scan_out[35:24])
  );

  lhe_partition u_part3 (
    .core_clk    (part_clk[3]),
    .rst_n       (part_rst_n[3]),
    .ev_cmd_valid(ev3_cmd_valid),
    .ev_cmd_ready(ev3_cmd_ready),
    .ev_cmd_data (ev3_cmd_data),
    .ev_cpl_valid(ev3_cpl_valid),
    .ev_cpl_ready(ev3_cpl_ready),
    .ev_cpl_data (ev3_cpl_data),
    .swp_valid   (part_swp_valid[3]),
    .swp_group   (part_swp_group[3]),
    .swp_word    (part_swp_word[3]),
    .swp_rvalid  (part_swp_rvalid[3]),
    .swp_rdata   (part_swp_rdata[3]),
    .cfg_valid   (part_cfg_valid[3]),
    .cfg_write   (part_cfg_write[3]),
    .cfg_addr    (part_cfg_addr[3]),
    .cfg_wdata   (part_cfg_wdata[3]),
    .cfg_ack     (part_cfg_ack[3]),
    .cfg_err     (part_cfg_err[3]),
    .cfg_rdata   (part_cfg_rdata[3]),
    .bist_active (part_bist_active[3]),
    .bist_valid  (part_bist_valid[3]),
    .bist_write  (part_bist_write[3]),
    .bist_addr   (part_bist_addr[3]),
    .bist_invert (part_bist_invert[3]),
    .bist_checker(part_bist_checker[3]),
    .bist_fail   (part_bist_fail[3]),
    .pwr_sleep   (pwr_sleep[3]),
    .pwr_idle    (pwr_idle[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:36]),
    .scan_out    (scan_out[47:36])
  );

  assign scan_out[51:48] = 4'd0;

endmodule
