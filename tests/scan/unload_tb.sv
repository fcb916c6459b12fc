module unload_tb;

  import lhe_tb_pkg::*;

  localparam int CHAINS = 52;
  localparam int MACROS = 102;
  localparam int MAX_PULSES = 4096;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 400;       // past the walk that follows the core reset
  localparam realtime SHIFT_NS = 10.0;
  localparam realtime TRST_NS = 20.0;

  // CLOCK
  // core_clk runs at the functional period through the MBIST run and stops low once the run has been read.
  // The unload then drives it from the main process.
  real         period_ns = 0.714;
  logic        core_clk = 1'b0;
  logic [63:0] cycle = '0;
  bit          clock_free = 1'b1;
  bit          clock_stopped = 1'b0;

  initial begin
    while (clock_free) begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
    clock_stopped = 1'b1;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 64'd1;
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_axil_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [51:0] scan_in = '0;
  wire  [51:0] scan_out;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  wire         tdo;

  lhe_top dut (
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .rst_axil_n    (rst_axil_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .axil_awvalid  (1'b0),
    .axil_awaddr   (16'd0),
    .axil_awready  (),
    .axil_wvalid   (1'b0),
    .axil_wdata    (32'd0),
    .axil_wstrb    (4'd0),
    .axil_wready   (),
    .axil_bvalid   (),
    .axil_bresp    (),
    .axil_bready   (1'b1),
    .axil_arvalid  (1'b0),
    .axil_araddr   (16'd0),
    .axil_arready  (),
    .axil_rvalid   (),
    .axil_rdata    (),
    .axil_rresp    (),
    .axil_rready   (1'b1),
    .axil_clk_out  (),
    .axil_rst_n_out(),
    .ev0_cmd_valid (1'b0),
    .ev0_cmd_data  (192'd0),
    .ev0_cmd_ready (),
    .ev0_cpl_valid (1'b0),
    .ev0_cpl_data  (192'd0),
    .ev0_cpl_ready (),
    .ev1_cmd_valid (1'b0),
    .ev1_cmd_data  (192'd0),
    .ev1_cmd_ready (),
    .ev1_cpl_valid (1'b0),
    .ev1_cpl_data  (192'd0),
    .ev1_cpl_ready (),
    .ev2_cmd_valid (1'b0),
    .ev2_cmd_data  (192'd0),
    .ev2_cmd_ready (),
    .ev2_cpl_valid (1'b0),
    .ev2_cpl_data  (192'd0),
    .ev2_cpl_ready (),
    .ev3_cmd_valid (1'b0),
    .ev3_cmd_data  (192'd0),
    .ev3_cmd_ready (),
    .ev3_cpl_valid (1'b0),
    .ev3_cpl_data  (192'd0),
    .ev3_cpl_ready (),
    .exp_tvalid    (),
    .exp_tdata     (),
    .exp_tlast     (),
    .exp_tready    (1'b1)
  );

  lhe_tb_tap u_tap (
    .cycle (cycle),
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .trst_n(trst_n),
    .tdo   (tdo)
  );

  // UNLOAD TABLE
  string collar   [MACROS];
  int    port     [MACROS];
  int    pulses   [MACROS];
  bit    inverted [MACROS];
  bit    wanted   [MACROS];
  int    max_pulses = 0;

  task automatic read_table(string path);
    int    handle;
    int    count;
    string line;
    int    number;
    string name;
    string flag;
    int    chain;
    int    position;
    int    length;
    string unload;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open the unload table %s", path);
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %s %s %s %d %d %d %d %d %s", number, name, collar[count % MACROS], flag, chain,
                  port[count % MACROS], position, length, pulses[count % MACROS], unload) != 10
          || number != count || count >= MACROS) begin
        $fatal(1, "unparsed line of %s: %s", path, line);
      end
      if (port[count] < 0 || port[count] >= CHAINS || pulses[count] < 0 || pulses[count] > MAX_PULSES
          || pulses[count] != length - position || (unload != "true" && unload != "inverted")) begin
        $fatal(1, "line of %s out of range: %s", path, line);
      end
      inverted[count] = (unload == "inverted");
      if (pulses[count] > max_pulses) begin
        max_pulses = pulses[count];
      end
      count++;
    end
    $fclose(handle);
    if (count != MACROS) begin
      $fatal(1, "%s lists %0d collar flags, expected %0d", path, count, MACROS);
    end
  endtask

  // Status bit [7:2] of each macro, from the table's numbering
  function automatic int status_bit(int number);
    return (number < 100) ? 2 + number / 25 : 6 + (number - 100);
  endfunction

  // MAIN
  logic [CHAINS-1:0] samples [MAX_PULSES + 1];

  initial begin
    string       table_path;
    string       flag_list;
    logic [31:0] idcode;
    logic [23:0] status;
    logic [63:0] captured;
    logic [5:0]  groups;
    int          expected;
    int          set;
    int          polls;

    if (!$value$plusargs("unload_table=%s", table_path)) begin
      $fatal(1, "no +unload_table");
    end
    flag_list = "";
    void'($value$plusargs("unload_flags=%s", flag_list));
    read_table(table_path);
    expected = 0;
    groups = '0;
    for (int m = 0; m < MACROS; m++) begin
      wanted[m] = (flag_list != "") && path_listed(collar[m], flag_list);
      if (wanted[m]) begin
        expected++;
        groups[status_bit(m) - 2] = 1'b1;
      end
    end
    $display("TEST unload, %0d collar flags from %s, %0d named by +unload_flags=%s", MACROS, table_path,
             expected, flag_list);
    if (flag_list != "" && expected == 0) begin
      $fatal(1, "+unload_flags=%s names no collar of the table", flag_list);
    end

    // Resets, then a run started and read through the TAP
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        rst_core_n = 1'b1;
        rst_axil_n = 1'b1;
      end
      u_tap.pulse_reset(TRST_NS);
    join
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    u_tap.reset_by_tms();
    u_tap.read_idcode(idcode);
    check(idcode == 32'h0A5C_0E0F, $sformatf("IDCODE 0x%08h", idcode));
    u_tap.read_mbist_status(status);
    check(status[1:0] == 2'b00, $sformatf("MBIST_STATUS 0x%06h before any run", status));
    u_tap.write_mbist_ctrl(2'b01);
    u_tap.load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      u_tap.shift_dr(24, 64'h0, captured);
      status = captured[23:0];
      polls++;
    end while (!status[0] && polls < 200);
    $display("MBIST_STATUS 0x%06h, fail flags 0b%06b", status, status[7:2]);
    check(status[1:0] == 2'b01, $sformatf("MBIST_STATUS 0x%06h at the end", status));
    check(status[7:2] == groups, $sformatf("MBIST fail flags 0b%06b, expected 0b%06b", status[7:2], groups));

    // Unload with no capture pulse: core_clk stopped low, test_mode, then scan_en 10 ns ahead of the first
    // edge. scan_out is sampled 1 ns before each rising edge, so sample n follows n pulses.
    clock_free = 1'b0;
    wait (clock_stopped);
    u_tap.trst_n = 1'b0;
    #(SHIFT_NS);
    test_mode = 1'b1;
    #(SHIFT_NS);
    scan_en = 1'b1;
    #(SHIFT_NS - 1.0);
    for (int pulse = 0; pulse <= max_pulses; pulse++) begin
      samples[pulse] = scan_out;
      #1.0;
      if (pulse < max_pulses) begin
        core_clk = 1'b1;
        #(SHIFT_NS / 2.0);
        core_clk = 1'b0;
        #(SHIFT_NS / 2.0 - 1.0);
      end
    end
    $display("UNLOAD %0d shift pulses at %0.1f ns", max_pulses, SHIFT_NS);

    // The flags that must be set are judged first, so that a missing one is the first mismatch.
    set = 0;
    for (int round = 0; round < 2; round++) begin
      for (int m = 0; m < MACROS; m++) begin
        logic seen;
        bit   flag_set;
        if (wanted[m] != (round == 0)) begin
          continue;
        end
        seen = samples[pulses[m]][port[m]];
        flag_set = (seen ^ inverted[m]) === 1'b1;
        if (flag_set) begin
          set++;
          $display("UNLOAD %s flag set: macro %0d, scan_out[%0d] reads %b after %0d pulses, unload %s",
                   collar[m], m, port[m], seen, pulses[m], inverted[m] ? "inverted" : "true");
        end
        if ($isunknown(seen)) begin
          bench_error($sformatf("unload %s flag unknown: macro %0d, scan_out[%0d] reads %b after %0d pulses",
                                collar[m], m, port[m], seen, pulses[m]));
        end else if (flag_set != wanted[m]) begin
          bench_error($sformatf({"unload %s flag %s, expected %s (macro %0d, scan_out[%0d] reads %b after %0d ",
                                 "pulses, unload %s)"}, collar[m], flag_set ? "set" : "clear",
                                wanted[m] ? "set" : "clear", m, port[m], seen, pulses[m],
                                inverted[m] ? "inverted" : "true"));
        end
      end
    end

    $display("cycles %0d, errors %0d", cycle, error_count);
    if (error_count == 0) begin
      $display("UNLOAD PASS: %0d of %0d collar flags set, as named", set, MACROS);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
