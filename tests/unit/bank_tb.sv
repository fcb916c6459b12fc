`timescale 1ns / 1ps

module bank_tb;
  import lhe_pkg::*;

  // CLOCK, RESET AND WATCHDOG
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  string test_name = "directed";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(period_ns * 40000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // BANK ROW
  logic [BANKS-1:0] inc_valid = '0;
  logic [6:0]       inc_hist [BANKS];
  logic [BANKS-1:0] inc_half = '0;
  logic [BANKS-1:0] inc_ready;

  logic             swp_valid = 1'b0;
  logic [1:0]       swp_group = '0;
  logic [6:0]       swp_word = '0;
  logic             swp_rvalid;
  logic [255:0]     swp_rdata;
  logic [BANKS-1:0] bank_swp_valid;
  logic [6:0]       bank_swp_word;
  logic [63:0]      bank_swp_rdata [BANKS];

  logic             init_active = 1'b0;
  logic [7:0]       init_addr = '0;
  logic [BANKS-1:0] busy;

  logic             bist_active = 1'b0;
  logic             bist_valid = 1'b0;
  logic             bist_write = 1'b0;
  logic [7:0]       bist_addr = '0;
  logic             bist_invert = 1'b0;
  logic             bist_checker = 1'b0;
  logic [BANKS-1:0] bist_fail;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      inc_hist[b] = '0;
    end
  end

  lhe_sweep_port u_sweep_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .swp_valid      (swp_valid),
    .swp_group      (swp_group),
    .swp_word       (swp_word),
    .bank_swp_valid (bank_swp_valid),
    .bank_swp_word  (bank_swp_word),
    .bank_swp_rdata (bank_swp_rdata),
    .swp_rvalid     (swp_rvalid),
    .swp_rdata      (swp_rdata)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lhe_bank #(.BANK(b)) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .inc_valid    (inc_valid[b]),
      .inc_hist     (inc_hist[b]),
      .inc_half     (inc_half[b]),
      .inc_ready    (inc_ready[b]),
      .swp_valid    (bank_swp_valid[b]),
      .swp_word     (bank_swp_word),
      .swp_rdata    (bank_swp_rdata[b]),
      .init_active  (init_active),
      .init_addr    (init_addr),
      .busy         (busy[b]),
      .bist_active  (bist_active),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_invert  (bist_invert),
      .bist_checker (bist_checker),
      .bist_fail    (bist_fail[b])
    );
  end

  // REFERENCE MODEL
  // Operations are applied in the order the banks take them, at the edge that samples them.
  logic [63:0]  model [BANKS][128];
  longint       due [$];
  logic [255:0] expect_data [$];
  logic [2:0]   recent [BANKS];             // bank took an operation 1, 2, 3 edges ago
  logic [BANKS-1:0] refused = '0;           // increment offered at the last edge and not taken
  int           taken = 0;
  int           sweeps_checked = 0;

  function automatic logic [31:0] saturate_inc(input logic [31:0] count);
    return (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
  endfunction

  function automatic logic [63:0] bist_pattern(input logic [7:0] addr, input logic checkerboard,
                                               input logic invert);
    logic [63:0] word;
    for (int j = 0; j < 64; j++) begin
      word[j] = (checkerboard & (addr[0] ^ j[0])) ^ invert;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    logic [255:0] beat;
    logic         beat_valid;
    cycle <= cycle + 1;
    if (!rst_n) begin
      due.delete();
      expect_data.delete();
      for (int b = 0; b < BANKS; b++) begin
        recent[b] = '0;
      end
    end else begin
      if (swp_valid) begin
        due.push_back(cycle + SWP_LAT);
      end

      beat = '0;
      beat_valid = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        logic took;
        took = 1'b0;
        if (inc_ready[b] !== !bank_swp_valid[b]) begin
          $error("bank %0d: inc_ready %b with sweep %b", b, inc_ready[b], bank_swp_valid[b]);
          errors++;
        end
        if (busy[b] !== (recent[b] != 3'b000)) begin
          $error("bank %0d: busy %b, expected %b", b, busy[b], recent[b] != 3'b000);
          errors++;
        end
        if (init_active) begin
          if (!init_addr[7]) begin
            model[b][init_addr[6:0]] = '0;
            took = 1'b1;
          end
          if (bank_swp_valid[b]) begin
            beat_valid = 1'b1;
          end
        end else if (bank_swp_valid[b]) begin
          beat[64 * (b % 4) +: 64] = model[b][bank_swp_word];
          beat_valid = 1'b1;
          model[b][bank_swp_word] = '0;
          took = 1'b1;
        end else if (inc_valid[b]) begin
          if (inc_half[b]) begin
            model[b][inc_hist[b]][63:32] = saturate_inc(model[b][inc_hist[b]][63:32]);
          end else begin
            model[b][inc_hist[b]][31:0] = saturate_inc(model[b][inc_hist[b]][31:0]);
          end
          took = 1'b1;
          taken++;
        end
        recent[b] = {recent[b][1:0], took};
        refused[b] = inc_valid[b] & !inc_ready[b];
      end
      if (beat_valid) begin
        expect_data.push_back(beat);
      end

      if (bist_active && bist_valid && bist_write && !bist_addr[7]) begin
        for (int b = 0; b < BANKS; b++) begin
          model[b][bist_addr[6:0]] = bist_pattern(bist_addr, bist_checker, bist_invert);
        end
      end

      if (swp_rvalid) begin
        if (due.size() == 0 || expect_data.size() == 0) begin
          $error("swp_rvalid with no sweep outstanding");
          errors++;
        end else begin
          if (due[0] != cycle) begin
            $error("sweep response at cycle %0d, expected %0d", cycle, due[0]);
            errors++;
          end
          if (swp_rdata !== expect_data[0]) begin
            $error("sweep response %h, expected %h", swp_rdata, expect_data[0]);
            errors++;
          end
          void'(due.pop_front());
          void'(expect_data.pop_front());
          sweeps_checked++;
        end
      end else if (due.size() != 0 && due[0] <= cycle) begin
        $error("sweep response missing at cycle %0d", cycle);
        errors++;
        void'(due.pop_front());
        if (expect_data.size() != 0) begin
          void'(expect_data.pop_front());
        end
      end
    end
  end

  // STIMULUS HELPERS
  // Inputs change on the falling edge, so no sampling edge races them.
  task automatic step();
    @(negedge clk);
    inc_valid = '0;
    swp_valid = 1'b0;
    bist_valid = 1'b0;
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  task automatic increment(input int bank, input int word, input bit half);
    inc_valid[bank] = 1'b1;
    inc_hist[bank] = 7'(word);
    inc_half[bank] = half;
  endtask

  task automatic sweep(input int group, input int word);
    swp_valid = 1'b1;
    swp_group = 2'(group);
    swp_word = 7'(word);
  endtask

  task automatic drain();
    steps(SWP_LAT + 4);
  endtask

  task automatic init_walk(input bit traffic);
    for (int a = 0; a < 256; a++) begin
      init_active = 1'b1;
      init_addr = 8'(a);
      if (traffic) begin
        for (int b = 0; b < BANKS; b++) begin
          if ($urandom_range(3) == 0) begin
            increment(b, $urandom_range(127), 1'($urandom_range(1)));
          end
        end
        if ($urandom_range(7) == 0) begin
          sweep($urandom_range(3), $urandom_range(127));
        end
      end
      step();
    end
    init_active = 1'b0;
    init_addr = '0;
    step();
  endtask

  task automatic sweep_all();
    for (int n = 0; n < 512; n++) begin
      sweep(n % 4, n / 4);
      step();
    end
    drain();
  endtask

  task automatic bist_pass(input bit write, input bit checkerboard, input bit invert);
    for (int a = 0; a < 256; a++) begin
      bist_valid = 1'b1;
      bist_write = write;
      bist_addr = 8'(a);
      bist_checker = checkerboard;
      bist_invert = invert;
      step();
    end
    steps(4);
  endtask

  // Offers random increments for a number of cycles. An increment that a sweep refuses is held,
  // as the crossbar holds it.
  task automatic random_traffic(input int cycles, input int words, input int load,
                                input bit paced_sweeps);
    for (int t = 0; t < cycles; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (refused[b]) begin
          inc_valid[b] = 1'b1;
        end else if ($urandom_range(99) < load) begin
          increment(b, $urandom_range(words - 1), 1'($urandom_range(1)));
        end
      end
      if (paced_sweeps ? (t % 8 == 0) : ($urandom_range(9) == 0)) begin
        sweep($urandom_range(3), $urandom_range(words - 1));
      end
      step();
    end
  endtask

  // DIRECTED CASES
  task automatic same_counter();
    for (int i = 0; i < 40; i++) begin
      increment(0, 3, 1'b0);
      increment(5, 3, i % 3 == 0);
      increment(15, 127, i % 2 == 0);
      step();
    end
    drain();
    sweep(0, 3);
    step();
    sweep(1, 3);
    step();
    sweep(3, 127);
    drain();
  endtask

  task automatic distances();
    for (int d = 1; d <= 4; d++) begin
      for (int rep = 0; rep < 6; rep++) begin
        increment(0, 10 + d, rep % 3 == 2);
        increment(6, 10 + d, 1'b1);
        step();
        for (int gap = 1; gap < d; gap++) begin
          if (rep % 2 == 1) begin
            increment(0, 40 + gap, 1'b0);
            increment(6, 10 + d + gap, 1'b0);
          end
          step();
        end
      end
      drain();
      sweep(0, 10 + d);
      step();
      sweep(1, 10 + d);
      drain();
    end
  endtask

  task automatic sweep_collisions();
    // Updates before, at and after the beat, one a cycle, to the swept word.
    for (int i = 0; i < 16; i++) begin
      increment(0, 20, i % 2 == 0);
      increment(1, 20, 1'b1);
      increment(4, 21, 1'b0);
      if (i == 5) begin
        sweep(0, 20);
      end
      if (i == 6) begin
        sweep(1, 21);
      end
      if (i == 9) begin
        sweep(0, 20);
      end
      if (i == 11) begin
        sweep(0, 20);
      end
      step();
    end
    drain();

    // Back-to-back beats to one word, then to one bank group.
    increment(2, 30, 1'b0);
    step();
    sweep(0, 30);
    step();
    sweep(0, 30);
    increment(2, 30, 1'b1);
    step();
    increment(2, 30, 1'b1);
    step();
    sweep(0, 30);
    step();
    for (int w = 0; w < 8; w++) begin
      sweep(2, w);
      increment(8 + w, w, 1'b0);
      step();
    end
    drain();
  endtask

  task automatic saturation();
    // All ones through the BIST write port, then increments that must stay at the maximum.
    bist_active = 1'b1;
    step();
    bist_pass(1'b1, 1'b0, 1'b1);
    bist_pass(1'b0, 1'b0, 1'b1);
    if (bist_fail != '0) begin
      $error("bist_fail %h after a clean pass", bist_fail);
      errors++;
    end
    bist_active = 1'b0;
    steps(4);
    for (int i = 0; i < 36; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        increment(b, (i < 12) ? 70 - (i % 2) * (b % 2) : (i % 4) + 64, (i + b) % 3 == 0);
      end
      step();
    end
    drain();
    for (int w = 64; w < 71; w++) begin
      for (int g = 0; g < 4; g++) begin
        sweep(g, w);
        step();
      end
    end
    drain();

    // Checkerboard words, a failing compare, then counts from the pattern values.
    bist_active = 1'b1;
    step();
    bist_pass(1'b1, 1'b1, 1'b0);
    bist_pass(1'b0, 1'b1, 1'b1);
    if (bist_fail != '1) begin
      $error("bist_fail %h after a failing pass", bist_fail);
      errors++;
    end
    bist_active = 1'b0;
    steps(4);
    random_traffic(400, 8, 60, 1'b0);
    drain();
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b0;
    steps(4);
    rst_n = 1'b1;
    step();
    init_walk(1'b0);

    case (test_name)
      "directed": begin
        same_counter();
        distances();
        sweep_collisions();
      end
      "saturate": begin
        saturation();
      end
      "init": begin
        random_traffic(600, 128, 70, 1'b1);
        init_walk(1'b1);
        random_traffic(300, 16, 50, 1'b1);
      end
      "random": begin
        random_traffic(1500, 4, 80, 1'b1);
        random_traffic(1500, 128, 90, 1'b0);
        random_traffic(1000, 2, 100, 1'b0);
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    drain();
    sweep_all();
    steps(4);
    if (busy != '0) begin
      $error("banks busy after the final sweep: %h", busy);
      errors++;
    end
    if (due.size() != 0) begin
      $error("%0d sweep responses missing", due.size());
      errors++;
    end
    $display("test %s: %0d increments, %0d sweep beats checked", test_name, taken, sweeps_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
