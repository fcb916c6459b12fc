`timescale 1ns / 1ps
// pwr_idle in reset, at the ports of lhe_partition. For an edge e that samples rst_n low, pwr_idle must be
// 0 after edge e + 1 and after every edge up to R, the first edge that samples rst_n high again. The first
// reset starts from the simulator's start state (unknown in four states). Each later case first lets the
// partition drain with pwr_sleep high until pwr_idle is 1, then drops rst_n for a given number of edges,
// with pwr_sleep held high or dropped at the same edge. The bench checks nothing after R, where the walk
// runs.
module partition_reset_tb;
  import lhe_pkg::*;

  parameter int LANES = 2;

  localparam int WALK_WAIT = 300;       // edges after R before pwr_sleep rises, past the 256-edge walk
  localparam int RISE_LIMIT = 64;       // edges for pwr_idle to rise once pwr_sleep is high
  localparam int HOLD_CYCLES = 4;       // edges with pwr_idle high before rst_n falls
  localparam int POWER_UP_CYCLES = 20;
  localparam realtime DRIVE_DELAY = 0.05;

  logic core_clk = 1'b0;

  always #0.357 core_clk = ~core_clk;

  // DUT PORTS
  logic            rst_n = 1'b0;
  logic            ev_cmd_valid = 1'b0;
  logic            ev_cmd_ready;
  logic [EV_W-1:0] ev_cmd_data = '0;
  logic            ev_cpl_valid = 1'b0;
  logic            ev_cpl_ready;
  logic [EV_W-1:0] ev_cpl_data = '0;
  logic            swp_valid = 1'b0;
  logic [1:0]      swp_group = '0;
  logic [6:0]      swp_word = '0;
  logic            swp_rvalid;
  logic [255:0]    swp_rdata;
  logic            cfg_valid = 1'b0;
  logic            cfg_write = 1'b0;
  logic [7:0]      cfg_addr = '0;
  logic [31:0]     cfg_wdata = '0;
  logic            cfg_ack;
  logic            cfg_err;
  logic [31:0]     cfg_rdata;
  logic            bist_active = 1'b0;
  logic            bist_valid = 1'b0;
  logic            bist_write = 1'b0;
  logic [7:0]      bist_addr = '0;
  logic            bist_invert = 1'b0;
  logic            bist_checker = 1'b0;
  logic [2:0]      bist_fail;
  logic            pwr_sleep = 1'b0;
  logic            pwr_idle;
  logic            test_mode = 1'b0;
  logic            scan_en = 1'b0;
  logic [11:0]     scan_in = '0;
  logic [11:0]     scan_out;

  lhe_partition #(
    .LANES(LANES)
  ) dut (
    .core_clk, .rst_n,
    .ev_cmd_valid, .ev_cmd_ready, .ev_cmd_data,
    .ev_cpl_valid, .ev_cpl_ready, .ev_cpl_data,
    .swp_valid, .swp_group, .swp_word, .swp_rvalid, .swp_rdata,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_err, .cfg_rdata,
    .bist_active, .bist_valid, .bist_write, .bist_addr, .bist_invert, .bist_checker, .bist_fail,
    .pwr_sleep, .pwr_idle,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  // EDGES
  // tick() returns just after an edge with pwr_idle as that edge left it, then moves past the drive delay,
  // so inputs set on return are sampled by the next edge.
  longint edge_number = 0;
  logic   idle_seen;

  task automatic tick();
    @(posedge core_clk);
    edge_number++;
    #(DRIVE_DELAY / 2);
    idle_seen = pwr_idle;
    #(DRIVE_DELAY / 2);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // RESULTS
  int    cases = 0;
  int    failed_cases = 0;
  int    checks = 0;
  int    errors = 0;
  string first_error = "";

  bit case_reported;     // the case's first error has been printed

  // The first error of each case is printed, and the first 12 of the run.
  function automatic void fail(string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    if (errors <= 12 || !case_reported) begin
      $display("ERROR %s", message);
    end
    case_reported = 1'b1;
  endfunction

  // RESET
  // rst_n is low for the edges e to e + length - 1, so R = e + length. pwr_idle is checked after each edge
  // from e + 1 to R.
  task automatic reset_and_check(string name, int length, bit sleep_low);
    longint first;
    first = edge_number + 1;
    rst_n = 1'b0;
    if (sleep_low) begin
      pwr_sleep = 1'b0;
    end
    tick();
    repeat (length) begin
      if (edge_number + 1 == first + length) begin
        rst_n = 1'b1;
      end
      tick();
      checks++;
      if (idle_seen !== 1'b0) begin
        fail($sformatf("%s: pwr_idle %b at edge e + %0d with rst_n sampled low at e to e + %0d", name,
                       idle_seen, edge_number - first, length - 1));
      end
    end
  endtask

  // ONE CASE
  task automatic run_case(int length, bit sleep_low);
    string name;
    int    case_errors;
    bit    risen;

    name = $sformatf("LANES %0d, rst_n low for %0d edges, pwr_sleep %s", LANES, length,
                     sleep_low ? "dropped with rst_n" : "held high");
    case_errors = errors;
    case_reported = 1'b0;
    cases++;

    // Drain until pwr_idle is 1
    pwr_sleep = 1'b1;
    risen = 1'b0;
    repeat (RISE_LIMIT) begin
      tick();
      if (idle_seen === 1'b1) begin
        risen = 1'b1;
        break;
      end
    end
    checks++;
    if (!risen) begin
      fail($sformatf("%s: pwr_idle still not 1 %0d edges after pwr_sleep rose", name, RISE_LIMIT));
    end else begin
      ticks(HOLD_CYCLES);
      checks++;
      if (idle_seen !== 1'b1) begin
        fail($sformatf("%s: pwr_idle %b with pwr_sleep held before the reset", name, idle_seen));
      end
    end

    reset_and_check(name, length, sleep_low);

    // Awake again, past the walk
    pwr_sleep = 1'b0;
    ticks(WALK_WAIT);

    if (errors != case_errors) begin
      failed_cases++;
    end
  endtask

  // SEQUENCE
  int lengths[$] = '{1, 2, 3, 4, 8, 20};

  initial begin
    // From the start state: rst_n is already low before the first edge.
    cases++;
    case_reported = 1'b0;
    rst_n = 1'b0;
    reset_and_check($sformatf("LANES %0d, reset from the start state", LANES), POWER_UP_CYCLES, 1'b0);
    if (errors != 0) begin
      failed_cases++;
    end
    ticks(WALK_WAIT);

    foreach (lengths[i]) begin
      run_case(lengths[i], 1'b0);
      run_case(lengths[i], 1'b1);
    end

    if (errors == 0) begin
      $display("PASS LANES %0d: %0d cases, %0d checks", LANES, cases, checks);
    end else begin
      $display("FAIL LANES %0d: %0d of %0d cases failed, %0d errors in %0d checks; first: %s", LANES,
               failed_cases, cases, errors, checks, first_error);
      $fatal(1, "partition_reset_tb failed");
    end
    $finish;
  end

  // Watchdog at 20,000 edges, well above the 13 cases
  initial begin
    #(20000 * 0.714);
    $display("FAIL LANES %0d: watchdog after %0d cases", LANES, cases);
    $fatal(1, "partition_reset_tb watchdog");
  end

endmodule
