// Completion screen holding the seeded 16-bit key hash of every installed flow.
module lhe_front_screen
  import lhe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // INSTALL
  input  logic        write,
  input  logic [5:0]  write_flow,
  input  logic        write_valid,
  input  logic [15:0] write_hash,

  // LOOKUP
  input  logic [15:0] hash [8],
  output logic        hit,
  output logic [5:0]  flow
);

  logic [FLOWS-1:0] entry_valid;
  logic [15:0]      entry_hash [FLOWS];
  logic [FLOWS-1:0] match;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (write) begin
      entry_valid[write_flow] <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry_hash[write_flow] <= write_hash;
    end
  end

  // COMPARE
  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      match[f] = entry_valid[f] && (entry_hash[f] == hash[f / 8]);
    end
  end

  // ENCODE
  // Software picks a seed that keeps the installed hashes distinct, so at most one line matches
  // and an OR of the matching flow numbers is enough.
  always_comb begin
    hit = |match;
    for (int b = 0; b < 6; b++) begin
      flow[b] = 1'b0;
      for (int f = 0; f < FLOWS; f++) begin
        if (((f >> b) & 1) == 1) begin
          flow[b] = flow[b] | match[f];
        end
      end
    end
  end

endmodule
