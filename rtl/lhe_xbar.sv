// Crossbar from the lane output registers to the sixteen banks, with credit flow control.
module lhe_xbar
  import lhe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] upd_valid,
  input  update_t          upd [LANES],
  output logic [BANKS-1:0] credit [LANES],

  output logic [BANKS-1:0] bank_valid,
  output logic [6:0]       bank_hist [BANKS],
  output logic [BANKS-1:0] bank_half,
  input  logic [BANKS-1:0] bank_ready,

  output logic             busy
);

  localparam int PTR_W  = (XBAR_DEPTH > 1) ? $clog2(XBAR_DEPTH) : 1;
  localparam int FILL_W = $clog2(XBAR_DEPTH + 1);

  typedef struct packed {
    logic [6:0] hist;
    logic       half;
  } entry_t;

  logic [LANES-1:0] request [BANKS];  // FIFO (lane, bank) holds an entry
  logic [LANES-1:0] grant [BANKS];
  entry_t           head [BANKS][LANES];
  logic [BANKS-1:0] pending;          // per bank: any FIFO or credit still in flight

  // FIFOS AT THE BANK END
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      entry_t              slot [XBAR_DEPTH];
      logic [PTR_W-1:0]    write_ptr;
      logic [PTR_W-1:0]    read_ptr;
      logic [FILL_W-1:0]   fill;
      logic                push;
      logic                pop;
      logic                credit_q;

      assign push = upd_valid[l] & (upd[l].bin[4:1] == 4'(b));
      assign pop  = grant[b][l] & bank_ready[b];

      always_ff @(posedge clk) begin
        if (push) begin
          slot[write_ptr] <= '{hist: upd[l].hist, half: upd[l].bin[0]};
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= '0;
          read_ptr  <= '0;
          fill      <= '0;
          credit_q  <= 1'b0;
        end else begin
          if (push) begin
            write_ptr <= (write_ptr == PTR_W'(XBAR_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
          end
          if (pop) begin
            read_ptr <= (read_ptr == PTR_W'(XBAR_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
          end
          if (push && !pop) begin
            fill <= fill + 1'b1;
          end else if (pop && !push) begin
            fill <= fill - 1'b1;
          end
          credit_q <= pop;
        end
      end

      assign request[b][l] = (fill != '0);
      assign head[b][l]    = slot[read_ptr];
      assign credit[l][b]  = credit_q;

`ifndef SYNTHESIS
      // The power-on state is arbitrary until the first reset, so the FIFO check starts with it.
      logic reset_seen = 1'b0;

      always_ff @(posedge clk) begin
        if (rst_n !== 1'b1) begin
          reset_seen <= 1'b1;
        end
      end

      // The lane spends a credit for every push, so a full FIFO never sees one.
      always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
          assert (!(push && !pop && fill == FILL_W'(XBAR_DEPTH)))
            else $error("crossbar FIFO lane %0d bank %0d overflow", l, b);
        end
      end
`endif
    end
  end

  // ROUND-ROBIN ARBITERS
  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic [LANES-1:0] above;          // lanes after the last one served
    logic [LANES-1:0] masked;
    logic [LANES-1:0] pick;
    logic             served;

    assign masked = request[b] & above;
    assign pick   = (masked != '0) ? masked : request[b];
    assign grant[b] = pick & (~pick + 1'b1);
    assign served   = bank_ready[b] & (request[b] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above <= '0;
      end else if (served) begin
        above <= ~((grant[b] << 1) - 1'b1);
      end
    end

    always_comb begin
      entry_t selected;
      selected = '0;
      for (int l = 0; l < LANES; l++) begin
        selected = selected | ({$bits(entry_t){grant[b][l]}} & head[b][l]);
      end
      bank_hist[b] = selected.hist;
      bank_half[b] = selected.half;
    end

    assign bank_valid[b] = (request[b] != '0);

    always_comb begin
      pending[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        pending[b] = pending[b] | request[b][l] | credit[l][b];
      end
    end
  end

  assign busy = (pending != '0);

endmodule
