// Partition front end that orders both event streams, looks up flows and feeds the lanes.
module lhe_front
  import lhe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // EVENT STREAMS
  input  logic            ev_cmd_valid,
  output logic            ev_cmd_ready,
  input  logic [EV_W-1:0] ev_cmd_data,
  input  logic            ev_cpl_valid,
  output logic            ev_cpl_ready,
  input  logic [EV_W-1:0] ev_cpl_data,

  // CONFIGURATION
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic            cfg_err,
  output logic [31:0]     cfg_rdata,

  // LANES
  output logic            lane_push [LANES][2],
  output lane_event_t     lane_event [LANES][2],
  input  logic            lane_stop [LANES],
  input  logic            cnt_overwrite [LANES],
  input  logic            cnt_orphan [LANES],

  // INIT AND POWER
  output logic            init_active,
  output logic [7:0]      init_addr,
  input  logic            sleep,
  input  logic            drained,
  output logic            pwr_idle,
  output logic            fe_busy,

  // FLOW-TABLE COLLAR
  input  logic            bist_active,
  input  logic            bist_valid,
  input  logic            bist_write,
  input  logic [7:0]      bist_addr,
  input  logic            bist_invert,
  input  logic            bist_checker,
  output logic            bist_fail
);

  localparam int STEP_W = $clog2(LANES + 1);

  localparam logic [7:0] ADDR_LANES = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SEED = 8'h02;
  localparam logic [7:0] ADDR_KEY0 = 8'h04;
  localparam logic [7:0] ADDR_KEY1 = 8'h05;
  localparam logic [7:0] ADDR_KEY2 = 8'h06;
  localparam logic [7:0] ADDR_KEY3 = 8'h07;
  localparam logic [7:0] ADDR_FT_WRITE = 8'h08;
  localparam logic [7:0] ADDR_CMD_MISS = 8'h10;
  localparam logic [7:0] ADDR_CPL_MISS = 8'h11;
  localparam logic [7:0] ADDR_OVERWRITE = 8'h12;
  localparam logic [7:0] ADDR_ORPHAN = 8'h13;
  localparam logic [7:0] ADDR_CMD_COUNT = 8'h14;
  localparam logic [7:0] ADDR_CPL_COUNT = 8'h15;

  localparam logic [31:0] SEED_RESET = 32'h9E37_79B9;

  function automatic logic [2:0] lane_of(input logic [2:0] sram);
    return 3'(32'(sram) % LANES);
  endfunction

  // A completion goes first only when it is strictly older, and a difference of exactly 2^47 is a
  // tie. Bit 47 of (cpl - cmd) comes from a compare of the low bits, faster than a subtraction.
  function automatic logic completion_first(input logic [47:0] cmd_time, input logic [47:0] cpl_time);
    logic borrow;
    borrow = cpl_time[46:0] < cmd_time[46:0];
    return (cpl_time[47] ^ cmd_time[47] ^ borrow) && (cpl_time[46:0] != cmd_time[46:0]);
  endfunction

  // INIT WALK
  logic bist_active_q;
  logic init_start;
  logic init_next;
  logic initializing;
  logic cfg_blocked;

  assign init_start = bist_active_q && !bist_active;
  assign init_next = init_start || (init_active && init_addr != 8'hFF);
  assign initializing = init_active || bist_active;

  // Configuration answers take the registered BIST flag, which keeps the collar's input off the
  // counter and register decode.
  assign cfg_blocked = init_active || bist_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      init_active <= 1'b1;
      init_addr <= 8'd0;
    end else begin
      bist_active_q <= bist_active;
      init_active <= init_next;
      if (init_start) begin
        init_addr <= 8'd0;
      end else if (init_active) begin
        init_addr <= init_addr + 8'd1;
      end
    end
  end

  // LANE STOP
  logic stop_any;

  always_comb begin
    stop_any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      stop_any = stop_any | lane_stop[l];
    end
  end

  // INPUT REGISTERS
  logic            accept_next;
  logic            take;
  logic            lookup_hold;
  logic            cmd_head_valid;
  logic [EV_W-1:0] cmd_head;
  logic            cmd_spare_valid;
  logic [EV_W-1:0] cmd_spare;
  logic            cpl_head_valid;
  logic [EV_W-1:0] cpl_head;
  logic            cpl_spare_valid;
  logic [EV_W-1:0] cpl_spare;
  logic            cmd_take;
  logic            cpl_take;

  assign accept_next = !sleep && !init_next && !bist_active && !stop_any;
  assign take = !stop_any && !lookup_hold && !initializing;

  lhe_front_skid #(
    .WIDTH(EV_W)
  ) u_cmd_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (ev_cmd_valid),
    .in_ready   (ev_cmd_ready),
    .in_data    (ev_cmd_data),
    .accept_next(accept_next),
    .head_valid (cmd_head_valid),
    .head_data  (cmd_head),
    .spare_valid(cmd_spare_valid),
    .spare      (cmd_spare),
    .pop        (cmd_take)
  );

  lhe_front_skid #(
    .WIDTH(EV_W)
  ) u_cpl_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (ev_cpl_valid),
    .in_ready   (ev_cpl_ready),
    .in_data    (ev_cpl_data),
    .accept_next(accept_next),
    .head_valid (cpl_head_valid),
    .head_data  (cpl_head),
    .spare_valid(cpl_spare_valid),
    .spare      (cpl_spare),
    .pop        (cpl_take)
  );

  // ARRIVAL ORDER
  // The older head is taken. The other head joins it only if it also goes ahead of the event
  // waiting behind the older head, so a skid holding two events keeps the merge in order.
  logic cpl_first_d;
  logic cpl_joins;
  logic cmd_joins;

  assign cpl_first_d = completion_first(ev_time(cmd_head), ev_time(cpl_head));
  assign cpl_joins = !cmd_spare_valid || completion_first(ev_time(cmd_spare), ev_time(cpl_head));
  assign cmd_joins = !cpl_spare_valid || !completion_first(ev_time(cmd_head), ev_time(cpl_spare));
  assign cmd_take = take && cmd_head_valid && (!cpl_head_valid || !cpl_first_d || cmd_joins);
  assign cpl_take = take && cpl_head_valid && (!cmd_head_valid || cpl_first_d || cpl_joins);

  // HASHES
  logic [31:0]    seed;
  logic [31:0]    cmd_fold;
  logic [15:0]    cmd_hash;
  logic [31:0]    cpl_fold;
  logic [15:0]    cpl_hash;
  lane_event_t    cmd_event_d;
  lane_event_t    cpl_event_d;

  assign cmd_fold = fold32(ev_key(cmd_head));
  assign cmd_hash = hash16(cmd_fold, seed);
  assign cpl_fold = fold32(ev_key(cpl_head));
  assign cpl_hash = hash16(cpl_fold, seed);

  always_comb begin
    cmd_event_d.cpl = 1'b0;
    cmd_event_d.idx = ev_tag(cmd_head)[10:0] ^ hash_index(cmd_fold) ^ queue_index(ev_queue(cmd_head));
    cmd_event_d.chk = {ev_tag(cmd_head)[15:11], hash_check(cmd_fold) ^ queue_check(ev_queue(cmd_head))};
    cmd_event_d.stamp = ev_time(cmd_head)[STAMP_W-1:0];
    cmd_event_d.hist = {6'd0, ev_class(cmd_head) == CLASS_WRITE};
    cmd_event_d.uncounted = (ev_class(cmd_head) != CLASS_READ) && (ev_class(cmd_head) != CLASS_WRITE);

    cpl_event_d.cpl = 1'b1;
    cpl_event_d.idx = ev_tag(cpl_head)[10:0] ^ hash_index(cpl_fold) ^ queue_index(ev_queue(cpl_head));
    cpl_event_d.chk = {ev_tag(cpl_head)[15:11], hash_check(cpl_fold) ^ queue_check(ev_queue(cpl_head))};
    cpl_event_d.stamp = ev_time(cpl_head)[STAMP_W-1:0];
    cpl_event_d.hist = 7'd0;
    cpl_event_d.uncounted = 1'b0;
  end

  // STAGE 1
  logic             s1_cmd_valid;
  logic [KEY_W-1:0] s1_cmd_key;
  logic [5:0]       s1_cmd_set;
  lane_event_t      s1_cmd_event;
  logic             s1_cpl_valid;
  logic [15:0]      s1_cpl_hash [8];           // one copy for each 8 screen entries
  lane_event_t      s1_cpl_event;
  logic             s1_cpl_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_cmd_valid <= 1'b0;
      s1_cpl_valid <= 1'b0;
    end else begin
      s1_cmd_valid <= cmd_take;
      s1_cpl_valid <= cpl_take;
    end
  end

  always_ff @(posedge clk) begin
    s1_cmd_key <= ev_key(cmd_head);
    s1_cmd_set <= cmd_hash[5:0];
    s1_cmd_event <= cmd_event_d;
    for (int c = 0; c < 8; c++) begin
      s1_cpl_hash[c] <= cpl_hash;
    end
    s1_cpl_event <= cpl_event_d;
    s1_cpl_first <= cpl_first_d;
  end

  // SCREEN
  logic        screen_write;
  logic [15:0] staged_hash;
  logic        screen_hit;
  logic [5:0]  screen_flow;
  logic [KEY_W-1:0] staged_key;
  logic [31:0] cfg_wdata_q;

  lhe_front_screen u_screen (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (init_active),
    .write      (screen_write),
    .write_flow (cfg_wdata_q[12:7]),
    .write_valid(cfg_wdata_q[13]),
    .write_hash (staged_hash),
    .hash       (s1_cpl_hash),
    .hit        (screen_hit),
    .flow       (screen_flow)
  );

  // STAGE 2
  logic             s2_cmd_valid;
  logic [KEY_W-1:0] s2_cmd_key;
  lane_event_t      s2_cmd_event;
  logic             s2_cpl_valid;
  logic             s2_cpl_miss;
  lane_event_t      s2_cpl_event;
  logic             s2_cpl_first;
  lane_event_t      screened_event;

  always_comb begin
    screened_event = s1_cpl_event;
    screened_event.hist = {screen_flow, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_cmd_valid <= 1'b0;
      s2_cpl_valid <= 1'b0;
      s2_cpl_miss <= 1'b0;
    end else begin
      s2_cmd_valid <= s1_cmd_valid;
      s2_cpl_valid <= s1_cpl_valid && screen_hit;
      s2_cpl_miss <= s1_cpl_valid && !screen_hit;
    end
  end

  always_ff @(posedge clk) begin
    s2_cmd_key <= s1_cmd_key;
    s2_cmd_event <= s1_cmd_event;
    s2_cpl_event <= screened_event;
    s2_cpl_first <= s1_cpl_first;
  end

  // STAGE 3
  logic             s3_cmd_valid;
  logic [KEY_W-1:0] s3_cmd_key;
  lane_event_t      s3_cmd_event;
  logic             s3_cpl_valid;
  lane_event_t      s3_cpl_event;
  logic             s3_cpl_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_cmd_valid <= 1'b0;
      s3_cpl_valid <= 1'b0;
    end else begin
      s3_cmd_valid <= s2_cmd_valid;
      s3_cpl_valid <= s2_cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_cmd_key <= s2_cmd_key;
    s3_cmd_event <= s2_cmd_event;
    s3_cpl_event <= s2_cpl_event;
    s3_cpl_first <= s2_cpl_first;
  end

  // FLOW TABLE
  typedef enum logic [2:0] {
    FT_IDLE,
    FT_HOLD_READ,
    FT_READ,
    FT_HOLD_WRITE,
    FT_WRITE
  } ft_state_t;

  ft_state_t    ft_state;
  logic         table_ce;
  logic         table_we;
  logic [5:0]   table_addr;
  logic [255:0] table_wdata;
  logic [255:0] table_rdata;
  logic [127:0] staged_way;

  assign staged_way = {9'd0, cfg_wdata_q[13], cfg_wdata_q[12:7], staged_key};

  // The walk owns the port, then a configuration write, then the lookup in stage 1. A flow-table
  // write merges its way into the word read two cycles before, since the macro has no write mask.
  always_comb begin
    if (init_active) begin
      table_ce = (init_addr[7:6] == 2'd0);
      table_we = 1'b1;
      table_addr = init_addr[5:0];
      table_wdata = '0;
    end else if (ft_state == FT_READ) begin
      table_ce = 1'b1;
      table_we = 1'b0;
      table_addr = cfg_wdata_q[5:0];
      table_wdata = '0;
    end else if (ft_state == FT_WRITE) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = cfg_wdata_q[5:0];
      if (cfg_wdata_q[6]) begin
        table_wdata = {staged_way, table_rdata[127:0]};
      end else begin
        table_wdata = {table_rdata[255:128], staged_way};
      end
    end else begin
      table_ce = s1_cmd_valid;
      table_we = 1'b0;
      table_addr = s1_cmd_set;
      table_wdata = '0;
    end
  end

  lhe_sram_sp #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_flow_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .rdata       (table_rdata),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .bist_fail   (bist_fail)
  );

  // WAY COMPARE
  logic        way0_hit;
  logic        way1_hit;
  logic        cmd_hit;
  lane_event_t cmd_event;

  assign way0_hit = table_rdata[118] && (table_rdata[111:0] == s3_cmd_key);
  assign way1_hit = table_rdata[246] && (table_rdata[239:128] == s3_cmd_key);
  assign cmd_hit = s3_cmd_valid && (way0_hit || way1_hit);

  always_comb begin
    cmd_event = s3_cmd_event;
    if (way0_hit) begin
      cmd_event.hist[6:1] = table_rdata[117:112];
    end else begin
      cmd_event.hist[6:1] = table_rdata[245:240];
    end
  end

  // DISPATCH ORDER
  // The pair is registered in age order whatever the lookup gives, so the hit only drives the
  // push and slot-select flops and not the 76-bit event multiplexers.
  logic        older_valid;
  logic        younger_valid;
  lane_event_t older_event;
  lane_event_t younger_event;
  logic [2:0]  older_lane;
  logic [2:0]  younger_lane;

  always_comb begin
    if (s3_cpl_first) begin
      older_valid = s3_cpl_valid;
      older_event = s3_cpl_event;
      younger_valid = cmd_hit;
      younger_event = cmd_event;
    end else begin
      older_valid = cmd_hit;
      older_event = cmd_event;
      younger_valid = s3_cpl_valid;
      younger_event = s3_cpl_event;
    end
    older_lane = lane_of(older_event.idx[2:0]);
    younger_lane = lane_of(younger_event.idx[2:0]);
  end

  // STAGE 4
  logic        s4_push [LANES][2];
  logic        s4_swap [LANES];
  lane_event_t s4_older;
  lane_event_t s4_younger;
  logic        s4_cmd_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_cmd_miss <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        s4_push[l][0] <= 1'b0;
        s4_push[l][1] <= 1'b0;
        s4_swap[l] <= 1'b0;
      end
    end else begin
      s4_cmd_miss <= s3_cmd_valid && !cmd_hit;
      for (int l = 0; l < LANES; l++) begin
        s4_push[l][0] <= (older_valid && older_lane == 3'(l)) || (younger_valid && younger_lane == 3'(l));
        s4_push[l][1] <= older_valid && younger_valid && older_lane == 3'(l) && younger_lane == 3'(l);
        s4_swap[l] <= !(older_valid && older_lane == 3'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    s4_older <= older_event;
    s4_younger <= younger_event;
  end

  // A lane that gets one event always gets it in slot 0, even when it is the younger of the pair.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_push[l][0] = s4_push[l][0];
      lane_push[l][1] = s4_push[l][1];
      lane_event[l][0] = s4_swap[l] ? s4_younger : s4_older;
      lane_event[l][1] = s4_younger;
    end
  end

  // CONFIGURATION REQUEST
  logic       cfg_valid_q;
  logic       cfg_write_q;
  logic [7:0] cfg_addr_q;
  logic       cfg_read;
  logic       cfg_update;
  logic       cfg_mapped;
  logic       ft_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= 8'd0;
      cfg_wdata_q <= 32'd0;
    end else begin
      cfg_valid_q <= cfg_valid;
      if (cfg_valid) begin
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
      end
    end
  end

  always_comb begin
    case (cfg_addr_q)
      ADDR_LANES, ADDR_STATUS, ADDR_SEED, ADDR_KEY0, ADDR_KEY1, ADDR_KEY2, ADDR_KEY3, ADDR_FT_WRITE,
      ADDR_CMD_MISS, ADDR_CPL_MISS, ADDR_OVERWRITE, ADDR_ORPHAN, ADDR_CMD_COUNT, ADDR_CPL_COUNT: begin
        cfg_mapped = 1'b1;
      end
      default: begin
        cfg_mapped = 1'b0;
      end
    endcase
  end

  assign cfg_read = cfg_valid_q && !cfg_write_q && cfg_mapped && !cfg_blocked;
  assign cfg_update = cfg_valid_q && cfg_write_q && cfg_mapped && !cfg_blocked;
  assign ft_start = cfg_update && (cfg_addr_q == ADDR_FT_WRITE);

  // SEED AND STAGED KEY
  logic [31:0] key0;
  logic [31:0] key1;
  logic [31:0] key2;
  logic [15:0] key3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed <= SEED_RESET;
      key0 <= 32'd0;
      key1 <= 32'd0;
      key2 <= 32'd0;
      key3 <= 16'd0;
    end else if (cfg_update) begin
      case (cfg_addr_q)
        ADDR_SEED: seed <= cfg_wdata_q;
        ADDR_KEY0: key0 <= cfg_wdata_q;
        ADDR_KEY1: key1 <= cfg_wdata_q;
        ADDR_KEY2: key2 <= cfg_wdata_q;
        ADDR_KEY3: key3 <= cfg_wdata_q[15:0];
        default: begin
        end
      endcase
    end
  end

  assign staged_key = {key3, key2, key1, key0};
  assign staged_hash = hash16(fold32(staged_key), seed);

  // FLOW-TABLE WRITE SEQUENCE
  // A hold step takes nothing into stage 1, so the read or the write in the next step finds the
  // port free. Events wait in the input registers meanwhile.
  assign lookup_hold = (ft_state == FT_HOLD_READ) || (ft_state == FT_HOLD_WRITE);
  assign screen_write = (ft_state == FT_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ft_state <= FT_IDLE;
    end else begin
      case (ft_state)
        FT_IDLE: begin
          if (ft_start) begin
            ft_state <= FT_HOLD_READ;
          end
        end
        FT_HOLD_READ: ft_state <= FT_READ;
        FT_READ: ft_state <= FT_HOLD_WRITE;
        FT_HOLD_WRITE: ft_state <= FT_WRITE;
        default: ft_state <= FT_IDLE;
      endcase
    end
  end

  // COUNTERS
  logic              cmd_accept_q;
  logic              cpl_accept_q;
  logic [STEP_W-1:0] overwrite_sum;
  logic [STEP_W-1:0] orphan_sum;
  logic [STEP_W-1:0] overwrite_step;
  logic [STEP_W-1:0] orphan_step;
  logic [31:0]       cmd_miss_count;
  logic [31:0]       cpl_miss_count;
  logic [31:0]       overwrite_count;
  logic [31:0]       orphan_count;
  logic [31:0]       cmd_count;
  logic [31:0]       cpl_count;

  always_comb begin
    overwrite_sum = '0;
    orphan_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      overwrite_sum = overwrite_sum + STEP_W'(cnt_overwrite[l]);
      orphan_sum = orphan_sum + STEP_W'(cnt_orphan[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_accept_q <= 1'b0;
      cpl_accept_q <= 1'b0;
      overwrite_step <= '0;
      orphan_step <= '0;
    end else begin
      cmd_accept_q <= ev_cmd_valid && ev_cmd_ready;
      cpl_accept_q <= ev_cpl_valid && ev_cpl_ready;
      overwrite_step <= overwrite_sum;
      orphan_step <= orphan_sum;
    end
  end

  lhe_front_counter u_cmd_miss (
    .clk  (clk),
    .rst_n(rst_n),
    .step (s4_cmd_miss),
    .clear(cfg_read && cfg_addr_q == ADDR_CMD_MISS),
    .value(cmd_miss_count)
  );

  lhe_front_counter u_cpl_miss (
    .clk  (clk),
    .rst_n(rst_n),
    .step (s2_cpl_miss),
    .clear(cfg_read && cfg_addr_q == ADDR_CPL_MISS),
    .value(cpl_miss_count)
  );

  lhe_front_counter #(
    .STEP_W(STEP_W)
  ) u_overwrite (
    .clk  (clk),
    .rst_n(rst_n),
    .step (overwrite_step),
    .clear(cfg_read && cfg_addr_q == ADDR_OVERWRITE),
    .value(overwrite_count)
  );

  lhe_front_counter #(
    .STEP_W(STEP_W)
  ) u_orphan (
    .clk  (clk),
    .rst_n(rst_n),
    .step (orphan_step),
    .clear(cfg_read && cfg_addr_q == ADDR_ORPHAN),
    .value(orphan_count)
  );

  lhe_front_counter u_cmd_count (
    .clk  (clk),
    .rst_n(rst_n),
    .step (cmd_accept_q),
    .clear(cfg_read && cfg_addr_q == ADDR_CMD_COUNT),
    .value(cmd_count)
  );

  lhe_front_counter u_cpl_count (
    .clk  (clk),
    .rst_n(rst_n),
    .step (cpl_accept_q),
    .clear(cfg_read && cfg_addr_q == ADDR_CPL_COUNT),
    .value(cpl_count)
  );

  // CONFIGURATION RESPONSE
  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr_q)
      ADDR_LANES: read_value = 32'(LANES);
      ADDR_STATUS: read_value = {30'd0, pwr_idle, init_active};
      ADDR_SEED: read_value = seed;
      ADDR_KEY0: read_value = key0;
      ADDR_KEY1: read_value = key1;
      ADDR_KEY2: read_value = key2;
      ADDR_KEY3: read_value = {16'd0, key3};
      ADDR_CMD_MISS: read_value = cmd_miss_count;
      ADDR_CPL_MISS: read_value = cpl_miss_count;
      ADDR_OVERWRITE: read_value = overwrite_count;
      ADDR_ORPHAN: read_value = orphan_count;
      ADDR_CMD_COUNT: read_value = cmd_count;
      ADDR_CPL_COUNT: read_value = cpl_count;
      default: read_value = 32'd0;
    endcase
  end

  // A flow-table write is acknowledged with its write step, when the write holds the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= (cfg_valid_q && !ft_start) || (ft_state == FT_WRITE);
      cfg_err <= cfg_valid_q && (cfg_blocked || !cfg_mapped);
      cfg_rdata <= cfg_read ? read_value : 32'd0;
    end
  end

  // BUSY AND IDLE
  // Idle also waits for both ready outputs to be low, because an event can still be taken in the
  // cycle after sleep rises.
  always_comb begin
    fe_busy = cmd_head_valid || cpl_head_valid || s1_cmd_valid || s1_cpl_valid || s2_cmd_valid ||
              s2_cpl_valid || s3_cmd_valid || s3_cpl_valid || lookup_hold || cfg_valid_q;
    for (int l = 0; l < LANES; l++) begin
      fe_busy = fe_busy || s4_push[l][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_idle <= 1'b0;
    end else begin
      pwr_idle <= sleep && drained && !fe_busy && !ev_cmd_ready && !ev_cpl_ready;
    end
  end

endmodule
