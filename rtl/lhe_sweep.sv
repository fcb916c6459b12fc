// Interval timer and the read-and-clear sweep of each partition in turn.
module lhe_sweep #(
  parameter int PARTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // REGISTERS
  input  logic                    enable,
  input  logic                    sweep_now,
  input  logic [31:0]             interval,
  input  logic [31:0]             slot,
  input  logic                    late_clear,
  output logic [31:0]             late_sweeps,
  output logic [31:0]             intervals,
  output logic                    busy,
  input  logic [63:0]             cycle_count,

  // PARTITION STATE
  input  logic [PARTS-1:0]        part_init,
  input  logic                    bist_active,

  // PARTITION SWEEP PORTS
  output logic [PARTS-1:0]        wake,
  output logic [PARTS-1:0]        swp_valid,
  output logic [1:0]              swp_group,
  output logic [6:0]              swp_word,
  input  logic [PARTS-1:0]        swp_rvalid,
  input  logic [PARTS-1:0][255:0] swp_rdata,

  // PACKER
  input  logic                    packer_busy,
  output logic                    pack_start,
  output logic [1:0]              pack_part,
  output logic [63:0]             pack_cycle,
  output logic [31:0]             pack_interval,
  output logic                    wr_valid,
  output logic [8:0]              wr_index,
  output logic [255:0]            wr_data
);

  localparam int BEATS = 512;

  // Beat 0 leaves here LEAD_CYCLES after the start and reaches the partition's own swp_valid flop at
  // the top one cycle later. Those 4 cycles let a closed root gate open on the wake request.
  localparam logic [2:0] LEAD_CYCLES = 3'd3;

  // REGISTER COPIES
  // INTERVAL and SLOT sit in the AXI4-Lite slave, so they are copied here first. The copies lag the
  // registers by a few cycles, which is less than the time between two AXI4-Lite writes.
  logic [31:0] interval_copy;
  logic [31:0] slot_copy;
  logic [33:0] interval_span;    // INTERVAL, at least 4 x SLOT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_copy <= '0;
      slot_copy <= '0;
      interval_span <= '0;
    end else begin
      interval_copy <= interval;
      slot_copy <= slot;
      interval_span <= (34'(interval_copy) < {slot_copy, 2'b00}) ? {slot_copy, 2'b00} : 34'(interval_copy);
    end
  end

  // INTERVAL TIMER
  // The timer and the slot counter load the full count and end at 1, which keeps a decrement off
  // their reload values.
  logic [33:0] interval_left;
  logic        tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_left <= '0;
      tick <= 1'b0;
    end else begin
      tick <= sweep_now || (enable && interval_left == 34'd1);
      if (!enable || sweep_now || interval_left == 34'd1) begin
        interval_left <= interval_span;
      end else begin
        interval_left <= interval_left - 34'd1;
      end
    end
  end

  // ROUND SCHEDULE
  typedef enum logic [1:0] {
    S_IDLE,
    S_WAIT,
    S_RUN
  } sweep_state_t;

  sweep_state_t state;
  logic         tick_pending;
  logic [1:0]   part;
  logic [1:0]   due;              // partitions 0..due have reached their start time
  logic [31:0]  slot_left;
  logic         late_seen;
  logic [2:0]   beat_timer;
  logic [9:0]   beat;
  logic [9:0]   response;
  logic         round_start;
  logic         may_start;
  logic         late_event;
  logic         run_done;

  // A partition in its clearing walk, or under MBIST, is not swept and is not late for it.
  assign round_start = (state == S_IDLE) && (tick || tick_pending);
  assign may_start = (due >= part) && !packer_busy && !part_init[part] && !bist_active;
  assign late_event = (state == S_WAIT) && (due >= part) && packer_busy && !late_seen;
  assign run_done = (response == 10'(BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      tick_pending <= 1'b0;
      part <= '0;
      due <= '0;
      slot_left <= '0;
      late_seen <= 1'b0;
      beat_timer <= '0;
      beat <= '0;
    end else begin
      if (tick) begin
        tick_pending <= 1'b1;
      end

      if (state == S_IDLE) begin
        slot_left <= slot_copy;
        due <= '0;
      end else if (slot_left == 32'd1) begin
        slot_left <= slot_copy;
        if (due != 2'd3) begin
          due <= due + 2'd1;
        end
      end else begin
        slot_left <= slot_left - 32'd1;
      end

      case (state)
        S_IDLE: begin
          part <= '0;
          late_seen <= 1'b0;
          if (round_start) begin
            tick_pending <= 1'b0;
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (may_start) begin
            beat_timer <= LEAD_CYCLES - 3'd1;
            beat <= '0;
            state <= S_RUN;
          end else if (late_event) begin
            late_seen <= 1'b1;
          end
        end
        default: begin
          if (beat != 10'(BEATS)) begin
            if (beat_timer == 3'd0) begin
              beat_timer <= 3'd7;
              beat <= beat + 10'd1;
            end else begin
              beat_timer <= beat_timer - 3'd1;
            end
          end
          if (run_done) begin
            late_seen <= 1'b0;
            part <= part + 2'd1;
            if (part == 2'(PARTS - 1)) begin
              state <= S_IDLE;
            end else begin
              state <= S_WAIT;
            end
          end
        end
      endcase
    end
  end

  assign busy = (state != S_IDLE);

  // INTERVALS
  // Ticks merged into a waiting round count once, because the count moves when a round starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intervals <= '0;
    end else if (round_start) begin
      intervals <= intervals + 32'd1;
    end
  end

  // LATE SWEEPS
  // The event is registered before it is counted, to keep the increment off the state decode. The
  // count is kept in two halves, and the flags for a full low half and a full count are set by the
  // increment that fills them, so no compare on the count sits in front of an enable.
  logic        late_count;
  logic [15:0] late_low;
  logic [15:0] late_high;
  logic        late_low_full;    // late_low is all ones
  logic        late_full;        // late_sweeps is all ones

  assign late_sweeps = {late_high, late_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_count <= 1'b0;
      late_low <= '0;
      late_high <= '0;
      late_low_full <= 1'b0;
      late_full <= 1'b0;
    end else begin
      late_count <= late_event;
      if (late_clear) begin
        late_low <= {15'd0, late_count};
        late_high <= '0;
        late_low_full <= 1'b0;
        late_full <= 1'b0;
      end else if (late_count && !late_full) begin
        late_low <= late_low + 16'd1;
        late_low_full <= (late_low == 16'hFFFE);
        if (late_low_full) begin
          late_high <= late_high + 16'd1;
        end
        late_full <= (late_sweeps == 32'hFFFF_FFFE);
      end
    end
  end

  // PACKER HANDOVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_start <= 1'b0;
    end else begin
      pack_start <= (state == S_WAIT) && may_start;
    end
  end

  always_ff @(posedge clk) begin
    // INTERVALS moves only when a sequence starts, so it holds this sequence's number here.
    if (state == S_WAIT && may_start) begin
      pack_interval <= intervals;
      pack_cycle <= cycle_count;
      pack_part <= part;
    end
  end

  // BEAT REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swp_valid <= '0;
      wake <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        swp_valid[p] <= (state == S_RUN) && (part == 2'(p)) && (beat != 10'(BEATS)) && (beat_timer == 3'd0);
        wake[p] <= ((state == S_RUN && !run_done) || (state == S_WAIT && may_start)) && (part == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_RUN && beat_timer == 3'd0) begin
      swp_group <= beat[1:0];
      swp_word <= beat[8:2];
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= '0;
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= 1'b0;
      if (state == S_WAIT) begin
        response <= '0;
      end else if (state == S_RUN && swp_rvalid[part] && !run_done) begin
        response <= response + 10'd1;
        wr_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_RUN && swp_rvalid[part]) begin
      wr_index <= response[8:0];
      wr_data <= swp_rdata[part];
    end
  end

endmodule
