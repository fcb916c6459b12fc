`timescale 1ns / 1ps
module front_tb;
  import lhe_pkg::*;

  localparam int LANES = 4;
  localparam int KEYS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   checks = 0;
  longint edge_count = 0;

  always #0.357 clk = ~clk;

  // DUT PORTS
  logic            ev_cmd_valid = 1'b0;
  logic            ev_cmd_ready;
  logic [EV_W-1:0] ev_cmd_data = '0;
  logic            ev_cpl_valid = 1'b0;
  logic            ev_cpl_ready;
  logic [EV_W-1:0] ev_cpl_data = '0;
  logic            cfg_valid = 1'b0;
  logic            cfg_write = 1'b0;
  logic [7:0]      cfg_addr = '0;
  logic [31:0]     cfg_wdata = '0;
  logic            cfg_ack;
  logic            cfg_err;
  logic [31:0]     cfg_rdata;
  logic            lane_push [LANES][2];
  lane_event_t     lane_event [LANES][2];
  logic            lane_stop [LANES];
  logic            cnt_overwrite [LANES];
  logic            cnt_orphan [LANES];
  logic            init_active;
  logic [7:0]      init_addr;
  logic            sleep = 1'b0;
  logic            drained = 1'b1;
  logic            pwr_idle;
  logic            fe_busy;
  logic            bist_active = 1'b0;
  logic            bist_valid = 1'b0;
  logic            bist_write = 1'b0;
  logic [7:0]      bist_addr = '0;
  logic            bist_invert = 1'b0;
  logic            bist_checker = 1'b0;
  logic            bist_fail;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_stop[l] = 1'b0;
      cnt_overwrite[l] = 1'b0;
      cnt_orphan[l] = 1'b0;
    end
  end

  lhe_front #(
    .LANES(LANES)
  ) dut (
    .clk, .rst_n,
    .ev_cmd_valid, .ev_cmd_ready, .ev_cmd_data,
    .ev_cpl_valid, .ev_cpl_ready, .ev_cpl_data,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_err, .cfg_rdata,
    .lane_push, .lane_event, .lane_stop, .cnt_overwrite, .cnt_orphan,
    .init_active, .init_addr, .sleep, .drained, .pwr_idle, .fe_busy,
    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker, .bist_fail
  );

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %s (edge %0d)", what, edge_count);
    end
  endtask

  // RANDOM NUMBERS
  // A local generator keeps the stimulus equal in every simulator.
  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rand_below(input int n);
    return int'(rand32() % 32'(n));
  endfunction

  // HASHES AS SPECIFIED
  function automatic logic [31:0] rol(input logic [31:0] x, input int n);
    logic [63:0] both;
    both = {x, x} << (n % 32);
    return both[63:32];
  endfunction

  function automatic logic [31:0] tb_fold(input logic [111:0] key);
    logic [127:0] k;
    k = {16'h0, key};
    return k[31:0] ^ rol(k[63:32], 7) ^ rol(k[95:64], 13) ^ rol(k[127:96], 19);
  endfunction

  function automatic logic [15:0] tb_h16(input logic [111:0] key, input logic [31:0] s);
    logic [15:0] h;
    logic [31:0] f;
    f = tb_fold(key);
    for (int i = 0; i < 16; i++) begin
      h[i] = ^(f & rol(s, 2 * i));
    end
    return h;
  endfunction

  function automatic lane_event_t expect_event(input logic [EV_W-1:0] d, input bit is_cpl,
                                               input logic [5:0] flow);
    lane_event_t e;
    logic [31:0] f;
    logic [11:0] q;
    logic [10:0] qidx;
    logic [10:0] qchk;
    logic [15:0] tag;
    f = tb_fold(d[191:80]);
    q = d[79:68];
    tag = d[63:48];
    qidx = queue_index(q);
    qchk = queue_check(q);
    e.cpl = is_cpl;
    e.idx = tag[10:0] ^ hash_index(f) ^ qidx;
    e.chk = {tag[15:11], hash_check(f) ^ qchk};
    e.stamp = d[39:0];
    e.hist = {flow, !is_cpl && d[67:64] == 4'h2};
    e.uncounted = !is_cpl && d[67:64] != 4'h1 && d[67:64] != 4'h2;
    return e;
  endfunction

  // SOFTWARE VIEW OF THE TABLES
  logic [31:0]  seed = 32'h9E37_79B9;
  bit           ft_valid [64][2];
  logic [5:0]   ft_flow [64][2];
  logic [111:0] ft_key [64][2];
  bit           screen_valid [64];
  logic [15:0]  screen_hash [64];

  // A write in progress: events accepted meanwhile may see the table before or after it.
  bit           pend_active = 0;
  logic [5:0]   pend_set;
  bit           pend_way;
  logic [5:0]   pend_flow;
  bit           pend_valid;
  logic [111:0] pend_key;

  function automatic void model_cmd(input logic [111:0] key, input bit after, output bit hit,
                                    output logic [5:0] flow);
    logic [5:0] set;
    bit v;
    logic [111:0] k;
    logic [5:0] fl;
    set = tb_h16(key, seed)[5:0];
    hit = 0;
    flow = 0;
    for (int w = 0; w < 2; w++) begin
      v = ft_valid[set][w];
      k = ft_key[set][w];
      fl = ft_flow[set][w];
      if (after && pend_active && pend_set == set && pend_way == w[0]) begin
        v = pend_valid;
        k = pend_key;
        fl = pend_flow;
      end
      if (v && k == key) begin
        hit = 1;
        flow = fl;
      end
    end
  endfunction

  function automatic void model_cpl(input logic [111:0] key, input bit after, output bit hit,
                                    output logic [5:0] flow);
    logic [15:0] h;
    bit v;
    logic [15:0] sh;
    h = tb_h16(key, seed);
    hit = 0;
    flow = 0;
    for (int f = 0; f < 64; f++) begin
      v = screen_valid[f];
      sh = screen_hash[f];
      if (after && pend_active && pend_flow == f[5:0]) begin
        v = pend_valid;
        sh = tb_h16(pend_key, seed);
      end
      if (v && sh == h) begin
        hit = 1;
        flow = f[5:0];
      end
    end
  endfunction

  // EVENTS
  typedef struct {
    logic [EV_W-1:0] data;
    int              gap;
  } stimulus_t;

  typedef struct {
    logic [EV_W-1:0] data;
    longint          accept_edge;
    bit              hit_old;
    bit              hit_new;
    lane_event_t     event_old;
    lane_event_t     event_new;
  } expect_t;

  stimulus_t cmd_stim [$];
  stimulus_t cpl_stim [$];
  expect_t   cmd_expect [$];
  expect_t   cpl_expect [$];
  int        cmd_miss_sure = 0;
  int        cmd_miss_maybe = 0;
  int        cpl_miss_sure = 0;
  int        cpl_miss_maybe = 0;
  int        cmd_accepted = 0;
  int        cpl_accepted = 0;
  int        read_cmd_miss = 0;
  int        read_cpl_miss = 0;
  int        read_cmd_count = 0;
  int        read_cpl_count = 0;
  int        pushed = 0;
  int        last_latency = 0;

  function automatic logic [EV_W-1:0] make_event(input logic [111:0] key, input logic [15:0] tag,
                                                 input logic [11:0] qid, input logic [3:0] cls,
                                                 input logic [47:0] stamp);
    return {key, qid, cls, tag, stamp};
  endfunction

  function automatic expect_t expect_of(input logic [EV_W-1:0] d, input bit is_cpl);
    expect_t x;
    logic [5:0] flow;
    x.data = d;
    x.accept_edge = edge_count;
    if (is_cpl) begin
      model_cpl(d[191:80], 0, x.hit_old, flow);
      x.event_old = expect_event(d, 1, flow);
      model_cpl(d[191:80], 1, x.hit_new, flow);
      x.event_new = expect_event(d, 1, flow);
    end else begin
      model_cmd(d[191:80], 0, x.hit_old, flow);
      x.event_old = expect_event(d, 0, flow);
      model_cmd(d[191:80], 1, x.hit_new, flow);
      x.event_new = expect_event(d, 0, flow);
    end
    return x;
  endfunction

  function automatic bit older_first(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] ab;
    logic [47:0] ba;
    ab = b - a;
    ba = a - b;
    return (ab < 48'h8000_0000_0000) || !(ba < 48'h8000_0000_0000);
  endfunction

  // EDGE HISTORY
  bit stop_at [64];
  bit init_at [64];
  bit sleep_at [64];
  bit drained_at [64];

  always @(posedge clk) begin
    bit any;
    edge_count <= edge_count + 1;
    any = 0;
    for (int l = 0; l < LANES; l++) begin
      any = any | lane_stop[l];
    end
    stop_at[(edge_count + 1) % 64] <= any || bist_active;
    sleep_at[(edge_count + 1) % 64] <= sleep;
    drained_at[(edge_count + 1) % 64] <= drained;
  end

  // DRIVERS AND MONITOR
  bit        cmd_have = 0;
  bit        cpl_have = 0;
  int        cmd_gap = 0;
  int        cpl_gap = 0;
  stimulus_t cmd_cur;
  stimulus_t cpl_cur;
  bit        cmd_fire = 0;
  bit        cpl_fire = 0;

  // Events dispatched lately, for the order check across the two streams
  localparam int RECENT = 16;

  typedef struct {
    bit          valid;
    logic [47:0] stamp;
    longint      accept_edge;
    longint      take_edge;
  } recent_t;

  recent_t recent_cmd [RECENT];
  recent_t recent_cpl [RECENT];
  int      recent_cmd_next = 0;
  int      recent_cpl_next = 0;

  task automatic count_drop(input bit is_cpl, input expect_t x);
    bit sure;
    sure = !x.hit_old && !x.hit_new;
    if (is_cpl) begin
      cpl_miss_sure += int'(sure);
      cpl_miss_maybe += int'(!sure);
    end else begin
      cmd_miss_sure += int'(sure);
      cmd_miss_maybe += int'(!sure);
    end
  endtask

  task automatic match_output(input lane_event_t got, input longint take_edge, output expect_t matched);
    expect_t head;
    bit      done;
    done = 0;
    while (!done) begin
      if ((got.cpl ? cpl_expect.size() : cmd_expect.size()) == 0) begin
        check(0, $sformatf("unexpected %s event idx %h", got.cpl ? "completion" : "command", got.idx));
        done = 1;
      end else begin
        head = got.cpl ? cpl_expect.pop_front() : cmd_expect.pop_front();
        if ((head.hit_new && got == head.event_new) || (head.hit_old && got == head.event_old)) begin
          matched = head;
          check(take_edge >= head.accept_edge + 1, "event taken before it was accepted");
          check(!stop_at[take_edge % 64], "event taken while a lane stop or BIST was high");
          check(!init_at[take_edge % 64], "event taken during the init walk");
          last_latency = int'(take_edge + 3 - head.accept_edge);
          done = 1;
        end else if (!head.hit_new || !head.hit_old) begin
          count_drop(got.cpl, head);
        end else begin
          check(0, $sformatf("%s mismatch: got %p want %p", got.cpl ? "completion" : "command",
                             got, head.event_new));
          done = 1;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    bit          have_cmd;
    bit          have_cpl;
    lane_event_t out_cmd;
    lane_event_t out_cpl;
    int          lane_cmd;
    int          lane_cpl;
    int          slot_cmd;
    int          slot_cpl;
    longint      take_edge;
    expect_t     hit_cmd;
    expect_t     hit_cpl;

    // Outputs loaded at this cycle's rising edge
    have_cmd = 0;
    have_cpl = 0;
    take_edge = edge_count - 3;
    for (int l = 0; l < LANES; l++) begin
      if (lane_push[l][1]) begin
        check(lane_push[l][0], "slot 1 pushed without slot 0");
      end
      for (int s = 0; s < 2; s++) begin
        if (lane_push[l][s]) begin
          pushed++;
          check(32'(lane_event[l][s].idx[2:0]) % LANES == l, "event sent to the wrong lane");
          if (lane_event[l][s].cpl) begin
            check(!have_cpl, "two completions in one cycle");
            have_cpl = 1;
            out_cpl = lane_event[l][s];
            lane_cpl = l;
            slot_cpl = s;
          end else begin
            check(!have_cmd, "two commands in one cycle");
            have_cmd = 1;
            out_cmd = lane_event[l][s];
            lane_cmd = l;
            slot_cmd = s;
          end
        end
      end
    end

    if (have_cmd) begin
      match_output(out_cmd, take_edge, hit_cmd);
    end
    if (have_cpl) begin
      match_output(out_cpl, take_edge, hit_cpl);
    end

    // Pair order inside one lane
    if (have_cmd && have_cpl && lane_cmd == lane_cpl) begin
      check((slot_cmd == 0) == older_first(hit_cmd.data[47:0], hit_cpl.data[47:0]),
            "older event of a pair not in slot 0");
    end

    // A head left waiting in its skid must be younger than the event taken alone
    if (have_cpl && !have_cmd && cmd_expect.size() > 0) begin
      if (cmd_expect[0].hit_old && cmd_expect[0].hit_new && cmd_expect[0].accept_edge < take_edge) begin
        check(!older_first(cmd_expect[0].data[47:0], hit_cpl.data[47:0]),
              "older command left waiting behind a completion");
      end
    end
    if (have_cmd && !have_cpl && cpl_expect.size() > 0) begin
      if (cpl_expect[0].hit_old && cpl_expect[0].hit_new && cpl_expect[0].accept_edge < take_edge) begin
        check(older_first(hit_cmd.data[47:0], cpl_expect[0].data[47:0]),
              "older completion left waiting behind a command");
      end
    end

    // A head left waiting while the other stream's head was taken alone must sit behind that
    // stream's next event
    if (have_cmd && !have_cpl && cpl_expect.size() > 0) begin
      if (cpl_expect[0].hit_old && cpl_expect[0].hit_new && cpl_expect[0].accept_edge < take_edge) begin
        check(cmd_expect.size() > 0 && cmd_expect[0].accept_edge < take_edge &&
              older_first(cmd_expect[0].data[47:0], cpl_expect[0].data[47:0]),
              "completion head not taken with a command");
      end
    end
    if (have_cpl && !have_cmd && cmd_expect.size() > 0) begin
      if (cmd_expect[0].hit_old && cmd_expect[0].hit_new && cmd_expect[0].accept_edge < take_edge) begin
        check(cpl_expect.size() > 0 && cpl_expect[0].accept_edge < take_edge &&
              !older_first(cmd_expect[0].data[47:0], cpl_expect[0].data[47:0]),
              "command head not taken with a completion");
      end
    end

    // Across streams the older event goes first when it was accepted no later than the other
    if (have_cmd) begin
      for (int i = 0; i < RECENT; i++) begin
        if (recent_cpl[i].valid && older_first(hit_cmd.data[47:0], recent_cpl[i].stamp) &&
            hit_cmd.accept_edge <= recent_cpl[i].accept_edge) begin
          check(take_edge <= recent_cpl[i].take_edge, "older command taken after a younger completion");
        end
      end
    end
    if (have_cpl) begin
      for (int i = 0; i < RECENT; i++) begin
        if (recent_cmd[i].valid && !older_first(recent_cmd[i].stamp, hit_cpl.data[47:0]) &&
            hit_cpl.accept_edge <= recent_cmd[i].accept_edge) begin
          check(take_edge <= recent_cmd[i].take_edge, "older completion taken after a younger command");
        end
      end
    end
    if (have_cmd) begin
      recent_cmd[recent_cmd_next] = '{1'b1, hit_cmd.data[47:0], hit_cmd.accept_edge, take_edge};
      recent_cmd_next = (recent_cmd_next + 1) % RECENT;
    end
    if (have_cpl) begin
      recent_cpl[recent_cpl_next] = '{1'b1, hit_cpl.data[47:0], hit_cpl.accept_edge, take_edge};
      recent_cpl_next = (recent_cpl_next + 1) % RECENT;
    end

    // Port rules
    if (init_active || sleep_at[edge_count % 64]) begin
      check(!ev_cmd_ready && !ev_cpl_ready, "ready high during init or sleep");
    end
    if (pwr_idle) begin
      check(sleep_at[edge_count % 64] && drained_at[edge_count % 64] && !fe_busy && !ev_cmd_ready &&
            !ev_cpl_ready, "idle while busy");
    end
    init_at[(edge_count + 1) % 64] = init_active;

    // Accepts at this cycle's rising edge
    if (cmd_fire) begin
      cmd_expect.push_back(expect_of(cmd_cur.data, 0));
      cmd_accepted++;
      cmd_have = 0;
    end
    if (cpl_fire) begin
      cpl_expect.push_back(expect_of(cpl_cur.data, 1));
      cpl_accepted++;
      cpl_have = 0;
    end

    // Next stimulus
    if (!cmd_have && cmd_stim.size() > 0) begin
      cmd_cur = cmd_stim.pop_front();
      cmd_gap = cmd_cur.gap;
      cmd_have = 1;
    end
    if (!cpl_have && cpl_stim.size() > 0) begin
      cpl_cur = cpl_stim.pop_front();
      cpl_gap = cpl_cur.gap;
      cpl_have = 1;
    end

    cmd_fire = 0;
    if (cmd_have && cmd_gap == 0) begin
      ev_cmd_valid <= 1'b1;
      ev_cmd_data <= cmd_cur.data;
      cmd_fire = ev_cmd_ready;
    end else begin
      ev_cmd_valid <= 1'b0;
      ev_cmd_data <= {6{rand32()}};
      if (cmd_have) begin
        cmd_gap--;
      end
    end
    cpl_fire = 0;
    if (cpl_have && cpl_gap == 0) begin
      ev_cpl_valid <= 1'b1;
      ev_cpl_data <= cpl_cur.data;
      cpl_fire = ev_cpl_ready;
    end else begin
      ev_cpl_valid <= 1'b0;
      ev_cpl_data <= {6{rand32()}};
      if (cpl_have) begin
        cpl_gap--;
      end
    end
  end

  // CONFIGURATION MASTER
  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int cycles;
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    cfg_addr <= '0;
    cfg_wdata <= '0;
    cycles = 1;
    while (!cfg_ack && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles >= 2 && cycles <= 8, $sformatf("cfg_ack %0d cycles after cfg_valid", cycles));
    rdata = cfg_rdata;
    err = cfg_err;
    @(negedge clk);
    check(!cfg_ack, "cfg_ack longer than one cycle");
  endtask

  task automatic cfg_write_ok(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    cfg_access(1, addr, wdata, rdata, err);
    check(!err, $sformatf("write to %h answered with an error", addr));
  endtask

  task automatic cfg_read_expect(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    bit err;
    cfg_access(0, addr, '0, rdata, err);
    check(!err && rdata == want, $sformatf("%s: read %h err %0d, want %h", what, rdata, err, want));
  endtask

  task automatic install(input logic [111:0] key, input logic [5:0] set, input bit way,
                         input logic [5:0] flow, input bit valid);
    cfg_write_ok(8'h04, key[31:0]);
    cfg_write_ok(8'h05, key[63:32]);
    cfg_write_ok(8'h06, key[95:64]);
    cfg_write_ok(8'h07, {16'h0, key[111:96]});
    pend_set = set;
    pend_way = way;
    pend_flow = flow;
    pend_valid = valid;
    pend_key = key;
    pend_active = 1;
    repeat (4) @(negedge clk);
    cfg_write_ok(8'h08, {18'h0, valid, flow, way, set});
    ft_valid[set][way] = valid;
    ft_flow[set][way] = flow;
    ft_key[set][way] = key;
    screen_valid[flow] = valid;
    screen_hash[flow] = tb_h16(key, seed);
    pend_active = 0;
  endtask

  task automatic wait_drain();
    int cycles;
    cycles = 0;
    while ((cmd_stim.size() > 0 || cpl_stim.size() > 0 || cmd_have || cpl_have || fe_busy) &&
           cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (2) @(negedge clk);
    check(!fe_busy, "front end still busy");
  endtask

  // Every event left in a queue must be one that the front end may drop.
  task automatic settle(input string what);
    int leftover;
    leftover = 0;
    while (cmd_expect.size() > 0) begin
      expect_t x;
      x = cmd_expect.pop_front();
      if (x.hit_old && x.hit_new) begin
        leftover++;
      end
      count_drop(0, x);
    end
    while (cpl_expect.size() > 0) begin
      expect_t x;
      x = cpl_expect.pop_front();
      if (x.hit_old && x.hit_new) begin
        leftover++;
      end
      count_drop(1, x);
    end
    check(leftover == 0, $sformatf("%s: %0d expected events never dispatched", what, leftover));
  endtask

  task automatic clear_counts();
    cmd_miss_sure = 0;
    cmd_miss_maybe = 0;
    cpl_miss_sure = 0;
    cpl_miss_maybe = 0;
    cmd_accepted = 0;
    cpl_accepted = 0;
    read_cmd_miss = 0;
    read_cpl_miss = 0;
    read_cmd_count = 0;
    read_cpl_count = 0;
  endtask

  // Drop counters against the events that were not dispatched, then all counters read back to zero.
  task automatic check_counters(input string what);
    logic [31:0] rdata;
    bit err;
    cfg_access(0, 8'h10, '0, rdata, err);
    rdata += read_cmd_miss;
    check(!err && rdata >= cmd_miss_sure && rdata <= cmd_miss_sure + cmd_miss_maybe,
          $sformatf("%s: CMD_MISS %0d, expected %0d to %0d", what, rdata, cmd_miss_sure,
                    cmd_miss_sure + cmd_miss_maybe));
    cfg_access(0, 8'h11, '0, rdata, err);
    rdata += read_cpl_miss;
    check(!err && rdata >= cpl_miss_sure && rdata <= cpl_miss_sure + cpl_miss_maybe,
          $sformatf("%s: CPL_MISS %0d, expected %0d to %0d", what, rdata, cpl_miss_sure,
                    cpl_miss_sure + cpl_miss_maybe));
    cfg_read_expect(8'h14, cmd_accepted - read_cmd_count, {what, ": CMD_COUNT"});
    cfg_read_expect(8'h15, cpl_accepted - read_cpl_count, {what, ": CPL_COUNT"});
    clear_counts();
  endtask

  // FLOWS
  logic [111:0] keys [KEYS];
  logic [5:0]   key_set [KEYS];
  bit           key_way [KEYS];

  function automatic logic [111:0] rand_key();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  task automatic choose_flows();
    bit ok;
    int used [64];
    logic [15:0] h [KEYS];
    keys[0] = rand_key();
    // Key 1 is made to share the set of key 0, so one set holds both ways.
    do begin
      keys[1] = rand_key();
    end while (tb_h16(keys[1], seed)[5:0] != tb_h16(keys[0], seed)[5:0]);
    for (int i = 2; i < KEYS; i++) begin
      keys[i] = rand_key();
    end
    do begin
      ok = 1;
      for (int s = 0; s < 64; s++) begin
        used[s] = 0;
      end
      for (int i = 0; i < KEYS; i++) begin
        h[i] = tb_h16(keys[i], seed);
        key_set[i] = h[i][5:0];
        key_way[i] = used[key_set[i]] != 0;
        used[key_set[i]]++;
        if (used[key_set[i]] > 2) begin
          ok = 0;
        end
        for (int j = 0; j < i; j++) begin
          if (h[j] == h[i]) begin
            ok = 0;
          end
        end
      end
      if (!ok) begin
        keys[rand_below(KEYS - 2) + 2] = rand_key();
      end
    end while (!ok);
  endtask

  function automatic logic [111:0] unknown_key();
    logic [111:0] k;
    bit clash;
    do begin
      k = rand_key();
      clash = 0;
      for (int f = 0; f < 64; f++) begin
        if (screen_valid[f] && screen_hash[f] == tb_h16(k, seed)) begin
          clash = 1;
        end
      end
    end while (clash);
    return k;
  endfunction

  // TESTS
  task automatic test_init_after_reset();
    int cycles;
    logic [7:0] expect_addr;
    logic [31:0] rdata;
    bit err;
    @(negedge clk);
    rst_n <= 1'b1;
    check(init_active && init_addr == 0, "init walk not waiting at address 0 in reset");
    cycles = 1;
    expect_addr = 1;
    @(negedge clk);
    while (init_active && cycles < 400) begin
      check(init_addr == expect_addr, "init_addr out of step");
      check(!ev_cmd_ready && !ev_cpl_ready, "ready high during the init walk");
      expect_addr++;
      cycles++;
      if (cycles == 20) begin
        cfg_access(0, 8'h00, '0, rdata, err);
        check(err && rdata == 0, "cfg read during init not answered with cfg_err");
        cycles += 3;
        expect_addr += 3;
      end else begin
        @(negedge clk);
      end
    end
    check(cycles == 256, $sformatf("init walk took %0d cycles", cycles));
    @(negedge clk);
    check(ev_cmd_ready && ev_cpl_ready, "ready low after the init walk");
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    bit err;
    cfg_read_expect(8'h00, LANES, "LANES");
    cfg_read_expect(8'h01, 32'h0, "STATUS");
    cfg_read_expect(8'h02, 32'h9E37_79B9, "SEED reset value");
    cfg_write_ok(8'h05, 32'hDEAD_BEEF);
    cfg_write_ok(8'h07, 32'h1234_5678);
    cfg_read_expect(8'h05, 32'hDEAD_BEEF, "KEY1");
    cfg_read_expect(8'h07, 32'h0000_5678, "KEY3");
    cfg_write_ok(8'h00, 32'h7);
    cfg_read_expect(8'h00, LANES, "LANES after a write");
    cfg_read_expect(8'h08, 32'h0, "FT_WRITE read");
    for (int i = 0; i < 6; i++) begin
      logic [7:0] addr;
      addr = (i == 0) ? 8'h03 : (i == 1) ? 8'h09 : (i == 2) ? 8'h0F : (i == 3) ? 8'h16 :
             (i == 4) ? 8'h80 : 8'hFF;
      cfg_access(i % 2 == 0, addr, 32'hFFFF_FFFF, rdata, err);
      check(err && rdata == 0, $sformatf("unmapped address %h not answered with cfg_err", addr));
    end
    cfg_write_ok(8'h02, seed);
  endtask

  task automatic test_install();
    choose_flows();
    for (int i = 0; i < KEYS; i++) begin
      install(keys[i], key_set[i], key_way[i], 6'(3 * i + 1), 1);
    end
  endtask

  task automatic send(input bit is_cpl, input logic [EV_W-1:0] d, input int gap);
    stimulus_t s;
    s.data = d;
    s.gap = gap;
    if (is_cpl) begin
      cpl_stim.push_back(s);
    end else begin
      cmd_stim.push_back(s);
    end
  endtask

  task automatic test_directed_order();
    logic [111:0] k;
    logic [15:0] tag;
    int pushed_start;

    // Lone command: dispatch register loaded four edges after the accept
    k = keys[2];
    send(0, make_event(k, 16'h0101, 12'h0, 4'h1, 48'd1000), 0);
    wait_drain();
    check(last_latency == 4, $sformatf("command dispatch %0d edges after accept", last_latency));
    send(1, make_event(k, 16'h0101, 12'h0, 4'h1, 48'd1010), 0);
    wait_drain();
    check(last_latency == 4, $sformatf("completion dispatch %0d edges after accept", last_latency));

    // Tie: the command goes first
    pushed_start = pushed;
    tag = 16'h0202;
    send(0, make_event(k, tag, 12'h5, 4'h2, 48'd2000), 0);
    send(1, make_event(k, tag, 12'h5, 4'h0, 48'd2000), 0);
    wait_drain();
    check(pushed == pushed_start + 2, "tie pair not dispatched");

    // Completion older across the wrap of the arrival time
    send(0, make_event(k, tag, 12'h5, 4'h2, 48'd3), 0);
    send(1, make_event(k, tag, 12'h5, 4'h0, 48'hFFFF_FFFF_FFFB), 0);
    wait_drain();

    // Command older across the wrap
    send(0, make_event(k, tag, 12'h5, 4'h1, 48'hFFFF_FFFF_FFFF), 0);
    send(1, make_event(k, tag, 12'h5, 4'h0, 48'd0), 0);
    wait_drain();

    // Half a wrap apart counts as a tie
    send(0, make_event(k, tag, 12'h5, 4'h1, 48'h0000_0000_0010), 0);
    send(1, make_event(k, tag, 12'h5, 4'h0, 48'h8000_0000_0010), 0);
    wait_drain();

    // Completion older by one, same lane
    send(0, make_event(k, tag, 12'h5, 4'h1, 48'd501), 0);
    send(1, make_event(k, tag, 12'h5, 4'h0, 48'd500), 0);
    wait_drain();

    // Pair on different lanes
    send(0, make_event(k, 16'h0001, 12'h0, 4'h1, 48'd700), 0);
    send(1, make_event(k, 16'h0002, 12'h0, 4'h0, 48'd600), 0);
    wait_drain();
    settle("directed order");
  endtask

  task automatic test_drops();
    logic [111:0] k;
    logic [111:0] near;
    logic [5:0]   flow;
    bit           hit;
    logic [15:0]  h;

    check_counters("before drops");

    // Unknown keys on both streams
    for (int i = 0; i < 5; i++) begin
      k = unknown_key();
      send(0, make_event(k, 16'(i), 12'h0, 4'h1, 48'(4000 + i)), 1);
      send(1, make_event(k, 16'(i), 12'h0, 4'h0, 48'(4000 + i)), 2);
    end

    // Same set as an installed key but another key
    do begin
      near = rand_key();
      h = tb_h16(near, seed);
      model_cpl(near, 0, hit, flow);
    end while (h[5:0] != key_set[3] || hit);
    send(0, make_event(near, 16'h0033, 12'h0, 4'h2, 48'd5000), 0);
    send(1, make_event(near, 16'h0033, 12'h0, 4'h0, 48'd5001), 0);

    // Class other with an installed key is dispatched as uncounted
    send(0, make_event(keys[4], 16'h0044, 12'h7, 4'h9, 48'd6000), 0);
    send(0, make_event(keys[5], 16'h0045, 12'hFFF, 4'h0, 48'd6001), 0);
    wait_drain();
    settle("drops");

    cfg_read_expect(8'h10, 32'd6, "CMD_MISS");
    cfg_read_expect(8'h10, 32'd0, "CMD_MISS cleared by its read");
    cfg_read_expect(8'h11, 32'd6, "CPL_MISS");
    cfg_read_expect(8'h11, 32'd0, "CPL_MISS cleared by its read");
    cfg_read_expect(8'h14, 32'd8, "CMD_COUNT");
    cfg_read_expect(8'h15, 32'd6, "CPL_COUNT");
    cfg_read_expect(8'h14, 32'd0, "CMD_COUNT cleared by its read");
    clear_counts();
  endtask

  task automatic random_traffic(input int events, input bit with_stop, input bit with_misses);
    logic [111:0] k;
    logic [47:0]  t;
    logic [15:0]  tag;
    t = 48'h0000_1000_0000;
    for (int i = 0; i < events; i++) begin
      if (with_misses && rand_below(4) == 0) begin
        k = unknown_key();
      end else begin
        k = keys[rand_below(KEYS)];
      end
      tag = 16'(rand32());
      t = t + 48'(rand_below(3));
      send(rand_below(2), make_event(k, tag, 12'(rand32()), 4'(rand_below(4)), t), rand_below(3) == 0 ? rand_below(3) : 0);
    end
    fork
      while (cmd_stim.size() > 0 || cpl_stim.size() > 0) begin
        @(negedge clk);
        if (with_stop) begin
          int l;
          l = rand_below(LANES);
          lane_stop[l] <= rand_below(6) == 0;
        end
      end
      // Counters read while they count, so a read that clears meets an increment
      while (with_misses && (cmd_stim.size() > 0 || cpl_stim.size() > 0)) begin
        logic [31:0] rdata;
        bit err;
        cfg_access(0, 8'h10, '0, rdata, err);
        read_cmd_miss += int'(rdata);
        cfg_access(0, 8'h14, '0, rdata, err);
        read_cmd_count += int'(rdata);
        cfg_access(0, 8'h11, '0, rdata, err);
        read_cpl_miss += int'(rdata);
        cfg_access(0, 8'h15, '0, rdata, err);
        read_cpl_count += int'(rdata);
      end
    join
    for (int l = 0; l < LANES; l++) begin
      lane_stop[l] <= 1'b0;
    end
    wait_drain();
    settle("random traffic");
    check_counters("random traffic");
  endtask

  task automatic test_stop_hold();
    int pushed_start;
    int pushed_end;
    for (int i = 0; i < 40; i++) begin
      send(i % 2, make_event(keys[i % KEYS], 16'(i), 12'h0, 4'h1, 48'(9000 + i)), 0);
    end
    repeat (12) @(negedge clk);
    lane_stop[2] <= 1'b1;
    @(negedge clk);
    pushed_start = pushed;
    repeat (30) @(negedge clk);
    pushed_end = pushed;
    check(pushed_end - pushed_start <= 8, $sformatf("%0d events dispatched after a lane stop", pushed_end - pushed_start));
    check(!ev_cmd_ready && !ev_cpl_ready, "ready high while a lane stop is high");
    lane_stop[2] <= 1'b0;
    wait_drain();
    settle("lane stop");
    check_counters("lane stop");
  endtask

  task automatic test_config_race();
    logic [111:0] fresh;
    logic [5:0] set;
    logic [5:0] flow;
    bit hit;
    int way_key;

    // A new key in the free way of a set whose other way is in use
    way_key = -1;
    for (int i = 0; i < KEYS; i++) begin
      bit shared;
      shared = 0;
      for (int j = 0; j < KEYS; j++) begin
        if (j != i && key_set[j] == key_set[i]) begin
          shared = 1;
        end
      end
      if (!shared && way_key < 0) begin
        way_key = i;
      end
    end
    set = key_set[way_key];
    do begin
      fresh = rand_key();
      model_cpl(fresh, 0, hit, flow);
    end while (tb_h16(fresh, seed)[5:0] != set || hit);

    fork
      begin
        for (int i = 0; i < 200; i++) begin
          logic [111:0] other;
          other = keys[rand_below(KEYS)];
          send(0, make_event(i % 3 == 0 ? fresh : i % 3 == 1 ? keys[way_key] : other, 16'(i), 12'h0,
                             4'h1, 48'(20000 + i)), 0);
          send(1, make_event(i % 2 == 0 ? fresh : other, 16'(i), 12'h0, 4'h0, 48'(20000 + i)), 0);
        end
      end
      begin
        repeat (60) @(negedge clk);
        install(fresh, set, !key_way[way_key], 6'd60, 1);
        repeat (40) @(negedge clk);
        install(fresh, set, !key_way[way_key], 6'd60, 0);
      end
    join
    wait_drain();
    settle("configuration against lookups");
    check_counters("configuration against lookups");
  endtask

  task automatic test_lane_counters();
    @(negedge clk);
    cnt_overwrite[0] <= 1'b1;
    cnt_overwrite[2] <= 1'b1;
    cnt_overwrite[3] <= 1'b1;
    cnt_orphan[1] <= 1'b1;
    @(negedge clk);
    cnt_overwrite[0] <= 1'b0;
    cnt_overwrite[2] <= 1'b0;
    cnt_overwrite[3] <= 1'b0;
    cnt_overwrite[1] <= 1'b1;
    cnt_orphan[1] <= 1'b0;
    for (int l = 0; l < LANES; l++) begin
      cnt_orphan[l] <= 1'b1;
    end
    @(negedge clk);
    cnt_overwrite[1] <= 1'b0;
    for (int l = 0; l < LANES; l++) begin
      cnt_orphan[l] <= 1'b0;
    end
    repeat (3) @(negedge clk);
    cfg_read_expect(8'h12, 32'd4, "OVERWRITE");
    cfg_read_expect(8'h13, 32'd5, "ORPHAN");
    cfg_read_expect(8'h12, 32'd0, "OVERWRITE cleared by its read");
    cfg_read_expect(8'h13, 32'd0, "ORPHAN cleared by its read");
  endtask

  task automatic test_sleep();
    int cycles;

    // From quiet: idle must wait for the ready outputs to fall
    repeat (4) @(negedge clk);
    sleep <= 1'b1;
    cycles = 0;
    while (!pwr_idle && cycles < 10) begin
      @(negedge clk);
      cycles++;
    end
    check(pwr_idle && cycles >= 2, $sformatf("idle %0d cycles after sleep from quiet", cycles));
    sleep <= 1'b0;
    repeat (3) @(negedge clk);

    // With traffic
    for (int i = 0; i < 60; i++) begin
      send(i % 2, make_event(keys[i % KEYS], 16'(i + 100), 12'h0, 4'h2, 48'(30000 + i)), 0);
    end
    repeat (10) @(negedge clk);
    sleep <= 1'b1;
    drained <= 1'b0;
    repeat (2) @(negedge clk);
    check(!ev_cmd_ready && !ev_cpl_ready, "ready high one cycle after sleep");
    repeat (20) @(negedge clk);
    check(!pwr_idle, "idle raised while the lanes are not drained");
    drained <= 1'b1;
    cycles = 0;
    while (!pwr_idle && cycles < 50) begin
      @(negedge clk);
      cycles++;
    end
    check(pwr_idle, "idle never raised");
    check(cmd_stim.size() > 0 || cpl_stim.size() > 0, "traffic ended before sleep");
    repeat (5) @(negedge clk);
    check(pwr_idle && !ev_cmd_ready && !ev_cpl_ready, "idle or ready changed during sleep");
    sleep <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(!pwr_idle, "idle held after sleep fell");
    check(ev_cmd_ready || ev_cpl_ready, "ready low after sleep fell");
    wait_drain();
    settle("sleep");
    check_counters("sleep");
  endtask

  task automatic test_bist_init();
    logic [31:0] rdata;
    bit err;
    int cycles;

    send(0, make_event(unknown_key(), 16'h0777, 12'h0, 4'h1, 48'd40000), 0);
    wait_drain();
    settle("before BIST");

    @(negedge clk);
    bist_active <= 1'b1;
    for (int a = 0; a < 4; a++) begin
      @(negedge clk);
      bist_valid <= 1'b1;
      bist_write <= 1'b1;
      bist_addr <= 8'(a);
    end
    for (int a = 0; a < 4; a++) begin
      @(negedge clk);
      bist_valid <= 1'b1;
      bist_write <= 1'b0;
      bist_addr <= 8'(a);
    end
    @(negedge clk);
    bist_valid <= 1'b0;
    check(!ev_cmd_ready && !ev_cpl_ready, "ready high during BIST");
    cfg_access(0, 8'h02, '0, rdata, err);
    check(err, "cfg access during BIST not answered with cfg_err");
    repeat (4) @(negedge clk);
    check(!bist_fail, "flow-table collar failed");
    bist_active <= 1'b0;
    cycles = 0;
    @(negedge clk);
    @(negedge clk);
    while (init_active && cycles < 400) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles >= 250 && cycles <= 256, $sformatf("init walk after BIST took about %0d cycles", cycles));

    // The walk clears the table and the screen and keeps the registers and counters
    for (int s = 0; s < 64; s++) begin
      ft_valid[s][0] = 0;
      ft_valid[s][1] = 0;
      screen_valid[s] = 0;
    end
    cfg_read_expect(8'h02, seed, "SEED after the walk");
    cfg_read_expect(8'h10, 32'd1, "CMD_MISS kept through the walk");
    send(0, make_event(keys[0], 16'h0100, 12'h0, 4'h1, 48'd41000), 0);
    send(1, make_event(keys[1], 16'h0100, 12'h0, 4'h0, 48'd41000), 0);
    wait_drain();
    settle("after BIST");
    cfg_read_expect(8'h10, 32'd1, "CMD_MISS after the walk");
    cfg_read_expect(8'h11, 32'd1, "CPL_MISS after the walk");
    clear_counts();
  endtask

  // The key hashes are written out here and compared with the package once, so a change of
  // either shows up as a failed check rather than as event mismatches.
  task automatic test_hash_definitions();
    logic [111:0] k;
    logic [31:0] s;
    logic [31:0] f;
    for (int i = 0; i < 50; i++) begin
      k = {rand32(), rand32(), rand32(), rand32()};
      s = rand32();
      f = tb_fold(k);
      check(fold32(k) == f, "fold32 differs from its definition");
      check(hash16(f, s) == tb_h16(k, s), "hash16 differs from its definition");
      check(hash_index(f) == (f[10:0] ^ f[21:11] ^ {1'b0, f[31:22]}), "hash_index differs from its definition");
      check(hash_check(f) == (f[31:21] ^ {f[9:0], f[20]} ^ {f[0], f[10:1]}), "hash_check differs from its definition");
    end
  endtask

  // SEQUENCE
  initial begin
    for (int s = 0; s < 64; s++) begin
      ft_valid[s][0] = 0;
      ft_valid[s][1] = 0;
      screen_valid[s] = 0;
    end
    test_hash_definitions();
    repeat (6) @(negedge clk);
    test_init_after_reset();
    test_registers();
    test_install();
    test_directed_order();
    test_drops();
    random_traffic(600, 0, 0);
    random_traffic(1500, 1, 1);
    test_stop_hold();
    test_config_race();
    test_lane_counters();
    test_sleep();
    random_traffic(300, 1, 1);
    test_bist_init();

    $display("front_tb: %0d checks, %0d events dispatched", checks, pushed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
