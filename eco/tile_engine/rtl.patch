--- a/rtl/top/mulberry_tile_engine.sv
+++ b/rtl/top/mulberry_tile_engine.sv
@@ -44,13 +44,21 @@
   logic [L2_DATA_BITS-1:0] pack_data [4];
   logic [3:0][5:0]         load_in_flight;
   logic [3:0]              load_due;                    // the load reads in this cycle's turn
+  logic [3:0]              load_want;                   // a read of the load waits for the link
   logic [3:0]              store_want;
+  logic [3:0]              beat_want;
+  logic [3:0][3:0]         passed;                      // passed[x][y]: y waited at x's last beat and has not sent since
+  logic [3:0]              clear_to_send;
 
   // L2 requests
   logic [4:0]              request_credits;
   logic                    request_credit_ok;
   logic                    request_credit_return;
-  logic [1:0]              turn;                        // slice with the first claim on the link
+  logic [1:0]              turn;                        // slice whose load may read in this cycle
+  logic [1:0]              first;                       // slice with the first claim on the link
+  logic [1:0]              claim_slice;
+  logic                    store_claim;
+  logic                    load_claim;
   logic                    grant;
   logic [1:0]              grant_slice;
   logic                    grant_store;
@@ -74,23 +82,55 @@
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
+  logic                    held_oldest;                 // the held beat is its slice's next
+  logic                    held_enter;                  // it enters its slice's unpack register
+  logic                    held_parked;                 // it waits there for that register
+  logic                    held_free;
+  logic                    new_parkable;                // the arriving beat would be its slice's next
+  logic                    write_new;                   // the arriving beat is written to staging
+  logic                    write_held;                  // the held beat is written to staging
   logic                    stage_arriving;
   logic [1:0]              stage_arriving_slice;
   logic [3:0][5:0]         stage_write_pointer;
   logic [3:0][5:0]         stage_read_pointer;
-  logic [3:0][5:0]         staged_count;
+  logic [3:0][5:0]         staged_count;                // beats held or written, not yet read
   logic [3:0]              reserved;
   logic [7:0]              stage_addr;
   logic [L2_DATA_BITS-1:0] stage_read_data;
   logic                    unpack_load;
   logic [1:0]              unpack_slice;
-  logic [L2_DATA_BITS-1:0] unpack_source;
+  logic [L2_DATA_BITS-1:0] unpack_source;               // the staging read, the held beat or the response
   logic [3:0][2:0]         unpack_left;
   logic                    request_data_clk;
 
+  // Response credits
+  logic [4:0]              credits_owed;                // responses taken whose credit is still held
+  logic [4:0]              spare_enables;               // credits at L2 ahead of the reads
+  logic [7:0]              pending_enables;             // granted reads that no credit has allowed yet
+  logic [3:0][5:0]         lead;                        // allowed beats not yet in the unpack register
+  logic [6:0]              frontier_index;
+  logic [1:0]              frontier_slice;
+  logic [7:0]              frontier_gap;
+  logic                    credit_return;
+  logic                    credit_spare;
+  logic [5:0]              loop_cycles;                 // last seen from a credit to its response
+  logic                    loop_probing;
+  logic                    loop_fresh;                  // no round trip seen in this load yet
+  logic [6:0]              loop_index;
+  logic [5:0]              loop_count;
+
   // TILE REQUESTS
   // The port is ready unless both channels are busy, which relies on the slice keeping at most
   // one load and one store in progress.
@@ -217,29 +257,33 @@
   end
 
   // L2 ARBITRATION
-  // The first claim on the link passes to the next slice every cycle. A load reads only in its own
-  // slice's turn, so its beats arrive four cycles apart as the unpack register empties and never wait
-  // behind a store beat. Store beats take any turn that no load claims.
+  // A slice may send only when every slice that waited at its last beat has sent since, so no
+  // slice takes two of four consecutive beats while the others wait. A load reads only in its own
+  // slice's turn, which passes to the next slice every cycle, and goes ahead of every store then.
+  // The other cycles go to the stores, the first claim passing to the slice after the one granted.
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       store_want[k] = store_busy[k] & (pack_count[k] == 3'd4);
+      beat_want[k] = store_want[k] | load_want[k];
+    end
+    for (int k = 0; k < 4; k++) begin
+      clear_to_send[k] = ((passed[k] & beat_want) == 4'b0000);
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
+      if (store_want[k] && clear_to_send[k]) claim_slice = k;
     end
-    grant_store = store_want[grant_slice] & ~load_due[grant_slice];
+    store_claim = |(store_want & clear_to_send);
+    load_claim = |(load_due & clear_to_send);
 
-    // Only the slice whose turn it is can be due, and it then holds the first claim
-    read_grant = request_credit_ok & (|load_due);
+    grant = request_credit_ok & (load_claim | store_claim);
+    grant_slice = load_claim ? turn : claim_slice;
+    grant_store = ~load_claim;
+    read_grant = grant & load_claim;
 
     if (grant_store) begin
       grant_base = store_beat[grant_slice][7] ? store_id_addr[grant_slice] : store_depth_addr[grant_slice];
@@ -252,10 +296,31 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
+      passed <= '0;
+    end else begin
+      for (int x = 0; x < 4; x++) begin
+        for (int y = 0; y < 4; y++) begin
+          if (x == y) begin
+            passed[x][y] <= 1'b0;
+          end else if (grant && grant_slice == 2'(x)) begin
+            passed[x][y] <= beat_want[y];
+          end else if (grant && grant_slice == 2'(y)) begin
+            passed[x][y] <= 1'b0;
+          end else begin
+            passed[x][y] <= passed[x][y] & beat_want[y];
+          end
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       request_credits <= 5'(L2_REQ_CREDITS);
       request_credit_ok <= 1'b1;
       request_credit_return <= 1'b0;
       turn <= 2'd0;
+      first <= 2'd0;
       issue_valid <= 1'b0;
       l2_req_valid <= 1'b0;
     end else begin
@@ -266,6 +331,7 @@
       request_credits <= credits_next;
       request_credit_ok <= (credits_next != 5'd0);
       turn <= turn + 2'd1;
+      if (grant) first <= grant_slice + 2'd1;
       issue_valid <= grant;
       l2_req_valid <= issue_valid;
     end
@@ -307,13 +373,13 @@
   end
 
   // LOAD WINDOW
-  // Response credits go back as the beats arrive, so L2 may answer every read at once. A slice
-  // therefore reads only while fewer than LOAD_WINDOW of its beats lie between grant and unpack, which
-  // bounds its staging region. load_due is set in the turn before the slice's own, when it cannot be
-  // granted a read, to keep the window check off the grant path.
+  // A slice reads only while fewer than LOAD_WINDOW of its beats lie between grant and unpack, which
+  // bounds its staging region whatever the response credits allow. load_due is set in the turn before
+  // the slice's own, when it cannot be granted a read, to keep the window check off the grant path.
   always_ff @(posedge clk) begin
     if (reset) begin
       load_due <= 4'b0000;
+      load_want <= 4'b0000;
       for (int k = 0; k < 4; k++) begin
         load_in_flight[k] <= 6'd0;
       end
@@ -321,9 +387,11 @@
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
@@ -357,6 +425,87 @@
     response_slice <= tag[tag_read_pointer + 7'(response_valid)];
   end
 
+  // RESPONSE CREDITS
+  // A granted read waits for a credit, which goes back only when its beat would reach the slice's
+  // unpack register as that register empties, one credit round trip later. Beats that L2 could send
+  // early therefore wait in L2, and a slice whose beats arrive together does not keep every later
+  // beat in staging, which would take a write and a read of the single port each. When no granted
+  // read waits, credits go back ahead of the reads, as many as the round trip has cycles and only
+  // while nothing is staged, so that a short read latency is not lengthened to the round trip.
+  // While no load runs, all go back. A beat that a credit waiting behind another's, or a round trip
+  // longer than measured, makes late leaves its slice's register empty for those cycles once: the
+  // beats already allowed then come early by as much and wait in the held register (STAGING
+  // DECISIONS), so the slice does not lose a cycle on every later beat.
+  always_comb begin
+    frontier_index = tag_write_pointer - pending_enables[6:0];
+    frontier_slice = tag[frontier_index];
+    frontier_gap = {lead[frontier_slice], 2'b00};
+    if (unpack_left[frontier_slice] > 3'd1) begin
+      frontier_gap = frontier_gap + 8'(unpack_left[frontier_slice] - 3'd1);
+    end
+    credit_return = (credits_owed != 5'd0) & (pending_enables != 8'd0)
+                  & ((frontier_gap <= 8'(loop_cycles)) | (loop_fresh & ~loop_probing));
+    credit_spare = (credits_owed != 5'd0) & (pending_enables == 8'd0)
+                 & ((load_busy == 4'b0000) | ((6'(spare_enables) < loop_cycles) & (staged_count == '0)));
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      credits_owed <= 5'd0;
+      spare_enables <= 5'(L2_RSP_CREDITS);
+      pending_enables <= 8'd0;
+      l2_rsp_credit <= 1'b0;
+      for (int k = 0; k < 4; k++) begin
+        lead[k] <= 6'd0;
+      end
+    end else begin
+      logic spare_used;
+
+      // A credit that goes back in the cycle of a read allows that read
+      spare_used = read_grant & ((spare_enables != 5'd0) | credit_spare);
+      credits_owed <= credits_owed + 5'(response_valid) - 5'(credit_return | credit_spare);
+      spare_enables <= spare_enables + 5'(credit_spare) - 5'(spare_used);
+      pending_enables <= pending_enables + 8'(read_grant & ~spare_used) - 8'(credit_return);
+      l2_rsp_credit <= credit_return | credit_spare;
+      for (int k = 0; k < 4; k++) begin
+        logic allowed;
+        logic entered;
+
+        allowed = (spare_used && turn == 2'(k)) || (credit_return && frontier_slice == 2'(k));
+        entered = unpack_load && unpack_slice == 2'(k);
+        lead[k] <= lead[k] + 6'(allowed) - 6'(entered);
+      end
+    end
+  end
+
+  // Round trip of one credit at a time, from the credit to its response. The first read of a load
+  // that waits for a credit gets it at once, so that the estimate follows a change of L2 between loads.
+  // While a response is out longer than the estimate and at most one slice loads, the estimate
+  // follows the count, so that a load does not wait on the round trip of an earlier load until its
+  // first credit returns. Beats that one slice receives early take one staging write and one read in
+  // four cycles, which the port carries; those of several slices would fill it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      loop_cycles <= 6'd3;
+      loop_probing <= 1'b0;
+      loop_fresh <= 1'b1;
+    end else if (!loop_probing) begin
+      if (load_busy == 4'b0000) loop_fresh <= 1'b1;
+      if (credit_return) begin
+        loop_fresh <= 1'b0;
+        loop_probing <= 1'b1;
+        loop_index <= frontier_index;
+        loop_count <= 6'd1;
+      end
+    end else if (response_valid && tag_read_pointer == loop_index) begin
+      loop_probing <= 1'b0;
+      loop_cycles <= loop_count;
+    end else if (loop_count != 6'd63) begin
+      loop_count <= loop_count + 6'd1;
+      if (loop_count >= loop_cycles && (load_busy & (load_busy - 4'd1)) == 4'b0000) loop_cycles <= loop_count + 6'd1;
+    end
+  end
+
   // RESPONSE REGISTER
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -371,39 +520,73 @@
   end
 
   // STAGING DECISIONS
-  // A beat goes straight to its slice's unpack register when that register is free and no
-  // older beat of the slice waits in staging. Otherwise it is written to staging, and the
-  // write takes the port ahead of any read.
+  // The unpack registers take their beats from one source: the staging read, else the held
+  // register, else the response register. A response goes straight to its slice's unpack register
+  // when that register is free, no older beat of the slice waits and the source is not taken. A
+  // response that cannot, and is its slice's next beat, waits in the held register and enters
+  // from there once the register and the source are free, so a beat that comes a few cycles early,
+  // or meets another beat entering, neither takes the staging port nor comes out late. Any other
+  // beat is written to staging. A read that refills an unpack register takes the port first, and a
+  // beat waits in the held register meanwhile; when the held register is taken and another beat
+  // comes, a write goes first: the new beat's, when the held beat waits for its register and is of
+  // another slice, or else the held beat's. A held beat already counts as staged, so it is not read
+  // before it is written.
   always_comb begin
+    held_oldest = (staged_count[held_slice] == 6'd1) & ~reserved[held_slice];
+    held_enter = held_valid & held_oldest & (unpack_left[held_slice] <= 3'd1) & ~stage_arriving;
+    held_parked = held_valid & held_oldest & ~held_enter;
     bypass = response_valid & (unpack_left[response_slice] <= 3'd1) & (staged_count[response_slice] == 6'd0)
-           & ~reserved[response_slice] & ~stage_arriving;
-    stage_write = response_valid & ~bypass;
+           & ~reserved[response_slice] & ~held_enter & ~stage_arriving;
+    write_wanted = response_valid & ~bypass;
+    new_parkable = (staged_count[response_slice] == 6'(held_enter & (held_slice == response_slice)))
+                 & ~reserved[response_slice];
 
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
 
+    held_free = ~held_valid | held_enter;
+    write_new = write_wanted & ((held_free & ~new_parkable & ~read_due)
+                              | (~held_free & held_parked & (response_slice != held_slice)));
+    held_take = write_wanted & ~write_new;
+    write_held = held_valid & ~held_enter & (held_take | (~held_parked & ~read_due));
+    stage_write = write_new | write_held;
+    stage_read = read_due & ~stage_write;
+    stage_write_slice = write_held ? held_slice : response_slice;
+    stage_write_data = write_held ? held_data : response_data;
+
     if (stage_write) begin
-      stage_addr = {response_slice, stage_write_pointer[response_slice]};
+      stage_addr = {stage_write_slice, stage_write_pointer[stage_write_slice]};
     end else begin
       stage_addr = {stage_read_slice, stage_read_pointer[stage_read_slice]};
     end
 
-    unpack_load = bypass | stage_arriving;
-    unpack_slice = stage_arriving ? stage_arriving_slice : response_slice;
-    unpack_source = stage_arriving ? stage_read_data : response_data;
+    unpack_load = stage_arriving | held_enter | bypass;
+    if (stage_arriving) begin
+      unpack_slice = stage_arriving_slice;
+      unpack_source = stage_read_data;
+    end else if (held_enter) begin
+      unpack_slice = held_slice;
+      unpack_source = held_data;
+    end else begin
+      unpack_slice = response_slice;
+      unpack_source = response_data;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       stage_arriving <= 1'b0;
       reserved <= 4'b0000;
-      l2_rsp_credit <= 1'b0;
+      held_valid <= 1'b0;
       for (int k = 0; k < 4; k++) begin
         stage_write_pointer[k] <= 6'd0;
         stage_read_pointer[k] <= 6'd0;
@@ -412,16 +595,20 @@
     end else begin
       stage_arriving <= stage_read;
       stage_arriving_slice <= stage_read_slice;
-      l2_rsp_credit <= response_valid;
+      held_valid <= held_take | (held_valid & ~write_held & ~held_enter);
+      if (held_take) held_slice <= response_slice;
+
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
+        staged_count[k] <= staged_count[k] + 6'(entered) - 6'(read) - 6'(held_enter && held_slice == 2'(k));
         if (read) begin
           reserved[k] <= 1'b1;
         end else if (stage_arriving && stage_arriving_slice == 2'(k)) begin
@@ -431,6 +618,18 @@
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
@@ -438,7 +637,7 @@
     .enable       (stage_write | stage_read),
     .write_enable (stage_write),
     .addr         (stage_addr),
-    .write_data   (response_data[127:0]),
+    .write_data   (stage_write_data[127:0]),
     .read_data    (stage_read_data[127:0])
   );
 
@@ -447,7 +646,7 @@
     .enable       (stage_write | stage_read),
     .write_enable (stage_write),
     .addr         (stage_addr),
-    .write_data   (response_data[255:128]),
+    .write_data   (stage_write_data[255:128]),
     .read_data    (stage_read_data[255:128])
   );
 
