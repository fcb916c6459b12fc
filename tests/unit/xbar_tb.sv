`timescale 1ns / 1ps

module xbar_tb;
  import lhe_pkg::*;

  localparam int LANES = 4;

  // CLOCK, RESET AND WATCHDOG
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  string test_name = "uniform";
  int unsigned seed = 1;
  int errors = 0;

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(period_ns * 20000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // CROSSBAR
  logic [LANES-1:0] upd_valid = '0;
  update_t          upd [LANES];
  logic [BANKS-1:0] credit [LANES];
  logic [BANKS-1:0] bank_valid;
  logic [6:0]       bank_hist [BANKS];
  logic [BANKS-1:0] bank_half;
  logic [BANKS-1:0] bank_ready = '0;
  logic             busy;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      upd[l] = '0;
    end
  end

  lhe_xbar #(.LANES(LANES)) u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .upd_valid  (upd_valid),
    .upd        (upd),
    .credit     (credit),
    .bank_valid (bank_valid),
    .bank_hist  (bank_hist),
    .bank_half  (bank_half),
    .bank_ready (bank_ready),
    .busy       (busy)
  );

  // REFERENCE MODEL
  // The lane number and a sequence number travel in hist, so every delivery names its source.
  logic [7:0] queue [LANES][BANKS][$];      // {hist, half} in FIFO order
  int         last [BANKS];                  // lane served last by each bank
  logic       credit_due [LANES][BANKS];    // pop at the last edge, credit expected now
  int         credits [LANES][BANKS];       // the lanes' own credit counters
  int         delivered = 0;
  int         sent = 0;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      last[b] = LANES - 1;
      for (int l = 0; l < LANES; l++) begin
        credit_due[l][b] = 1'b0;
        credits[l][b] = XBAR_DEPTH;
      end
    end
  end

  always @(posedge clk) begin
    logic any_pending;
    if (rst_n) begin
      any_pending = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        int winner;
        winner = -1;
        for (int k = 1; k <= LANES; k++) begin
          int l;
          l = (last[b] + k) % LANES;
          if (winner < 0 && queue[l][b].size() != 0) begin
            winner = l;
          end
        end
        if (bank_valid[b] !== (winner >= 0)) begin
          $error("bank %0d: bank_valid %b, expected %b", b, bank_valid[b], winner >= 0);
          errors++;
        end
        for (int l = 0; l < LANES; l++) begin
          if (credit[l][b] !== credit_due[l][b]) begin
            $error("lane %0d bank %0d: credit %b, expected %b", l, b, credit[l][b], credit_due[l][b]);
            errors++;
          end
          if (credit[l][b] === 1'b1) begin
            credits[l][b]++;
          end
          any_pending = any_pending | credit_due[l][b] | (queue[l][b].size() != 0);
          credit_due[l][b] = 1'b0;
        end
        if (winner >= 0 && bank_ready[b]) begin
          if ({bank_hist[b], bank_half[b]} !== queue[winner][b][0]) begin
            $error("bank %0d: got %h, expected %h from lane %0d", b, {bank_hist[b], bank_half[b]},
                   queue[winner][b][0], winner);
            errors++;
          end
          void'(queue[winner][b].pop_front());
          credit_due[winner][b] = 1'b1;
          last[b] = winner;
          delivered++;
        end
      end
      if (busy !== any_pending) begin
        $error("busy %b, expected %b", busy, any_pending);
        errors++;
      end

      for (int l = 0; l < LANES; l++) begin
        if (upd_valid[l]) begin
          queue[l][upd[l].bin[4:1]].push_back({upd[l].hist, upd[l].bin[0]});
          if (queue[l][upd[l].bin[4:1]].size() > XBAR_DEPTH) begin
            $error("lane %0d bank %0d: more than %0d entries", l, upd[l].bin[4:1], XBAR_DEPTH);
            errors++;
          end
        end
      end
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, so no sampling edge races them.
  int unsigned sequence_number [LANES][BANKS];

  task automatic step();
    @(negedge clk);
    upd_valid = '0;
  endtask

  task automatic traffic(input int cycles, input int load, input int hot_share, input int ready_share,
                         input int stall_length);
    int stall_left [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      stall_left[b] = 0;
    end
    for (int t = 0; t < cycles; t++) begin
      for (int l = 0; l < LANES; l++) begin
        if ($urandom_range(99) < load) begin
          int bank;
          bank = ($urandom_range(99) < hot_share) ? 0 : $urandom_range(BANKS - 1);
          if (credits[l][bank] > 0) begin
            credits[l][bank]--;
            upd_valid[l] = 1'b1;
            upd[l].hist = {2'(l), 5'(sequence_number[l][bank])};
            upd[l].bin = {4'(bank), 1'($urandom_range(1))};
            sequence_number[l][bank]++;
            sent++;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (stall_left[b] > 0) begin
          stall_left[b]--;
          bank_ready[b] = 1'b0;
        end else if (stall_length > 0 && $urandom_range(99) < 2) begin
          stall_left[b] = stall_length;
          bank_ready[b] = 1'b0;
        end else begin
          bank_ready[b] = ($urandom_range(99) < ready_share);
        end
      end
      step();
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        sequence_number[l][b] = 0;
      end
    end
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    step();

    case (test_name)
      "uniform": begin
        traffic(3000, 60, 0, 90, 0);
        traffic(2000, 100, 0, 100, 0);
      end
      "hot": begin
        traffic(2000, 100, 100, 100, 0);
        traffic(2000, 80, 70, 85, 0);
      end
      "stall": begin
        traffic(4000, 90, 30, 70, 40);
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    bank_ready = '1;
    repeat (2 * XBAR_DEPTH * LANES + 4) step();
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (queue[l][b].size() != 0 || credits[l][b] != XBAR_DEPTH) begin
          $error("lane %0d bank %0d: %0d left, %0d credits", l, b, queue[l][b].size(), credits[l][b]);
          errors++;
        end
      end
    end
    if (busy !== 1'b0) begin
      $error("crossbar busy after draining");
      errors++;
    end
    if (delivered != sent) begin
      $error("%0d sent, %0d delivered", sent, delivered);
      errors++;
    end
    $display("test %s: %0d updates delivered", test_name, delivered);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
