module lhe_tb_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic         tlast
);

  import lhe_tb_pkg::*;

  beat_t       beats[$];
  int          ready_percent;     // chance of tready in a cycle
  bit          stall;             // holds tready low
  logic [63:0] random_state;
  longint      beat_count;
  bit          armed;             // a reset has been seen

  initial begin
    tready = 1'b0;
    ready_percent = 100;
    stall = 1'b0;
    random_state = 64'hC0FF_EE00_1234_5678;
    beat_count = 0;
  end

  function automatic void seed(logic [63:0] value);
    random_state = value ^ 64'h7F4A_7C15_9E37_79B9;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  // Beats count only once a reset has been seen: gate-level runs start from random register values, and
  // a beat offered before the first reset has reached the packer carries no data.
  always @(posedge clk) begin
    beat_t beat;
    if (armed && rst_n && tvalid === 1'b1 && tready) begin
      beat.data = tdata;
      beat.last = tlast;
      beat.cycle = cycle;
      beats.push_back(beat);
      beat_count++;
    end
    #(DRIVE_DELAY);
    if (stall) begin
      tready = 1'b0;
    end else if (ready_percent >= 100) begin
      tready = 1'b1;
    end else begin
      tready = rand_below(random_state, 100) < ready_percent;
    end
  end

  // PROTOCOL CHECKS
  logic         held;
  logic [255:0] held_data;
  logic         held_last;

  initial begin
    held = 1'b0;
    armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      held <= 1'b0;
      if (tvalid === 1'b1) begin
        bench_error("exp_tvalid high while the core reset is active");
      end
    end else if (armed) begin
      if (held && (tvalid !== 1'b1 || tdata !== held_data || tlast !== held_last)) begin
        bench_error("export beat changed or withdrawn before exp_tready");
      end
      held <= tvalid === 1'b1 && !tready;
      held_data <= tdata;
      held_last <= tlast;
      if (tvalid !== 1'b0 && tvalid !== 1'b1) begin
        bench_error("exp_tvalid unknown after reset");
      end
    end
  end

endmodule
