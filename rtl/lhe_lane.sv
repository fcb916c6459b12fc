// Context lane: in-order event FIFO, outstanding-table access, entry check, latency and bin.
module lhe_lane
  import lhe_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // FROM THE FRONT END
  input  logic [1:0]         push,              // bit 0 is the older event
  input  lane_event_t        push_event [2],
  output logic               stop,

  // TO THE CROSSBAR
  output logic               upd_valid,
  output update_t            upd,
  input  logic [BANKS-1:0]   upd_bank_credit,

  // COUNTER PULSES
  output logic               cnt_overwrite,
  output logic               cnt_orphan,

  // CONTROL
  input  logic               init_active,
  output logic               busy,

  // MBIST
  input  logic               bist_active,
  input  logic               bist_valid,
  input  logic               bist_write,
  input  logic [7:0]         bist_addr,
  input  logic               bist_invert,
  input  logic               bist_checker,
  output logic               bist_fail
);

  localparam int SRAMS = OT_SRAMS / LANES;
  localparam int LANE_W = $clog2(LANES);
  localparam int SRAM_W = $clog2(SRAMS);
  localparam int ENTRIES = SRAMS * OT_DEPTH;
  localparam int ENTRY_W = SRAM_W + 8;
  localparam int DEPTH = LANE_FIFO_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int UPD_DEPTH = 4;                 // covers the three completions between issue and bin
  localparam int UPD_PTR_W = $clog2(UPD_DEPTH);
  localparam int CREDIT_W = $clog2(XBAR_DEPTH + 1);

  // Lane entry number {local SRAM, word}
  function automatic logic [ENTRY_W-1:0] entry_of(input logic [10:LANE_W] idx);
    return {idx[2:LANE_W], idx[10:3]};
  endfunction

  // EVENT FIFO
  lane_event_t       fifo_mem [DEPTH];
  logic [PTR_W-1:0]  wr_ptr;
  logic [PTR_W-1:0]  rd_ptr;
  logic [PTR_W:0]    fifo_count;
  logic [PTR_W:0]    fifo_count_next;
  logic [1:0]        push_count;
  logic [1:0]        pop_count;
  lane_event_t       first_event;

  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign first_event = push[0] ? push_event[0] : push_event[1];

  always_ff @(posedge clk) begin
    if (push[0] || push[1]) begin
      fifo_mem[wr_ptr] <= first_event;
    end
    if (push[0] && push[1]) begin
      fifo_mem[wr_ptr + 1'b1] <= push_event[1];
    end
  end

  assign fifo_count_next = fifo_count + (PTR_W + 1)'(push_count) - (PTR_W + 1)'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fifo_count <= '0;
      stop <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + PTR_W'(push_count);
      rd_ptr <= rd_ptr + PTR_W'(pop_count);
      fifo_count <= fifo_count_next;
      stop <= (DEPTH - 32'(fifo_count_next)) < FE_INFLIGHT;
    end
  end

  // ISSUE
  // At most one command and one completion leave together, and only for different SRAMs, so a
  // cycle has one table write, one update and at most one of each counter pulse.
  lane_event_t       head;
  lane_event_t       next_head;
  logic              head_ready;
  logic              pair_ready;
  logic              issue_head;
  logic              issue_next;
  logic              cpl_room;
  logic [2:0]        updates_owed;
  logic [UPD_PTR_W:0] upd_count;
  logic              cpl5_valid;
  logic              cpl6_valid;
  logic              u7_valid;

  assign head = fifo_mem[rd_ptr];
  assign next_head = fifo_mem[rd_ptr + 1'b1];

  // A completion issues only if the update buffer can take every completion already past issue.
  assign updates_owed = {2'b0, cpl5_valid} + {2'b0, cpl6_valid} + {2'b0, u7_valid};
  assign cpl_room = 32'(upd_count) + 32'(updates_owed) < UPD_DEPTH;

  // Events wait in the FIFO while the collars own the SRAMs.
  assign head_ready = (fifo_count != 0) && !bist_active && (!head.cpl || cpl_room);
  assign pair_ready = (fifo_count > 1)
                   && (next_head.cpl != head.cpl)
                   && (next_head.idx[2:LANE_W] != head.idx[2:LANE_W])
                   && (!next_head.cpl || cpl_room);
  assign issue_head = head_ready;
  assign issue_next = head_ready && pair_ready;
  assign pop_count = {1'b0, issue_head} + {1'b0, issue_next};

  logic              cmd_issue;
  logic              cpl_issue;
  lane_event_t       cmd_event;
  lane_event_t       cpl_event;

  assign cmd_issue = (issue_head && !head.cpl) || (issue_next && !next_head.cpl);
  assign cpl_issue = (issue_head && head.cpl) || (issue_next && next_head.cpl);
  assign cmd_event = head.cpl ? next_head : head;
  assign cpl_event = head.cpl ? head : next_head;

  // TABLE
  logic              table_ce [SRAMS];
  logic              table_we [SRAMS];
  logic [7:0]        table_addr [SRAMS];
  logic [63:0]       table_wdata;
  logic [63:0]       table_rdata [SRAMS];

  for (genvar s = 0; s < SRAMS; s++) begin : g_port
    logic cmd_here;
    logic cpl_here;

    assign cmd_here = cmd_issue && (32'(cmd_event.idx[2:LANE_W]) == s);
    assign cpl_here = cpl_issue && (32'(cpl_event.idx[2:LANE_W]) == s);
    assign table_ce[s] = cmd_here || cpl_here;
    assign table_we[s] = cmd_here;
    assign table_addr[s] = cmd_here ? cmd_event.idx[10:3] : cpl_event.idx[10:3];
  end

  assign table_wdata = {cmd_event.uncounted, cmd_event.chk, cmd_event.stamp, cmd_event.hist};

  lhe_octable #(
    .LANE (LANE),
    .LANES(LANES)
  ) u_octable (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .rdata       (table_rdata),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .bist_fail   (bist_fail)
  );

  // ACCESS PIPELINE
  // Stage 5 runs beside the wrapper input flops and stage 6 beside the macro access. Each SRAM takes
  // its events in issue order, so a completion issued after a command of its index reads the new
  // word from the macro and needs no data bypass.
  logic               cmd5_valid;
  logic               cmd6_valid;
  logic [ENTRY_W-1:0] cmd5_entry;
  logic [ENTRY_W-1:0] cmd6_entry;
  logic [ENTRY_W-1:0] cpl5_entry;
  logic [ENTRY_W-1:0] cpl6_entry;
  logic [15:0]        cpl5_chk;
  logic [15:0]        cpl6_chk;
  logic [39:0]        cpl5_stamp;
  logic [39:0]        cpl6_stamp;
  logic [5:0]         cpl5_flow;
  logic [5:0]         cpl6_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd5_valid <= 1'b0;
      cmd6_valid <= 1'b0;
      cpl5_valid <= 1'b0;
      cpl6_valid <= 1'b0;
    end else begin
      cmd5_valid <= cmd_issue;
      cmd6_valid <= cmd5_valid;
      cpl5_valid <= cpl_issue;
      cpl6_valid <= cpl5_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd5_entry <= entry_of(cmd_event.idx[10:LANE_W]);
    cmd6_entry <= cmd5_entry;
    cpl5_entry <= entry_of(cpl_event.idx[10:LANE_W]);
    cpl6_entry <= cpl5_entry;
    cpl5_chk <= cpl_event.chk;
    cpl6_chk <= cpl5_chk;
    cpl5_stamp <= cpl_event.stamp;
    cpl6_stamp <= cpl5_stamp;
    cpl5_flow <= cpl_event.hist[6:1];
    cpl6_flow <= cpl5_flow;
  end

  // VALID FLOPS
  // The valid bit is read one cycle ahead, in stage 5, to keep the 2048/LANES-way select off the
  // SRAM read path. The set or clear that stage 6 makes at the same edge is forwarded into it.
  logic [ENTRIES-1:0] entry_valid;
  logic               cmd6_was_valid;
  logic               cpl6_was_valid;
  logic               cmd5_valid_next;
  logic               cpl5_valid_next;
  logic               entry_match;
  logic [63:0]        entry_word;
  logic               valid_clear;

  // Reset and the init walk clear the valid flops through a local register, one cycle late, so the
  // fan-out to every flop starts at a flop. The front end accepts nothing during either.
  always_ff @(posedge clk) begin
    valid_clear <= !rst_n || init_active;
  end

  always_comb begin
    cmd5_valid_next = entry_valid[cmd5_entry];
    if (cpl6_valid && entry_match && cpl6_entry == cmd5_entry) begin
      cmd5_valid_next = 1'b0;
    end
    if (cmd6_valid && cmd6_entry == cmd5_entry) begin
      cmd5_valid_next = 1'b1;
    end
  end

  always_comb begin
    cpl5_valid_next = entry_valid[cpl5_entry];
    if (cpl6_valid && entry_match && cpl6_entry == cpl5_entry) begin
      cpl5_valid_next = 1'b0;
    end
    if (cmd6_valid && cmd6_entry == cpl5_entry) begin
      cpl5_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    cmd6_was_valid <= cmd5_valid_next && !valid_clear;
    cpl6_was_valid <= cpl5_valid_next && !valid_clear;
  end

  always_ff @(posedge clk) begin
    if (valid_clear) begin
      entry_valid <= '0;
    end else begin
      if (cmd6_valid) begin
        entry_valid[cmd6_entry] <= 1'b1;
      end
      if (cpl6_valid && entry_match) begin
        entry_valid[cpl6_entry] <= 1'b0;
      end
    end
  end

  // ENTRY CHECK
  assign entry_word = table_rdata[cpl6_entry[ENTRY_W-1:8]];
  assign entry_match = cpl6_was_valid
                    && (entry_word[62:47] == cpl6_chk)
                    && (entry_word[6:1] == cpl6_flow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_overwrite <= 1'b0;
      cnt_orphan <= 1'b0;
      u7_valid <= 1'b0;
    end else begin
      cnt_overwrite <= cmd6_valid && cmd6_was_valid;
      cnt_orphan <= cpl6_valid && !entry_match;
      u7_valid <= cpl6_valid && entry_match && !entry_word[63];
    end
  end

  // LATENCY
  logic [6:0]  u7_hist;
  logic [39:0] u7_latency;

  always_ff @(posedge clk) begin
    u7_hist <= entry_word[6:0];
    u7_latency <= cpl6_stamp - entry_word[46:7];
  end

  // UPDATE BUFFER
  // Filled only while the oldest update waits for a bank credit, otherwise bypassed.
  update_t              u7_update;
  update_t              upd_mem [UPD_DEPTH];
  logic [UPD_PTR_W-1:0] upd_wr_ptr;
  logic [UPD_PTR_W-1:0] upd_rd_ptr;
  update_t              candidate;
  logic                 candidate_valid;
  logic [3:0]           candidate_bank;
  logic                 send;
  logic                 buffer_push;
  logic                 buffer_pop;

  assign u7_update.hist = u7_hist;
  assign u7_update.bin = latency_bin(u7_latency);

  assign candidate = (upd_count != 0) ? upd_mem[upd_rd_ptr] : u7_update;
  assign candidate_valid = (upd_count != 0) || u7_valid;
  assign candidate_bank = candidate.bin[4:1];

  // CREDITS
  logic [CREDIT_W-1:0] credit [BANKS];

  assign send = candidate_valid && (credit[candidate_bank] != 0);
  assign buffer_push = u7_valid && ((upd_count != 0) || !send);
  assign buffer_pop = (upd_count != 0) && send;

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic taken;

    assign taken = send && (32'(candidate_bank) == b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(XBAR_DEPTH);
      end else begin
        credit[b] <= credit[b] + CREDIT_W'(upd_bank_credit[b]) - CREDIT_W'(taken);
      end
    end
  end

  // The slot at the write pointer is free whenever u7_valid is set, because cpl_room keeps the
  // buffer and the completions in flight within UPD_DEPTH. Writing it on u7_valid alone keeps the
  // credit check out of the data enables.
  always_ff @(posedge clk) begin
    if (u7_valid) begin
      upd_mem[upd_wr_ptr] <= u7_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_wr_ptr <= '0;
      upd_rd_ptr <= '0;
      upd_count <= '0;
    end else begin
      upd_wr_ptr <= upd_wr_ptr + UPD_PTR_W'(buffer_push);
      upd_rd_ptr <= upd_rd_ptr + UPD_PTR_W'(buffer_pop);
      upd_count <= upd_count + (UPD_PTR_W + 1)'(buffer_push) - (UPD_PTR_W + 1)'(buffer_pop);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      upd <= candidate;
    end
  end

  assign busy = (fifo_count != 0)
             || cmd5_valid
             || cmd6_valid
             || cpl5_valid
             || cpl6_valid
             || u7_valid
             || (upd_count != 0)
             || upd_valid
             || cnt_overwrite
             || cnt_orphan;

  // ASSERTIONS
`ifndef SYNTHESIS
  // The power-on state is arbitrary until the first reset reaches the lane, so the checks start with it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_own_index
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     !push[p] || 32'(push_event[p].idx[LANE_W-1:0]) == LANE);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   32'(fifo_count) + 32'(push_count) - 32'(pop_count) <= DEPTH);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   !(buffer_push && !buffer_pop && 32'(upd_count) == UPD_DEPTH));
`endif

endmodule
