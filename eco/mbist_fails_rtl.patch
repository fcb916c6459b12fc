--- a/rtl/lhe_bist_dist.sv
+++ b/rtl/lhe_bist_dist.sv
@@ -1,4 +1,4 @@
-// Pipelines the MBIST bus to the partition's collars and collects their fail flags.
+// Pipelines the MBIST bus to the partition's collars, collects their fail flags and reads them out.
 module lhe_bist_dist
   import lhe_pkg::*;
 (
@@ -22,8 +22,8 @@
   output logic       collar_checker,
 
   // FAIL FLAGS
-  input  logic [2:0] fail_in,      // [0] flow table, [1] lanes, [2] banks
-  output logic [2:0] bist_fail
+  input  logic [24:0] collar_fail, // [0] flow table, [8:1] table SRAMs, [24:9] banks
+  output logic [2:0]  bist_fail
 );
 
   // BUS PIPELINE
@@ -62,11 +62,20 @@
   assign collar_checker = checker_q[BIST_LAT-1];
 
   // FAIL REGISTER
+  // A valid cycle outside a run asks for one collar flag, which returns alone in bit 0.
+  logic readout;
+  logic selected;
+
+  assign readout = collar_valid && !collar_active;
+  assign selected = (collar_addr < 8'd25) ? collar_fail[collar_addr[4:0]] : 1'b0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bist_fail <= '0;
+    end else if (readout) begin
+      bist_fail <= {2'b00, selected};
     end else begin
-      bist_fail <= fail_in;
+      bist_fail <= {|collar_fail[24:9], |collar_fail[8:1], collar_fail[0]};
     end
   end
 
--- a/rtl/lhe_lane.sv
+++ b/rtl/lhe_lane.sv
@@ -33,7 +33,7 @@
   input  logic [7:0]         bist_addr,
   input  logic               bist_invert,
   input  logic               bist_checker,
-  output logic               bist_fail
+  output logic [OT_SRAMS/LANES-1:0] bist_fail   // one flag a local SRAM
 );
 
   localparam int SRAMS = OT_SRAMS / LANES;
--- a/rtl/lhe_mbist.sv
+++ b/rtl/lhe_mbist.sv
@@ -1,4 +1,4 @@
-// March C- controller that tests every macro in parallel.
+// March C- controller that tests every macro in parallel and reads out each collar's flag.
 module lhe_mbist
   import lhe_pkg::*;
 (
@@ -22,7 +22,11 @@
   output logic        done,
   output logic        running,
   output logic [5:0]  fail,
-  output logic [15:0] cycles
+  output logic [15:0] cycles,
+
+  // PER-MACRO FLAGS
+  output logic [101:0] fails,      // 25p + k macro k of partition p, 100 and 101 buffers
+  output logic         fails_valid
 );
 
   // The gate of a sleeping partition opens on bist_active, so the first operation waits a few cycles.
@@ -33,11 +37,19 @@
   // registers on the bus and on the flags at each partition.
   localparam int DRAIN = BIST_LAT + 7;
 
+  // Read-out: one request a cycle for flags 0 to 24 of every partition. A flag is back after the bus
+  // register here, the link register, the distributor stages, the partition's fail register and the
+  // link's fail register.
+  localparam int FLAGS = 25;
+  localparam int RETURN = BIST_LAT + 4;
+  localparam int READOUT_LAST = FLAGS + RETURN - 1;
+
   typedef enum logic [2:0] {
     IDLE,
     WAKE,
     MARCH,
     FLUSH,
+    READOUT,
     CLOSE
   } state_t;
 
@@ -48,6 +60,10 @@
   logic       background;    // 0 solid, 1 checkerboard
   logic [3:0] wait_count;
   logic       sampling;
+  logic       aborted;
+  logic       abort_taken;         // an abort counts in the lead and the march only
+
+  assign abort_taken = abort && (state == WAKE || state == MARCH);
 
   // ELEMENT DECODE
   logic descending;
@@ -78,9 +94,12 @@
       background <= 1'b0;
       wait_count <= '0;
       sampling <= 1'b0;
-    end else if (abort && state != IDLE) begin
-      state <= IDLE;
-      sampling <= 1'b0;
+      aborted <= 1'b0;
+    end else if (abort_taken) begin
+      // Operations stop at once, but the compares already issued still pass the drain and the read-out.
+      state <= FLUSH;
+      wait_count <= 4'(DRAIN - 1);
+      aborted <= 1'b1;
     end else begin
       case (state)
         // A start and an abort in one update are an abort, which leaves an idle controller idle.
@@ -92,6 +111,7 @@
             address <= '0;
             background <= 1'b0;
             wait_count <= 4'(LEAD - 1);
+            aborted <= 1'b0;
           end
         end
 
@@ -127,13 +147,22 @@
 
         FLUSH: begin
           if (wait_count == '0) begin
-            state <= CLOSE;
+            state <= READOUT;
+            address <= '0;
             sampling <= 1'b0;
           end else begin
             wait_count <= wait_count - 4'd1;
           end
         end
 
+        READOUT: begin
+          if (address == 8'(READOUT_LAST)) begin
+            state <= CLOSE;
+          end else begin
+            address <= address + 8'd1;
+          end
+        end
+
         CLOSE: begin
           state <= IDLE;
         end
@@ -151,8 +180,8 @@
       bist_active <= 1'b0;
       bist_valid <= 1'b0;
     end else begin
-      bist_active <= (state != IDLE) && (state != CLOSE) && !abort;
-      bist_valid <= (state == MARCH) && !abort;
+      bist_active <= (state == WAKE) || (state == MARCH) || (state == FLUSH);
+      bist_valid <= (state == MARCH && !abort) || (state == READOUT && address < 8'(FLAGS));
     end
   end
 
@@ -177,14 +206,13 @@
         running <= 1'b1;
         fail <= '0;
         cycles <= '0;
-      end else if (abort && state != IDLE) begin
-        running <= 1'b0;
       end else begin
         if (state == CLOSE) begin
-          done <= 1'b1;
+          done <= !aborted;
           running <= 1'b0;
         end
-        if (state != IDLE && state != CLOSE) begin
+        // The count stops at an abort.
+        if (state != IDLE && state != CLOSE && !aborted && !abort_taken) begin
           cycles <= cycles + 16'd1;
         end
         if (sampling) begin
@@ -194,4 +222,32 @@
     end
   end
 
+  // PER-MACRO FLAGS
+  // Each partition's returns shift in from the top of its field, so flag k lands in bit 25p + k. The
+  // data has no reset; the TAP captures it only while fails_valid, which the start and the reset clear.
+  logic readout_return;
+
+  assign readout_return = (state == READOUT) && (address >= 8'(RETURN));
+
+  always_ff @(posedge clk) begin
+    if (readout_return) begin
+      for (int p = 0; p < 4; p++) begin
+        fails[25*p +: 25] <= {fail_in[p], fails[25*p+1 +: 24]};
+      end
+    end
+    if (state == READOUT && address == 8'(READOUT_LAST)) begin
+      fails[101:100] <= fail_in[5:4];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fails_valid <= 1'b0;
+    end else if (state == IDLE && start && !abort) begin
+      fails_valid <= 1'b0;
+    end else if (state == READOUT && address == 8'(READOUT_LAST)) begin
+      fails_valid <= 1'b1;
+    end
+  end
+
 endmodule
--- a/rtl/lhe_octable.sv
+++ b/rtl/lhe_octable.sv
@@ -22,7 +22,7 @@
   input  logic [7:0]  bist_addr,
   input  logic        bist_invert,
   input  logic        bist_checker,
-  output logic        bist_fail
+  output logic [OT_SRAMS/LANES-1:0] bist_fail  // one flag a local SRAM
 );
 
   localparam int SRAMS = OT_SRAMS / LANES;
@@ -52,6 +52,6 @@
     );
   end
 
-  assign bist_fail = |sram_fail;
+  assign bist_fail = sram_fail;
 
 endmodule
--- a/rtl/lhe_partition.sv
+++ b/rtl/lhe_partition.sv
@@ -73,8 +73,21 @@
   logic       collar_invert;
   logic       collar_checker;
   logic       front_fail;
-  logic [LANES-1:0] lane_fail;
+  logic [OT_SRAMS/LANES-1:0] lane_fail [LANES];
   logic [BANKS-1:0] bank_fail;
+  logic [24:0]      collar_fail;
+
+  // Flag k of the read-out: 0 the flow table, 1 + t table SRAM t, 9 + b bank b. Local SRAM s of lane l
+  // is table SRAM s * LANES + l.
+  always_comb begin
+    collar_fail[0] = front_fail;
+    for (int l = 0; l < LANES; l++) begin
+      for (int s = 0; s < OT_SRAMS / LANES; s++) begin
+        collar_fail[1 + s * LANES + l] = lane_fail[l][s];
+      end
+    end
+    collar_fail[24:9] = bank_fail;
+  end
 
   lhe_bist_dist u_bist_dist (
     .clk            (clk),
@@ -91,7 +104,7 @@
     .collar_addr    (collar_addr),
     .collar_invert  (collar_invert),
     .collar_checker (collar_checker),
-    .fail_in        ({|bank_fail, |lane_fail, front_fail}),
+    .collar_fail    (collar_fail),
     .bist_fail      (bist_fail)
   );
 
--- a/rtl/lhe_tap.sv
+++ b/rtl/lhe_tap.sv
@@ -17,12 +17,15 @@
   input  logic        mbist_done,
   input  logic        mbist_running,
   input  logic [5:0]  mbist_fail,
-  input  logic [15:0] mbist_cycles
+  input  logic [15:0] mbist_cycles,
+  input  logic [101:0] mbist_fails,
+  input  logic        mbist_fails_valid
 );
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
+  localparam logic [3:0] IR_MBIST_FAILS = 4'b1010;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
@@ -87,6 +90,17 @@
     .q    (status)
   );
 
+  // Only the valid flag of the per-macro flags is synchronized. The flags hold still from well before it
+  // rises until well after it falls, so a capture qualified by it takes every bit of one read-out.
+  logic fails_valid;
+
+  lhe_sync #(.WIDTH(1)) u_fails_sync (
+    .clk  (tck),
+    .rst_n(trst_n),
+    .d    (mbist_fails_valid),
+    .q    (fails_valid)
+  );
+
   // INSTRUCTION REGISTER
   logic [3:0] ir_shift;
   logic [3:0] ir;
@@ -132,6 +146,17 @@
     end
   end
 
+  // PER-MACRO FAIL REGISTER
+  logic [101:0] fails_shift;
+
+  always_ff @(posedge tck) begin
+    if (state == CAPTURE_DR && ir == IR_MBIST_FAILS) begin
+      fails_shift <= fails_valid ? mbist_fails : '0;
+    end else if (state == SHIFT_DR && ir == IR_MBIST_FAILS) begin
+      fails_shift <= {tdi, fails_shift[101:1]};
+    end
+  end
+
   // MBIST CONTROL
   // The request toggles are cleared by the core reset and not by trst_n, so a TAP reset is never seen
   // by the core side as a start or an abort.
@@ -164,6 +189,8 @@
       tdo <= 1'b0;
     end else if (state == SHIFT_IR) begin
       tdo <= ir_shift[0];
+    end else if (state == SHIFT_DR && ir == IR_MBIST_FAILS) begin
+      tdo <= fails_shift[0];
     end else if (state == SHIFT_DR) begin
       tdo <= dr_shift[0];
     end else begin
--- a/rtl/lhe_top.sv
+++ b/rtl/lhe_top.sv
@@ -360,6 +360,8 @@
   logic        mbist_running;
   logic [5:0]  mbist_fail;
   logic [15:0] mbist_cycles;
+  logic [101:0] mbist_fails;
+  logic        mbist_fails_valid;
   logic [5:0]  mbist_fail_in;
 
   assign mbist_fail_in = {buffer_bist_fail, |link_bist_fail[3], |link_bist_fail[2], |link_bist_fail[1], |link_bist_fail[0]};
@@ -379,7 +381,9 @@
     .done        (mbist_done),
     .running     (mbist_running),
     .fail        (mbist_fail),
-    .cycles      (mbist_cycles)
+    .cycles      (mbist_cycles),
+    .fails       (mbist_fails),
+    .fails_valid (mbist_fails_valid)
   );
 
   lhe_tap u_tap (
@@ -395,7 +399,9 @@
     .mbist_done   (mbist_done),
     .mbist_running(mbist_running),
     .mbist_fail   (mbist_fail),
-    .mbist_cycles (mbist_cycles)
+    .mbist_cycles (mbist_cycles),
+    .mbist_fails  (mbist_fails),
+    .mbist_fails_valid(mbist_fails_valid)
   );
 
   // PARTITION LINKS
