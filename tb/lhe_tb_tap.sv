module lhe_tb_tap (
  input  logic [63:0] cycle,
  output logic        tck,
  output logic        tms,
  output logic        tdi,
  output logic        trst_n,
  input  logic        tdo
);

  import lhe_tb_pkg::*;

  realtime half_period;
  longint  update_cycle;          // core edge count at the last Update-DR
  realtime update_time;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    half_period = 20.0;
    update_cycle = 0;
    update_time = 0;
  end

  // One TCK cycle: TMS and TDI change while TCK is low, TDO is sampled
  // just ahead of the rising edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(half_period);
    tdo_value = tdo;
    tck = 1'b1;
    #(half_period);
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic pulse_reset(input realtime length);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask

  // From any state to Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) begin
      step(1'b1);
    end
    step(1'b0);
  endtask

  // Run-Test/Idle to Shift-IR, shift, Update-IR, Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    check(captured[1:0] == 2'b01, $sformatf("IR capture 0b%04b, expected 0bxx01", captured));
  endtask

  // Run-Test/Idle to Shift-DR, shift width bits LSB first, Update-DR, Run-Test/Idle
  task automatic shift_dr(input int width, input logic [63:0] value, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < width; i++) begin
      clock(i == width - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1);
    update_cycle = longint'(cycle);
    update_time = $realtime;
    step(1'b0);
  endtask

  // Shift-DR entered and bits shifted, stopped in Exit1-DR without an update
  task automatic shift_dr_no_update(input int width, input logic [63:0] value);
    logic bit_out;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < width; i++) begin
      clock(i == width - 1, value[i], bit_out);
    end
  endtask

  // Both scans pass through Pause and Exit2 in the middle and at the end, and
  // the instruction scan leaves Capture-IR by Exit1 before it shifts.
  task automatic shift_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 1 || i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
      if (i == 1) begin
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr_paused(input int width, input int pause_at, input logic [63:0] value,
                                 output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < width; i++) begin
      clock(i == pause_at - 1 || i == width - 1, value[i], bit_out);
      captured[i] = bit_out;
      if (i == pause_at - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b0);
    step(1'b1);
    step(1'b1);
    update_cycle = longint'(cycle);
    step(1'b0);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, with nothing shifted
  task automatic empty_dr_scan();
    step(1'b1);
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    logic [63:0] captured;
    load_ir(IR_IDCODE);
    shift_dr(32, 64'h0, captured);
    idcode = captured[31:0];
  endtask

  task automatic read_mbist_status(output logic [23:0] status);
    logic [63:0] captured;
    load_ir(IR_MBIST_STATUS);
    shift_dr(24, 64'h0, captured);
    status = captured[23:0];
  endtask

  task automatic write_mbist_ctrl(input logic [1:0] value);
    logic [63:0] captured;
    load_ir(IR_MBIST_CTRL);
    shift_dr(2, {62'h0, value}, captured);
  endtask

endmodule
