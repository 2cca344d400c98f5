--- a/rtl/top/mulberry_tile_engine.sv	2026-12-29 03:54:18.503338926 +0000
+++ b/rtl/top/mulberry_tile_engine.sv	2026-12-29 03:54:18.507030960 +0000
@@ -44,13 +44,17 @@
   logic [L2_DATA_BITS-1:0] pack_data [4];
   logic [3:0][5:0]         load_in_flight;
   logic [3:0]              load_due;                    // the load reads in this cycle's turn
+  logic [3:0]              load_want;                   // a read of the load waits for the link
   logic [3:0]              store_want;
+  logic [3:0]              beat_want;
 
   // L2 requests
   logic [4:0]              request_credits;
   logic                    request_credit_ok;
   logic                    request_credit_return;
-  logic [1:0]              turn;                        // slice with the first claim on the link
+  logic [1:0]              turn;                        // slice whose load may read in this cycle
+  logic [1:0]              first;                       // slice with the first claim on the link
+  logic [1:0]              claim_slice;
   logic                    grant;
   logic [1:0]              grant_slice;
   logic                    grant_store;
@@ -74,14 +78,23 @@
   logic [L2_DATA_BITS-1:0] response_data;
   logic [1:0]              response_slice;
   logic                    bypass;
+  logic                    write_wanted;
+  logic                    read_due;
   logic                    stage_write;
+  logic [1:0]              stage_write_slice;
+  logic [L2_DATA_BITS-1:0] stage_write_data;
   logic                    stage_read;
   logic [1:0]              stage_read_slice;
+  logic                    held_valid;                  // a beat waits for the staging port
+  logic [1:0]              held_slice;
+  logic [L2_DATA_BITS-1:0] held_data;
+  logic                    held_take;
+  logic                    held_clk;
   logic                    stage_arriving;
   logic [1:0]              stage_arriving_slice;
   logic [3:0][5:0]         stage_write_pointer;
   logic [3:0][5:0]         stage_read_pointer;
-  logic [3:0][5:0]         staged_count;
+  logic [3:0][5:0]         staged_count;                // beats held or written, not yet read
   logic [3:0]              reserved;
   logic [7:0]              stage_addr;
   logic [L2_DATA_BITS-1:0] stage_read_data;
@@ -217,29 +230,31 @@
   end
 
   // L2 ARBITRATION
-  // The first claim on the link passes to the next slice every cycle. A load reads only in its own
-  // slice's turn, so its beats arrive four cycles apart as the unpack register empties and never wait
-  // behind a store beat. Store beats take any turn that no load claims.
+  // The first claim on the link passes to the slice after the one granted, and only the slice with
+  // the first claim among those with a beat to send is granted. A load reads only in its own slice's
+  // turn, which passes to the next slice every cycle, so its beats arrive at most one every four
+  // cycles as the unpack register empties. A claim that waits for its turn holds the link for at most
+  // three cycles.
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       store_want[k] = store_busy[k] & (pack_count[k] == 3'd4);
+      beat_want[k] = store_want[k] | load_want[k];
     end
 
-    grant = 1'b0;
-    grant_slice = 2'd0;
+    claim_slice = first;
     for (int i = 3; i >= 0; i--) begin
       logic [1:0] k;
 
-      k = 2'(i) + turn;
-      if (request_credit_ok && (store_want[k] || load_due[k])) begin
-        grant = 1'b1;
-        grant_slice = k;
-      end
+      k = 2'(i) + first;
+      if (beat_want[k]) claim_slice = k;
     end
-    grant_store = store_want[grant_slice] & ~load_due[grant_slice];
 
-    // Only the slice whose turn it is can be due, and it then holds the first claim
-    read_grant = request_credit_ok & (|load_due);
+    grant = request_credit_ok & (store_want[claim_slice] | load_due[claim_slice]);
+    grant_slice = claim_slice;
+    grant_store = store_want[claim_slice] & ~load_due[claim_slice];
+
+    // A due load is in its own turn, so the granted slice is then turn
+    read_grant = grant & load_due[claim_slice];
 
     if (grant_store) begin
       grant_base = store_beat[grant_slice][7] ? store_id_addr[grant_slice] : store_depth_addr[grant_slice];
@@ -256,6 +271,7 @@
       request_credit_ok <= 1'b1;
       request_credit_return <= 1'b0;
       turn <= 2'd0;
+      first <= 2'd0;
       issue_valid <= 1'b0;
       l2_req_valid <= 1'b0;
     end else begin
@@ -266,6 +282,7 @@
       request_credits <= credits_next;
       request_credit_ok <= (credits_next != 5'd0);
       turn <= turn + 2'd1;
+      if (grant) first <= grant_slice + 2'd1;
       issue_valid <= grant;
       l2_req_valid <= issue_valid;
     end
@@ -314,6 +331,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       load_due <= 4'b0000;
+      load_want <= 4'b0000;
       for (int k = 0; k < 4; k++) begin
         load_in_flight[k] <= 6'd0;
       end
@@ -321,9 +339,11 @@
       for (int k = 0; k < 4; k++) begin
         logic granted;
         logic unpacked;
+        logic wanted;
 
-        load_due[k] <= (turn == 2'(k - 1)) & (load_busy[k] | (request_take[k] & ~tile_req_store[k]))
-                     & (load_in_flight[k] != 6'(LOAD_WINDOW));
+        wanted = (load_busy[k] | (request_take[k] & ~tile_req_store[k])) & (load_in_flight[k] != 6'(LOAD_WINDOW));
+        load_want[k] <= wanted;
+        load_due[k] <= (turn == 2'(k - 1)) & wanted;
 
         granted = read_grant && turn == 2'(k);
         unpacked = unpack_load && unpack_slice == 2'(k);
@@ -372,24 +392,35 @@
 
   // STAGING DECISIONS
   // A beat goes straight to its slice's unpack register when that register is free and no
-  // older beat of the slice waits in staging. Otherwise it is written to staging, and the
-  // write takes the port ahead of any read.
+  // older beat of the slice waits. Otherwise it is written to staging. A read that refills an
+  // unpack register takes the port first, and the beat waits in the held register meanwhile.
+  // Only when the held register is full and another beat arrives does the write go first. A
+  // held beat already counts as staged, so it is not read before it is written.
   always_comb begin
     bypass = response_valid & (unpack_left[response_slice] <= 3'd1) & (staged_count[response_slice] == 6'd0)
            & ~reserved[response_slice] & ~stage_arriving;
-    stage_write = response_valid & ~bypass;
+    write_wanted = response_valid & ~bypass;
 
-    stage_read = 1'b0;
+    read_due = 1'b0;
     stage_read_slice = 2'd0;
     for (int k = 3; k >= 0; k--) begin
-      if (!stage_write && staged_count[k] != 6'd0 && !reserved[k] && unpack_left[k] <= 3'd2) begin
-        stage_read = 1'b1;
+      logic held;
+
+      held = held_valid & (held_slice == 2'(k));
+      if (staged_count[k] != 6'(held) && !reserved[k] && unpack_left[k] <= 3'd2) begin
+        read_due = 1'b1;
         stage_read_slice = 2'(k);
       end
     end
 
+    stage_read = read_due & ~(held_valid & write_wanted);
+    stage_write = ~stage_read & (held_valid | write_wanted);
+    held_take = write_wanted & (stage_read | held_valid);
+    stage_write_slice = held_valid ? held_slice : response_slice;
+    stage_write_data = held_valid ? held_data : response_data;
+
     if (stage_write) begin
-      stage_addr = {response_slice, stage_write_pointer[response_slice]};
+      stage_addr = {stage_write_slice, stage_write_pointer[stage_write_slice]};
     end else begin
       stage_addr = {stage_read_slice, stage_read_pointer[stage_read_slice]};
     end
@@ -403,6 +434,7 @@
     if (reset) begin
       stage_arriving <= 1'b0;
       reserved <= 4'b0000;
+      held_valid <= 1'b0;
       l2_rsp_credit <= 1'b0;
       for (int k = 0; k < 4; k++) begin
         stage_write_pointer[k] <= 6'd0;
@@ -412,16 +444,22 @@
     end else begin
       stage_arriving <= stage_read;
       stage_arriving_slice <= stage_read_slice;
-      l2_rsp_credit <= response_valid;
+      held_valid <= held_take | (held_valid & ~stage_write);
+      if (held_take) held_slice <= response_slice;
+
+      // A response credit goes back as its beat enters an unpack register, so early beats wait in L2
+      l2_rsp_credit <= unpack_load;
       for (int k = 0; k < 4; k++) begin
+        logic entered;
         logic written;
         logic read;
 
-        written = stage_write && response_slice == 2'(k);
+        entered = write_wanted && response_slice == 2'(k);
+        written = stage_write && stage_write_slice == 2'(k);
         read = stage_read && stage_read_slice == 2'(k);
         if (written) stage_write_pointer[k] <= stage_write_pointer[k] + 6'd1;
         if (read) stage_read_pointer[k] <= stage_read_pointer[k] + 6'd1;
-        staged_count[k] <= staged_count[k] + 6'(written) - 6'(read);
+        staged_count[k] <= staged_count[k] + 6'(entered) - 6'(read);
         if (read) begin
           reserved[k] <= 1'b1;
         end else if (stage_arriving && stage_arriving_slice == 2'(k)) begin
@@ -431,6 +469,18 @@
     end
   end
 
+  mulberry_clock_gate u_held_gate (
+    .clk         (clk),
+    .enable      (held_take),
+    .sync_reset  (reset),
+    .test_enable (test_enable),
+    .gated_clk   (held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    held_data <= response_data;
+  end
+
   // STAGING SRAMS
   // Two 128-bit macros side by side make one 256-bit store of 64 beats per slice.
   mulberry_stage_ram u_stage_low (
@@ -438,7 +488,7 @@
     .enable       (stage_write | stage_read),
     .write_enable (stage_write),
     .addr         (stage_addr),
-    .write_data   (response_data[127:0]),
+    .write_data   (stage_write_data[127:0]),
     .read_data    (stage_read_data[127:0])
   );
 
@@ -447,7 +497,7 @@
     .enable       (stage_write | stage_read),
     .write_enable (stage_write),
     .addr         (stage_addr),
-    .write_data   (response_data[255:128]),
+    .write_data   (stage_write_data[255:128]),
     .read_data    (stage_read_data[255:128])
   );
 
