// Shared widths, record fields and hashes of the latency histogram engine.
package lhe_pkg;

  // EVENT RECORD
  localparam int EV_W = 192;
  localparam int KEY_W = 112;
  localparam int STAMP_W = 40;
  localparam int CHECK_W = 16;
  localparam int CNT_W = 32;
  localparam int FLOWS = 64;
  localparam int HIST_W = 7;
  localparam int BINS = 32;
  localparam int BANKS = 16;
  localparam int OT_SRAMS = 8;
  localparam int OT_DEPTH = 256;

  localparam logic [3:0] CLASS_READ = 4'h1;
  localparam logic [3:0] CLASS_WRITE = 4'h2;

  // QUEUES BETWEEN UNITS
  localparam int LANE_FIFO_DEPTH = 16;
  localparam int FE_INFLIGHT = 10;
  localparam int XBAR_DEPTH = 4;
  localparam int SWP_LAT = 4;
  localparam int BIST_LAT = 2;

  typedef struct packed {
    logic        cpl;
    logic [10:0] idx;
    logic [15:0] chk;
    logic [39:0] stamp;
    logic [6:0]  hist;
    logic        uncounted;
  } lane_event_t;

  typedef struct packed {
    logic [6:0] hist;
    logic [4:0] bin;
  } update_t;

  function automatic logic [47:0] ev_time(input logic [EV_W-1:0] ev);
    return ev[47:0];
  endfunction

  function automatic logic [15:0] ev_tag(input logic [EV_W-1:0] ev);
    return ev[63:48];
  endfunction

  function automatic logic [3:0] ev_class(input logic [EV_W-1:0] ev);
    return ev[67:64];
  endfunction

  function automatic logic [11:0] ev_queue(input logic [EV_W-1:0] ev);
    return ev[79:68];
  endfunction

  function automatic logic [KEY_W-1:0] ev_key(input logic [EV_W-1:0] ev);
    return {ev[191:144], ev[143:96], ev[95:80]};
  endfunction

  // HASHES
  function automatic logic [31:0] rotl32(input logic [31:0] x, input int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic logic [31:0] fold32(input logic [KEY_W-1:0] key);
    logic [127:0] k;
    k = {16'h0, key};
    return k[31:0] ^ rotl32(k[63:32], 7) ^ rotl32(k[95:64], 13) ^ rotl32(k[127:96], 19);
  endfunction

  function automatic logic [15:0] hash16(input logic [31:0] f, input logic [31:0] seed);
    logic [15:0] h;
    for (int i = 0; i < 16; i++) begin
      h[i] = ^(f & rotl32(seed, 2 * i));
    end
    return h;
  endfunction

  function automatic logic [10:0] hash_index(input logic [31:0] f);
    return f[10:0] ^ f[21:11] ^ {1'b0, f[31:22]};
  endfunction

  function automatic logic [10:0] hash_check(input logic [31:0] f);
    return f[31:21] ^ {f[9:0], f[20]} ^ {f[0], f[10:1]};
  endfunction

  function automatic logic [10:0] queue_index(input logic [11:0] q);
    return q[10:0] ^ {10'h0, q[11]};
  endfunction

  function automatic logic [10:0] queue_check(input logic [11:0] q);
    logic [10:0] r;
    for (int i = 0; i < 11; i++) begin
      r[i] = q[10 - i];
    end
    return r ^ {10'h0, q[11]};
  endfunction

  // LATENCY BINS
  function automatic logic [4:0] latency_bin(input logic [STAMP_W-1:0] latency);
    logic [4:0] bin;
    bin = 5'd0;
    for (int k = 1; k < 32; k++) begin
      if (latency >= (40'd1 << k)) begin
        bin = 5'(k);
      end
    end
    return bin;
  endfunction

endpackage
