// March C- controller that tests every macro in parallel.
module lhe_mbist
  import lhe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        start,
  input  logic        abort,

  // BIST BUS
  output logic        bist_active,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_invert,
  output logic        bist_checker,

  // STATUS
  input  logic [5:0]  fail_in,     // [3:0] partitions, [4] buffer 0, [5] buffer 1
  output logic        done,
  output logic        running,
  output logic [5:0]  fail,
  output logic [15:0] cycles
);

  // The gate of a sleeping partition opens on bist_active, so the first operation waits a few cycles.
  localparam int LEAD = 4;

  // Fail flags are sampled until the last compare is back. That takes the distributor stages, three
  // edges in the collar, the registered partition flag and the sticky flag here, plus the top's own
  // registers on the bus and on the flags at each partition.
  localparam int DRAIN = BIST_LAT + 7;

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    MARCH,
    FLUSH,
    CLOSE
  } state_t;

  state_t     state;
  logic [2:0] element;       // march element 0..5
  logic       second;        // second operation of a read-then-write element
  logic [7:0] address;
  logic       background;    // 0 solid, 1 checkerboard
  logic [3:0] wait_count;
  logic       sampling;

  // ELEMENT DECODE
  logic descending;
  logic two_ops;
  logic op_write;
  logic op_invert;
  logic last_address;

  always_comb begin
    descending = (element == 3'd3) || (element == 3'd4);
    two_ops = (element != 3'd0) && (element != 3'd5);
    op_write = (element == 3'd0) || second;
    if (element == 3'd0 || element == 3'd5) begin
      op_invert = 1'b0;
    end else begin
      op_invert = (element == 3'd2 || element == 3'd4) ^ second;
    end
    last_address = descending ? (address == 8'd0) : (address == 8'd255);
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      background <= 1'b0;
      wait_count <= '0;
      sampling <= 1'b0;
    end else if (abort && state != IDLE) begin
      state <= IDLE;
      sampling <= 1'b0;
    end else begin
      case (state)
        // A start and an abort in one update are an abort, which leaves an idle controller idle.
        IDLE: begin
          if (start && !abort) begin
            state <= WAKE;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            background <= 1'b0;
            wait_count <= 4'(LEAD - 1);
          end
        end

        WAKE: begin
          if (wait_count == '0) begin
            state <= MARCH;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              sampling <= 1'b1;
            end else if (!background) begin
              element <= '0;
              address <= '0;
              background <= 1'b1;
            end else begin
              state <= FLUSH;
              wait_count <= 4'(DRAIN - 1);
            end
          end
        end

        FLUSH: begin
          if (wait_count == '0) begin
            state <= CLOSE;
            sampling <= 1'b0;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        CLOSE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_valid <= 1'b0;
    end else begin
      bist_active <= (state != IDLE) && (state != CLOSE) && !abort;
      bist_valid <= (state == MARCH) && !abort;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= op_write;
    bist_addr <= address;
    bist_invert <= op_invert;
    bist_checker <= background;
  end

  // RESULTS
  // Counts and flags settle at least one cycle before done rises, so the TAP can sample them with done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      running <= 1'b0;
      fail <= '0;
      cycles <= '0;
    end else begin
      if (state == IDLE && start && !abort) begin
        done <= 1'b0;
        running <= 1'b1;
        fail <= '0;
        cycles <= '0;
      end else if (abort && state != IDLE) begin
        running <= 1'b0;
      end else begin
        if (state == CLOSE) begin
          done <= 1'b1;
          running <= 1'b0;
        end
        if (state != IDLE && state != CLOSE) begin
          cycles <= cycles + 16'd1;
        end
        if (sampling) begin
          fail <= fail | fail_in;
        end
      end
    end
  end

endmodule
