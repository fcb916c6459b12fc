// Sweep requests from the partition pins to a bank group, and the registered 256-bit response.
module lhe_sweep_port
  import lhe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                swp_valid,
  input  logic [1:0]          swp_group,
  input  logic [6:0]          swp_word,

  output logic [BANKS-1:0]    bank_swp_valid,
  output logic [6:0]          bank_swp_word,
  input  logic [63:0]         bank_swp_rdata [BANKS],

  output logic                swp_rvalid,
  output logic [255:0]        swp_rdata
);

  // REQUEST REGISTER
  logic       req_valid;
  logic [1:0] req_group;
  logic [6:0] req_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= swp_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_group <= swp_group;
    req_word  <= swp_word;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_swp_valid[b] = req_valid & (req_group == 2'(b / 4));
    end
  end

  assign bank_swp_word = req_word;

  // GROUP DELAY
  // A bank shows the word on bank_swp_rdata two cycles after its bank_swp_valid cycle, so the group
  // follows it as a one-hot select.
  logic       read_valid;
  logic       data_valid;
  logic [3:0] read_select;
  logic [3:0] data_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      data_valid  <= 1'b0;
      read_select <= '0;
      data_select <= '0;
    end else begin
      read_valid  <= req_valid;
      data_valid  <= read_valid;
      read_select <= req_valid ? (4'b0001 << req_group) : 4'b0000;
      data_select <= read_select;
    end
  end

  // RESPONSE REGISTER
  logic [255:0] response;

  always_comb begin
    response = '0;
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        response[64*j +: 64] = response[64*j +: 64] | ({64{data_select[g]}} & bank_swp_rdata[4*g + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swp_rvalid <= 1'b0;
      swp_rdata  <= '0;
    end else begin
      swp_rvalid <= data_valid;
      if (data_valid) begin
        swp_rdata <= response;
      end
    end
  end

endmodule
