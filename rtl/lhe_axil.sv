// AXI4-Lite slave with the top registers and the partition configuration windows.
module lhe_axil #(
  parameter int PARTS = 4
) (
  // AXI4-LITE DOMAIN
  input  logic                   axil_clk,
  input  logic                   axil_rst_n,
  input  logic [15:0]            axil_awaddr,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [15:0]            axil_araddr,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,

  // CORE DOMAIN
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   link_up,
  input  logic                   axil_edge,

  // REGISTERS
  output logic                   sweep_enable,
  output logic                   sweep_now,
  output logic [PARTS-1:0]       soft_awake,
  output logic [31:0]            interval,
  output logic [31:0]            slot,
  output logic [31:0]            idle_time,
  output logic                   late_clear,
  input  logic [PARTS-1:0]       part_init,
  input  logic [PARTS-1:0]       part_asleep,
  input  logic                   sweep_busy,
  input  logic                   packer_busy,
  input  logic [31:0]            late_sweeps,
  input  logic [31:0]            intervals,

  // PARTITION WINDOWS
  input  logic [PARTS-1:0]       part_awake,
  output logic [PARTS-1:0]       cfg_wake,
  output logic [PARTS-1:0]       cfg_valid,
  output logic                   cfg_write,
  output logic [7:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [PARTS-1:0]       cfg_ack,
  input  logic [PARTS-1:0]       cfg_err,
  input  logic [PARTS-1:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C48_4501;
  localparam logic [31:0] INTERVAL_RESET = 32'd1_400_000_000;
  localparam logic [31:0] SLOT_MIN = 32'd4096;
  localparam logic [31:0] SLOT_RESET = 32'd8192;
  localparam logic [31:0] IDLE_TIME_RESET = 32'd1024;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // The cmd_* registers (axil_clk) and rsp_* registers (core_clk) form a two-cycle same-source
  // crossing. The core side loads from cmd_* only on edges shared with axil_clk and changes rsp_*
  // only on those edges, so both directions are timed as multicycle 2 paths. The assertions at the end
  // of this module check that every register loaded from cmd_* holds its value on a core edge that
  // axil_clk does not share, and that rsp_* holds its value on such an edge too.
  logic        cmd_toggle;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [3:0]  cmd_strb;
  logic        rsp_toggle;
  logic [31:0] rsp_data;
  logic        rsp_err;

  // AXI4-LITE HANDSHAKES
  typedef enum logic [2:0] {
    A_IDLE,
    A_READ,
    A_WRITE,
    A_WAIT,
    A_BRESP,
    A_RRESP
  } axil_state_t;

  axil_state_t axil_state;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_state <= A_IDLE;
      axil_arready <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
      cmd_toggle <= 1'b0;
    end else begin
      case (axil_state)
        A_IDLE: begin
          if (axil_arvalid) begin
            axil_arready <= 1'b1;
            axil_state <= A_READ;
          end else if (axil_awvalid && axil_wvalid) begin
            axil_awready <= 1'b1;
            axil_wready <= 1'b1;
            axil_state <= A_WRITE;
          end
        end
        A_READ: begin
          if (axil_arvalid) begin
            axil_arready <= 1'b0;
            cmd_toggle <= !cmd_toggle;
            axil_state <= A_WAIT;
          end
        end
        A_WRITE: begin
          if (axil_awvalid && axil_wvalid) begin
            axil_awready <= 1'b0;
            axil_wready <= 1'b0;
            cmd_toggle <= !cmd_toggle;
            axil_state <= A_WAIT;
          end
        end
        A_WAIT: begin
          if (rsp_toggle == cmd_toggle) begin
            if (cmd_write) begin
              axil_bvalid <= 1'b1;
              axil_state <= A_BRESP;
            end else begin
              axil_rvalid <= 1'b1;
              axil_state <= A_RRESP;
            end
          end
        end
        A_BRESP: begin
          if (axil_bready) begin
            axil_bvalid <= 1'b0;
            axil_state <= A_IDLE;
          end
        end
        default: begin
          if (axil_rready) begin
            axil_rvalid <= 1'b0;
            axil_state <= A_IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND AND RESPONSE DATA
  // The command is loaded in every cycle of A_READ and A_WRITE, because the master holds valid and the
  // payload there until the handshake. The address and data inputs then never reach the load enable.
  always_ff @(posedge axil_clk) begin
    if (axil_state == A_READ) begin
      cmd_write <= 1'b0;
      cmd_addr <= axil_araddr;
    end else if (axil_state == A_WRITE) begin
      cmd_write <= 1'b1;
      cmd_addr <= axil_awaddr;
      cmd_wdata <= axil_wdata;
      cmd_strb <= axil_wstrb;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_state == A_WAIT && rsp_toggle == cmd_toggle) begin
      axil_rdata <= rsp_data;
      axil_rresp <= rsp_err ? RESP_SLVERR : RESP_OKAY;
      axil_bresp <= rsp_err ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // CORE SIDE
  typedef enum logic [2:0] {
    C_IDLE,
    C_EXEC,
    C_WAKE,
    C_ACK,
    C_RESPOND
  } core_state_t;

  core_state_t core_state;
  logic        exec;             // copy of core_state == C_EXEC for the wide load enables
  logic        write_ctrl;       // write strobes of the local registers, high with exec
  logic        write_interval;
  logic        write_slot;
  logic        write_idle_time;
  logic        op_toggle;
  logic        op_write;
  logic [15:0] op_addr;
  logic [31:0] op_wdata;
  logic [3:0]  op_strb;
  logic        op_merge;         // partial write to a window: read first, then write the merged word
  logic        discard;          // the AXI4-Lite domain was reset while this access ran
  logic [31:0] result_data;
  logic        result_err;

  // ADDRESS DECODE
  logic             op_local;
  logic             op_window;
  logic             op_read_late;     // read of LATE_SWEEPS, which clears it
  logic [2:0]       local_index;
  logic [1:0]       part_sel;
  logic [31:0]      strobe_mask;
  logic [31:0]      local_value;
  logic [31:0]      window_merged;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  logic start_op;
  logic take_op;

  assign start_op = axil_edge && link_up && (cmd_toggle != rsp_toggle);
  assign take_op = (core_state == C_IDLE) && start_op;
  assign local_index = op_addr[4:2];
  assign part_sel = op_addr[11:10];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{op_strb[b]}};
    end
  end

  always_comb begin
    case (local_index)
      3'd0: local_value = ID_VALUE;
      3'd1: local_value = {24'd0, soft_awake, 3'd0, sweep_enable};
      3'd2: local_value = interval;
      3'd3: local_value = slot;
      3'd4: local_value = idle_time;
      3'd5: local_value = {22'd0, packer_busy, sweep_busy, part_asleep, part_init};
      3'd6: local_value = late_sweeps;
      default: local_value = intervals;
    endcase
  end

  assign window_merged = merge(cfg_rdata[part_sel], op_wdata, strobe_mask);

  // SEQUENCER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_state <= C_IDLE;
      exec <= 1'b0;
      discard <= 1'b0;
      write_ctrl <= 1'b0;
      write_interval <= 1'b0;
      write_slot <= 1'b0;
      write_idle_time <= 1'b0;
      cfg_valid <= '0;
      rsp_toggle <= 1'b0;
      rsp_err <= 1'b0;
      rsp_data <= '0;
    end else begin
      cfg_valid <= '0;
      exec <= take_op;

      // Decoded from the command, so each register's load enable is a flop of its own.
      write_ctrl <= take_op && cmd_write && (cmd_addr[15:2] == 14'd1);
      write_interval <= take_op && cmd_write && (cmd_addr[15:2] == 14'd2);
      write_slot <= take_op && cmd_write && (cmd_addr[15:2] == 14'd3);
      write_idle_time <= take_op && cmd_write && (cmd_addr[15:2] == 14'd4);

      if (!link_up && core_state != C_IDLE) begin
        discard <= 1'b1;
      end

      if (!link_up && axil_edge) begin
        rsp_toggle <= 1'b0;
      end

      case (core_state)
        C_IDLE: begin
          discard <= 1'b0;
          if (start_op) begin
            core_state <= C_EXEC;
          end
        end
        // An awake partition gets the request straight away. cfg_wake rose with exec, so the partition
        // cannot start to sleep before its wake cause is seen.
        C_EXEC: begin
          if (!op_window) begin
            core_state <= C_RESPOND;
          end else if (part_awake[part_sel]) begin
            cfg_valid[part_sel] <= 1'b1;
            core_state <= C_ACK;
          end else begin
            core_state <= C_WAKE;
          end
        end
        C_WAKE: begin
          if (part_awake[part_sel]) begin
            cfg_valid[part_sel] <= 1'b1;
            core_state <= C_ACK;
          end
        end
        C_ACK: begin
          if (cfg_ack[part_sel]) begin
            if (op_merge && !cfg_err[part_sel]) begin
              cfg_valid[part_sel] <= 1'b1;
            end else begin
              core_state <= C_RESPOND;
            end
          end
        end
        default: begin
          if (discard) begin
            core_state <= C_IDLE;
          end else if (axil_edge) begin
            rsp_toggle <= op_toggle;
            rsp_data <= result_data;
            rsp_err <= result_err;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS DATA
  always_ff @(posedge core_clk) begin
    if (take_op) begin
      op_toggle <= cmd_toggle;
      op_write <= cmd_write;
      op_addr <= cmd_addr;
      op_wdata <= cmd_wdata;
      op_strb <= cmd_strb;
      op_local <= (cmd_addr[15:5] == 11'd0);
      op_window <= (cmd_addr[15:12] == 4'h1);
      op_read_late <= !cmd_write && (cmd_addr[15:2] == 14'd6);
    end

    if (exec) begin
      op_merge <= op_write && (op_strb != 4'hF);
      cfg_write <= op_write && (op_strb == 4'hF);
      cfg_addr <= op_addr[9:2];
      cfg_wdata <= op_wdata;
      result_err <= !op_local && !op_window;
      if (op_local && !op_write) begin
        result_data <= local_value;
      end else begin
        result_data <= '0;
      end
    end

    if (core_state == C_ACK && cfg_ack[part_sel]) begin
      if (op_merge && !cfg_err[part_sel]) begin
        op_merge <= 1'b0;
        cfg_write <= 1'b1;
        cfg_wdata <= window_merged;
      end else begin
        result_err <= cfg_err[part_sel];
        if (!op_write && !cfg_err[part_sel]) begin
          result_data <= cfg_rdata[part_sel];
        end
      end
    end
  end

  assign late_clear = exec && op_read_late;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_wake <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        cfg_wake[p] <= (take_op && (cmd_addr[15:12] == 4'h1) && (cmd_addr[11:10] == 2'(p))) ||
                       (op_window && (part_sel == 2'(p)) &&
                        (core_state == C_EXEC || core_state == C_WAKE || (core_state == C_ACK && !cfg_ack[p])));
      end
    end
  end

  // LOCAL REGISTERS
  logic [7:0]  ctrl_merged;
  logic [31:0] slot_merged;

  assign ctrl_merged = 8'(merge({24'd0, soft_awake, 3'd0, sweep_enable}, op_wdata, strobe_mask));
  assign slot_merged = merge(slot, op_wdata, strobe_mask);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_enable <= 1'b0;
      sweep_now <= 1'b0;
      soft_awake <= '0;
      interval <= INTERVAL_RESET;
      slot <= SLOT_RESET;
      idle_time <= IDLE_TIME_RESET;
    end else begin
      sweep_now <= 1'b0;
      if (write_ctrl) begin
        sweep_enable <= ctrl_merged[0];
        sweep_now <= op_strb[0] && op_wdata[1];
        soft_awake <= ctrl_merged[7:4];
      end
      if (write_interval) begin
        interval <= merge(interval, op_wdata, strobe_mask);
      end
      if (write_slot) begin
        slot <= (slot_merged < SLOT_MIN) ? SLOT_MIN : slot_merged;
      end
      if (write_idle_time) begin
        idle_time <= merge(idle_time, op_wdata, strobe_mask);
      end
    end
  end

  // CROSSING ASSERTIONS
`ifndef SYNTHESIS
  // The power-on state is arbitrary until the first core reset, so the checks start with it.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  cmd_sampled_on_shared_edges: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !axil_edge |=> $stable({op_toggle, op_write, op_addr, op_wdata, op_strb, op_local, op_window, op_read_late}));

  cmd_started_on_shared_edges: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (!axil_edge && core_state == C_IDLE) |=> (core_state == C_IDLE) && !exec);

  rsp_changed_on_shared_edges: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !axil_edge |=> $stable({rsp_toggle, rsp_data, rsp_err}));
`endif

endmodule
