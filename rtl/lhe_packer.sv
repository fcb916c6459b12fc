// Export buffers and the packer that streams the non-zero counters of one partition.
module lhe_packer (
  input  logic         clk,
  input  logic         rst_n,

  // SWEEP SIDE
  input  logic         start,
  input  logic [1:0]   part,
  input  logic [63:0]  cycle,
  input  logic [31:0]  interval,
  input  logic         wr_valid,
  input  logic [8:0]   wr_index,
  input  logic [255:0] wr_data,
  output logic         busy,

  // AXI4-STREAM
  output logic         exp_tvalid,
  input  logic         exp_tready,
  output logic [255:0] exp_tdata,
  output logic         exp_tlast,

  // MBIST COLLARS
  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  output logic [1:0]   bist_fail
);

  localparam int WORDS = 512;

  typedef enum logic [2:0] {
    P_IDLE,
    P_FILL,
    P_HEADER,
    P_SCAN,
    P_FLUSH,
    P_DRAIN
  } packer_state_t;

  packer_state_t state;
  logic [1:0]    head_part;
  logic [63:0]   head_cycle;
  logic [31:0]   head_interval;
  logic [12:0]   total;             // non-zero counters written by the sweep
  logic [12:0]   sent;              // records in beats already pushed
  logic          scanning;          // copy of state == P_SCAN for the word and fetch enables

  // OUTPUT QUEUE
  // Two entries with a read pointer. An entry loads only on push at the write pointer, and push
  // looks at registered state alone, so exp_tready reaches just exp_tvalid, queue_full and the
  // read pointer. The read pointer is kept in SELECT_COPIES equal flops, each selecting one slice
  // of exp_tdata from the two entries, to keep the fan-out between the flop and the ports small.
  localparam int SELECT_COPIES = 16;
  localparam int SLICE = 256 / SELECT_COPIES;

  logic                     push;
  logic [255:0]             push_data;
  logic                     push_last;
  logic                     pop;
  logic                     queue_full;     // both entries hold a beat
  logic                     space;
  logic                     queue_empty;
  logic [SELECT_COPIES-1:0] read_pointer;
  logic                     write_pointer;
  logic [1:0][255:0]        entry_data;
  logic [1:0]               entry_last;

  assign pop = exp_tvalid && exp_tready;
  assign space = !queue_full;
  assign queue_empty = !exp_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_tvalid <= 1'b0;
      queue_full <= 1'b0;
      read_pointer <= '0;
      write_pointer <= 1'b0;
    end else begin
      if (pop) begin
        exp_tvalid <= queue_full || push;
        queue_full <= 1'b0;
        read_pointer <= ~read_pointer;
      end else if (push) begin
        exp_tvalid <= 1'b1;
        queue_full <= exp_tvalid;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  // The last flags are control outputs, so they are reset; the data words are not.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == 1'(e)) begin
        entry_data[e] <= push_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_last[e] <= 1'b0;
      end else if (push && write_pointer == 1'(e)) begin
        entry_last[e] <= push_last;
      end
    end
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_slice
    assign exp_tdata[SLICE*c +: SLICE] = entry_data[read_pointer[c]][SLICE*c +: SLICE];
  end

  assign exp_tlast = entry_last[read_pointer[0]];

  // BUFFERS
  logic [1:0]       buf_ce;
  logic             buf_we;
  logic [7:0]       buf_addr;
  logic [1:0][255:0] buf_rdata;
  logic             fetch;
  logic [9:0]       fetch_index;

  always_comb begin
    buf_ce = 2'b00;
    buf_we = 1'b0;
    buf_addr = {fetch_index[8:2], fetch_index[0]};
    if (state == P_FILL && wr_valid) begin
      buf_ce[wr_index[1]] = 1'b1;
      buf_we = 1'b1;
      buf_addr = {wr_index[8:2], wr_index[0]};
    end else if (fetch) begin
      buf_ce[fetch_index[1]] = 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    lhe_sram_sp #(
      .DEPTH(256),
      .WIDTH(256)
    ) u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .ce          (buf_ce[b]),
      .we          (buf_we),
      .addr        (buf_addr),
      .wdata       (wr_data),
      .rdata       (buf_rdata[b]),
      .bist_active (bist_active),
      .bist_valid  (bist_valid),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_invert (bist_invert),
      .bist_checker(bist_checker),
      .bist_fail   (bist_fail[b])
    );
  end

  // NON-ZERO COUNT
  // Counted one cycle after the write, so the header waits for the last count to land.
  logic [3:0] word_nonzero;
  logic [3:0] count_value;
  logic       count_valid;

  always_comb begin
    word_nonzero = '0;
    for (int j = 0; j < 8; j++) begin
      word_nonzero = word_nonzero + {3'd0, wr_data[32*j +: 32] != 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= (state == P_FILL) && wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_value <= word_nonzero;
  end

  // FETCH
  // A read loaded at edge e returns data after e+1, which stays on rdata until that buffer's next
  // read, so a fetched word may wait there while the word register is still in use.
  logic         fetch_issued;
  logic         fetch_ready;
  logic         fetch_buffer;
  logic         word_valid;
  logic         word_half;
  logic [8:0]   word_index;
  logic [255:0] word_data;
  logic         consume;
  logic         assemble;
  logic         half_valid;
  logic         word_free;
  logic         capture;

  assign assemble = scanning && half_valid && space;
  assign consume = scanning && word_valid && (!half_valid || space);
  assign word_free = !word_valid || (consume && word_half);
  assign capture = fetch_ready && word_free;
  assign fetch = scanning && (fetch_index != 10'(WORDS)) && !fetch_issued &&
                 (!fetch_ready || capture);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      fetch_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_issued <= fetch;
      if (fetch_issued) begin
        fetch_ready <= 1'b1;
      end else if (capture) begin
        fetch_ready <= 1'b0;
      end
      if (capture) begin
        word_valid <= 1'b1;
      end else if (word_free) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == P_HEADER) begin
      fetch_index <= '0;
    end else if (fetch) begin
      fetch_index <= fetch_index + 10'd1;
      fetch_buffer <= fetch_index[1];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      word_data <= buf_rdata[fetch_buffer];
      word_index <= fetch_index[8:0] - 9'd1;
      word_half <= 1'b0;
    end else if (consume) begin
      word_half <= 1'b1;
    end
  end

  // RECORDS OF ONE HALF WORD
  // Half h of word n holds the counters of bins {n[1:0], h, j} for j = 0..3 of histogram word n[8:2].
  // Both halves are compacted side by side and word_half picks one at the record register, so its
  // fan-out stays off the compaction. This also keeps consume off the word register's load enable.
  logic [1:0][3:0][63:0] record;
  logic [1:0][3:0]       nonzero;
  logic [1:0][3:0][3:0]  take;     // slot k of half h takes record j: take[h][k][j]
  logic [1:0][3:0][63:0] compact;
  logic [1:0][2:0]       found;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        record[h][j] = {1'b1, 17'd0, head_part, word_index[8:2], word_index[1:0], 1'(h), 2'(j),
                        word_data[128*h + 32*j +: 32]};
        nonzero[h][j] = (word_data[128*h + 32*j +: 32] != 32'd0);
      end
    end
  end

  // Slot k takes the record that has exactly k non-zero records below it, so every select is a
  // function of the four flags alone.
  always_comb begin
    logic [2:0] below;
    for (int h = 0; h < 2; h++) begin
      found[h] = '0;
      for (int j = 0; j < 4; j++) begin
        below = found[h];
        for (int k = 0; k < 4; k++) begin
          take[h][k][j] = nonzero[h][j] && (below == 3'(k));
        end
        found[h] = found[h] + {2'd0, nonzero[h][j]};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        compact[h][k] = '0;
        for (int j = 0; j < 4; j++) begin
          compact[h][k] = compact[h][k] | ({64{take[h][k][j]}} & record[h][j]);
        end
      end
    end
  end

  logic [3:0][63:0] half_records;
  logic [2:0]       half_found;
  logic             half_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (consume) begin
      half_valid <= 1'b1;
    end else if (assemble) begin
      half_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      half_records <= compact[word_half];
      half_found <= found[word_half];
      half_last <= word_half && (word_index == 9'(WORDS - 1));
    end
  end

  // BEAT ASSEMBLY
  logic [2:0][63:0] stage;
  logic [1:0]       fill;
  logic [6:0][63:0] combined;
  logic [2:0]       joined;

  always_comb begin
    combined = '0;
    for (int k = 0; k < 3; k++) begin
      if (k < 32'(fill)) begin
        combined[k] = stage[k];
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (m < 32'(half_found)) begin
        combined[3'(fill) + 3'(m)] = half_records[m];
      end
    end
  end

  assign joined = {1'b0, fill} + half_found;

  always_comb begin
    push = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    case (state)
      P_HEADER: begin
        push = space && !count_valid;
        push_data = {158'd0, head_part, head_interval, head_cycle};
        push_last = (total == 13'd0);
      end
      P_SCAN: begin
        push = assemble && (joined >= 3'd4);
        push_data = {combined[3], combined[2], combined[1], combined[0]};
        push_last = (sent + 13'd4 == total);
      end
      P_FLUSH: begin
        push = space;
        push_data = {64'd0, stage[2], stage[1], stage[0]};
        for (int k = 0; k < 3; k++) begin
          if (k >= 32'(fill)) begin
            push_data[64*k +: 64] = '0;
          end
        end
        push_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == P_HEADER) begin
      fill <= '0;
      sent <= '0;
    end else if (assemble) begin
      if (joined >= 3'd4) begin
        fill <= 2'(joined - 3'd4);
        sent <= sent + 13'd4;
        stage <= {combined[6], combined[5], combined[4]};
      end else begin
        fill <= joined[1:0];
        stage <= {combined[2], combined[1], combined[0]};
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= P_IDLE;
      total <= '0;
      scanning <= 1'b0;
    end else begin
      case (state)
        P_IDLE: begin
          if (start) begin
            total <= '0;
            state <= P_FILL;
          end
        end
        P_FILL: begin
          if (count_valid) begin
            total <= total + {9'd0, count_value};
          end
          if (wr_valid && wr_index == 9'(WORDS - 1)) begin
            state <= P_HEADER;
          end
        end
        P_HEADER: begin
          if (count_valid) begin
            total <= total + {9'd0, count_value};
          end else if (space) begin
            state <= (total == 13'd0) ? P_DRAIN : P_SCAN;
            scanning <= (total != 13'd0);
          end
        end
        P_SCAN: begin
          if (assemble && half_last) begin
            scanning <= 1'b0;
            if (joined == 3'd0 || joined == 3'd4) begin
              state <= P_DRAIN;
            end else begin
              state <= P_FLUSH;
            end
          end
        end
        P_FLUSH: begin
          if (space) begin
            state <= P_DRAIN;
          end
        end
        default: begin
          if (queue_empty) begin
            state <= P_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == P_IDLE && start) begin
      head_part <= part;
      head_cycle <= cycle;
      head_interval <= interval;
    end
  end

  assign busy = (state != P_IDLE);

endmodule
