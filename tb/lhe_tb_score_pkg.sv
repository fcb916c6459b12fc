package lhe_tb_score_pkg;

  import lhe_pkg::*;
  import lhe_ref_pkg::*;
  import lhe_tb_pkg::*;

  typedef struct {
    int          partition;
    logic [31:0] interval;
    logic [63:0] start;        // cycle count in the header
    longint      header_cycle; // bench cycle of the header beat
    longint      last_cycle;   // bench cycle of the tlast beat
    logic [63:0] records[$];
  } packet_t;

  class lhe_tb_scoreboard;

    lhe_ref_partition model[4];

    // Export decode
    bit          in_packet;
    packet_t     current;
    packet_t     packets[$];   // completed, kept for the test to inspect
    int          packet_count;
    bit          trace;        // +trace_export prints every packet

    // Counts taken from sweeps that overlap traffic, compared on settle()
    bit          accumulate[4];
    logic [31:0] received[4][HISTOGRAMS][BINS];

    function new();
      for (int p = 0; p < 4; p++) begin
        model[p] = new(2'(p));
        accumulate[p] = 1'b0;
      end
      clear_received();
      in_packet = 1'b0;
      packet_count = 0;
      trace = $test$plusargs("trace_export");
    endfunction

    function void clear_received();
      foreach (received[p, h, b]) begin
        received[p][h][b] = '0;
      end
    endfunction

    // Reset of the whole engine: models, decode state and counts
    function void reset_all();
      for (int p = 0; p < 4; p++) begin
        model[p].reset();
        accumulate[p] = 1'b0;
      end
      clear_received();
      in_packet = 1'b0;
      packets.delete();
    endfunction

    // EVENTS
    function void accept(int partition, accept_t entry);
      if (entry.cpl) begin
        model[partition].completion(entry.data);
      end else begin
        model[partition].command(entry.data);
      end
    endfunction

    // EXPORT STREAM
    function void beat(beat_t value);
      logic [63:0] record;
      if (!in_packet) begin
        current.records.delete();
        current.partition = int'(value.data[97:96]);
        current.interval = value.data[95:64];
        current.start = value.data[63:0];
        current.header_cycle = value.cycle;
        check(value.data[255:98] == '0,
              $sformatf("header beat with bits set above [97]: %h", value.data));
        in_packet = 1'b1;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          record = value.data[64 * slot +: 64];
          if (record == '0) begin
            check(value.last, $sformatf("partition %0d: empty record slot %0d in a beat before tlast",
                                        current.partition, slot));
            for (int rest = slot + 1; rest < 4; rest++) begin
              check(value.data[64 * rest +: 64] == '0,
                    $sformatf("partition %0d: record after an empty slot", current.partition));
            end
            break;
          end
          check_record_format(record);
          current.records.push_back(record);
        end
      end
      if (value.last) begin
        current.last_cycle = value.cycle;
        in_packet = 1'b0;
        finish_packet();
      end
    endfunction

    function void check_record_format(logic [63:0] record);
      check(record[63] && record[62:46] == '0,
            $sformatf("partition %0d: record 0x%016h has bad marker bits", current.partition, record));
      check(int'(record[45:44]) == current.partition,
            $sformatf("partition %0d: record 0x%016h names partition %0d", current.partition, record,
                      record[45:44]));
      check(record[31:0] != '0,
            $sformatf("partition %0d: record 0x%016h with a zero count", current.partition, record));
      if (current.records.size() > 0) begin
        logic [63:0] previous;
        previous = current.records[$];
        check(record[43:32] > previous[43:32],
              $sformatf("partition %0d: record 0x%016h out of order after 0x%016h", current.partition,
                        record, previous));
      end
    endfunction

    // A sweep that ran while the partition was quiet must match the model
    // record for record; otherwise its counts are kept for settle().
    function void finish_packet();
      int p;
      p = current.partition;
      packet_count++;
      if (trace) begin
        $display("packet: partition %0d interval %0d start %0d, header at %0d, tlast at %0d, %0d records",
                 p, current.interval, current.start, current.header_cycle, current.last_cycle,
                 current.records.size());
      end
      if (accumulate[p]) begin
        foreach (current.records[n]) begin
          logic [63:0] record;
          record = current.records[n];
          received[p][record[43:37]][record[36:32]] += record[31:0];
        end
      end else begin
        compare_sweep(p, current.records);
      end
      packets.push_back(current);
    endfunction

    function void compare_sweep(int p, logic [63:0] records[$]);
      logic [63:0] expected[$];
      int shown;
      model[p].sweep(expected);
      shown = 0;
      if (expected.size() != records.size()) begin
        bench_error($sformatf("partition %0d sweep: %0d records, model has %0d", p, records.size(),
                              expected.size()));
      end
      for (int n = 0; n < expected.size() && n < records.size(); n++) begin
        if (expected[n] != records[n] && shown < 8) begin
          shown++;
          bench_error($sformatf("partition %0d sweep record %0d: 0x%016h, model 0x%016h "
                                , p, n, records[n], expected[n]));
        end
      end
    endfunction

    // Counts of every sweep since accumulate was set, against the model's
    function void settle(int p);
      logic [63:0] expected[$];
      logic [31:0] modelled[HISTOGRAMS][BINS];
      int shown;
      model[p].sweep(expected);
      foreach (modelled[h, b]) begin
        modelled[h][b] = '0;
      end
      foreach (expected[n]) begin
        modelled[expected[n][43:37]][expected[n][36:32]] = expected[n][31:0];
      end
      shown = 0;
      foreach (modelled[h, b]) begin
        if (modelled[h][b] != received[p][h][b] && shown < 8) begin
          shown++;
          bench_error($sformatf("partition %0d flow %0d class %0d bin %0d: %0d counted, model %0d",
                                p, h >> 1, h & 1, b, received[p][h][b], modelled[h][b]));
        end
        received[p][h][b] = '0;
      end
      accumulate[p] = 1'b0;
    endfunction

    function packet_t last_packet(int p);
      for (int n = packets.size() - 1; n >= 0; n--) begin
        if (packets[n].partition == p) begin
          return packets[n];
        end
      end
      return current;
    endfunction

  endclass

endpackage
