module lhe_tb_axil (
  input  logic        aclk,
  input  logic [63:0] cycle,
  input  logic        aresetn,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import lhe_tb_pkg::*;

  localparam int TIMEOUT = 4000;   // axil_clk_out cycles for one transaction

  int          response_delay;      // cycles before bready or rready rises, -1 for random
  int          data_delay;          // cycles between AWVALID and WVALID
  logic [63:0] random_state;
  bit          trace;               // +trace_axil prints every transaction
  longint      write_edge;          // core edge at which the last write had both AW and W

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    response_delay = 0;
    data_delay = 0;
    random_state = 64'h0123_4567_89AB_CDEF;
    trace = $test$plusargs("trace_axil");
    write_edge = 0;
  end

  // The master is reset with axil_rst_n_out, and the clock may stop while
  // that reset is low, so the valids drop without waiting for an edge.
  always @(negedge aresetn) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  end

  function automatic void seed(logic [63:0] value);
    random_state = value ^ 64'h5DEE_CE66_D1CE_4E5B;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  // Inputs are taken at the edge and outputs change a little after it, so
  // no flop of either clock can see a new value at the edge that made it.
  task automatic edge_or_reset();
    @(posedge aclk or negedge aresetn);
  endtask

  task automatic after_edge();
    #(DRIVE_DELAY);
  endtask

  task automatic response_pause();
    int pause;
    pause = response_delay < 0 ? rand_below(random_state, 4) : response_delay;
    repeat (pause) begin
      edge_or_reset();
      if (!aresetn) begin
        return;
      end
    end
  endtask

  // WRITE
  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       output resp_t resp, input logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;
    int skew;
    resp = RESP_ABORT;
    if (aresetn !== 1'b1) begin
      return;
    end
    after_edge();
    skew = data_delay;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = skew == 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      edge_or_reset();
      if (!aresetn) begin
        return;
      end
      address_now = awvalid && awready === 1'b1;
      data_now = wvalid && wready === 1'b1;
      address_done |= address_now;
      data_done |= data_now;
      if (address_done && data_done) begin
        write_edge = longint'(cycle);
      end
      after_edge();
      if (address_now) begin
        awvalid = 1'b0;
      end
      if (data_now) begin
        wvalid = 1'b0;
      end
      if (skew > 0) begin
        skew--;
        if (skew == 0) begin
          wvalid = 1'b1;
        end
      end
      waited++;
      if (waited > TIMEOUT) begin
        bench_error($sformatf("AXI4-Lite write to 0x%04h: no AWREADY or WREADY", address));
        return;
      end
    end
    response_pause();
    if (!aresetn) begin
      return;
    end
    bready = 1'b1;
    waited = 0;
    forever begin
      edge_or_reset();
      if (!aresetn) begin
        return;
      end
      if (bvalid === 1'b1) begin
        resp = resp_t'(int'(bresp));
        after_edge();
        bready = 1'b0;
        if (trace) begin
          $display("%0d: write 0x%04h = 0x%08h strobe %b, response %0d", cycle, address, data,
                   strobe, resp);
        end
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        bench_error($sformatf("AXI4-Lite write to 0x%04h: no BVALID", address));
        return;
      end
    end
  endtask

  // READ
  task automatic read(input logic [15:0] address, output logic [31:0] data, output resp_t resp);
    int waited;
    resp = RESP_ABORT;
    data = '0;
    if (aresetn !== 1'b1) begin
      return;
    end
    after_edge();
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    forever begin
      edge_or_reset();
      if (!aresetn) begin
        return;
      end
      if (arready === 1'b1) begin
        after_edge();
        arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        bench_error($sformatf("AXI4-Lite read of 0x%04h: no ARREADY", address));
        return;
      end
    end
    response_pause();
    if (!aresetn) begin
      return;
    end
    rready = 1'b1;
    waited = 0;
    forever begin
      edge_or_reset();
      if (!aresetn) begin
        return;
      end
      if (rvalid === 1'b1) begin
        resp = resp_t'(int'(rresp));
        data = rdata;
        after_edge();
        rready = 1'b0;
        if (trace) begin
          $display("%0d: read 0x%04h = 0x%08h, response %0d", cycle, address, data, resp);
        end
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        bench_error($sformatf("AXI4-Lite read of 0x%04h: no RVALID", address));
        return;
      end
    end
  endtask

  // CHECKED ACCESSES
  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    resp_t resp;
    write(address, data, resp);
    check(resp == RESP_OKAY, $sformatf("write 0x%08h to 0x%04h: response %0d", data, address, resp));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    resp_t resp;
    read(address, data, resp);
    check(resp == RESP_OKAY, $sformatf("read of 0x%04h: response %0d", address, resp));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("read of 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data,
                    expected, mask));
  endtask

  // The read and the write of one register are offered at the same edge
  task automatic write_and_read(input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output resp_t write_resp,
                                output resp_t read_resp);
    fork
      write(address, data, write_resp);
      read(address, read_data, read_resp);
    join
  endtask

  // SLAVE CHECKS
  // From the second edge after axil_rst_n_out falls until it rises, the
  // slave shows no ready and no valid. Gate-level runs start from random
  // register values, so during power-on the checks wait until the first
  // reset has had POWER_ON_CYCLES core cycles to reach every register.
  localparam int POWER_ON_CYCLES = 32;
  int low_edges;
  bit armed;

  initial begin
    low_edges = 0;
  end

  assign armed = cycle >= POWER_ON_CYCLES;

  always @(posedge aclk) begin
    low_edges <= aresetn === 1'b0 ? low_edges + 1 : 0;
    if (armed && low_edges >= 1 && aresetn === 1'b0
        && (awready === 1'b1 || wready === 1'b1 || arready === 1'b1)) begin
      bench_error("AXI4-Lite ready high while axil_rst_n_out is low");
    end
    if (armed && low_edges >= 1 && aresetn === 1'b0 && (bvalid === 1'b1 || rvalid === 1'b1)) begin
      bench_error("AXI4-Lite response valid while axil_rst_n_out is low");
    end
  end

endmodule
