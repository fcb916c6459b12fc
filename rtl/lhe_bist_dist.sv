// Pipelines the MBIST bus to the partition's collars and collects their fail flags.
module lhe_bist_dist
  import lhe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // FROM THE CONTROLLER
  input  logic       bist_active,
  input  logic       bist_valid,
  input  logic       bist_write,
  input  logic [7:0] bist_addr,
  input  logic       bist_invert,
  input  logic       bist_checker,

  // TO THE COLLARS
  output logic       collar_active,
  output logic       collar_valid,
  output logic       collar_write,
  output logic [7:0] collar_addr,
  output logic       collar_invert,
  output logic       collar_checker,

  // FAIL FLAGS
  input  logic [2:0] fail_in,      // [0] flow table, [1] lanes, [2] banks
  output logic [2:0] bist_fail
);

  // BUS PIPELINE
  logic [BIST_LAT-1:0] active_q;
  logic [BIST_LAT-1:0] valid_q;
  logic [BIST_LAT-1:0] write_q;
  logic [7:0]          addr_q [BIST_LAT];
  logic [BIST_LAT-1:0] invert_q;
  logic [BIST_LAT-1:0] checker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      valid_q <= '0;
    end else begin
      active_q <= {active_q[BIST_LAT-2:0], bist_active};
      valid_q <= {valid_q[BIST_LAT-2:0], bist_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_q <= {write_q[BIST_LAT-2:0], bist_write};
    invert_q <= {invert_q[BIST_LAT-2:0], bist_invert};
    checker_q <= {checker_q[BIST_LAT-2:0], bist_checker};
    addr_q[0] <= bist_addr;
    for (int i = 1; i < BIST_LAT; i++) begin
      addr_q[i] <= addr_q[i-1];
    end
  end

  assign collar_active = active_q[BIST_LAT-1];
  assign collar_valid = valid_q[BIST_LAT-1];
  assign collar_write = write_q[BIST_LAT-1];
  assign collar_addr = addr_q[BIST_LAT-1];
  assign collar_invert = invert_q[BIST_LAT-1];
  assign collar_checker = checker_q[BIST_LAT-1];

  // FAIL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= fail_in;
    end
  end

endmodule
