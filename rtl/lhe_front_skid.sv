// Two-entry input register of one event stream with a registered ready.
module lhe_front_skid #(
  parameter int WIDTH = 192
) (
  input  logic             clk,
  input  logic             rst_n,

  // INPUT PORT
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             accept_next,     // ready allowed in the next cycle

  // HEAD
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             spare_valid,     // second entry behind the head
  output logic [WIDTH-1:0] spare,
  input  logic             pop
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;

  assign push = in_valid && in_ready;
  assign head_valid = (count != 2'd0);
  assign spare_valid = (count == 2'd2);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // COUNT AND READY
  // Ready is registered, so it is raised only when a slot stays free after this edge. The event
  // taken while ready is high then always has room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= accept_next && (count_next != 2'd2);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      head_data <= in_data;
    end else if (pop && count == 2'd2) begin
      head_data <= spare;
    end

    if (push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop))) begin
      spare <= in_data;
    end
  end

endmodule
