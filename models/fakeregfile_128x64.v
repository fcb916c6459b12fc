module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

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

  // PRELOAD
  // +sram_preload lists bank instances in the same way. A listed model
  // writes +sram_preload_data into word +sram_preload_word at its first
  // write-clock edge from +sram_preload_ns on, which a bench places after
  // the walk, so that counters can start near their limits.
  reg        preload_on = 1'b0;
  reg        preload_done = 1'b0;
  reg [6:0]  preload_word = 7'd0;
  reg [63:0] preload_data = 64'd0;
  real       preload_ns = 0.0;
  real       preload_end = 0.0;
  string     preload_list;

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
    if ($value$plusargs("sram_preload=%s", preload_list)) begin
      preload_list = {preload_list, ","};
      fault_from = 0;
      for (fault_at = 0; fault_at < preload_list.len(); fault_at = fault_at + 1) begin
        if (preload_list.getc(fault_at) == ",") begin
          fault_name = preload_list.substr(fault_from, fault_at - 1);
          if (fault_at > fault_from && fault_named(fault_self, fault_name)) begin
            preload_on = 1'b1;
          end
          fault_from = fault_at + 1;
        end
      end
    end
    if (preload_on) begin
      void'($value$plusargs("sram_preload_word=%d", preload_word));
      void'($value$plusargs("sram_preload_data=%h", preload_data));
      void'($value$plusargs("sram_preload_ns=%f", preload_ns));
      preload_end = preload_ns * 1ns;
      $display("%m: word %0d set to 0x%016h at %0.1f ns", preload_word, preload_data, preload_ns);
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

  // A read and a write of one address on the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_on && (!fault_heals || $realtime < fault_end)) begin
        rdata_out[fault_bit] <= fault_value;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    if (preload_on && !preload_done && $realtime >= preload_end) begin
      mem[preload_word] <= preload_data;
      preload_done = 1'b1;
    end
  end

endmodule
