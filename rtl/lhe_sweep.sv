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

  // The first beat waits LEAD_CYCLES after the start, which is enough for a closed root gate to open
  // on the wake request.
  localparam logic [2:0] LEAD_CYCLES = 3'd4;

  // INTERVAL TIMER
  logic [31:0] interval_left;
  logic [31:0] interval_last;
  logic        tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_last <= '0;
    end else begin
      interval_last <= (interval == 32'd0) ? 32'd0 : interval - 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_left <= '0;
      tick <= 1'b0;
    end else begin
      tick <= sweep_now || (enable && interval_left == 32'd0);
      if (!enable || sweep_now || interval_left == 32'd0) begin
        interval_left <= interval_last;
      end else begin
        interval_left <= interval_left - 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intervals <= '0;
    end else if (tick) begin
      intervals <= intervals + 32'd1;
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
  logic [31:0]  slot_last;
  logic         late_seen;
  logic [2:0]   beat_timer;
  logic [9:0]   beat;
  logic [9:0]   response;
  logic         may_start;
  logic         run_done;

  assign may_start = (due >= part) && !packer_busy;
  assign run_done = (response == 10'(BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_last <= '0;
    end else begin
      slot_last <= slot - 32'd1;
    end
  end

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
        slot_left <= slot_last;
        due <= '0;
      end else if (slot_left == 32'd0) begin
        slot_left <= slot_last;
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
          if (tick || tick_pending) begin
            tick_pending <= 1'b0;
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (may_start) begin
            beat_timer <= LEAD_CYCLES - 3'd1;
            beat <= '0;
            state <= S_RUN;
          end else if (due >= part) begin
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

  // LATE SWEEPS
  // The event is registered before it is counted, to keep the 32-bit increment off the state decode.
  logic late_event;
  logic late_count;

  assign late_event = (state == S_WAIT) && (due >= part) && packer_busy && !late_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_count <= 1'b0;
      late_sweeps <= '0;
    end else begin
      late_count <= late_event;
      if (late_clear) begin
        late_sweeps <= {31'd0, late_count};
      end else if (late_count && late_sweeps != 32'hFFFF_FFFF) begin
        late_sweeps <= late_sweeps + 32'd1;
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
    if (state == S_IDLE && (tick || tick_pending)) begin
      pack_interval <= intervals + {31'd0, tick};
    end
    if (state == S_WAIT && may_start) begin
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
