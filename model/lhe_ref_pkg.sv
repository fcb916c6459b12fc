// Reference model of a partition's counters for the top-level scoreboard.
package lhe_ref_pkg;

  import lhe_pkg::*;

  // CONSTANTS
  localparam logic [31:0] SEED_RESET = 32'h9E37_79B9;
  localparam logic [31:0] SEED_STEP = 32'h9E37_79B9;
  localparam int SEED_LIMIT = 1 << 16;
  localparam int OT_ENTRIES = OT_SRAMS * OT_DEPTH;
  localparam int HISTOGRAMS = 2 * FLOWS;

  localparam logic [7:0] CFG_SEED = 8'h02;
  localparam logic [7:0] CFG_CMD_MISS = 8'h10;
  localparam logic [7:0] CFG_CPL_MISS = 8'h11;
  localparam logic [7:0] CFG_OVERWRITE = 8'h12;
  localparam logic [7:0] CFG_ORPHAN = 8'h13;
  localparam logic [7:0] CFG_CMD_COUNT = 8'h14;
  localparam logic [7:0] CFG_CPL_COUNT = 8'h15;

  typedef logic [KEY_W-1:0] key_t;
  typedef logic [EV_W-1:0] event_t;
  typedef key_t key_list_t[$];

  // HASHES
  function automatic logic [15:0] key_hash16(input key_t key, input logic [31:0] seed);
    return hash16(fold32(key), seed);
  endfunction

  function automatic logic [10:0] event_index(input key_t key, input logic [15:0] tag, input logic [11:0] qid);
    return tag[10:0] ^ hash_index(fold32(key)) ^ queue_index(qid);
  endfunction

  function automatic logic [15:0] event_check(input key_t key, input logic [15:0] tag, input logic [11:0] qid);
    return {tag[15:11], hash_check(fold32(key)) ^ queue_check(qid)};
  endfunction

  // Wrap-free arrival compare, in which equal times count as older
  function automatic bit is_older(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] difference;
    difference = b - a;
    return !difference[47];
  endfunction

  // Merge order. A difference of exactly 2^47 makes neither time older, so it is a tie and the
  // command goes first.
  function automatic bit completion_first(input logic [47:0] cmd_time, input logic [47:0] cpl_time);
    return is_older(cpl_time, cmd_time) && cpl_time != cmd_time;
  endfunction

  // EVENT RECORD
  function automatic event_t make_event(input key_t key, input logic [15:0] tag, input logic [3:0] opclass,
                                        input logic [11:0] qid, input logic [47:0] arrival);
    return {key[111:64], key[63:16], key[15:0], qid, opclass, tag, arrival};
  endfunction

  function automatic logic [63:0] sweep_record(input logic [1:0] partition, input logic [6:0] hist,
                                               input logic [4:0] bin, input logic [31:0] count);
    return {1'b1, 17'h0, partition, hist, bin, count};
  endfunction

  function automatic logic [31:0] saturating_increment(input logic [31:0] count);
    return (count == '1) ? count : count + 32'd1;
  endfunction

  // SEED SEARCH
  function automatic logic [31:0] seed_at(input int k);
    return SEED_STEP * 32'(k + 1);
  endfunction

  // Rank over GF(2) of the 16 masks rotl32(seed, 2i) that make h16
  function automatic int seed_rank(input logic [31:0] seed);
    logic [31:0] basis[32];
    logic [31:0] mask;
    int rank;
    foreach (basis[b]) begin
      basis[b] = '0;
    end
    rank = 0;
    for (int i = 0; i < 16; i++) begin
      mask = rotl32(seed, 2 * i);
      for (int b = 31; b >= 0; b--) begin
        if (mask[b]) begin
          if (basis[b] == '0) begin
            basis[b] = mask;
            rank++;
            break;
          end
          mask ^= basis[b];
        end
      end
    end
    return rank;
  endfunction

  function automatic bit seed_fits(input key_list_t keys, input logic [31:0] seed);
    int per_set[FLOWS];
    bit seen[logic [15:0]];
    logic [15:0] h;
    if (seed_rank(seed) < 16) begin
      return 1'b0;
    end
    foreach (per_set[s]) begin
      per_set[s] = 0;
    end
    foreach (keys[n]) begin
      h = key_hash16(keys[n], seed);
      if (seen.exists(h)) begin
        return 1'b0;
      end
      seen[h] = 1'b1;
      per_set[h[5:0]]++;
      if (per_set[h[5:0]] > 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Two keys of one fold32 have one h16 under every seed, so the later one is refused before the
  // search rather than letting the search run to SEED_LIMIT.
  function automatic bit key_refused(input key_list_t keys, input int n);
    for (int m = 0; m < n; m++) begin
      if (fold32(keys[m]) == fold32(keys[n])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Returns the number of seeds tried, or 0 when no seed within SEED_LIMIT fits the keys that are
  // not refused.
  function automatic int find_seed(input key_list_t keys, output logic [31:0] seed);
    key_list_t chosen;
    foreach (keys[n]) begin
      if (!key_refused(keys, n)) begin
        chosen.push_back(keys[n]);
      end
    end
    for (int k = 0; k < SEED_LIMIT; k++) begin
      seed = seed_at(k);
      if (seed_fits(chosen, seed)) begin
        return k + 1;
      end
    end
    seed = SEED_RESET;
    return 0;
  endfunction

  // Ways are given in key order, so the first key of a set takes way 0. A refused key takes no way.
  // It keeps its place in the lists, at its set and way 0, and must not be written.
  function automatic void assign_slots(input key_list_t keys, input logic [31:0] seed,
                                       output logic [5:0] sets[$], output logic ways[$]);
    int used[FLOWS];
    logic [15:0] h;
    logic [5:0] s;
    foreach (used[n]) begin
      used[n] = 0;
    end
    sets.delete();
    ways.delete();
    foreach (keys[n]) begin
      h = key_hash16(keys[n], seed);
      s = h[5:0];
      sets.push_back(s);
      if (key_refused(keys, n)) begin
        ways.push_back(1'b0);
      end else begin
        ways.push_back(used[s] != 0);
        used[s]++;
      end
    end
  endfunction

  // PARTITION MODEL
  class lhe_ref_partition;

    logic [1:0] partition;
    logic [31:0] seed;
    int refused_flows[$];  // flows refused by the last install

    // Flow table and screen
    logic ft_valid[FLOWS][2];
    logic [5:0] ft_flow[FLOWS][2];
    key_t ft_key[FLOWS][2];
    logic screen_valid[FLOWS];
    logic [15:0] screen_hash[FLOWS];

    // Outstanding table
    logic ot_valid[OT_ENTRIES];
    logic [6:0] ot_hist[OT_ENTRIES];
    logic [39:0] ot_start[OT_ENTRIES];
    logic [15:0] ot_check[OT_ENTRIES];
    logic ot_uncounted[OT_ENTRIES];

    // Counters
    logic [31:0] hist[HISTOGRAMS][BINS];
    logic [31:0] cmd_miss;
    logic [31:0] cpl_miss;
    logic [31:0] overwrite;
    logic [31:0] orphan;
    logic [31:0] cmd_count;
    logic [31:0] cpl_count;

    // Accepted events not yet ordered against the other stream
    event_t cmd_pending[$];
    event_t cpl_pending[$];

    function new(logic [1:0] number = 2'd0);
      partition = number;
      reset();
    endfunction

    // State after rst_n and the init walk that follows it
    function void reset();
      seed = SEED_RESET;
      cmd_miss = '0;
      cpl_miss = '0;
      overwrite = '0;
      orphan = '0;
      cmd_count = '0;
      cpl_count = '0;
      cmd_pending.delete();
      cpl_pending.delete();
      init_walk();
    endfunction

    // Walk after reset or MBIST: tables and histograms clear, seed and drop counters kept
    function void init_walk();
      foreach (ft_valid[s, w]) begin
        ft_valid[s][w] = 1'b0;
        ft_flow[s][w] = '0;
        ft_key[s][w] = '0;
      end
      foreach (screen_valid[f]) begin
        screen_valid[f] = 1'b0;
        screen_hash[f] = '0;
      end
      foreach (ot_valid[i]) begin
        ot_valid[i] = 1'b0;
        ot_hist[i] = '0;
        ot_start[i] = '0;
        ot_check[i] = '0;
        ot_uncounted[i] = 1'b0;
      end
      foreach (hist[h, b]) begin
        hist[h][b] = '0;
      end
      cmd_pending.delete();
      cpl_pending.delete();
    endfunction

    // CONFIGURATION
    function void set_seed(logic [31:0] value);
      drain();
      seed = value;
    endfunction

    // FT_WRITE: the screen takes h16 under the seed of the moment
    function void write_flow(logic [5:0] set_number, logic way, logic [5:0] flow, logic valid, key_t key);
      drain();
      ft_valid[set_number][way] = valid;
      ft_flow[set_number][way] = flow;
      ft_key[set_number][way] = key;
      screen_valid[flow] = valid;
      screen_hash[flow] = key_hash16(key, seed);
    endfunction

    // Seed search and table fill as software does it. Flow n gets keys[n], and the flow of a refused
    // key stays empty. Returns seeds tried.
    function int install(key_list_t keys);
      logic [31:0] found;
      logic [5:0] sets[$];
      logic ways[$];
      int tried;
      refused_flows.delete();
      foreach (keys[n]) begin
        if (key_refused(keys, n)) begin
          refused_flows.push_back(n);
        end
      end
      tried = find_seed(keys, found);
      if (tried == 0) begin
        return 0;
      end
      set_seed(found);
      assign_slots(keys, found, sets, ways);
      foreach (keys[n]) begin
        if (!key_refused(keys, n)) begin
          write_flow(sets[n], ways[n], 6'(n), 1'b1, keys[n]);
        end
      end
      return tried;
    endfunction

    // Register read; RC counters clear. Unmodelled addresses return 0.
    function logic [31:0] read_config(logic [7:0] addr);
      logic [31:0] value;
      drain();
      value = '0;
      case (addr)
        CFG_SEED: value = seed;
        CFG_CMD_MISS: begin
          value = cmd_miss;
          cmd_miss = '0;
        end
        CFG_CPL_MISS: begin
          value = cpl_miss;
          cpl_miss = '0;
        end
        CFG_OVERWRITE: begin
          value = overwrite;
          overwrite = '0;
        end
        CFG_ORPHAN: begin
          value = orphan;
          orphan = '0;
        end
        CFG_CMD_COUNT: begin
          value = cmd_count;
          cmd_count = '0;
        end
        CFG_CPL_COUNT: begin
          value = cpl_count;
          cpl_count = '0;
        end
        default: value = '0;
      endcase
      return value;
    endfunction

    // EVENTS
    // Events are given in acceptance order of their own stream. They are applied in the order of the
    // arrival merge, so an event waits here until the other stream shows an event that is not older.
    function void command(event_t ev);
      cmd_count = saturating_increment(cmd_count);
      cmd_pending.push_back(ev);
      merge();
    endfunction

    function void completion(event_t ev);
      cpl_count = saturating_increment(cpl_count);
      cpl_pending.push_back(ev);
      merge();
    endfunction

    function void merge();
      while (cmd_pending.size() > 0 && cpl_pending.size() > 0) begin
        if (completion_first(ev_time(cmd_pending[0]), ev_time(cpl_pending[0]))) begin
          apply_completion(cpl_pending.pop_front());
        end else begin
          apply_command(cmd_pending.pop_front());
        end
      end
    endfunction

    // Call when the partition is quiet: the remaining events of one stream go in their own order.
    function void drain();
      merge();
      while (cmd_pending.size() > 0) begin
        apply_command(cmd_pending.pop_front());
      end
      while (cpl_pending.size() > 0) begin
        apply_completion(cpl_pending.pop_front());
      end
    endfunction

    // Way 0 wins if software ever installs one key in both ways.
    function bit lookup(key_t key, output logic [5:0] flow);
      logic [15:0] h;
      h = key_hash16(key, seed);
      flow = '0;
      for (int w = 0; w < 2; w++) begin
        if (ft_valid[h[5:0]][w] && ft_key[h[5:0]][w] == key) begin
          flow = ft_flow[h[5:0]][w];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The lowest flow wins if two screen entries hold one hash.
    function bit screen(key_t key, output logic [5:0] flow);
      logic [15:0] h;
      h = key_hash16(key, seed);
      flow = '0;
      for (int f = 0; f < FLOWS; f++) begin
        if (screen_valid[f] && screen_hash[f] == h) begin
          flow = 6'(f);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void apply_command(event_t ev);
      key_t key;
      logic [5:0] flow;
      logic [3:0] opclass;
      logic [10:0] idx;
      logic [47:0] arrival;
      key = ev_key(ev);
      if (!lookup(key, flow)) begin
        cmd_miss = saturating_increment(cmd_miss);
        return;
      end
      opclass = ev_class(ev);
      idx = event_index(key, ev_tag(ev), ev_queue(ev));
      if (ot_valid[idx]) begin
        overwrite = saturating_increment(overwrite);
      end
      ot_valid[idx] = 1'b1;
      ot_hist[idx] = {flow, opclass == CLASS_WRITE};
      arrival = ev_time(ev);
      ot_start[idx] = arrival[39:0];
      ot_check[idx] = event_check(key, ev_tag(ev), ev_queue(ev));
      ot_uncounted[idx] = (opclass != CLASS_READ) && (opclass != CLASS_WRITE);
    endfunction

    function void apply_completion(event_t ev);
      key_t key;
      logic [5:0] flow;
      logic [10:0] idx;
      logic [47:0] arrival;
      logic [39:0] latency;
      logic [4:0] bin;
      key = ev_key(ev);
      if (!screen(key, flow)) begin
        cpl_miss = saturating_increment(cpl_miss);
        return;
      end
      idx = event_index(key, ev_tag(ev), ev_queue(ev));
      if (!ot_valid[idx] || ot_check[idx] != event_check(key, ev_tag(ev), ev_queue(ev))
          || ot_hist[idx][6:1] != flow) begin
        orphan = saturating_increment(orphan);
        return;
      end
      ot_valid[idx] = 1'b0;
      if (ot_uncounted[idx]) begin
        return;
      end
      arrival = ev_time(ev);
      latency = arrival[39:0] - ot_start[idx];
      bin = latency_bin(latency);
      hist[ot_hist[idx]][bin] = saturating_increment(hist[ot_hist[idx]][bin]);
    endfunction

    // SWEEP
    function logic [31:0] count(logic [6:0] histogram, logic [4:0] bin);
      return hist[histogram][bin];
    endfunction

    // Non-zero counters in export order ({flow, cls}, then bin), cleared as they are taken
    function void sweep(output logic [63:0] records[$]);
      drain();
      records.delete();
      for (int h = 0; h < HISTOGRAMS; h++) begin
        for (int b = 0; b < BINS; b++) begin
          if (hist[h][b] != '0) begin
            records.push_back(sweep_record(partition, 7'(h), 5'(b), hist[h][b]));
            hist[h][b] = '0;
          end
        end
      end
    endfunction

  endclass

endpackage
