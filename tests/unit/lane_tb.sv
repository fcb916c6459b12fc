`timescale 1ns/1ps

module lane_bench
  import lhe_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 3,
  parameter logic [31:0] SEED = 32'h1234_5678
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  localparam int FE_STAGES = 3;                 // front-end cycles between its accept and the push
  localparam int LANE_W = $clog2(LANES);
  localparam int SRAMS = OT_SRAMS / LANES;

  // DUT
  logic             push_q [2];
  logic [1:0]       push;
  lane_event_t      push_event [2];
  logic             stop;
  logic             upd_valid;
  update_t          upd;
  logic [BANKS-1:0] upd_bank_credit;
  logic             cnt_overwrite;
  logic             cnt_orphan;
  logic             init_active;
  logic             busy;
  logic             bist_fail;

  assign push = {push_q[1], push_q[0]};

  lhe_lane #(
    .LANE (LANE),
    .LANES(LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (push),
    .push_event     (push_event),
    .stop           (stop),
    .upd_valid      (upd_valid),
    .upd            (upd),
    .upd_bank_credit(upd_bank_credit),
    .cnt_overwrite  (cnt_overwrite),
    .cnt_orphan     (cnt_orphan),
    .init_active    (init_active),
    .busy           (busy),
    .bist_active    (1'b0),
    .bist_valid     (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (8'h0),
    .bist_invert    (1'b0),
    .bist_checker   (1'b0),
    .bist_fail      (bist_fail)
  );

  // RANDOM NUMBERS
  logic [31:0] rng_state = SEED;

  function automatic logic [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic logic chance(input int per256);
    return 32'(rnd() & 32'hFF) < per256;
  endfunction

  // REFERENCE MODEL
  // The lane must act on the events of one index in push order, so the model runs at push time.
  logic        model_valid [2048];
  logic [63:0] model_entry [2048];
  update_t     expected [$];
  int          expected_overwrites;
  int          expected_orphans;
  int          expected_silent;

  function automatic logic [4:0] reference_bin(input logic [39:0] latency);
    int top;
    top = 0;
    for (int k = 0; k < 40; k++) begin
      if (latency[k]) begin
        top = k;
      end
    end
    if (latency < 2) begin
      return 5'd0;
    end
    return (top > 31) ? 5'd31 : 5'(top);
  endfunction

  function automatic void model_apply(input lane_event_t ev);
    logic [63:0] entry;
    update_t     update;
    entry = model_entry[ev.idx];
    if (!ev.cpl) begin
      if (model_valid[ev.idx]) begin
        expected_overwrites++;
      end
      model_valid[ev.idx] = 1'b1;
      model_entry[ev.idx] = {ev.uncounted, ev.chk, ev.stamp, ev.hist};
    end else if (model_valid[ev.idx] && entry[62:47] == ev.chk && entry[6:1] == ev.hist[6:1]) begin
      model_valid[ev.idx] = 1'b0;
      if (entry[63]) begin
        expected_silent++;
      end else begin
        update.hist = entry[6:0];
        update.bin = reference_bin(ev.stamp - entry[46:7]);
        expected.push_back(update);
      end
    end else begin
      expected_orphans++;
    end
  endfunction

  // STIMULUS
  lane_event_t shadow [2048];
  logic [10:0] pool [16];
  int          pool_size;
  logic        spread;
  logic [39:0] time_base;

  function automatic logic [10:0] pick_index();
    logic [10:0] idx;
    if (spread) begin
      idx = 11'(rnd());
      idx[LANE_W-1:0] = LANE_W'(LANE);
    end else begin
      idx = pool[32'(rnd()) % pool_size];
    end
    return idx;
  endfunction

  // Indices whose last command has no completion made yet
  logic        open [2048];
  logic [10:0] open_list [$];

  function automatic logic [10:0] pick_open_index();
    int slot;
    if (open_list.size() != 0 && chance(200)) begin
      slot = 32'(rnd()) % open_list.size();
      return open_list[slot];
    end
    return pick_index();
  endfunction

  function automatic logic [10:0] pick_free_index();
    logic [10:0] idx;
    idx = pick_index();
    for (int tries = 0; tries < 4 && open[idx]; tries++) begin
      idx = pick_index();
    end
    return idx;
  endfunction

  function automatic void close_index(input logic [10:0] idx);
    open[idx] = 1'b0;
    for (int i = 0; i < open_list.size(); i++) begin
      if (open_list[i] == idx) begin
        open_list.delete(i);
        break;
      end
    end
  endfunction

  function automatic logic [39:0] pick_latency();
    logic [31:0] r;
    int          k;
    r = rnd();
    k = 32'(r[12:8]) + 32'(r[13]) * 8;
    case (r[2:0])
      3'd0, 3'd1: return 40'(r[7:3]);
      3'd2: return (40'd1 << k) - 40'd1;
      3'd3: return 40'd1 << k;
      3'd4: return {rnd(), 8'(rnd())};
      3'd5: return 40'hFF_FFFF_FFFF - 40'(r[7:3]);
      default: return 40'(r[15:3]);
    endcase
  endfunction

  function automatic lane_event_t make_command(input logic [10:0] idx);
    lane_event_t ev;
    logic [31:0] r;
    r = rnd();
    ev.cpl = 1'b0;
    ev.idx = idx;
    ev.chk = {15'h2A5, r[0]};
    if (r[31:26] == 0) begin
      ev.chk = 16'(rnd());
    end
    ev.stamp = time_base + 40'(r[23:8]);
    ev.hist = {3'b101, r[4:2], r[1]};
    ev.uncounted = chance(32);
    shadow[idx] = ev;
    if (!open[idx]) begin
      open[idx] = 1'b1;
      open_list.push_back(idx);
    end
    return ev;
  endfunction

  // Mode 0 matches the last command made for the index, 1 spoils the check bits, 2 the flow.
  function automatic lane_event_t make_completion(input logic [10:0] idx, input int mode);
    lane_event_t ev;
    int          flip;
    ev = shadow[idx];
    ev.idx = idx;
    ev.cpl = 1'b1;
    ev.stamp = ev.stamp + pick_latency();
    ev.hist[0] = 1'b0;
    ev.uncounted = 1'(rnd());
    flip = 32'(rnd()) % 16;
    if (mode == 1) begin
      ev.chk[flip] ^= 1'b1;
    end
    if (mode == 2) begin
      ev.hist[6:1] ^= 6'(1 + (32'(rnd()) % 63));
    end
    if (mode == 0) begin
      close_index(idx);
    end
    return ev;
  endfunction

  function automatic int pick_mode(input int bad_per256);
    if (!chance(bad_per256)) begin
      return 0;
    end
    return 1 + (rnd() & 1);
  endfunction

  // FRONT-END MODEL
  typedef struct {
    logic        push [2];
    lane_event_t event_slot [2];
  } beat_t;

  beat_t       script [$];
  beat_t       line [FE_STAGES];
  logic        random_on;
  int          cmd_per256;
  int          cpl_per256;
  int          bad_per256;
  int          lone_per256;

  function automatic beat_t empty_beat();
    beat_t beat;
    beat.push[0] = 1'b0;
    beat.push[1] = 1'b0;
    beat.event_slot[0] = '0;
    beat.event_slot[1] = '0;
    return beat;
  endfunction

  function automatic logic line_busy();
    logic any;
    any = 1'b0;
    for (int s = 0; s < FE_STAGES; s++) begin
      any = any || line[s].push[0] || line[s].push[1];
    end
    return any;
  endfunction

  function automatic beat_t random_beat();
    beat_t       beat;
    lane_event_t command;
    lane_event_t completion;
    logic        have_cmd;
    logic        have_cpl;
    beat = empty_beat();
    have_cmd = chance(cmd_per256);
    have_cpl = chance(cpl_per256);
    if (have_cpl) begin
      completion = make_completion(pick_open_index(), pick_mode(bad_per256));
    end
    if (have_cmd) begin
      command = make_command(pick_free_index());
    end
    if (have_cmd && have_cpl) begin
      beat.push[0] = 1'b1;
      beat.push[1] = 1'b1;
      beat.event_slot[0] = chance(128) ? command : completion;
      beat.event_slot[1] = beat.event_slot[0].cpl ? command : completion;
    end else if (have_cmd || have_cpl) begin
      if (chance(lone_per256)) begin
        beat.push[1] = 1'b1;
        beat.event_slot[1] = have_cmd ? command : completion;
      end else begin
        beat.push[0] = 1'b1;
        beat.event_slot[0] = have_cmd ? command : completion;
      end
    end
    return beat;
  endfunction

  // CREDIT RETURN
  int          held [BANKS];
  int          credit_per256;
  logic [15:0] starve_mask;

  // COUNTS
  int          cycle;
  int          seen_updates;
  int          seen_overwrites;
  int          seen_orphans;
  int          stop_cycles;
  int          paired_pushes;
  logic        stop_seen;

  initial begin
    for (int i = 0; i < 2048; i++) begin
      model_valid[i] = 1'b0;
      model_entry[i] = '0;
      shadow[i] = '0;
      open[i] = 1'b0;
    end
    for (int s = 0; s < FE_STAGES; s++) begin
      line[s] = empty_beat();
    end
    for (int b = 0; b < BANKS; b++) begin
      held[b] = 0;
    end
    push_q[0] = 1'b0;
    push_q[1] = 1'b0;
    push_event[0] = '0;
    push_event[1] = '0;
    upd_bank_credit = '0;
    init_active = 1'b0;
    random_on = 1'b0;
    spread = 1'b0;
    time_base = 40'h00_1000_0000;
    credit_per256 = 256;
    starve_mask = '0;
    expected_overwrites = 0;
    expected_orphans = 0;
    expected_silent = 0;
    errors = 0;
    cycle = 0;
    seen_updates = 0;
    seen_overwrites = 0;
    seen_orphans = 0;
    stop_cycles = 0;
    paired_pushes = 0;
    stop_seen = 1'b0;
    done = 1'b0;
  end

  // DRIVE AND CHECK
  always @(posedge clk) begin
    beat_t beat;
    cycle++;
    time_base <= time_base + 40'd3;

    if (rst_n && stop) begin
      stop_cycles++;
    end

    // an update still owed means the lane holds an event, unless the event is only now pushed
    if (rst_n && expected.size() != 0 && !busy && !push_q[0] && !push_q[1]) begin
      $error("lane %0d/%0d: idle with %0d updates owed", LANE, LANES, expected.size());
      errors++;
    end

    // front end: push the oldest beat, take a new one unless a lane stop is up
    beat = line[FE_STAGES-1];
    for (int s = FE_STAGES - 1; s > 0; s--) begin
      line[s] = line[s-1];
    end
    if (stop || init_active) begin
      line[0] = empty_beat();
    end else if (script.size() != 0) begin
      line[0] = script.pop_front();
    end else if (random_on) begin
      line[0] = random_beat();
    end else begin
      line[0] = empty_beat();
    end
    for (int p = 0; p < 2; p++) begin
      push_q[p] <= beat.push[p];
      push_event[p] <= beat.event_slot[p];
      if (beat.push[p]) begin
        model_apply(beat.event_slot[p]);
      end
    end
    if (beat.push[0] && beat.push[1]) begin
      paired_pushes++;
    end

    // crossbar end: check the update and its credit
    if (rst_n && upd_valid) begin
      seen_updates++;
      if (held[upd.bin[4:1]] >= XBAR_DEPTH) begin
        $error("lane %0d/%0d: update to bank %0d without a credit", LANE, LANES, upd.bin[4:1]);
        errors++;
      end
      held[upd.bin[4:1]]++;
      if (expected.size() == 0) begin
        $error("lane %0d/%0d: unexpected update %h", LANE, LANES, upd);
        errors++;
      end else if (expected[0] != upd) begin
        $error("lane %0d/%0d: update %h, expected %h", LANE, LANES, upd, expected[0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
    end

    if (rst_n && cnt_overwrite) begin
      seen_overwrites++;
    end
    if (rst_n && cnt_orphan) begin
      seen_orphans++;
    end
    if (rst_n && bist_fail) begin
      $error("lane %0d/%0d: bist_fail without a test", LANE, LANES);
      errors++;
    end

    for (int b = 0; b < BANKS; b++) begin
      logic give;
      give = held[b] > 0 && !starve_mask[b] && chance(credit_per256);
      upd_bank_credit[b] <= give;
      if (give) begin
        held[b]--;
      end
    end
  end

  // SEQUENCE
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((script.size() != 0 || busy || expected.size() != 0 || line_busy()) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    idle(4);
    if (guard >= 20000) begin
      $error("lane %0d/%0d: no drain, %0d updates outstanding", LANE, LANES, expected.size());
      errors++;
    end
  endtask

  task automatic add_beat(input lane_event_t first, input logic first_on, input lane_event_t second,
                          input logic second_on);
    beat_t beat;
    beat = empty_beat();
    beat.push[0] = first_on;
    beat.event_slot[0] = first;
    beat.push[1] = second_on;
    beat.event_slot[1] = second;
    script.push_back(beat);
  endtask

  task automatic add_gap(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      script.push_back(empty_beat());
    end
  endtask

  // A command followed by its completion 0 to 5 cycles later, then a completion ahead of a command.
  task automatic directed(input logic [10:0] idx, input logic [10:0] other);
    lane_event_t command;
    lane_event_t completion;
    for (int gap = 0; gap < 6; gap++) begin
      command = make_command(idx);
      command.uncounted = 1'b0;
      shadow[idx] = command;
      completion = make_completion(idx, 0);
      if (gap == 0) begin
        add_beat(command, 1'b1, completion, 1'b1);
      end else begin
        add_beat(command, 1'b1, command, 1'b0);
        add_gap(gap - 1);
        add_beat(completion, 1'b1, completion, 1'b0);
      end
    end
    command = make_command(idx);
    add_beat(command, 1'b1, command, 1'b0);
    completion = make_completion(idx, 0);
    command = make_command(idx);
    add_beat(completion, 1'b1, command, 1'b1);
    completion = make_completion(idx, 0);
    add_beat(completion, 1'b1, completion, 1'b0);
    command = make_command(idx);
    add_beat(command, 1'b1, command, 1'b0);
    command = make_command(idx);
    add_beat(command, 1'b1, command, 1'b0);
    completion = make_completion(other, 0);
    command = make_command(idx);
    add_beat(command, 1'b1, completion, 1'b1);
    completion = make_completion(idx, 0);
    add_beat(completion, 1'b1, completion, 1'b0);
    completion = make_completion(idx, 0);
    add_beat(completion, 1'b1, completion, 1'b0);
    add_gap(4);
  endtask

  // Every beat pairs a command with the completion of the previous beat's command on another
  // SRAM, so the lane must take two events a cycle and never raise stop.
  task automatic paired_stream(input int beats);
    lane_event_t command;
    lane_event_t completion;
    logic [10:0] idx;
    logic [10:0] last;
    last = {8'h10, 3'(LANE)};
    command = make_command(last);
    add_beat(command, 1'b1, command, 1'b0);
    for (int i = 1; i < beats; i++) begin
      idx = {8'(8'h10 + i / SRAMS), 3'((i % SRAMS) * LANES + LANE)};
      completion = make_completion(last, 0);
      command = make_command(idx);
      add_beat(completion, 1'b1, command, 1'b1);
      last = idx;
    end
    completion = make_completion(last, 0);
    add_beat(completion, 1'b1, completion, 1'b0);
  endtask

  // Six short latencies for bank 0 while it returns no credit, so two updates wait in the lane
  // with nothing else in it.
  task automatic starve_one_bank();
    lane_event_t command;
    lane_event_t completion;
    logic [10:0] idx;
    starve_mask = 16'h0001;
    for (int i = 0; i < 6; i++) begin
      idx = {8'(8'h40 + i), 3'(LANE)};
      command = make_command(idx);
      command.uncounted = 1'b0;
      shadow[idx] = command;
      completion = make_completion(idx, 0);
      completion.stamp = command.stamp + 40'd1;
      add_beat(command, 1'b1, command, 1'b0);
      add_beat(completion, 1'b1, completion, 1'b0);
    end
    while (script.size() != 0) begin
      @(posedge clk);
    end
    idle(100);
    starve_mask = '0;
    drain();
  endtask

  task automatic set_load(input int cmd, input int cpl, input int bad, input int lone);
    cmd_per256 = cmd;
    cpl_per256 = cpl;
    bad_per256 = bad;
    lone_per256 = lone;
  endtask

  task automatic run_init();
    @(posedge clk);
    init_active <= 1'b1;
    idle(256);
    init_active <= 1'b0;
    for (int i = 0; i < 2048; i++) begin
      model_valid[i] = 1'b0;
    end
    idle(2);
  endtask

  initial begin
    set_load(0, 0, 0, 0);

    // index pool: four words on every SRAM of the lane, the same four words throughout
    pool_size = 4 * SRAMS;
    for (int s = 0; s < SRAMS; s++) begin
      pool[4 * s] = {8'h00, 3'(s * LANES + LANE)};
      pool[4 * s + 1] = {8'hFF, 3'(s * LANES + LANE)};
      pool[4 * s + 2] = {8'h01, 3'(s * LANES + LANE)};
      pool[4 * s + 3] = {8'h80, 3'(s * LANES + LANE)};
    end

    @(posedge rst_n);
    run_init();

    // directed hazards on every SRAM
    for (int s = 0; s < SRAMS; s++) begin
      directed(pool[4 * s], pool[(4 * s + 5) % pool_size]);
    end
    drain();

    // two events a cycle with no stop
    paired_stream(400);
    drain();
    if (stop_cycles != 0) begin
      $error("lane %0d/%0d: stop rose for %0d cycles under paired load", LANE, LANES, stop_cycles);
      errors++;
    end

    // few indices, full load, credits plentiful
    set_load(190, 240, 30, 40);
    random_on = 1'b1;
    idle(3000);
    random_on = 1'b0;
    drain();

    // credit starvation: slow returns, then two banks held back for a while
    credit_per256 = 12;
    random_on = 1'b1;
    idle(1500);
    starve_mask = 16'h8001;
    credit_per256 = 128;
    idle(1500);
    random_on = 1'b0;
    idle(300);
    starve_mask = '0;
    drain();
    credit_per256 = 256;
    starve_one_bank();

    // init walk with live entries, then spread indices with orphans
    set_load(200, 60, 30, 30);
    random_on = 1'b1;
    idle(300);
    random_on = 1'b0;
    drain();
    run_init();
    set_load(150, 170, 60, 40);
    spread = 1'b1;
    random_on = 1'b1;
    idle(2000);
    random_on = 1'b0;
    drain();

    // results
    if (!stop_seen) begin
      $error("lane %0d/%0d: stop never rose", LANE, LANES);
      errors++;
    end
    if (seen_overwrites != expected_overwrites) begin
      $error("lane %0d/%0d: %0d overwrites, expected %0d", LANE, LANES, seen_overwrites, expected_overwrites);
      errors++;
    end
    if (seen_orphans != expected_orphans) begin
      $error("lane %0d/%0d: %0d orphans, expected %0d", LANE, LANES, seen_orphans, expected_orphans);
      errors++;
    end
    $display("lane %0d of %0d: %0d updates, %0d overwrites, %0d orphans, %0d uncounted, %0d paired pushes, %0d stop cycles",
             LANE, LANES, seen_updates, seen_overwrites, seen_orphans, expected_silent, paired_pushes, stop_cycles);
    done = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && stop) begin
      stop_seen <= 1'b1;
    end
  end

endmodule

module lane_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  half_period = 0.357;
  real  period_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    forever #(half_period) clk = ~clk;
  end

  logic two_done;
  logic four_done;
  int   two_errors;
  int   four_errors;

  lane_bench #(.LANES(2), .LANE(1), .SEED(32'h2468_ACE1)) u_two_lanes (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (two_done),
    .errors(two_errors)
  );

  lane_bench #(.LANES(4), .LANE(3), .SEED(32'h1357_9BDF)) u_four_lanes (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (four_done),
    .errors(four_errors)
  );

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    fork
      wait (two_done && four_done);
      repeat (60000) @(posedge clk);
    join_any
    if (!(two_done && four_done)) begin
      $display("BENCH FAIL watchdog");
      $fatal(1, "watchdog");
    end else if (two_errors + four_errors != 0) begin
      $display("BENCH FAIL %0d errors", two_errors + four_errors);
      $fatal(1, "errors");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
