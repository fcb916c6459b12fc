package lhe_tb_pkg;

  import lhe_pkg::*;

  // Drivers change their outputs this long after the edge that decides them
  localparam realtime DRIVE_DELAY = 0.05;

  typedef struct {
    longint       cycle;
    bit           cpl;
    logic [191:0] data;
  } accept_t;

  typedef struct {
    logic [255:0] data;
    bit           last;
    longint       cycle;
  } beat_t;

  typedef enum int {
    RESP_OKAY   = 0,
    RESP_SLVERR = 2,
    RESP_ABORT  = -1
  } resp_t;

  // ERRORS
  int  error_count = 0;
  bit  keep_going = 1'b0;

  function automatic void bench_error(string message);
    error_count++;
    $display("MISMATCH %s", message);
    if (!keep_going) begin
      $display("BENCH FAIL");
      $error("%s", message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      bench_error(message);
    end
  endfunction

  // RANDOM NUMBERS
  // xorshift64* of our own, because gate-level runs reseed $urandom
  function automatic logic [63:0] rand64(inout logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int rand_below(inout logic [63:0] state, input int limit);
    logic [63:0] value;
    value = rand64(state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(value[62:32] % 31'(limit));
  endfunction

  // EVENTS
  function automatic logic [10:0] key_index(logic [KEY_W-1:0] key, logic [15:0] tag,
                                            logic [11:0] qid);
    return tag[10:0] ^ hash_index(fold32(key)) ^ queue_index(qid);
  endfunction

  function automatic logic [15:0] key_check(logic [KEY_W-1:0] key, logic [15:0] tag,
                                            logic [11:0] qid);
    return {tag[15:11], hash_check(fold32(key)) ^ queue_check(qid)};
  endfunction

  function automatic logic [10:0] record_index(logic [191:0] ev);
    return key_index(ev_key(ev), ev_tag(ev), ev_queue(ev));
  endfunction

  // Tag that puts (key, qid) on a chosen table index
  function automatic logic [15:0] tag_for_index(logic [KEY_W-1:0] key, logic [11:0] qid,
                                                logic [10:0] index, logic [4:0] high);
    return {high, index ^ hash_index(fold32(key)) ^ queue_index(qid)};
  endfunction

  // Queue number whose check fold gives a chosen 11-bit value
  function automatic logic [11:0] qid_for_check(logic [10:0] value);
    logic [11:0] q;
    q = '0;
    for (int i = 0; i < 11; i++) begin
      q[i] = value[10 - i];
    end
    return q;
  endfunction

  function automatic logic [KEY_W-1:0] random_key(inout logic [63:0] state);
    logic [127:0] wide;
    wide = {rand64(state), rand64(state)};
    return wide[KEY_W-1:0];
  endfunction

  // MACRO MODEL NAMES
  // The same rule as the macro models' +sram_fault and +sram_preload: a list
  // entry names an instance when it appears as whole segments of its path,
  // with escapes and the u_ ahead of each segment dropped.
  function automatic string path_segments(string path);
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

  function automatic bit path_listed(string path, string list);
    string self;
    string part;
    int    from;
    self = path_segments(path);
    list = {list, ","};
    from = 0;
    for (int at = 0; at < list.len(); at++) begin
      if (list.getc(at) == ",") begin
        if (at > from) begin
          part = path_segments(list.substr(from, at - 1));
          for (int i = 0; i + part.len() <= self.len(); i++) begin
            if (self.substr(i, i + part.len() - 1) == part) begin
              return 1'b1;
            end
          end
        end
        from = at + 1;
      end
    end
    return 1'b0;
  endfunction

  // REGISTER MAP
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_INTERVAL    = 16'h0008;
  localparam logic [15:0] REG_SLOT        = 16'h000C;
  localparam logic [15:0] REG_IDLE_TIME   = 16'h0010;
  localparam logic [15:0] REG_STATUS      = 16'h0014;
  localparam logic [15:0] REG_LATE_SWEEPS = 16'h0018;
  localparam logic [15:0] REG_INTERVALS   = 16'h001C;

  localparam logic [31:0] ID_VALUE = 32'h4C48_4501;
  localparam logic [31:0] INTERVAL_RESET = 32'd1_400_000_000;
  localparam logic [31:0] SLOT_RESET = 32'd8192;
  localparam logic [31:0] IDLE_TIME_RESET = 32'd1024;

  localparam logic [7:0] PART_LANES     = 8'h00;
  localparam logic [7:0] PART_STATUS    = 8'h01;
  localparam logic [7:0] PART_SEED      = 8'h02;
  localparam logic [7:0] PART_KEY0      = 8'h04;
  localparam logic [7:0] PART_FT_WRITE  = 8'h08;
  localparam logic [7:0] PART_CMD_MISS  = 8'h10;
  localparam logic [7:0] PART_CPL_MISS  = 8'h11;
  localparam logic [7:0] PART_OVERWRITE = 8'h12;
  localparam logic [7:0] PART_ORPHAN    = 8'h13;
  localparam logic [7:0] PART_CMD_COUNT = 8'h14;
  localparam logic [7:0] PART_CPL_COUNT = 8'h15;

  function automatic logic [15:0] part_address(int partition, logic [7:0] word);
    return 16'h1000 + 16'(partition) * 16'h0400 + {6'h0, word, 2'b00};
  endfunction

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

endpackage
