diff -ruN a/model/mulberry_model.sv b/model/mulberry_model.sv
--- a/model/mulberry_model.sv
+++ b/model/mulberry_model.sv
@@ -4,6 +4,17 @@
 
   typedef logic [L2_DATA_BITS-1:0] beat_t;
 
+  // Base revision unless MULBERRY_FINAL is defined
+`ifdef MULBERRY_FINAL
+  localparam bit FINAL_REVISION = 1'b1;
+`else
+  localparam bit FINAL_REVISION = 1'b0;
+`endif
+
+  localparam int STENCIL_FAIL_SLOT       = 0;
+  localparam int STENCIL_DEPTH_FAIL_SLOT = 1;
+  localparam int STENCIL_PASS_SLOT       = 2;
+
   // TILE STATE CAPTURED AT BEGIN
   typedef struct {
     logic [31:0] clear_value;
@@ -84,6 +95,14 @@
     bit          final_revision;
     string       error;
 
+    // STENCIL CASES REACHED
+    // Samples counted by face, slot and op. An op at its limit counts only with the whole byte written.
+    int unsigned ops_applied [2][3][8];
+    int unsigned ops_at_limit [8];
+    int unsigned functions_tested [2][8];
+    int unsigned partial_compare_masks;
+    int unsigned partial_write_masks;
+
     // TOP REGISTERS
     logic [31:0] clear_value;
     logic [31:0] depth_base;
@@ -109,8 +128,8 @@
     logic [31:0] depth_word [4][256][4];
     logic [31:0] id_word [4][256][4];
 
-    function new(bit stencil_present = 1'b0);
-      final_revision = stencil_present;
+    function new();
+      final_revision = FINAL_REVISION;
       reset_registers();
       foreach (active[s]) active[s] = 1'b0;
     endfunction
@@ -321,6 +340,8 @@
       logic [11:0] side;
       bit          stencil_pass;
       bit          depth_pass;
+      int          slot;
+      logic [2:0]  op;
       logic [7:0]  new_stencil;
 
       slice = slice_of(item.tile_x, item.tile_y);
@@ -359,12 +380,22 @@
         stencil      = stored[31:24];
         stencil_pass = compare(side[2:0], {24'd0, reference & compare_mask}, {24'd0, stencil & compare_mask});
         if (!stencil_pass)
-          new_stencil = stencil_op(side[5:3], stencil, reference);
+          slot = STENCIL_FAIL_SLOT;
         else if (!depth_pass)
-          new_stencil = stencil_op(side[8:6], stencil, reference);
+          slot = STENCIL_DEPTH_FAIL_SLOT;
         else
-          new_stencil = stencil_op(side[11:9], stencil, reference);
+          slot = STENCIL_PASS_SLOT;
+        op          = side[3*slot + 3 +: 3];
+        new_stencil = stencil_op(op, stencil, reference);
         new_stencil = (new_stencil & write_mask) | (stencil & ~write_mask);
+
+        functions_tested[item.facing][side[2:0]]++;
+        ops_applied[item.facing][slot][op]++;
+        if (write_mask == 8'hFF && ((op inside {STENCIL_INCR_SAT, STENCIL_INCR_WRAP} && stencil == 8'hFF)
+                                    || (op inside {STENCIL_DECR_SAT, STENCIL_DECR_WRAP} && stencil == 8'h00)))
+          ops_at_limit[op]++;
+        if (compare_mask != 8'hFF && compare_mask != 8'h00) partial_compare_masks++;
+        if (write_mask != 8'hFF && write_mask != 8'h00) partial_write_masks++;
         if (stencil_pass && depth_pass) begin
           depth_word[slice][index][s] = {new_stencil, depth};
           id_word[slice][index][s]    = item.prim_id;
diff -ruN a/tb/mulberry_tb.sv b/tb/mulberry_tb.sv
--- a/tb/mulberry_tb.sv
+++ b/tb/mulberry_tb.sv
@@ -1207,58 +1207,413 @@
     min_stores  = 12;
   endtask
 
-  // Stencil acts in pass 1 only, with front and back state chosen by facing. The base revision reads
-  // the stencil registers as zero.
+  // STENCIL
+  function automatic logic [11:0] stencil_face(logic [2:0] func, logic [2:0] fail_op, logic [2:0] depth_fail_op,
+                                               logic [2:0] pass_op);
+    return {pass_op, depth_fail_op, fail_op, func};
+  endfunction
+
+  function automatic logic [31:0] stencil_ctrl(bit enable, logic [11:0] front, logic [11:0] back);
+    return {7'd0, back, front, enable};
+  endfunction
+
+  function automatic logic [31:0] stencil_ref(logic [7:0] reference, logic [7:0] compare_mask, logic [7:0] write_mask);
+    return {8'd0, write_mask, compare_mask, reference};
+  endfunction
+
+  // The ring monitor checks both reads against the model
+  task automatic program_stencil(int slice, logic [31:0] control, logic [31:0] reference_word);
+    logic [31:0] data;
+    ring_write(4'(8 + slice), REG_SLICE_STENCIL_CTRL, control);
+    ring_write(4'(8 + slice), REG_SLICE_STENCIL_REF, reference_word);
+    ring_read(4'(8 + slice), REG_SLICE_STENCIL_CTRL, data);
+    ring_read(4'(8 + slice), REG_SLICE_STENCIL_REF, data);
+  endtask
+
+  // Stencil values at both limits, next to them and around the reference, with depths in a range
+  function automatic void preload_stencil_tile(int x, int y, int depth, int span, logic [7:0] reference);
+    logic [31:0] addr;
+    beat_t       beat;
+    logic [7:0]  values [10];
+    logic [7:0]  stencil;
+    values = '{8'h00, 8'h01, 8'h02, 8'h7F, 8'h80, 8'hFE, 8'hFF, reference, reference + 8'd1, reference - 8'd1};
+    for (int r = 0; r < TILE_BEATS; r++) begin
+      addr = tile_beat_addr(model.depth_base, model.pitch_log2, 8'(x), 8'(y), r);
+      for (int w = 0; w < 8; w++) begin
+        stencil = $urandom_range(99) < 20 ? 8'($urandom) : values[$urandom_range(9)];
+        beat[32*w +: 32] = {stencil, 24'(depth + int'($urandom_range(span)))};
+      end
+      l2_poke(addr, beat);
+      model.write_image(addr, beat);
+    end
+  endfunction
+
+  task automatic expect_status(int slice, bit pending, string when);
+    logic [31:0] data;
+    ring_read(4'(8 + slice), REG_SLICE_STATUS, data);
+    expect_data($sformatf("slice %0d STATUS[0] %s", slice, when), data, {31'd0, pending}, 32'h1);
+  endtask
+
+  // Polls until a begin has claimed a buffer in the slice and captured every write before it
+  task automatic wait_slice_captured(int slice);
+    logic [31:0] data;
+    int          reads;
+    reads = 0;
+    do begin
+      ring_read(4'(8 + slice), REG_SLICE_STATUS, data);
+      reads++;
+    end while ((data[0] || (data[3:1] == 3'd0 && data[6:4] == 3'd0)) && reads < 100);
+    if (reads >= 100) report_error($sformatf("slice %0d STATUS %h: no begin captured its state", slice, data));
+  endtask
+
+  // Each slice's state drawn at random in every round, on cleared and loaded tiles
   task automatic test_stencil();
-    tile_params_t params;
-    logic [31:0]  data;
-    logic [11:0]  front;
-    logic [11:0]  back;
+    tile_params_t  params;
+    logic [7:0]    references [4];
+    logic [7:0]    masks [6];
+    compare_func_t depth_funcs [4];
 
-    program_surfaces(32'h0000_0000 | 24'h400000);
-    for (int round = 0; round < 2; round++) begin
+    masks = '{8'hFF, 8'hFF, 8'hFF, 8'h0F, 8'hF0, 8'h00};
+    depth_funcs = '{FUNC_LESS, FUNC_LEQUAL, FUNC_GREATER, FUNC_NOTEQUAL};
+    for (int round = 0; round < 3; round++) begin
+      program_surfaces({8'($urandom), 24'h400000});
       for (int s = 0; s < 4; s++) begin
-        // Round 0 holds the case where EQUAL 0 with INCR passes in pass 1 and must stay visible in pass 2
-        front = round == 0 ? {3'(STENCIL_INCR_SAT), 3'($urandom_range(7)), 3'($urandom_range(7)), 3'(FUNC_EQUAL)}
-                           : 12'($urandom);
-        back  = 12'($urandom);
-        ring_write(4'(8 + s), REG_SLICE_STENCIL_CTRL, {7'd0, back, front, 1'b1});
-        ring_write(4'(8 + s), REG_SLICE_STENCIL_REF, round == 0 ? 32'h00FF_FF00 : $urandom);
-        ring_read(4'(8 + s), REG_SLICE_STENCIL_CTRL, data);
+        references[s] = 8'($urandom);
+        ring_write(4'(8 + s), REG_SLICE_DEPTH_CTRL, depth_funcs[$urandom_range(3)]);
+        program_stencil(s, stencil_ctrl($urandom_range(9) > 0, 12'($urandom), 12'($urandom)),
+                        stencil_ref(references[s], $urandom_range(3) > 0 ? masks[$urandom_range(5)] : 8'($urandom),
+                                    $urandom_range(3) > 0 ? masks[$urandom_range(5)] : 8'($urandom)));
       end
-      for (int s = 0; s < 4; s++) preload_stencil_tile(2 + s % 2, 2 * round + s / 2);
+      for (int s = 0; s < 4; s++) preload_stencil_tile(2 + s % 2, 2 * round + s / 2, 24'h3FFFF0, 32, references[s]);
       for (int s = 0; s < 4; s++) begin
         params = bench.default_params();
-        params.quads      = 200;
+        params.quads      = 160;
         params.positions  = 40;
         params.depth_base = 24'h3FFFF0;
         params.depth_span = 32;
-        params.lane_mode  = 2;
         bench.add_tile(s % 2, 2 * round + s / 2, CMD_BEGIN_CLEAR, params);
         bench.add_tile(2 + s % 2, 2 * round + s / 2, CMD_BEGIN_LOAD, params);
       end
       bench.issue_streams();
       wait_idle();
     end
-    min_visible = 200;
-    min_stores  = 16;
+    min_visible = 300;
+    min_stores  = 24;
   endtask
 
-  // Loaded depths near the quads' and stencil values near the reference, so every op shows
-  function automatic void preload_stencil_tile(int x, int y);
+  // Every word of a depth tile in L2 set to one value
+  function automatic void fill_tile(int x, int y, logic [31:0] word);
     logic [31:0] addr;
-    beat_t       beat;
     for (int r = 0; r < TILE_BEATS; r++) begin
       addr = tile_beat_addr(model.depth_base, model.pitch_log2, 8'(x), 8'(y), r);
-      for (int w = 0; w < 8; w++) beat[32*w +: 32] = {8'($urandom_range(3)) - 8'd1, 24'h3FFFF0 + 24'($urandom_range(32))};
-      l2_poke(addr, beat);
-      model.write_image(addr, beat);
+      l2_poke(addr, {8{word}});
+      model.write_image(addr, {8{word}});
     end
   endfunction
 
+  // EQUAL 0 with an increment on pass. The first quad at each position passes the stencil test in
+  // pass 1 and stores 1, and must stay visible in pass 2. A nearer quad behind it at the same position
+  // fails on stencil and never shows.
+  task automatic test_stencil_pass2();
+    quad_t      script [$];
+    quad_t      second [int];
+    int         due [int];
+    int         positions [$];
+    int         position;
+    int         x;
+    int         y;
+    int         firsts;
+    logic [2:0] increment;
+
+    program_surfaces(32'h0080_0000);
+    ring_write(SEGMENT_BROADCAST, REG_SLICE_DEPTH_CTRL, FUNC_LESS);
+    for (int s = 0; s < 4; s++) begin
+      increment = s % 2 ? STENCIL_INCR_WRAP : STENCIL_INCR_SAT;
+      program_stencil(s, stencil_ctrl(1'b1, stencil_face(FUNC_EQUAL, STENCIL_KEEP, STENCIL_KEEP, increment),
+                                      stencil_face(FUNC_EQUAL, STENCIL_KEEP, STENCIL_KEEP, increment)),
+                      stencil_ref(8'h00, 8'hFF, 8'hFF));
+    end
+    for (int s = 0; s < 4; s++) fill_tile(2 + s % 2, s / 2, 32'h0080_0000);
+
+    // Tiles 0 to 3 are cleared and 4 to 7 loaded. The second quad at a position follows its first
+    // one, two or three quads later.
+    firsts = 0;
+    for (int t = 0; t < 8; t++) begin
+      x = t % 2 + 2 * (t / 4);
+      y = (t / 2) % 2;
+      script.delete();
+      second.delete();
+      due.delete();
+      positions.delete();
+      for (int p = 0; p < 256; p++) positions.push_back(p);
+      positions.shuffle();
+      for (int k = 0; k < 40; k++) begin
+        position = positions[k];
+        script.push_back(bench.quad_item(x, y, position % 16, position / 16, 4'hF, bench.random_depth(24'h400000, 24'hFFFF)));
+        firsts++;
+        second[k] = bench.quad_item(x, y, position % 16, position / 16, 4'(1 + $urandom_range(14)),
+                                    bench.random_depth(24'h300000, 24'hFFFF));
+        due[k] = k + k % 3;
+        for (int j = 0; j <= k; j++) begin
+          if (due.exists(j) && due[j] <= k) begin
+            script.push_back(second[j]);
+            due.delete(j);
+          end
+        end
+      end
+      foreach (due[j]) script.push_back(second[j]);
+      bench.script_tile(x, y, t < 4 ? CMD_BEGIN_CLEAR : CMD_BEGIN_LOAD, script);
+    end
+    bench.issue_streams();
+    wait_idle();
+
+    if (FINAL_REVISION && bench.visible_generated != firsts)
+      report_error($sformatf("the model shows %0d quads in pass 2, expected the %0d first quads", bench.visible_generated, firsts));
+    min_visible = firsts;
+    min_stores  = 8;
+  endtask
+
+  // Every op in every slot of both faces, at both limits, with partial compare and write masks, then
+  // NEVER and ALWAYS on either face
+  task automatic test_stencil_ops();
+    compare_func_t splitting [6];
+    logic [7:0]    references [4];
+    logic [11:0]   front;
+    logic [11:0]   back;
+    logic [7:0]    compare_mask;
+    logic [7:0]    write_mask;
+    int            k;
+    tile_params_t  params;
+
+    splitting  = '{FUNC_LESS, FUNC_EQUAL, FUNC_LEQUAL, FUNC_GREATER, FUNC_NOTEQUAL, FUNC_GEQUAL};
+    references = '{8'h80, 8'h7F, 8'h01, 8'hFE};
+    for (int round = 0; round < 3; round++) begin
+      program_surfaces({round == 0 ? 8'hFF : (round == 1 ? 8'h00 : 8'h80), 24'h400000});
+      for (int s = 0; s < 4; s++) begin
+        k = 4 * round + s;
+        if (round < 2) begin
+          front = stencil_face(splitting[k % 6], 3'(k), 3'(k + 3), 3'(k + 6));
+          back  = stencil_face(splitting[(k + 3) % 6], 3'(k + 5), 3'(k + 1), 3'(k + 4));
+        end else begin
+          front = stencil_face(s % 2 ? FUNC_ALWAYS : FUNC_NEVER, 3'($urandom), 3'($urandom), 3'($urandom));
+          back  = stencil_face(s % 2 ? FUNC_NEVER : FUNC_ALWAYS, 3'($urandom), 3'($urandom), 3'($urandom));
+        end
+        case (k)
+          1:       compare_mask = 8'h3C;
+          4:       compare_mask = 8'hF0;
+          default: compare_mask = 8'hFF;
+        endcase
+        case (k)
+          2:       write_mask = 8'h0F;
+          5:       write_mask = 8'hA5;
+          9:       write_mask = 8'h00;
+          default: write_mask = 8'hFF;
+        endcase
+        ring_write(4'(8 + s), REG_SLICE_DEPTH_CTRL, round == 2 ? FUNC_GEQUAL : FUNC_LESS);
+        program_stencil(s, stencil_ctrl(1'b1, front, back), stencil_ref(references[k % 4], compare_mask, write_mask));
+      end
+      for (int s = 0; s < 4; s++) preload_stencil_tile(2 + s % 2, 2 * round + s / 2, 24'h3FFFF0, 32, references[(4 * round + s) % 4]);
+      for (int s = 0; s < 4; s++) begin
+        params = bench.default_params();
+        params.quads      = 160;
+        params.positions  = 32;
+        params.run_max    = 4;
+        params.depth_base = 24'h3FFFF0;
+        params.depth_span = 32;
+        bench.add_tile(s % 2, 2 * round + s / 2, CMD_BEGIN_CLEAR, params);
+        bench.add_tile(2 + s % 2, 2 * round + s / 2, CMD_BEGIN_LOAD, params);
+      end
+      bench.issue_streams();
+      wait_idle();
+    end
+
+    // The stimulus must have reached every case
+    if (FINAL_REVISION) begin
+      for (int face = 0; face < 2; face++) begin
+        for (int slot = 0; slot < 3; slot++)
+          for (int op = 0; op < 8; op++)
+            if (model.ops_applied[face][slot][op] == 0)
+              report_error($sformatf("op %0d never applied in slot %0d of face %0d", op, slot, face));
+        for (int func = 0; func < 8; func++)
+          if (model.functions_tested[face][func] == 0)
+            report_error($sformatf("stencil function %0d never tested on face %0d", func, face));
+      end
+      foreach (model.ops_at_limit[op])
+        if (op inside {STENCIL_INCR_SAT, STENCIL_DECR_SAT, STENCIL_INCR_WRAP, STENCIL_DECR_WRAP} && model.ops_at_limit[op] == 0)
+          report_error($sformatf("op %0d never applied at its limit", op));
+      if (model.partial_compare_masks == 0 || model.partial_write_masks == 0)
+        report_error("no sample tested with a partial compare mask or written with a partial write mask");
+    end
+    min_visible = 300;
+    min_stores  = 24;
+  endtask
+
+  // Stencil and depth state written while a tile renders applies from the slice's next begin, and
+  // STATUS[0] shows the write until then
+  task automatic test_stencil_shadow();
+    quad_t        pass1 [4][$];
+    quad_t        item;
+    int           position;
+    logic [31:0]  data;
+    tile_params_t params;
+
+    program_surfaces({8'h30, 24'h400000});
+    ring_write(SEGMENT_BROADCAST, REG_SLICE_DEPTH_CTRL, FUNC_LESS);
+    ring_write(SEGMENT_BROADCAST, REG_SLICE_STENCIL_CTRL,
+               stencil_ctrl(1'b1, stencil_face(FUNC_EQUAL, STENCIL_INVERT, STENCIL_DECR_SAT, STENCIL_INCR_WRAP),
+                            stencil_face(FUNC_NOTEQUAL, STENCIL_ZERO, STENCIL_REPLACE, STENCIL_INCR_SAT)));
+    ring_write(SEGMENT_BROADCAST, REG_SLICE_STENCIL_REF, stencil_ref(8'h30, 8'hFF, 8'hFF));
+    for (int s = 0; s < 4; s++) expect_status(s, 1'b1, "after broadcast writes");
+
+    // First tile of each slice, half of pass 1 sent before the writes
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_BEGIN_CLEAR, s % 2, s / 2);
+    for (int s = 0; s < 4; s++) begin
+      for (int k = 0; k < 60; k++) begin
+        position = int'($urandom_range(47));
+        pass1[s].push_back(bench.quad_item(s % 2, s / 2, position % 16, position / 16, bench.random_coverage(bench.default_params()),
+                                           bench.random_depth(24'h3FFFF0, 32)));
+      end
+    end
+    for (int k = 0; k < 30; k++)
+      for (int s = 0; s < 4; s++) bench.issue_quad(int'({pass1[s][k].quad_y, pass1[s][k].quad_x}) % 4, pass1[s][k], 0);
+    for (int s = 0; s < 4; s++) wait_slice_captured(s);
+    ring_read(SEGMENT_TOP, REG_TOP_STATUS, data);
+    expect_data("top STATUS after the begins", data, 32'd0, 32'h1);
+
+    // Slice 0 changes every register, slice 1 the reference and masks alone, slice 2 the control alone.
+    // Slice 3 writes STATUS and an unused offset, which set nothing.
+    ring_write(SEGMENT_SLICE0, REG_SLICE_DEPTH_CTRL, FUNC_GREATER);
+    program_stencil(0, stencil_ctrl(1'b1, stencil_face(FUNC_LESS, STENCIL_DECR_WRAP, STENCIL_INCR_SAT, STENCIL_ZERO),
+                                    stencil_face(FUNC_GEQUAL, STENCIL_INCR_WRAP, STENCIL_INVERT, STENCIL_DECR_SAT)),
+                    stencil_ref(8'h2F, 8'h7F, 8'hF3));
+    ring_write(4'(SEGMENT_SLICE0 + 1), REG_SLICE_STENCIL_REF, stencil_ref(8'h31, 8'hFE, 8'h7F));
+    ring_write(4'(SEGMENT_SLICE0 + 2), REG_SLICE_STENCIL_CTRL, stencil_ctrl(1'b0, 12'hFFF, 12'hFFF));
+    ring_write(4'(SEGMENT_SLICE0 + 3), REG_SLICE_STATUS, 32'hFFFF_FFFF);
+    ring_write(4'(SEGMENT_SLICE0 + 3), 8'h04, 32'hFFFF_FFFF);
+    ring_write(SEGMENT_TOP, REG_TOP_CLEAR_VALUE, {8'hC5, 24'h400008});
+    expect_status(0, 1'b1, "after a write mid-tile");
+    expect_status(1, FINAL_REVISION, "after a STENCIL_REF write mid-tile");
+    expect_status(2, FINAL_REVISION, "after a STENCIL_CTRL write mid-tile");
+    expect_status(3, 1'b0, "after writes to STATUS and an unused offset");
+    ring_read(SEGMENT_TOP, REG_TOP_STATUS, data);
+    expect_data("top STATUS after a write mid-tile", data, 32'd1, 32'h1);
+
+    // The first tiles finish on the state captured at their begin
+    for (int k = 30; k < 60; k++)
+      for (int s = 0; s < 4; s++) bench.issue_quad(int'({pass1[s][k].quad_y, pass1[s][k].quad_x}) % 4, pass1[s][k], 0);
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_PASS_CHANGE, s % 2, s / 2);
+    for (int k = 0; k < 60; k++) begin
+      for (int s = 0; s < 4; s++) begin
+        item = pass1[s][k];
+        item.pass = 1'b1;
+        bench.issue_quad(int'({item.quad_y, item.quad_x}) % 4, item, 0);
+      end
+    end
+    for (int s = 0; s < 4; s++) bench.issue_command(CMD_END_STORE, s % 2, s / 2);
+
+    // Second tiles begin while the first ones store, on the new state
+    for (int s = 0; s < 4; s++) begin
+      bench.issue_command(CMD_BEGIN_CLEAR, 2 + s % 2, s / 2);
+      for (int k = 0; k < 60; k++) begin
+        position = int'($urandom_range(47));
+        pass1[s][k] = bench.quad_item(2 + s % 2, s / 2, position % 16, position / 16, bench.random_coverage(bench.default_params()),
+                                      bench.random_depth(24'h3FFFF0, 32));
+        bench.issue_quad(position % 4, pass1[s][k], 0);
+      end
+    end
+    for (int s = 0; s < 4; s++) wait_slice_captured(s);
+    ring_read(SEGMENT_TOP, REG_TOP_STATUS, data);
+    expect_data("top STATUS after the next begins", data, 32'd0, 32'h1);
+
+    // New state for the third tiles, which load what the first ones stored
+    ring_write(SEGMENT_BROADCAST, REG_SLICE_STENCIL_CTRL,
+               stencil_ctrl(1'b1, stencil_face(FUNC_ALWAYS, STENCIL_KEEP, STENCIL_INCR_WRAP, STENCIL_INVERT),
+                            stencil_face(FUNC_GREATER, STENCIL_REPLACE, STENCIL_DECR_WRAP, STENCIL_INCR_SAT)));
+    for (int s = 0; s < 4; s++) begin
+      bench.issue_command(CMD_PASS_CHANGE, 2 + s % 2, s / 2);
+      for (int k = 0; k < 60; k++) begin
+        item = pass1[s][k];
+        item.pass = 1'b1;
+        bench.issue_quad(int'({item.quad_y, item.quad_x}) % 4, item, 0);
+      end
+      bench.issue_command(CMD_END_STORE, 2 + s % 2, s / 2);
+    end
+    for (int s = 0; s < 4; s++) begin
+      params = bench.default_params();
+      params.quads      = 100;
+      params.positions  = 48;
+      params.depth_base = 24'h3FFFF0;
+      params.depth_span = 32;
+      bench.add_tile(s % 2, s / 2, CMD_BEGIN_LOAD, params);
+    end
+    bench.issue_streams();
+    wait_idle();
+    for (int s = 0; s < 4; s++) expect_status(s, 1'b0, "when idle");
+    min_visible = 100;
+    min_stores  = 12;
+  endtask
+
+  // Random tiles in rounds, with random depth and stencil state in every slice
+  task automatic test_stencil_random();
+    tile_params_t params;
+    logic [7:0]   references [4];
+    logic [7:0]   masks [5];
+    int           x;
+    int           y;
+
+    masks = '{8'hFF, 8'hFF, 8'h0F, 8'hF0, 8'h00};
+    for (int n = 0; n < 4; n++) begin
+      bench.lane_gap_percent[n] = int'($urandom_range(30));
+      bench.lane_gap_max[n]     = 1 + int'($urandom_range(20));
+      u_shader.set_lane(n, 50 + int'($urandom_range(50)), int'($urandom_range(3)), int'($urandom_range(100)));
+    end
+    bench.command_skew_percent = int'($urandom_range(50));
+    bench.command_skew_max     = 1 + int'($urandom_range(60));
+    u_l2.latency_min = 1 + int'($urandom_range(10));
+    u_l2.latency_max = u_l2.latency_min + int'($urandom_range(40));
+    for (int round = 0; round < 2; round++) begin
+      program_surfaces({8'($urandom), 24'h100000 + 24'($urandom_range(300))});
+      for (int s = 0; s < 4; s++) begin
+        references[s] = 8'($urandom);
+        ring_write(4'(8 + s), REG_SLICE_DEPTH_CTRL, $urandom_range(3) > 0 ? FUNC_LESS + $urandom_range(5) : $urandom_range(7));
+        program_stencil(s, stencil_ctrl($urandom_range(4) > 0, 12'($urandom), 12'($urandom)),
+                        stencil_ref(references[s], $urandom_range(1) ? masks[$urandom_range(4)] : 8'($urandom),
+                                    $urandom_range(1) ? masks[$urandom_range(4)] : 8'($urandom)));
+      end
+      ring_traffic = 1'b1;
+      for (int k = 0; k < 2; k++) begin
+        for (int s = 0; s < 4; s++) begin
+          params = bench.default_params();
+          params.quads           = 20 + int'($urandom_range(200));
+          params.positions       = 1 + int'($urandom_range(255));
+          params.run_max         = 1 + int'($urandom_range(4));
+          params.depth_base      = 24'h100000;
+          params.depth_span      = int'($urandom_range(300));
+          params.partial_percent = int'($urandom_range(60));
+          params.zero_percent    = int'($urandom_range(5));
+          params.lane_mode       = int'($urandom_range(3));
+          params.lane            = int'($urandom_range(3));
+          params.reorder_pass2   = 1'($urandom_range(1));
+          x = s % 2 + 2 * int'($urandom_range(2));
+          y = s / 2 + 2 * int'($urandom_range(1));
+          if ($urandom_range(1)) begin
+            if ($urandom_range(1)) preload_stencil_tile(x, y, 24'h100000, 300, references[s]);
+            bench.add_tile(x, y, CMD_BEGIN_LOAD, params);
+          end else begin
+            bench.add_tile(x, y, CMD_BEGIN_CLEAR, params);
+          end
+        end
+      end
+      bench.issue_streams(int'($urandom_range(100)));
+      wait_idle(80000);
+    end
+    min_visible = 20;
+    min_stores  = 16;
+  endtask
+
   // MAIN SEQUENCE
   initial begin
-    model = new($test$plusargs("revision=final"));
+    model = new();
     bench = new();
     core_rst_n    = 1'b0;
     ring_rst_n    = 1'b0;
@@ -1270,7 +1625,7 @@
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     case (test_name)
-      "workload", "core_reset", "stalls", "random": cycle_limit = 100000;
+      "workload", "core_reset", "stalls", "random", "stencil_random": cycle_limit = 100000;
       default:                                      cycle_limit = 50000;
     endcase
     bench.measure_rate = test_name == "workload";
@@ -1301,7 +1656,11 @@
       "ring_reset": test_ring_reset();
       "stalls":     test_stalls();
       "random":     test_random();
-      "stencil":    test_stencil();
+      "stencil":        test_stencil();
+      "stencil_pass2":  test_stencil_pass2();
+      "stencil_ops":    test_stencil_ops();
+      "stencil_shadow": test_stencil_shadow();
+      "stencil_random": test_stencil_random();
       default:      report_error($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/mulberry_tb_pkg.sv b/tb/mulberry_tb_pkg.sv
--- a/tb/mulberry_tb_pkg.sv
+++ b/tb/mulberry_tb_pkg.sv
@@ -821,6 +821,39 @@
       streams[slice].push_back(step);
     endfunction
 
+    // One tile from a pass-1 script, sent again as pass 2, each position on its own lane
+    function void script_tile(int x, int y, logic [2:0] begin_command, quad_t script [$]);
+      int    slice;
+      step_t step;
+
+      slice = slice_of(8'(x), 8'(y));
+      step.command = 1'b1;
+      step.lane    = slice;
+      step.item    = command_item(begin_command, x, y);
+      streams[slice].push_back(step);
+      foreach (script[i]) begin
+        step.command = 1'b0;
+        step.item    = script[i];
+        step.lane    = int'({script[i].quad_y, script[i].quad_x}) % 4;
+        streams[slice].push_back(step);
+      end
+      step.command = 1'b1;
+      step.lane    = slice;
+      step.item    = command_item(CMD_PASS_CHANGE, x, y);
+      streams[slice].push_back(step);
+      foreach (script[i]) begin
+        step.command   = 1'b0;
+        step.item      = script[i];
+        step.item.pass = 1'b1;
+        step.lane      = int'({script[i].quad_y, script[i].quad_x}) % 4;
+        streams[slice].push_back(step);
+      end
+      step.command = 1'b1;
+      step.lane    = slice;
+      step.item    = command_item(CMD_END_STORE, x, y);
+      streams[slice].push_back(step);
+    endfunction
+
     // Tile sequencing: loads right after reset, one-quad tiles, loads of tiles still being stored
     // Registers hold their reset values, so tiles (0,0), (1,0) and (2,0) use beats 0 to 383
     function void tiles_first_begins();
