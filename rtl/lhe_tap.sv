// IEEE 1149.1 test access port that starts MBIST and reads its status.
module lhe_tap #(
  parameter logic [31:0] IDCODE = 32'h0A5C_0E0F
) (
  // JTAG
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        mbist_start,
  output logic        mbist_abort,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [5:0]  mbist_fail,
  input  logic [15:0] mbist_cycles
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // CONTROLLER
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // STATUS INTO TCK
  logic [23:0] status;

  lhe_sync #(.WIDTH(24)) u_status_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    ({mbist_cycles, mbist_fail, mbist_running, mbist_done}),
    .q    (status)
  );

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, and its scan length follows the instruction.
  logic [31:0] dr_shift;
  logic [1:0]  mbist_ctrl;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= IDCODE;
        IR_MBIST_CTRL: dr_shift <= {30'h0, mbist_ctrl};
        IR_MBIST_STATUS: dr_shift <= {8'h0, status};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_CTRL: dr_shift <= {30'h0, tdi, dr_shift[1]};
        IR_MBIST_STATUS: dr_shift <= {8'h0, tdi, dr_shift[23:1]};
        default: dr_shift <= {31'h0, tdi};
      endcase
    end
  end

  // MBIST CONTROL
  // The request toggles are cleared by the core reset and not by trst_n, so a TAP reset is never seen
  // by the core side as a start or an abort.
  logic start_toggle;
  logic abort_toggle;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_ctrl <= 2'b00;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_ctrl <= 2'b00;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_ctrl <= dr_shift[1:0];
    end
  end

  always_ff @(negedge tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_toggle <= 1'b0;
      abort_toggle <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      start_toggle <= start_toggle ^ dr_shift[0];
      abort_toggle <= abort_toggle ^ dr_shift[1];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // REQUESTS INTO CORE_CLK
  // Pulses are held off for three cycles after the core reset, so a toggle that reset did not reach
  // (a simulation started without a reset edge) cannot produce a request.
  logic [1:0] toggle_sync;
  logic [1:0] toggle_seen;
  logic [2:0] armed;

  lhe_sync #(.WIDTH(2)) u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({abort_toggle, start_toggle}),
    .q    (toggle_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= '0;
      toggle_seen <= 2'b00;
      mbist_start <= 1'b0;
      mbist_abort <= 1'b0;
    end else begin
      armed <= {armed[1:0], 1'b1};
      toggle_seen <= toggle_sync;
      mbist_start <= armed[2] && (toggle_sync[0] ^ toggle_seen[0]);
      mbist_abort <= armed[2] && (toggle_sync[1] ^ toggle_seen[1]);
    end
  end

endmodule
