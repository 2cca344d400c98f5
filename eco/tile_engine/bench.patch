diff -ruN a/tb/mulberry_tb.sv b/tb/mulberry_tb.sv
--- a/tb/mulberry_tb.sv
+++ b/tb/mulberry_tb.sv
@@ -207,9 +207,11 @@
     longint unsigned last_response;
     longint unsigned visible;
     longint unsigned last_write;
+    longint unsigned end_taken;   // end command taken on the last of the four lanes
     int              reads;
     int              responses;
     int              writes;
+    int              latency;     // highest L2 read latency of the load
     bit              shown;
   } load_probe_t;
 
@@ -224,8 +226,9 @@
   bit              load_answered;
 
   always @(posedge core_clk) begin : load_probe
-    int   slice;
-    vis_t visible;
+    int    slice;
+    vis_t  visible;
+    quad_t command;
     if (load_probing) begin
       if (l2_req_valid) begin
         slice = load_slice_of.exists(l2_req_addr) ? load_slice_of[l2_req_addr] : -1;
@@ -247,6 +250,7 @@
         if (!load_answered) load_first_response = core_cycle;
         load_answered = 1'b1;
         if (slice >= 0) begin
+          if (u_l2.sent_latency > load_probes[slice].latency) load_probes[slice].latency = u_l2.sent_latency;
           load_probes[slice].responses++;
           if (load_probes[slice].responses == TILE_BEATS) load_probes[slice].last_response = core_cycle;
         end
@@ -261,6 +265,45 @@
             load_probes[slice].shown   = 1'b1;
           end
         end
+        if (quad_valid[n] && quad_ready[n]) begin
+          command = quad_t'(quad_data[QUAD_BITS*n +: QUAD_BITS]);
+          slice   = slice_of(command.tile_x, command.tile_y);
+          if (command.command == CMD_END_STORE && command.tile_x == load_tile_x[slice]
+              && command.tile_y == load_tile_y[slice])
+            load_probes[slice].end_taken = core_cycle;
+        end
+      end
+    end
+  end
+
+  // LINK TURN PROBE
+  // A slice counts as waiting again 8 cycles after its last beat. Its pack register refills in 5 (four words at four
+  // in five cycles), and the rest covers the registers between the pack register and the port.
+  localparam int TURN_REFILL = 8;
+
+  typedef struct {
+    int       slice;      // -1 for a beat of no probed tile
+    bit [3:0] waiting;    // slices with a beat to send just before this one
+  } turn_beat_t;
+
+  bit              turn_probing;
+  bit              turn_writes;                    // the transfers are stores
+  int              turn_total;                     // beats of each slice's transfer
+  int              turn_slice_of [logic [31:0]];   // depth and ID beats of the probed tiles
+  turn_beat_t      turn_beats [$];
+  int              turn_sent [4];
+  longint unsigned turn_last [4];
+
+  always @(posedge core_clk) begin : turn_probe
+    turn_beat_t beat;
+    if (turn_probing && l2_req_valid) begin
+      beat.slice = turn_slice_of.exists(l2_req_addr) ? turn_slice_of[l2_req_addr] : -1;
+      for (int s = 0; s < 4; s++)
+        beat.waiting[s] = turn_sent[s] < turn_total && (turn_sent[s] == 0 || core_cycle - turn_last[s] >= TURN_REFILL);
+      turn_beats.push_back(beat);
+      if (beat.slice >= 0) begin
+        if (l2_req_write == turn_writes) turn_sent[beat.slice]++;
+        turn_last[beat.slice] = core_cycle;
       end
     end
   end
@@ -770,12 +813,14 @@
   endtask
 
   task automatic test_tiles();
+    int           periods [5] = '{4, 8, 12, 16, 13};
     quad_t        items [2];
     quad_t        item;
     tile_params_t params;
     int           x;
     int           y;
     logic [2:0]   begin_command;
+    string        misses [$];
 
     // The begins of tiles (0,0) and (1,0) went out during reset, see bench.tiles_first_begins
     for (int t = 0; t < 2; t++) begin
@@ -840,10 +885,141 @@
     bench.issue_streams();
     wait_idle();
     program_surfaces();
+
+    // Link turns under scarce request credits. Periods that are multiples of four return credits in step with a
+    // rotation over four slices, and 13 does not.
+    cycle_limit = 200000;
+    foreach (periods[i]) link_turn_round(periods[i], misses);
+    report_misses("link turn", misses);
     min_visible = 100;
-    min_stores  = 41;
+    min_stores  = 41 + 8 * $size(periods);
   endtask
 
+  // Four tiles end at once and store while L2 returns a request credit every period cycles, so after the first 16
+  // requests every slice holds a full pack register and waits for the link. Four loads follow under the same L2.
+  task automatic link_turn_round(int period, ref string misses [$]);
+    int unsigned reads;
+
+    // Tiles and L2
+    turn_slice_of.delete();
+    for (int s = 0; s < 4; s++) begin
+      for (int r = 0; r < TILE_BEATS; r++) begin
+        turn_slice_of[tile_beat_addr(model.depth_base, model.pitch_log2, 8'(s % 2), 8'(2 + s / 2), r)] = s;
+        turn_slice_of[tile_beat_addr(model.id_base, model.pitch_log2, 8'(s % 2), 8'(2 + s / 2), r)]    = s;
+      end
+    end
+    u_l2.prompt_credits = 1'b1;
+    u_l2.read_latency   = 2;
+    u_l2.credit_period  = period;
+
+    // Stores
+    turn_start(1'b1, 2 * TILE_BEATS);
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_BEGIN_CLEAR, s % 2, 2 + s / 2);
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_PASS_CHANGE, s % 2, 2 + s / 2);
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_END_STORE, s % 2, 2 + s / 2);
+    wait_idle();
+    turn_probing = 1'b0;
+    turn_check($sformatf("credit every %0d cycles, four stores", period), misses);
+
+    // Loads of the stored tiles
+    turn_start(1'b0, TILE_BEATS);
+    reads = u_l2.reads;
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_BEGIN_LOAD, s % 2, 2 + s / 2);
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_PASS_CHANGE, s % 2, 2 + s / 2);
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_END_STORE, s % 2, 2 + s / 2);
+    while (u_l2.reads < reads + 4 * TILE_BEATS) @(posedge core_clk);
+
+    // The loaded tiles store at full rate
+    turn_probing = 1'b0;
+    u_l2.credit_period = 0;
+    wait_idle();
+    turn_check($sformatf("credit every %0d cycles, four loads", period), misses);
+    u_l2.prompt_credits = 1'b0;
+    u_l2.read_latency   = 0;
+  endtask
+
+  // Starts when L2 has returned every request credit, so the block holds all of them
+  task automatic turn_start(bit writes, int total);
+    while (u_l2.slots_used > 0) @(posedge core_clk);
+    wait_cycles(2);
+    turn_beats.delete();
+    for (int s = 0; s < 4; s++) turn_sent[s] = 0;
+    turn_writes  = writes;
+    turn_total   = total;
+    turn_probing = 1'b1;
+  endtask
+
+  // From the 17th request on, a slice must not send twice in four beats while another slice waits. A beat of slice x
+  // misses when x also sent one of the three beats before it and another slice was waiting then and has not sent
+  // since. With all four slices waiting this asks for four slices in every four consecutive beats.
+  function automatic void turn_check(string what, ref string misses [$]);
+    int  sent [4];
+    int  passed_over [4];
+    int  checked;
+    int  repeats;
+    int  first_repeat;
+    int  run;
+    int  longest;
+    int  hog;
+    int  wait_longest;
+    int  waiter;
+    int  x;
+    bit  served;
+    bit  repeated;
+
+    checked      = 0;
+    repeats      = 0;
+    first_repeat = -1;
+    for (int k = L2_REQ_CREDITS; k < turn_beats.size(); k++) begin
+      x = turn_beats[k].slice;
+      checked++;
+      repeated = x < 0;
+      for (int d = 1; d <= 3 && k - d >= L2_REQ_CREDITS; d++) begin
+        if (turn_beats[k - d].slice != x) continue;
+        for (int y = 0; y < 4; y++) begin
+          if (y == x || !turn_beats[k - d].waiting[y]) continue;
+          served = 1'b0;
+          for (int i = k - d + 1; i < k; i++) if (turn_beats[i].slice == y) served = 1'b1;
+          if (!served) repeated = 1'b1;
+        end
+      end
+      if (repeated) begin
+        repeats++;
+        if (first_repeat < 0) first_repeat = k;
+      end
+    end
+
+    // Beats per slice, longest run of one slice, most beats in a row that a waiting slice was passed over
+    run          = 0;
+    longest      = 0;
+    hog          = -1;
+    wait_longest = 0;
+    waiter       = -1;
+    foreach (turn_beats[k]) begin
+      x = turn_beats[k].slice;
+      if (x >= 0) sent[x]++;
+      run = k > 0 && x == turn_beats[k - 1].slice ? run + 1 : 1;
+      if (run > longest) begin
+        longest = run;
+        hog     = x;
+      end
+      for (int y = 0; y < 4; y++) begin
+        passed_over[y] = y != x && turn_beats[k].waiting[y] && k >= L2_REQ_CREDITS ? passed_over[y] + 1 : 0;
+        if (passed_over[y] > wait_longest) begin
+          wait_longest = passed_over[y];
+          waiter       = y;
+        end
+      end
+    end
+
+    $display("link turns, %s: %0d beats (%0d %0d %0d %0d by slice), %0d checked, %0d out of turn, first at beat %0d, longest run %0d of slice %0d, longest wait %0d beats of slice %0d",
+             what, turn_beats.size(), sent[0], sent[1], sent[2], sent[3], checked, repeats, first_repeat, longest, hog,
+             wait_longest, waiter);
+    if (repeats > 0)
+      misses.push_back($sformatf("%s: %0d of %0d beats out of turn, first at beat %0d, longest run %0d beats of slice %0d, slice %0d passed over for %0d beats",
+                                 what, repeats, checked, first_repeat, longest, hog, waiter, wait_longest));
+  endfunction
+
   // Skewed lanes around pass changes and ends of two slices at once
   task automatic test_barrier();
     tile_params_t params;
@@ -1229,54 +1405,152 @@
     end
   endtask
 
+  // Misses are reported once every round has printed its figures
+  function automatic void report_misses(string kind, string misses [$]);
+    foreach (misses[k]) $display("%s miss: %s", kind, misses[k]);
+    if (misses.size() == 1) report_error(misses[0]);
+    if (misses.size() > 1) report_error($sformatf("%s, and %0d more %s misses", misses[0], misses.size() - 1, kind));
+  endfunction
+
   // Load rate. Each round loads one tile on each of one to four slices at once, with one quad at (5, 5) of depth 0
-  // in both passes, then stores it, under fixed L2 timings. A load streams 512 words into its slice at one a
-  // cycle, and the link carries a beat of four words a cycle, so four slices loading together each keep the
-  // bound of a load alone.
+  // in both passes, then stores it, first under fixed L2 timings and then with a latency drawn for each read. A
+  // load streams 512 words into its slice at one a cycle, and the link carries a beat of four words a cycle, so
+  // four slices loading together each keep the bound of a load alone. Drawn latencies run also on two and three
+  // slices with L2 sending on a returned response credit only 4 to 12 cycles after it comes back. The last rounds
+  // load on one to three slices while the others store, and hold the loads to the same bound.
   task automatic test_load_rate();
-    int    latencies [3]   = '{1, 20, 100};
-    int    turnarounds [3] = '{1, 10, 40};
+    localparam int LOAD_DRAWS = 3;    // rounds for each range and slice count
+    // Three slices loading at drawn latencies give three beats in four cycles, where beats that come
+    // early contend for the single staging port, so they take twice the rounds.
+    localparam int LOAD_DRAWS_THREE = 6;
+    localparam int LOAD_DRAWS_TURN  = 2;     // rounds for each slow turnaround and slice count
+    int    latencies [3]         = '{1, 20, 100};
+    int    turnarounds [3]       = '{1, 10, 40};
+    int    ranges [3][2]         = '{'{20, 60}, '{1, 40}, '{10, 14}};
+    // L2 may use a returned response credit some cycles after it comes back; 16 credits still carry a response a
+    // cycle up to a round trip of 16 cycles.
+    int    slow_turnarounds [5]  = '{4, 6, 8, 10, 12};
+    int    beside_latencies [2]  = '{1, 20};
+    int    beside_ranges [2][2]  = '{'{20, 60}, '{1, 40}};
     int    round;
     int    tiles;
+    int    stores;
     string misses [$];
 
     program_surfaces();
-    cycle_limit = 100000;
+    cycle_limit = 300000;
     u_l2.prompt_credits = 1'b1;
-    round = 0;
-    tiles = 0;
+    round  = 0;
+    tiles  = 0;
+    stores = 0;
     for (int slices = 1; slices <= 4; slices++) begin
       foreach (latencies[i]) begin
         foreach (turnarounds[j]) begin
           // Several slices need a response a cycle, which 16 credits carry only on a round trip under 16 cycles
           if (slices > 1 && turnarounds[j] > 10) continue;
-          load_rate_round(round, slices, latencies[i], turnarounds[j], misses);
+          load_rate_round(round, slices, 0, latencies[i], latencies[i], turnarounds[j], 1'b0, misses);
           round++;
           tiles += slices;
         end
       end
     end
 
-    // Misses are reported once every round has printed its figures
-    foreach (misses[k]) $display("load rate miss: %s", misses[k]);
-    if (misses.size() == 1) report_error(misses[0]);
-    if (misses.size() > 1) report_error($sformatf("%s, and %0d more load-rate misses", misses[0], misses.size() - 1));
+    // Drawn latencies on far-plane tiles
+    foreach (ranges[i]) begin
+      for (int slices = 1; slices <= 4; slices++) begin
+        repeat (slices == 3 ? LOAD_DRAWS_THREE : LOAD_DRAWS) begin
+          load_rate_round(round, slices, 0, ranges[i][0], ranges[i][1], 1, 1'b1, misses);
+          round++;
+          tiles += slices;
+        end
+      end
+    end
+
+    // Drawn latencies on two and three slices, L2 using each returned response credit only a fixed number of cycles
+    // after it comes back, for the whole load
+    foreach (slow_turnarounds[j]) begin
+      for (int slices = 2; slices <= 3; slices++) begin
+        repeat (LOAD_DRAWS_TURN) begin
+          load_rate_round(round, slices, 0, ranges[0][0], ranges[0][1], slow_turnarounds[j], 1'b1, misses);
+          round++;
+          tiles += slices;
+        end
+      end
+    end
+
+    // Loads beside stores
+    for (int slices = 1; slices <= 3; slices++) begin
+      foreach (beside_latencies[i]) begin
+        load_rate_round(round, slices, 4 - slices, beside_latencies[i], beside_latencies[i], 1, 1'b1, misses);
+        round++;
+        tiles  += slices;
+        stores += 4 - slices;
+      end
+      foreach (beside_ranges[i]) begin
+        repeat (LOAD_DRAWS) begin
+          load_rate_round(round, slices, 4 - slices, beside_ranges[i][0], beside_ranges[i][1], 1, 1'b1, misses);
+          round++;
+          tiles  += slices;
+          stores += 4 - slices;
+        end
+      end
+    end
+    u_l2.read_latency_max = 0;
+
+    report_misses("load rate", misses);
+    min_visible = tiles;
+    min_stores  = tiles + stores;
+  endtask
+
+  // Load rate at drawn response turnarounds, not among the sign-off runs: loads on two and three slices at latencies
+  // drawn from 20 to 60, with L2 drawing for each returned response credit the cycles until it may use it, from 4 to
+  // 12, so that the credit round trip varies from one credit to the next. Each load is held to load_rate's bound.
+  task automatic test_load_turnaround_drawn();
+    localparam int DRAWS = 8;    // rounds for each slice count
+    int    round;
+    int    tiles;
+    string misses [$];
+
+    program_surfaces();
+    cycle_limit = 300000;
+    u_l2.prompt_credits = 1'b1;
+    u_l2.response_turnaround_max = 12;
+    round = 0;
+    tiles = 0;
+    for (int slices = 2; slices <= 3; slices++) begin
+      repeat (DRAWS) begin
+        load_rate_round(round, slices, 0, 20, 60, 4, 1'b1, misses);
+        round++;
+        tiles += slices;
+      end
+    end
+    u_l2.read_latency_max = 0;
+    u_l2.response_turnaround_max = 0;
+
+    report_misses("load rate", misses);
     min_visible = tiles;
     min_stores  = tiles;
   endtask
 
-  task automatic load_rate_round(int round, int slices, int latency, int turnaround, ref string misses [$]);
+  // The first slices load, and the next storing slices store a cleared tile without quads. The stores are ended
+  // before the loads begin, so every load runs while they hold the link.
+  task automatic load_rate_round(int round, int slices, int storing, int latency, int latency_max, int turnaround,
+                                 bit far_plane, ref string misses [$]);
     // LOAD_PIPELINE covers 16 register stages outside the 512 word cycles (L2 response port, unpack register, both
     // sides of the tile port, depth write, buffer state, pass-1 issue, pass change, two cycles of ID hold and six
     // stages to the visible-quad transfer) and six beats of bubbles at the ends of the stream. A stream of four words
-    // in five cycles misses it by about 90 cycles.
+    // in five cycles misses it by about 90 cycles. Drawn latencies need no more. Beat k is unpacked 4k cycles after
+    // the first response at the earliest and is answered at most the highest latency after its read, so a load whose
+    // reads run ahead of the unpack waits on that latency once.
     localparam int LOAD_CYCLES   = 512;
     localparam int LOAD_PIPELINE = 40;
     localparam int STORE_CYCLES  = 1280;    // 1,024 words at four in five cycles
+    localparam int STORE_LEAD    = 40;      // cycles from the last store's end command to the loads' begins
     quad_t           items [4];
     quad_t           item;
     string           line;
     string           what;
+    longint unsigned first_latency;
     int              load_bound;
     int              store_bound;
     longint unsigned load_cycles;
@@ -1291,12 +1565,14 @@
       load_tile_x[s] = 8'(s % 2);
       load_tile_y[s] = 8'(2 * round + s / 2);
     end
-    for (int s = 0; s < slices; s++) begin
+    for (int s = 0; s < slices + storing; s++) begin
       for (int r = 0; r < TILE_BEATS; r++) begin
         load_slice_of[tile_beat_addr(model.depth_base, model.pitch_log2, load_tile_x[s], load_tile_y[s], r)] = s;
         load_slice_of[tile_beat_addr(model.id_base, model.pitch_log2, load_tile_x[s], load_tile_y[s], r)]    = s;
       end
-      bench.preload_tile(int'(load_tile_x[s]), int'(load_tile_y[s]), 24'h100000, 24'hFFFF);
+      if (s >= slices) continue;
+      if (far_plane) far_plane_tile(int'(load_tile_x[s]), int'(load_tile_y[s]));
+      else bench.preload_tile(int'(load_tile_x[s]), int'(load_tile_y[s]), 24'h100000, 24'hFFFF);
     end
     load_first_read     = 0;
     load_first_response = 0;
@@ -1304,9 +1580,22 @@
 
     // L2 timings
     u_l2.read_latency        = latency;
+    u_l2.read_latency_max    = latency_max;
     u_l2.response_turnaround = turnaround;
     load_probing = 1'b1;
 
+    // Stores
+    if (storing > 0) begin
+      for (int s = slices; s < slices + storing; s++)
+        bench.issue_command(CMD_BEGIN_CLEAR, int'(load_tile_x[s]), int'(load_tile_y[s]));
+      for (int s = slices; s < slices + storing; s++)
+        bench.issue_command(CMD_PASS_CHANGE, int'(load_tile_x[s]), int'(load_tile_y[s]));
+      for (int s = slices; s < slices + storing; s++)
+        bench.issue_command(CMD_END_STORE, int'(load_tile_x[s]), int'(load_tile_y[s]));
+      while (lanes_pending() > 0) @(posedge core_clk);
+      wait_cycles(STORE_LEAD);
+    end
+
     // Begins, quads, pass changes, ends
     for (int s = 0; s < slices; s++) bench.issue_command(CMD_BEGIN_LOAD, int'(load_tile_x[s]), int'(load_tile_y[s]));
     for (int s = 0; s < slices; s++) begin
@@ -1324,19 +1613,25 @@
     load_probing = 1'b0;
 
     // Bounds
-    what = $sformatf("%0d of 4 slices loading, read latency %0d, turnaround %0d", slices, latency, turnaround);
-    load_bound  = LOAD_CYCLES + latency + LOAD_PIPELINE;
+    what = $sformatf("%0d of 4 slices loading", slices);
+    if (storing > 0) what = {what, $sformatf(", %0d storing", storing)};
+    if (latency_max > latency)
+      what = {what, $sformatf(", read latency %0d to %0d, turnaround %0d", latency, latency_max, turnaround)};
+    else
+      what = {what, $sformatf(", read latency %0d, turnaround %0d", latency, turnaround)};
+    if (u_l2.response_turnaround_max > turnaround) what = {what, $sformatf(" to %0d", u_l2.response_turnaround_max)};
     store_bound = STORE_CYCLES + LOAD_PIPELINE;
-    if (load_first_response - load_first_read != longint'(latency))
-      misses.push_back($sformatf("%s: L2 answered the first read after %0d cycles", what,
-                                 load_first_response - load_first_read));
+    first_latency = load_first_response - load_first_read;
+    if (first_latency < longint'(latency) || first_latency > longint'(latency_max))
+      misses.push_back($sformatf("%s: L2 answered the first read after %0d cycles", what, first_latency));
     line = $sformatf("load rate, %s:", what);
     for (int s = 0; s < slices; s++) begin
+      load_bound     = LOAD_CYCLES + load_probes[s].latency + LOAD_PIPELINE;
       load_cycles    = load_probes[s].last_response - load_probes[s].first_read;
       visible_cycles = load_probes[s].visible - load_probes[s].first_read;
       store_cycles   = load_probes[s].last_write - load_probes[s].visible;
-      line = {line, $sformatf(" slice %0d last response %0d, visible %0d, store %0d;", s, load_cycles, visible_cycles,
-                              store_cycles)};
+      line = {line, $sformatf(" slice %0d highest latency %0d, last response %0d, visible %0d, bound %0d, store %0d;", s,
+                              load_probes[s].latency, load_cycles, visible_cycles, load_bound, store_cycles)};
       if (load_probes[s].reads != TILE_BEATS || load_probes[s].responses != TILE_BEATS
           || load_probes[s].writes != 2 * TILE_BEATS || !load_probes[s].shown) begin
         misses.push_back($sformatf("%s: slice %0d made %0d reads, got %0d responses, made %0d writes, visible quad %s",
@@ -1346,7 +1641,8 @@
       end
       if (visible_cycles > longint'(load_bound))
         misses.push_back($sformatf("%s: slice %0d visible quad %0d cycles after its first read, bound %0d (%0d + %0d + %0d)",
-                                   what, s, visible_cycles, load_bound, LOAD_CYCLES, latency, LOAD_PIPELINE));
+                                   what, s, visible_cycles, load_bound, LOAD_CYCLES, load_probes[s].latency,
+                                   LOAD_PIPELINE));
       if (load_cycles > longint'(load_bound))
         misses.push_back($sformatf("%s: slice %0d 128th response %0d cycles after its first read, bound %0d",
                                    what, s, load_cycles, load_bound));
@@ -1354,9 +1650,29 @@
         misses.push_back($sformatf("%s: slice %0d store ended %0d cycles after its visible quad, bound %0d",
                                    what, s, store_cycles, store_bound));
     end
-    $display("%s bounds %0d and %0d", line, load_bound, store_bound);
+
+    // Stores beside the loads
+    for (int s = slices; s < slices + storing; s++) begin
+      if (load_probes[s].writes == 2 * TILE_BEATS)
+        line = {line, $sformatf(" slice %0d store %0d after its end;", s,
+                                load_probes[s].last_write - load_probes[s].end_taken)};
+      else
+        line = {line, $sformatf(" slice %0d store wrote %0d of %0d beats;", s, load_probes[s].writes,
+                                2 * TILE_BEATS)};
+    end
+    $display("%s store bound %0d", line, store_bound);
   endtask
 
+  // Far plane in every word, as a cleared surface holds
+  function automatic void far_plane_tile(int x, int y);
+    logic [31:0] addr;
+    for (int r = 0; r < TILE_BEATS; r++) begin
+      addr = tile_beat_addr(model.depth_base, model.pitch_log2, 8'(x), 8'(y), r);
+      l2_poke(addr, {8{32'h00FF_FFFF}});
+      model.write_image(addr, {8{32'h00FF_FFFF}});
+    end
+  endfunction
+
   task automatic test_random();
     tile_params_t params;
     int           tiles;
@@ -1488,6 +1804,7 @@
       "hazard":     test_hazard();
       "tiles":      test_tiles();
       "load_rate":  test_load_rate();
+      "load_turnaround_drawn": test_load_turnaround_drawn();
       "barrier":    test_barrier();
       "ring":       test_ring();
       "core_reset": test_core_reset();
diff -ruN a/tb/mulberry_tb_l2.sv b/tb/mulberry_tb_l2.sv
--- a/tb/mulberry_tb_l2.sv
+++ b/tb/mulberry_tb_l2.sv
@@ -19,12 +19,15 @@
   typedef struct {
     beat_t           data;
     longint unsigned due;
+    int              latency;    // cycles from the read to its response in order, without credit waits
   } response_t;
 
   response_t        responses [$];
   longint unsigned  credit_due [$];
   longint unsigned  credits_returning [$];   // cycles from which returned response credits count
   int               slots_used;          // requests whose credit L2 still holds
+  longint unsigned  ready_last;          // first cycle on which the last read could be answered
+  longint unsigned  credit_next;         // first cycle on which a request credit may return
   int               response_credits;    // responses L2 may still send
 
   // KNOBS
@@ -36,20 +39,27 @@
   int               response_hold_max = 0;
   bit               hold_all = 1'b0;            // withhold every credit and response while set
   int               read_latency = 0;           // cycles from a read to its response at the port, 0 for the range above
+  int               read_latency_max = 0;       // above read_latency, each read draws its own latency up to this
   bit               prompt_credits = 1'b0;      // each request credit on the cycle after its request
   int               response_turnaround = 1;    // cycles from l2_rsp_credit to the response that it allows
+  int               response_turnaround_max = 0;    // above response_turnaround, each credit draws its own up to this
+  int               credit_period = 0;          // cycles between request credits, at most one each
 
   int               credit_hold_left;
   int               response_hold_left;
   int unsigned      reads;
   int unsigned      writes;
   int unsigned      reads_discarded;
+  int               sent_latency;               // latency of the response on l2_rsp_valid
 
   initial begin
     l2_req_credit      = 1'b0;
     l2_rsp_valid       = 1'b0;
     l2_rsp_data        = '0;
     slots_used         = 0;
+    ready_last         = 0;
+    credit_next        = 0;
+    sent_latency       = 0;
     response_credits   = L2_RSP_CREDITS;
     credit_hold_left   = 0;
     response_hold_left = 0;
@@ -63,6 +73,8 @@
   endfunction
 
   always @(posedge core_clk) begin
+    longint unsigned due;
+
     l2_req_credit <= 1'b0;
     l2_rsp_valid  <= 1'b0;
 
@@ -74,10 +86,16 @@
         writes++;
       end else if (core_rst_n) begin
         // A response is driven on its due edge and taken on the next, so a set latency is due one cycle early
-        if (read_latency > 0)
-          responses.push_back('{data: l2_peek(l2_req_addr), due: core_cycle + longint'(read_latency - 1)});
+        if (read_latency > 0 && read_latency_max > read_latency)
+          due = core_cycle + longint'(read_latency + int'($urandom_range(read_latency_max - read_latency)) - 1);
+        else if (read_latency > 0)
+          due = core_cycle + longint'(read_latency - 1);
         else
-          responses.push_back('{data: l2_peek(l2_req_addr), due: core_cycle + longint'(latency())});
+          due = core_cycle + longint'(latency());
+
+        // A read is never answered ahead of an earlier one, so its latency grows to its turn in the queue
+        ready_last = due > ready_last ? due : ready_last + 1;
+        responses.push_back('{data: l2_peek(l2_req_addr), due: due, latency: int'(ready_last - core_cycle) + 1});
         reads++;
       end
       if (core_rst_n) begin
@@ -102,7 +120,11 @@
       response_credits   = L2_RSP_CREDITS;
     end else if (checking) begin
       if (l2_rsp_credit) begin
-        credits_returning.push_back(core_cycle + longint'(response_turnaround - 1));
+        if (response_turnaround_max > response_turnaround)
+          credits_returning.push_back(core_cycle + longint'(response_turnaround - 1
+                                      + int'($urandom_range(response_turnaround_max - response_turnaround))));
+        else
+          credits_returning.push_back(core_cycle + longint'(response_turnaround - 1));
         if (response_credits + credits_returning.size() > L2_RSP_CREDITS)
           report_error($sformatf("l2_rsp_credit returned beyond %0d response slots", L2_RSP_CREDITS));
       end
@@ -115,9 +137,10 @@
         credit_hold_left--;
       end else if (credit_hold_percent > 0 && int'($urandom_range(99)) < credit_hold_percent) begin
         credit_hold_left = 1 + int'($urandom_range(credit_hold_max));
-      end else if (!hold_all && credit_due.size() > 0 && credit_due[0] <= core_cycle) begin
+      end else if (!hold_all && credit_due.size() > 0 && credit_due[0] <= core_cycle && core_cycle >= credit_next) begin
         void'(credit_due.pop_front());
         slots_used--;
+        credit_next = core_cycle + longint'(credit_period);
         l2_req_credit <= 1'b1;
       end
 
@@ -128,6 +151,7 @@
       end else if (!hold_all && responses.size() > 0 && responses[0].due <= core_cycle && response_credits > 0) begin
         l2_rsp_valid  <= 1'b1;
         l2_rsp_data   <= responses[0].data;
+        sent_latency  <= responses[0].latency;
         void'(responses.pop_front());
         response_credits--;
       end
