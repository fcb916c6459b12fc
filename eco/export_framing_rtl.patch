diff --git a/rtl/lhe_packer.sv b/rtl/lhe_packer.sv
index 3e19e08..f2c85ef 100644
--- a/rtl/lhe_packer.sv
+++ b/rtl/lhe_packer.sv
@@ -46,6 +46,8 @@ module lhe_packer (
   logic [31:0]   head_interval;
   logic [12:0]   total;             // non-zero counters written by the sweep
   logic [12:0]   sent;              // records in beats already pushed
+  logic          ended;             // the block's last beat is pushed
+  logic          ending;            // ended, or the last beat is pushed now
   logic          scanning;          // copy of state == P_SCAN for the word and fetch enables
 
   // OUTPUT QUEUE
@@ -307,10 +309,12 @@ module lhe_packer (
     end
   end
 
+  // Halves taken after the block's last beat carry no record, so the scan runs on to its last word as
+  // before but pushes nothing more.
   always_ff @(posedge clk) begin
     if (consume) begin
       half_records <= compact[word_half];
-      half_found <= found[word_half];
+      half_found <= ending ? 3'd0 : found[word_half];
       half_last <= word_half && (word_index == 9'(WORDS - 1));
     end
   end
@@ -347,10 +351,13 @@ module lhe_packer (
         push_data = {158'd0, head_part, head_interval, head_cycle};
         push_last = (total == 13'd0);
       end
+      // Once MBIST owns the buffers the words read back need not match the count taken at write
+      // time, so the block also ends by position: the beat that reaches the count, or else the last
+      // word's full beat or the flush after it, carries the last flag.
       P_SCAN: begin
         push = assemble && (joined >= 3'd4);
         push_data = {combined[3], combined[2], combined[1], combined[0]};
-        push_last = (sent + 13'd4 == total);
+        push_last = (sent + 13'd4 >= total) || (half_last && joined == 3'd4);
       end
       P_FLUSH: begin
         push = space;
@@ -367,6 +374,18 @@ module lhe_packer (
     endcase
   end
 
+  assign ending = ended || (state == P_SCAN && push && push_last);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ended <= 1'b0;
+    end else if (state == P_HEADER) begin
+      ended <= 1'b0;
+    end else begin
+      ended <= ending;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (state == P_HEADER) begin
       fill <= '0;
@@ -416,7 +435,7 @@ module lhe_packer (
         P_SCAN: begin
           if (assemble && half_last) begin
             scanning <= 1'b0;
-            if (joined == 3'd0 || joined == 3'd4) begin
+            if (ending) begin
               state <= P_DRAIN;
             end else begin
               state <= P_FLUSH;
