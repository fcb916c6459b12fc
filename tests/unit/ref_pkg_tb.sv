// Checks the reference package against the hash vectors and a short counter scenario.
module ref_pkg_tb;

  import lhe_pkg::*;
  import lhe_ref_pkg::*;

  localparam int VECTORS = 8;
  localparam logic [111:0] KEY_STEP = 112'h9E3779B97F4A7C15F39CC0605CED;
  localparam logic [111:0] UNKNOWN_KEY = 112'h0123456789ABCDEF0123456789AB;

  // Target bit 16 and LUN bit 7 cancel in fold32, so no seed separates these two keys.
  localparam logic [111:0] TWIN_FIRST = 112'h111122223333_444455556666_0000;
  localparam logic [111:0] TWIN_SECOND = 112'h111122223333_444455546666_0080;

  typedef struct packed {
    logic [111:0] key;
    logic [31:0]  seed;
    logic [11:0]  qid;
    logic [15:0]  tag;
    logic [39:0]  latency;
    logic [15:0]  h16;
    logic [10:0]  idx;
    logic [15:0]  chk;
    logic [4:0]   bin;
  } vector_t;

  // Lines 1, 2, 4, 5, 8, 9, 10 and 17 of tests/cases/hash_vectors.txt
  localparam vector_t VECTOR[VECTORS] = '{
    '{112'h0000000000000000000000000000, 32'h9e3779b9, 12'h000, 16'h0000, 40'h0000000000, 16'h0000, 11'h000, 16'h0000, 5'd0},
    '{112'hffffffffffffffffffffffffffff, 32'h9e3779b9, 12'hfff, 16'hffff, 40'h0000000001, 16'hfcfc, 11'h706, 16'hfbf2, 5'd0},
    '{112'h8000000000000000000000000000, 32'hffffffff, 12'h800, 16'h8000, 40'h0000000003, 16'hffff, 11'h005, 16'h800b, 5'd1},
    '{112'h0123456789abcdef0123456789ab, 32'h3c6ef372, 12'h801, 16'h07ff, 40'h0000000004, 16'h36c3, 11'h77b, 16'h03e5, 5'd2},
    '{112'h8000000000008000000000008000, 32'h00000001, 12'h123, 16'habcd, 40'h007fffffff, 16'h000a, 11'h2ba, 16'hae8e, 5'd30},
    '{112'h5a5a5a5a5a5aa5a5a5a5a5a55a5a, 32'h80000000, 12'hffe, 16'h5555, 40'h0080000000, 16'hfd31, 11'h748, 16'h56eb, 5'd31},
    '{112'hffffffffffff000000000000ffff, 32'h55555555, 12'h00f, 16'haaaa, 40'hffffffffff, 16'h0000, 11'h242, 16'hab8d, 5'd31},
    '{112'h9fbb29d144e441bc858eb0b4362e, 32'hc8388871, 12'he7d, 16'h05f9, 40'h00000004e1, 16'h2932, 11'h315, 16'h0256, 5'd10}
  };

  int errors = 0;
  key_list_t keys;
  key_list_t twins;
  lhe_ref_partition model;
  lhe_ref_partition twin_model;

  task automatic expect_equal(string what, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      errors++;
      $error("%s: got %h, expected %h", what, got, want);
    end
  endtask

  function automatic logic [111:0] flow_key(int flow);
    return flow < 0 ? UNKNOWN_KEY : keys[flow];
  endfunction

  task automatic send_command(int flow, logic [3:0] opclass, logic [15:0] tag, logic [11:0] qid, logic [47:0] arrival);
    model.command(make_event(flow_key(flow), tag, opclass, qid, arrival));
  endtask

  task automatic send_completion(int flow, logic [15:0] tag, logic [11:0] qid, logic [47:0] arrival);
    model.completion(make_event(flow_key(flow), tag, CLASS_READ, qid, arrival));
  endtask

  task automatic expect_counters(logic [31:0] cmd_miss, logic [31:0] cpl_miss, logic [31:0] overwrite,
                                 logic [31:0] orphan, logic [31:0] cmd_count, logic [31:0] cpl_count);
    expect_equal("CMD_MISS", 64'(model.read_config(CFG_CMD_MISS)), 64'(cmd_miss));
    expect_equal("CPL_MISS", 64'(model.read_config(CFG_CPL_MISS)), 64'(cpl_miss));
    expect_equal("OVERWRITE", 64'(model.read_config(CFG_OVERWRITE)), 64'(overwrite));
    expect_equal("ORPHAN", 64'(model.read_config(CFG_ORPHAN)), 64'(orphan));
    expect_equal("CMD_COUNT", 64'(model.read_config(CFG_CMD_COUNT)), 64'(cmd_count));
    expect_equal("CPL_COUNT", 64'(model.read_config(CFG_CPL_COUNT)), 64'(cpl_count));
  endtask

  initial begin
    logic [31:0] seed;
    logic [5:0] sets[$];
    logic ways[$];
    logic [63:0] records[$];
    logic [5:0] flow;
    bit taken[logic [6:0]];
    int tried;

    // HASH VECTORS
    foreach (VECTOR[n]) begin
      expect_equal($sformatf("vector %0d h16", n), 64'(key_hash16(VECTOR[n].key, VECTOR[n].seed)), 64'(VECTOR[n].h16));
      expect_equal($sformatf("vector %0d idx", n), 64'(event_index(VECTOR[n].key, VECTOR[n].tag, VECTOR[n].qid)), 64'(VECTOR[n].idx));
      expect_equal($sformatf("vector %0d chk", n), 64'(event_check(VECTOR[n].key, VECTOR[n].tag, VECTOR[n].qid)), 64'(VECTOR[n].chk));
      expect_equal($sformatf("vector %0d bin", n), 64'(latency_bin(VECTOR[n].latency)), 64'(VECTOR[n].bin));
    end

    // ARRIVAL ORDER
    expect_equal("older", 64'(is_older(48'd5, 48'd6)), 64'd1);
    expect_equal("newer", 64'(is_older(48'd6, 48'd5)), 64'd0);
    expect_equal("tie", 64'(is_older(48'd7, 48'd7)), 64'd1);
    expect_equal("wrap", 64'(is_older(48'hFFFF_FFFF_FFF0, 48'd3)), 64'd1);
    expect_equal("completion older", 64'(completion_first(48'd10, 48'd9)), 64'd1);
    expect_equal("command older", 64'(completion_first(48'd9, 48'd10)), 64'd0);
    expect_equal("equal times", 64'(completion_first(48'd9, 48'd9)), 64'd0);
    expect_equal("half range", 64'(completion_first(48'd0, 48'h8000_0000_0000)), 64'd0);
    expect_equal("half range reversed", 64'(completion_first(48'h8000_0000_0000, 48'd0)), 64'd0);

    // SEED SEARCH
    for (int n = 0; n < FLOWS; n++) begin
      keys.push_back(KEY_STEP * 112'(n + 1));
    end
    tried = find_seed(keys, seed);
    expect_equal("seeds tried", 64'(tried), 64'd2078);
    expect_equal("seed", 64'(seed), 64'h464e0bae);
    assign_slots(keys, seed, sets, ways);
    expect_equal("flow 3 set", 64'(sets[3]), 64'd17);
    expect_equal("flow 3 way", 64'(ways[3]), 64'd0);
    foreach (sets[n]) begin
      expect_equal($sformatf("slot of flow %0d free", n), 64'(taken.exists({sets[n], ways[n]})), 64'd0);
      taken[{sets[n], ways[n]}] = 1'b1;
    end

    // TABLE FILL
    model = new(2'd1);
    expect_equal("install", 64'(model.install(keys)), 64'd2078);
    expect_equal("SEED", 64'(model.read_config(CFG_SEED)), 64'h464e0bae);
    foreach (keys[n]) begin
      expect_equal($sformatf("lookup of flow %0d", n), 64'(model.lookup(keys[n], flow)), 64'd1);
      expect_equal($sformatf("flow of key %0d", n), 64'(flow), 64'(n));
      expect_equal($sformatf("screen of flow %0d", n), 64'(model.screen(keys[n], flow)), 64'd1);
      expect_equal($sformatf("screen flow of key %0d", n), 64'(flow), 64'(n));
    end

    // KEY OF EQUAL FOLD32
    // Flow 2 holds the first key of the pair and flow 5 the second, which must be refused.
    for (int n = 0; n < 8; n++) begin
      twins.push_back(KEY_STEP * 112'(n + 1));
    end
    twins[2] = TWIN_FIRST;
    twins[5] = TWIN_SECOND;
    expect_equal("twin folds", 64'(fold32(TWIN_FIRST)), 64'(fold32(TWIN_SECOND)));
    expect_equal("first twin refused", 64'(key_refused(twins, 2)), 64'd0);
    expect_equal("second twin refused", 64'(key_refused(twins, 5)), 64'd1);
    tried = find_seed(twins, seed);
    expect_equal("twin seeds tried", 64'(tried), 64'd2);
    expect_equal("twin seed", 64'(seed), 64'h3c6ef372);
    assign_slots(twins, seed, sets, ways);
    taken.delete();
    foreach (sets[n]) begin
      if (n != 5) begin
        expect_equal($sformatf("twin slot of flow %0d free", n), 64'(taken.exists({sets[n], ways[n]})), 64'd0);
        taken[{sets[n], ways[n]}] = 1'b1;
      end
    end

    twin_model = new(2'd2);
    expect_equal("twin install", 64'(twin_model.install(twins)), 64'd2);
    expect_equal("refused flows", 64'(twin_model.refused_flows.size()), 64'd1);
    if (twin_model.refused_flows.size() == 1) begin
      expect_equal("refused flow", 64'(twin_model.refused_flows[0]), 64'd5);
    end
    foreach (twins[n]) begin
      expect_equal($sformatf("twin lookup of flow %0d", n), 64'(twin_model.lookup(twins[n], flow)),
                   64'(n != 5));
      if (n != 5) begin
        expect_equal($sformatf("twin flow of key %0d", n), 64'(flow), 64'(n));
      end
    end
    twin_model.command(make_event(TWIN_SECOND, 16'h0010, CLASS_READ, 12'd0, 48'd100));
    twin_model.command(make_event(TWIN_FIRST, 16'h0011, CLASS_READ, 12'd0, 48'd101));
    expect_equal("twin CMD_MISS", 64'(twin_model.read_config(CFG_CMD_MISS)), 64'd1);
    expect_equal("twin CMD_COUNT", 64'(twin_model.read_config(CFG_CMD_COUNT)), 64'd2);

    // EVENTS
    send_command(3, CLASS_READ, 16'h1234, 12'd5, 48'd1000);
    send_completion(3, 16'h1234, 12'd5, 48'd1300);
    send_command(7, CLASS_WRITE, 16'h0042, 12'd0, 48'd2000);
    send_command(7, CLASS_WRITE, 16'h0042, 12'd0, 48'd2010);
    send_completion(7, 16'h0042, 12'd0, 48'd7010);
    send_completion(3, 16'h9999, 12'd5, 48'd8000);
    send_command(-1, CLASS_READ, 16'h0001, 12'd0, 48'd8100);
    send_completion(-1, 16'h0001, 12'd0, 48'd8200);
    send_command(9, 4'h3, 16'h0100, 12'd0, 48'd8300);
    send_completion(9, 16'h0100, 12'd0, 48'd8400);
    send_completion(9, 16'h0100, 12'd0, 48'd8500);

    // A completion given after its command but older than it is applied first.
    send_command(11, CLASS_READ, 16'h0200, 12'd0, 48'd9000);
    send_completion(11, 16'h0200, 12'd0, 48'd8999);
    send_completion(11, 16'h0200, 12'd0, 48'd9100);

    // On a tie the command goes first.
    send_command(12, CLASS_READ, 16'h0300, 12'd0, 48'd9200);
    send_completion(12, 16'h0300, 12'd0, 48'd9200);

    expect_counters(32'd1, 32'd1, 32'd1, 32'd3, 32'd7, 32'd9);
    expect_counters(32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0);

    // SWEEP
    model.sweep(records);
    expect_equal("records", 64'(records.size()), 64'd4);
    if (records.size() == 4) begin
      expect_equal("record 0", records[0], 64'h8000_10c8_0000_0001);
      expect_equal("record 1", records[1], 64'h8000_11ec_0000_0001);
      expect_equal("record 2", records[2], 64'h8000_12c6_0000_0001);
      expect_equal("record 3", records[3], 64'h8000_1300_0000_0001);
    end
    model.sweep(records);
    expect_equal("records after clear", 64'(records.size()), 64'd0);

    // SATURATION
    model.hist[26][5] = '1;
    send_command(13, CLASS_READ, 16'h0400, 12'd0, 48'd10000);
    send_completion(13, 16'h0400, 12'd0, 48'd10040);
    model.sweep(records);
    expect_equal("saturated records", 64'(records.size()), 64'd1);
    if (records.size() == 1) begin
      expect_equal("saturated record", records[0], 64'h8000_1345_ffff_ffff);
    end
    expect_counters(32'd0, 32'd0, 32'd0, 32'd0, 32'd1, 32'd1);

    if (errors == 0) begin
      $display("ref_pkg_tb PASS");
    end else begin
      $display("ref_pkg_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
