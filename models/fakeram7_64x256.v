module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // FAULT INJECTION
  // +sram_fault lists instances by their RTL paths, separated by commas
  // (u_part0.g_bank[1].u_bank.u_sram). In a listed instance bit
  // +sram_fault_bit (0) of every word read is stuck at +sram_fault_value (1)
  // until +sram_fault_ns, or to the end of the run without it.
  reg     fault_on = 1'b0;
  reg     fault_value = 1'b1;
  reg     fault_heals = 1'b0;
  integer fault_bit = 0;
  real    fault_ns = 0.0;
  real    fault_end = 0.0;
  string  fault_self;
  string  fault_list;
  string  fault_name;
  integer fault_from;
  integer fault_at;

  // A netlist path loses its escapes, and the u_ that flattening puts ahead
  // of a cell name is dropped from every segment, so that it compares equal
  // to the RTL path.
  function automatic string fault_path(input string path);
    string result;
    int    i;
    result = ".";
    i = 0;
    while (i < path.len()) begin
      if (path.getc(i) == "\\" || path.getc(i) == " ") begin
        i = i + 1;
      end else if (result.getc(result.len() - 1) == "." && path.substr(i, i + 1) == "u_") begin
        i = i + 2;
      end else begin
        result = {result, path.substr(i, i)};
        i = i + 1;
      end
    end
    return {result, "."};
  endfunction

  function automatic bit fault_named(input string self, input string name);
    string part;
    part = fault_path(name);
    for (int i = 0; i + part.len() <= self.len(); i++) begin
      if (self.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    fault_self = fault_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      fault_list = {fault_list, ","};
      fault_from = 0;
      for (fault_at = 0; fault_at < fault_list.len(); fault_at = fault_at + 1) begin
        if (fault_list.getc(fault_at) == ",") begin
          fault_name = fault_list.substr(fault_from, fault_at - 1);
          if (fault_at > fault_from && fault_named(fault_self, fault_name)) begin
            fault_on = 1'b1;
          end
          fault_from = fault_at + 1;
        end
      end
    end
    if (fault_on) begin
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      fault_heals = $value$plusargs("sram_fault_ns=%f", fault_ns);
      fault_end = fault_ns * 1ns;
      if (fault_heals) begin
        $display("%m: read bit %0d stuck at %0d until %0.1f ns", fault_bit, fault_value, fault_ns);
      end else begin
        $display("%m: read bit %0d stuck at %0d", fault_bit, fault_value);
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault_on && (!fault_heals || $realtime < fault_end)) begin
          rd_out[fault_bit] <= fault_value;
        end
      end
    end
  end

endmodule
