`timescale 1ns / 1ps

module clock_period (
  input logic clk
);

  realtime last_edge;
  realtime shortest;
  realtime longest;
  int      edges = 0;

  always @(posedge clk) begin
    if (edges == 1) begin
      shortest = $realtime - last_edge;
      longest = shortest;
      $display("PERIOD %m rising edges at %.3f ns and %.3f ns", last_edge, $realtime);
    end else if (edges > 1) begin
      if ($realtime - last_edge < shortest) shortest = $realtime - last_edge;
      if ($realtime - last_edge > longest) longest = $realtime - last_edge;
    end
    last_edge = $realtime;
    edges++;
  end

  final begin
    $display("PERIOD %m %0d ps to %0d ps over %0d periods", $rtoi(shortest * 1000.0 + 0.5),
             $rtoi(longest * 1000.0 + 0.5), edges - 1);
  end

endmodule

// Bound in, so that the bench itself stays unchanged
bind xcheck_tb clock_period u_core_clk_period (.clk(core_clk));
