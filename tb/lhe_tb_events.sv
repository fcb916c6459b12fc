module lhe_tb_events #(
  parameter int LINKS = 4
) (
  input  logic         clk,
  input  logic [63:0]  cycle,
  output logic         cmd_valid [LINKS],
  input  logic         cmd_ready [LINKS],
  output logic [191:0] cmd_data  [LINKS],
  output logic         cpl_valid [LINKS],
  input  logic         cpl_ready [LINKS],
  output logic [191:0] cpl_data  [LINKS]
);

  import lhe_pkg::*;
  import lhe_tb_pkg::*;

  // QUEUES
  typedef struct {
    logic [191:0] data;
    longint       not_before;
    bit           has_followup;
    logic [191:0] followup;      // completion sent after the command is accepted
    int           delay;         // cycles from that acceptance
    bit           paired;        // offered no earlier than the edge that takes partner
    logic [191:0] partner;       // record on the other stream
  } item_t;

  typedef struct {
    logic [191:0] data;
    longint       due;
  } pending_t;

  item_t       cmd_queue [LINKS][$];
  item_t       cpl_queue [LINKS][$];
  pending_t    pending   [LINKS][$];
  accept_t     accepted  [LINKS][$];  // drained by the scoreboard

  // STATE
  logic [47:0] link_time    [LINKS];  // arrival field of generated events
  longint      cmd_count    [LINKS];
  longint      cpl_count    [LINKS];
  int          idle_percent [LINKS];  // chance of a bubble ahead of a new beat
  bit          flush_request[LINKS];
  int          busy_index   [LINKS][2048];
  longint      freed_at     [LINKS][2048];  // cycle at which the index was last released
  logic [63:0] random_state;

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      cmd_valid[l] = 1'b0;
      cpl_valid[l] = 1'b0;
      cmd_data[l] = '0;
      cpl_data[l] = '0;
      link_time[l] = 48'h1000 * 48'(l + 1);
      cmd_count[l] = 0;
      cpl_count[l] = 0;
      idle_percent[l] = 0;
      flush_request[l] = 1'b0;
      for (int i = 0; i < 2048; i++) begin
        busy_index[l][i] = 0;
        freed_at[l][i] = -100;
      end
    end
    random_state = 64'h9E37_79B9_7F4A_7C15;
  end

  function automatic void seed(logic [63:0] value);
    random_state = value ^ 64'h2545_F491_4F6C_DD1D;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  // QUEUEING
  function automatic item_t plain_item(logic [191:0] data, longint not_before);
    item_t item;
    item.data = data;
    item.not_before = not_before;
    item.has_followup = 1'b0;
    item.followup = '0;
    item.delay = 0;
    item.paired = 1'b0;
    item.partner = '0;
    return item;
  endfunction

  function automatic void push_command(int link, logic [191:0] data, longint not_before = 0);
    cmd_queue[link].push_back(plain_item(data, not_before));
  endfunction

  function automatic void push_completion(int link, logic [191:0] data, longint not_before = 0);
    cpl_queue[link].push_back(plain_item(data, not_before));
  endfunction

  // The event is accepted at the same edge as partner, a record of the other
  // stream, or later, so the older of the two is never accepted second.
  function automatic void push_command_paired(int link, logic [191:0] data, logic [191:0] partner);
    item_t item;
    item = plain_item(data, 0);
    item.paired = 1'b1;
    item.partner = partner;
    cmd_queue[link].push_back(item);
  endfunction

  function automatic void push_completion_paired(int link, logic [191:0] data,
                                                 logic [191:0] partner);
    item_t item;
    item = plain_item(data, 0);
    item.paired = 1'b1;
    item.partner = partner;
    cpl_queue[link].push_back(item);
  endfunction

  // The completion takes its arrival field from link_time when it falls due,
  // so both streams of a link stay in arrival order.
  function automatic void push_pair(int link, logic [191:0] command, logic [191:0] completion,
                                    int delay, longint not_before = 0);
    item_t       item;
    logic [10:0] index;
    item = plain_item(command, not_before);
    item.has_followup = 1'b1;
    item.followup = completion;
    item.delay = delay;
    cmd_queue[link].push_back(item);
    index = record_index(completion);
    busy_index[link][index] += 1;
  endfunction

  // An index is reused a few cycles after its completion is accepted, so the
  // new command is younger and accepted later, and the order is defined.
  function automatic bit index_free(int link, logic [10:0] index);
    return busy_index[link][index] == 0 && longint'(cycle) > freed_at[link][index] + 4;
  endfunction

  // Keeps generated traffic off an index that a directed case is using
  function automatic void reserve_index(int link, logic [10:0] index);
    busy_index[link][index] += 1000;
  endfunction

  function automatic void release_index(int link, logic [10:0] index);
    busy_index[link][index] = 0;
    freed_at[link][index] = longint'(cycle);
  endfunction

  function automatic int backlog(int link);
    return cmd_queue[link].size() + cpl_queue[link].size() + pending[link].size()
           + 32'(cmd_valid[link]) + 32'(cpl_valid[link]);
  endfunction

  function automatic bit all_idle();
    for (int l = 0; l < LINKS; l++) begin
      if (backlog(l) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void flush_all();
    for (int l = 0; l < LINKS; l++) begin
      flush_request[l] = 1'b1;
    end
  endfunction

  function automatic logic [47:0] now(int link);
    return link_time[link];
  endfunction

  function automatic void advance_time(int link, logic [47:0] amount);
    link_time[link] = link_time[link] + amount;
  endfunction

  task automatic wait_idle(int limit = 100000);
    int waited;
    waited = 0;
    while (!all_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_idle()) begin
      bench_error($sformatf("events still waiting after %0d cycles (link 0 backlog %0d)",
                            limit, backlog(0)));
    end
  endtask

  // Ready is registered, so the value seen after an edge is the one that the
  // next edge samples. A partner still queued must be offered now with ready.
  function automatic bit partner_taken_with(item_t item, item_t other[$], logic other_valid,
                                            logic other_ready);
    if (!item.paired) begin
      return 1'b1;
    end
    foreach (other[n]) begin
      if (other[n].data == item.partner) begin
        return n == 0 && other_valid && other_ready === 1'b1;
      end
    end
    return 1'b1;
  endfunction

  function automatic void drive_command(int l, bit taken, longint now_cycle);
    bit bubble;
    bubble = idle_percent[l] > 0 && rand_below(random_state, 100) < idle_percent[l];
    if (!cmd_valid[l] || taken) begin
      if (!bubble && cmd_queue[l].size() > 0
          && cmd_queue[l][0].not_before <= now_cycle + 1
          && partner_taken_with(cmd_queue[l][0], cpl_queue[l], cpl_valid[l], cpl_ready[l])) begin
        cmd_valid[l] = 1'b1;
        cmd_data[l] = cmd_queue[l][0].data;
      end else begin
        cmd_valid[l] = 1'b0;
      end
    end
  endfunction

  function automatic void drive_completion(int l, bit taken, longint now_cycle);
    bit bubble;
    bubble = idle_percent[l] > 0 && rand_below(random_state, 100) < idle_percent[l];
    if (!cpl_valid[l] || taken) begin
      if (!bubble && cpl_queue[l].size() > 0
          && cpl_queue[l][0].not_before <= now_cycle + 1
          && partner_taken_with(cpl_queue[l][0], cmd_queue[l], cmd_valid[l], cmd_ready[l])) begin
        cpl_valid[l] = 1'b1;
        cpl_data[l] = cpl_queue[l][0].data;
      end else begin
        cpl_valid[l] = 1'b0;
      end
    end
  endfunction

  // DRIVER
  // Ready is taken at the edge and the next beat is driven a little after
  // it, so no flop of the design can see the new beat at that edge.
  always @(posedge clk) begin
    longint now_cycle;
    bit     cmd_taken[LINKS];
    bit     cpl_taken[LINKS];
    now_cycle = longint'(cycle);
    for (int l = 0; l < LINKS; l++) begin
      accept_t entry;
      link_time[l] = link_time[l] + 48'd1;
      cmd_taken[l] = cmd_valid[l] && cmd_ready[l] === 1'b1;
      cpl_taken[l] = cpl_valid[l] && cpl_ready[l] === 1'b1;

      // acceptance
      if (cmd_taken[l]) begin
        item_t item;
        item = cmd_queue[l].pop_front();
        entry.cycle = now_cycle;
        entry.cpl = 1'b0;
        entry.data = cmd_data[l];
        accepted[l].push_back(entry);
        cmd_count[l]++;
        if (item.has_followup) begin
          pending_t follow;
          int position;
          follow.data = item.followup;
          follow.due = now_cycle + longint'(item.delay);
          position = pending[l].size();
          while (position > 0 && pending[l][position - 1].due > follow.due) begin
            position--;
          end
          pending[l].insert(position, follow);
        end
      end
      if (cpl_taken[l]) begin
        logic [10:0] index;
        void'(cpl_queue[l].pop_front());
        index = record_index(cpl_data[l]);
        entry.cycle = now_cycle;
        entry.cpl = 1'b1;
        entry.data = cpl_data[l];
        accepted[l].push_back(entry);
        cpl_count[l]++;
        if (busy_index[l][index] > 0) begin
          busy_index[l][index] -= 1;
        end
        freed_at[l][index] = now_cycle;
      end

      // completions falling due
      while (pending[l].size() > 0 && pending[l][0].due <= now_cycle) begin
        pending_t follow;
        item_t item;
        follow = pending[l].pop_front();
        item = plain_item(follow.data, 0);
        item.data[47:0] = link_time[l];
        cpl_queue[l].push_back(item);
      end
    end

    #(DRIVE_DELAY);
    for (int l = 0; l < LINKS; l++) begin
      if (flush_request[l]) begin
        cmd_queue[l].delete();
        cpl_queue[l].delete();
        pending[l].delete();
        for (int i = 0; i < 2048; i++) begin
          busy_index[l][i] = 0;
        end
        flush_request[l] = 1'b0;
        cmd_valid[l] = 1'b0;
        cpl_valid[l] = 1'b0;
      end else if (cmd_queue[l].size() > 0 && cmd_queue[l][0].paired) begin
        // a valid stays up until its beat is taken, and a paired head is driven last
        drive_completion(l, cpl_taken[l], now_cycle);
        drive_command(l, cmd_taken[l], now_cycle);
      end else begin
        drive_command(l, cmd_taken[l], now_cycle);
        drive_completion(l, cpl_taken[l], now_cycle);
      end
    end
  end

endmodule
