diff -ruN a/rtl/mulberry_pkg.sv b/rtl/mulberry_pkg.sv
--- a/rtl/mulberry_pkg.sv
+++ b/rtl/mulberry_pkg.sv
@@ -87,6 +87,32 @@
     STENCIL_DECR_WRAP = 3'd7
   } stencil_op_t;
 
+  // Stencil registers of a slice, live in the ring segment and captured per tile buffer
+  typedef struct packed {
+    logic [23:0] reference_masks;   // STENCIL_REF
+    logic [24:0] control;           // STENCIL_CTRL
+  } stencil_state_t;
+
+  // One face of STENCIL_CTRL, front at [12:1] and back at [24:13]
+  typedef struct packed {
+    logic [2:0] pass_op;
+    logic [2:0] depth_fail_op;
+    logic [2:0] fail_op;
+    logic [2:0] func;
+  } stencil_face_t;
+
+  // Stencil state of the quad in S2, the ops one-hot
+  typedef struct packed {
+    logic [2:0] func;
+    logic [7:0] reference_value;
+    logic [7:0] masked_reference;
+    logic [7:0] compare_mask;
+    logic [7:0] write_mask;
+    logic [7:0] fail_op;
+    logic [7:0] depth_fail_op;
+    logic [7:0] pass_op;
+  } stencil_test_t;
+
   // L2 LINK
   localparam int L2_DATA_BITS    = 256;
   localparam int L2_ADDR_BITS    = 32;   // 32-byte beat address
diff -ruN a/rtl/slice/mulberry_slice.sv b/rtl/slice/mulberry_slice.sv
--- a/rtl/slice/mulberry_slice.sv
+++ b/rtl/slice/mulberry_slice.sv
@@ -111,8 +111,10 @@
   logic        capture;
   logic        capture_load;
   logic [2:0]  depth_func;
+  stencil_state_t stencil;
   logic [2:0]  func [2];
-  logic [23:0] clear_depth [2];
+  stencil_state_t tile_stencil [2];
+  logic [31:0] clear_value [2];
   logic [31:0] depth_base [2];
   logic [31:0] id_base [2];
   logic [22:0] tile_offset [2];
@@ -145,12 +147,14 @@
     .capture_buffer  (s1_buffer),
     .capture_payload (command_payload_t'(s1_item)),
     .depth_func      (depth_func),
+    .stencil         (stencil),
     .buffer_free     (buffer_free),
     .buffer_open     (buffer_open),
     .buffer_state    (buffer_state),
     .tile            (buffer_tile),
     .func            (func),
-    .clear_depth     (clear_depth),
+    .tile_stencil    (tile_stencil),
+    .clear_value     (clear_value),
     .depth_base      (depth_base),
     .id_base         (id_base),
     .tile_offset     (tile_offset)
@@ -222,6 +226,7 @@
   logic [95:0] s2_depth;
   logic [31:0] s2_prim_id;
   logic        s2_id_null;
+  stencil_test_t s2_stencil;
   logic [3:0]  result_write;
   logic [3:0]  result_visible;
   logic [31:0] result_word [4];
@@ -245,6 +250,7 @@
     .forward_result     (forward_result),
     .forward_write      (forward_write),
     .func               (func),
+    .tile_stencil       (tile_stencil),
     .select_ram         (select_ram),
     .select_result      (select_result),
     .select_write       (select_write),
@@ -258,6 +264,7 @@
     .s2_buffer          (s2_buffer),
     .s2_quad_index      (s2_quad_index),
     .s2_id_null         (s2_id_null),
+    .s2_stencil         (s2_stencil),
     .result_write       (result_write),
     .result_visible     (result_visible),
     .s3_writer          (s3_writer),
@@ -278,7 +285,7 @@
       .clk                (core_clk),
       .depth_ram_data     (depth_read_data[s]),
       .id_ram_data        (id_read_data[s]),
-      .clear_depth        (clear_depth),
+      .clear_value        (clear_value),
       .select_ram         (select_ram),
       .select_result      (select_result),
       .select_write       (select_write),
@@ -291,6 +298,7 @@
       .prim_id            (s2_prim_id),
       .buffer             (s2_buffer),
       .id_null            (s2_id_null),
+      .stencil            (s2_stencil),
       .result_word        (result_word[s]),
       .result_write       (result_write[s]),
       .result_visible     (result_visible[s])
@@ -370,7 +378,7 @@
     .depth_base           (depth_base),
     .id_base              (id_base),
     .tile_offset          (tile_offset),
-    .clear_depth          (clear_depth),
+    .clear_value          (clear_value),
     .load_done            (load_done),
     .load_buffer          (load_buffer),
     .store_done           (store_done),
@@ -412,7 +420,8 @@
     .ring_out_data  (ring_out_data),
     .buffer_state   (buffer_state),
     .capture        (capture),
-    .depth_func     (depth_func)
+    .depth_func     (depth_func),
+    .stencil        (stencil)
   );
 
   // SCAN
diff -ruN a/rtl/slice/mulberry_slice_lane.sv b/rtl/slice/mulberry_slice_lane.sv
--- a/rtl/slice/mulberry_slice_lane.sv
+++ b/rtl/slice/mulberry_slice_lane.sv
@@ -1,10 +1,10 @@
-// Depth test of one sample lane in S2, with the result and write registers that feed its forwarding mux.
+// Depth and stencil test of one sample lane in S2, with the result and write registers that feed its forwarding mux.
 module mulberry_slice_lane (
   input  logic        clk,
 
   input  logic [63:0] depth_ram_data [2],
   input  logic [31:0] id_ram_data [2],
-  input  logic [23:0] clear_depth [2],
+  input  logic [31:0] clear_value [2],
 
   input  logic [3:0]  select_ram,        // {b1 high, b1 low, b0 high, b0 low}
   input  logic        select_result,
@@ -18,6 +18,7 @@
   input  logic [31:0] prim_id,
   input  logic        buffer,
   input  logic        id_null,
+  input  mulberry_pkg::stencil_test_t stencil,
 
   output logic [31:0] result_word,
   output logic        result_write,
@@ -28,7 +29,11 @@
   logic [31:0] stored;
   logic        less;
   logic        equal;
-  logic        test_pass;
+  logic        depth_pass;
+  logic        stencil_pass;
+  logic [7:0]  depth_fail_stencil;
+  logic [7:0]  depth_pass_stencil;
+  logic [7:0]  new_stencil;
   logic        write_lane;
   logic [31:0] merged;
   logic [31:0] stored_id;
@@ -42,17 +47,30 @@
                 | ({32{select_ram[3]}} & depth_ram_data[1][63:32])
                 | ({32{select_result}} & result_word)
                 | ({32{select_write}} & write_word)
-                | ({32{select_clear[0]}} & {8'h00, clear_depth[0]})
-                | ({32{select_clear[1]}} & {8'h00, clear_depth[1]});
+                | ({32{select_clear[0]}} & clear_value[0])
+                | ({32{select_clear[1]}} & clear_value[1]);
 
   // DEPTH TEST
   assign less = (new_depth < stored[23:0]);
   assign equal = (new_depth == stored[23:0]);
-  assign test_pass = (func[0] & less) | (func[1] & equal) | (func[2] & ~less & ~equal);
+  assign depth_pass = (func[0] & less) | (func[1] & equal) | (func[2] & ~less & ~equal);
+
+  // STENCIL TEST AND OPS
+  mulberry_slice_stencil u_stencil (
+    .covered           (covered),
+    .stored            (stored[31:24]),
+    .test              (stencil),
+    .test_pass         (stencil_pass),
+    .depth_fail_result (depth_fail_stencil),
+    .depth_pass_result (depth_pass_stencil)
+  );
 
   // COVERAGE MERGE
-  assign write_lane = writer & covered & test_pass;
-  assign merged = write_lane ? {8'h00, new_depth} : stored;
+  // The stencil side settles while the 24-bit compare runs, so the depth result only adds a 2:1 select to the
+  // stencil byte, as it does to the depth bits.
+  assign write_lane = writer & covered & stencil_pass & depth_pass;
+  assign new_stencil = depth_pass ? depth_pass_stencil : depth_fail_stencil;
+  assign merged = {new_stencil, write_lane ? new_depth : stored[23:0]};
 
   // PASS-2 MATCH
   assign stored_id = buffer ? id_ram_data[1] : id_ram_data[0];
diff -ruN a/rtl/slice/mulberry_slice_pipeline.sv b/rtl/slice/mulberry_slice_pipeline.sv
--- a/rtl/slice/mulberry_slice_pipeline.sv
+++ b/rtl/slice/mulberry_slice_pipeline.sv
@@ -13,6 +13,7 @@
   input  logic                 forward_result,
   input  logic                 forward_write,
   input  logic [2:0]           func [2],
+  input  mulberry_pkg::stencil_state_t tile_stencil [2],
 
   // S2 to the lanes
   output logic [3:0]           select_ram,
@@ -28,6 +29,7 @@
   output logic                 s2_buffer,
   output logic [7:0]           s2_quad_index,
   output logic                 s2_id_null,
+  output mulberry_pkg::stencil_test_t s2_stencil,
 
   // S3 from the lanes
   input  logic [3:0]           result_write,
@@ -52,16 +54,22 @@
   logic       s1_quad;
   logic       forward;
   logic [3:0] ram_half;
+  stencil_state_t s1_stencil;
+  stencil_face_t s1_face;
+  logic       s1_stencil_enable;
+  logic       s1_stencil_update;
   logic       s2_valid;
   logic [2:0] s2_command;
   logic [15:0] s2_tile;
   logic       s2_first_write;
+  logic       s2_stencil_update;
   logic       s3_valid;
   logic [2:0] s3_command;
   logic       s3_reader;
   logic [31:0] s3_prim_id;
   logic [15:0] s3_tile;
   logic       s3_first_write;
+  logic [3:0] s3_stencil_write;
   logic       s3_any_visible;
 
   // S1 SELECT DECODE
@@ -70,6 +78,14 @@
   assign ram_half = {s1_buffer & s1_item.quad_x[0], s1_buffer & ~s1_item.quad_x[0],
                      ~s1_buffer & s1_item.quad_x[0], ~s1_buffer & ~s1_item.quad_x[0]};
 
+  // S1 STENCIL SELECT
+  // Pass-2 quads and a disabled stencil get a zero write mask, which keeps the stored value, and a disabled test
+  // passes as ALWAYS.
+  assign s1_stencil = tile_stencil[s1_buffer];
+  assign s1_face = s1_item.facing ? s1_stencil.control[24:13] : s1_stencil.control[12:1];
+  assign s1_stencil_enable = s1_stencil.control[0];
+  assign s1_stencil_update = s1_writer & s1_stencil_enable;
+
   // S2 REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -100,6 +116,18 @@
     s2_tile <= {s1_item.tile_y, s1_item.tile_x};
   end
 
+  always_ff @(posedge clk) begin
+    s2_stencil_update <= s1_stencil_update;
+    s2_stencil.func <= s1_stencil_enable ? s1_face.func : FUNC_ALWAYS;
+    s2_stencil.reference_value <= s1_stencil.reference_masks[7:0];
+    s2_stencil.masked_reference <= s1_stencil.reference_masks[7:0] & s1_stencil.reference_masks[15:8];
+    s2_stencil.compare_mask <= s1_stencil.reference_masks[15:8];
+    s2_stencil.write_mask <= {8{s1_stencil_update}} & s1_stencil.reference_masks[23:16];
+    s2_stencil.fail_op <= 8'b1 << s1_face.fail_op;
+    s2_stencil.depth_fail_op <= 8'b1 << s1_face.depth_fail_op;
+    s2_stencil.pass_op <= 8'b1 << s1_face.pass_op;
+  end
+
   // S3 REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -120,12 +148,14 @@
     s3_prim_id <= s2_prim_id;
     s3_tile <= s2_tile;
     s3_first_write <= s2_first_write;
+    s3_stencil_write <= {4{s2_stencil_update}} & s2_coverage;
   end
 
   // RAM WRITES
-  // A first write covers all four lanes so that the clear depth and the null ID reach the RAM with it.
+  // A first write covers all four lanes so that the clear depth and the null ID reach the RAM with it. With
+  // stencil on, every covered lane writes its depth word, because a failing sample can still change its stencil.
   for (genvar s = 0; s < 4; s++) begin : g_lane
-    assign depth_write_enable[s] = s3_writer & (s3_first_write | result_write[s]);
+    assign depth_write_enable[s] = s3_writer & (s3_first_write | result_write[s] | s3_stencil_write[s]);
     assign id_write_enable[s] = s3_writer & (s3_first_write | result_write[s]);
     assign id_write_data[s] = result_write[s] ? s3_prim_id : NULL_PRIM_ID;
   end
diff -ruN a/rtl/slice/mulberry_slice_ring.sv b/rtl/slice/mulberry_slice_ring.sv
--- a/rtl/slice/mulberry_slice_ring.sv
+++ b/rtl/slice/mulberry_slice_ring.sv
@@ -1,4 +1,4 @@
-// Register ring segment of the slice, with the depth control register and the status register.
+// Register ring segment of the slice, with the depth and stencil registers and the status register.
 module mulberry_slice_ring (
   input  logic                                clk,
   input  logic                                rst_n,
@@ -11,7 +11,8 @@
 
   input  logic [2:0]                          buffer_state [2],
   input  logic                                capture,
-  output logic [2:0]                          depth_func
+  output logic [2:0]                          depth_func,
+  output mulberry_pkg::stencil_state_t        stencil
 );
 
   import mulberry_pkg::*;
@@ -22,6 +23,7 @@
   logic         broadcast;
   logic         serve_own;
   logic         register_write;
+  logic         control_write;
   logic         pending;
   logic [31:0]  read_value;
   ring_packet_t served;
@@ -45,17 +47,26 @@
   assign broadcast = (packet.segment == SEGMENT_BROADCAST);
   assign serve_own = packet_valid & ~packet.done & own_segment;
   assign register_write = packet_valid & ~packet.done & packet.write & (own_segment | broadcast);
+  assign control_write = register_write & (packet.offset <= REG_SLICE_STENCIL_REF);
 
   // REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       depth_func <= FUNC_LESS;
+      stencil <= '0;
       pending <= 1'b0;
     end else begin
       if (register_write && packet.offset == REG_SLICE_DEPTH_CTRL) begin
         depth_func <= packet.data[2:0];
       end
-      if (register_write && packet.offset == REG_SLICE_DEPTH_CTRL) begin
+      if (register_write && packet.offset == REG_SLICE_STENCIL_CTRL) begin
+        stencil.control <= packet.data[24:0];
+      end
+      if (register_write && packet.offset == REG_SLICE_STENCIL_REF) begin
+        stencil.reference_masks <= packet.data[23:0];
+      end
+      // A capture on the edge of a write takes the old value, so the write stays pending.
+      if (control_write) begin
         pending <= 1'b1;
       end else if (capture) begin
         pending <= 1'b0;
@@ -65,9 +76,11 @@
 
   always_comb begin
     case (packet.offset)
-      REG_SLICE_DEPTH_CTRL: read_value = {29'h0, depth_func};
-      REG_SLICE_STATUS:     read_value = {25'h0, buffer_state[1], buffer_state[0], pending};
-      default:              read_value = 32'h0;
+      REG_SLICE_DEPTH_CTRL:   read_value = {29'h0, depth_func};
+      REG_SLICE_STENCIL_CTRL: read_value = {7'h0, stencil.control};
+      REG_SLICE_STENCIL_REF:  read_value = {8'h0, stencil.reference_masks};
+      REG_SLICE_STATUS:       read_value = {25'h0, buffer_state[1], buffer_state[0], pending};
+      default:                read_value = 32'h0;
     endcase
   end
 
diff -ruN a/rtl/slice/mulberry_slice_stencil.sv b/rtl/slice/mulberry_slice_stencil.sv
--- a/rtl/slice/mulberry_slice_stencil.sv
+++ b/rtl/slice/mulberry_slice_stencil.sv
@@ -0,0 +1,69 @@
+// Stencil test and update of one sample lane in S2, formed beside the depth compare.
+module mulberry_slice_stencil (
+  input  logic                         covered,
+  input  logic [7:0]                   stored,
+  input  mulberry_pkg::stencil_test_t  test,
+  output logic                         test_pass,
+  output logic [7:0]                   depth_fail_result,   // stencil to write if the depth test fails
+  output logic [7:0]                   depth_pass_result    // stencil to write if the depth test passes
+);
+
+  import mulberry_pkg::*;
+
+  logic [7:0] masked_stored;
+  logic       less;
+  logic       equal;
+  logic [7:0] increment;
+  logic [7:0] decrement;
+  logic [7:0] increment_clamped;
+  logic [7:0] decrement_clamped;
+  logic [7:0] update_mask;
+  logic [7:0] op [3];
+  logic [7:0] candidate [3];
+
+  // STENCIL TEST
+  assign masked_stored = stored & test.compare_mask;
+  assign less = (test.masked_reference < masked_stored);
+  assign equal = (test.masked_reference == masked_stored);
+  assign test_pass = (test.func[0] & less) | (test.func[1] & equal) | (test.func[2] & ~less & ~equal);
+
+  // OP VALUES
+  // Each bit flips when every lower bit is one (increment) or zero (decrement). Written this way, each bit is a
+  // short AND tree, where an adder would leave a carry chain in the loop.
+  assign increment[0] = ~stored[0];
+  assign decrement[0] = ~stored[0];
+
+  for (genvar i = 1; i < 8; i++) begin : g_step
+    assign increment[i] = stored[i] ^ (&stored[i-1:0]);
+    assign decrement[i] = stored[i] ^ ~(|stored[i-1:0]);
+  end
+
+  assign increment_clamped = increment | {8{&stored}};
+  assign decrement_clamped = decrement & {8{|stored}};
+
+  // CANDIDATES
+  // Ops are one-hot from S1, so each candidate is a flat AND-OR that is ready before the depth compare. The zero
+  // op needs no term.
+  assign update_mask = test.write_mask & {8{covered}};
+  assign op[0] = test.fail_op;
+  assign op[1] = test.depth_fail_op;
+  assign op[2] = test.pass_op;
+
+  for (genvar c = 0; c < 3; c++) begin : g_candidate
+    logic [7:0] op_result;
+
+    assign op_result = ({8{op[c][STENCIL_KEEP]}} & stored)
+                     | ({8{op[c][STENCIL_REPLACE]}} & test.reference_value)
+                     | ({8{op[c][STENCIL_INCR_SAT]}} & increment_clamped)
+                     | ({8{op[c][STENCIL_DECR_SAT]}} & decrement_clamped)
+                     | ({8{op[c][STENCIL_INVERT]}} & ~stored)
+                     | ({8{op[c][STENCIL_INCR_WRAP]}} & increment)
+                     | ({8{op[c][STENCIL_DECR_WRAP]}} & decrement);
+    assign candidate[c] = (op_result & update_mask) | (stored & ~update_mask);
+  end
+
+  // A failing stencil test takes the fail op whatever the depth test gives.
+  assign depth_fail_result = test_pass ? candidate[1] : candidate[0];
+  assign depth_pass_result = test_pass ? candidate[2] : candidate[0];
+
+endmodule
diff -ruN a/rtl/slice/mulberry_slice_tile_port.sv b/rtl/slice/mulberry_slice_tile_port.sv
--- a/rtl/slice/mulberry_slice_tile_port.sv
+++ b/rtl/slice/mulberry_slice_tile_port.sv
@@ -11,7 +11,7 @@
   input  logic [31:0] depth_base [2],
   input  logic [31:0] id_base [2],
   input  logic [22:0] tile_offset [2],
-  input  logic [23:0] clear_depth [2],
+  input  logic [31:0] clear_value [2],
   output logic        load_done,
   output logic        load_buffer,
   output logic        store_done,
@@ -260,7 +260,7 @@
     capture_id_null <= mark_id_null;
   end
 
-  assign clear_word = {8'h00, clear_depth[store_buffer]};
+  assign clear_word = clear_value[store_buffer];
   assign depth_word = depth_read_data[capture_lane][store_buffer];
   assign high_data = id_read_data[capture_lane][store_buffer];
   assign low_data = id_read_data[capture_low_lane][store_buffer];
diff -ruN a/rtl/slice/mulberry_slice_tile_state.sv b/rtl/slice/mulberry_slice_tile_state.sv
--- a/rtl/slice/mulberry_slice_tile_state.sv
+++ b/rtl/slice/mulberry_slice_tile_state.sv
@@ -20,13 +20,15 @@
   input  logic                               capture_buffer,
   input  mulberry_pkg::command_payload_t     capture_payload,
   input  logic [2:0]                         depth_func,
+  input  mulberry_pkg::stencil_state_t       stencil,
 
   output logic [1:0]                         buffer_free,
   output logic [1:0]                         buffer_open,
   output logic [2:0]                         buffer_state [2],
   output logic [15:0]                        tile [2],           // {tile_y, tile_x}
   output logic [2:0]                         func [2],
-  output logic [23:0]                        clear_depth [2],
+  output mulberry_pkg::stencil_state_t       tile_stencil [2],
+  output logic [31:0]                        clear_value [2],    // {stencil, depth}
   output logic [31:0]                        depth_base [2],
   output logic [31:0]                        id_base [2],
   output logic [22:0]                        tile_offset [2]     // (tile_y << pitch_log2) + tile_x
@@ -47,7 +49,8 @@
     logic        capture_enable;
     logic [15:0] captured_tile;
     logic [2:0]  captured_func;
-    logic [23:0] captured_clear;
+    mulberry_pkg::stencil_state_t captured_stencil;
+    logic [31:0] captured_clear;
     logic [31:0] captured_depth_base;
     logic [31:0] captured_id_base;
     logic [22:0] captured_offset;
@@ -86,7 +89,8 @@
     always_ff @(posedge capture_clk) begin
       captured_tile <= {capture_payload.tile_y, capture_payload.tile_x};
       captured_func <= depth_func;
-      captured_clear <= capture_payload.clear_value[23:0];
+      captured_stencil <= stencil;
+      captured_clear <= capture_payload.clear_value;
       captured_depth_base <= capture_payload.depth_base;
       captured_id_base <= capture_payload.id_base;
       captured_offset <= capture_offset;
@@ -94,7 +98,8 @@
 
     assign tile[b] = captured_tile;
     assign func[b] = captured_func;
-    assign clear_depth[b] = captured_clear;
+    assign tile_stencil[b] = captured_stencil;
+    assign clear_value[b] = captured_clear;
     assign depth_base[b] = captured_depth_base;
     assign id_base[b] = captured_id_base;
     assign tile_offset[b] = captured_offset;
