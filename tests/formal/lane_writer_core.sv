module lane_writer_core
  import mulberry_pkg::*;
#(
  parameter int MUTANT_LANE = -1       // -1 for none
) (
  input  logic        clk,
  input  logic        rst_n,

  // S1 and tile state
  input  logic        s1_valid,
  input  quad_t       s1_item,
  input  logic        s1_buffer,
  input  logic        s1_writer,
  input  logic        s1_depth_clear,
  input  logic        s1_id_null,
  input  logic        quad_issue,
  input  logic        retire_output,
  input  logic [2:0]  func [2],
`ifdef MULBERRY_FINAL
  input  stencil_state_t tile_stencil [2],
  input  logic [31:0] clear_value [2],
`else
  input  logic [23:0] clear_depth [2],
`endif

  // RAM read data
  input  logic [63:0] depth_read_data [4][2],
  input  logic [31:0] id_read_data [4][2],

  // To the rest of the slice
  output logic        window_full,
  output logic [3:0]  select_ram,
  output logic        select_result,
  output logic        select_write,
  output logic [1:0]  select_clear,
  output logic        s2_writer,
  output logic        s2_reader,
  output logic        s2_buffer,
  output logic [7:0]  s2_quad_index,
  output logic        s3_writer,
  output logic        s3_buffer,
  output logic [7:0]  s3_quad_index,
  output logic [3:0]  depth_write_enable,
  output logic [31:0] depth_write_data [4],
  output logic [3:0]  id_write_enable,
  output logic [31:0] id_write_data [4],
  output logic        mark_clear,
  output logic        retire_test,
  output logic        end_store,
  output logic        vis_push,
  output vis_t        vis_push_data
);

  logic        forward_result;
  logic        forward_write;
  logic [2:0]  s2_func;
  logic [3:0]  s2_coverage;
  logic [95:0] s2_depth;
  logic [31:0] s2_prim_id;
  logic        s2_id_null;
  logic [3:0]  result_write;
  logic [3:0]  result_visible;
`ifdef MULBERRY_FINAL
  stencil_test_t s2_stencil;
`endif

  // TRACKER
  mulberry_slice_tracker #(
    .IN_FLIGHT_QUADS (12)
  ) u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .quad_issue     (quad_issue),
    .retire_test    (retire_test),
    .retire_output  (retire_output),
    .window_full    (window_full),
    .s1_buffer      (s1_buffer),
    .s1_quad_index  ({s1_item.quad_y, s1_item.quad_x}),
    .s2_writer      (s2_writer),
    .s2_buffer      (s2_buffer),
    .s2_quad_index  (s2_quad_index),
    .s3_writer      (s3_writer),
    .s3_buffer      (s3_buffer),
    .s3_quad_index  (s3_quad_index),
    .forward_result (forward_result),
    .forward_write  (forward_write)
  );

  // PIPELINE
  mulberry_slice_pipeline u_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .s1_valid           (s1_valid),
    .s1_item            (s1_item),
    .s1_buffer          (s1_buffer),
    .s1_writer          (s1_writer),
    .s1_depth_clear     (s1_depth_clear),
    .s1_id_null         (s1_id_null),
    .forward_result     (forward_result),
    .forward_write      (forward_write),
    .func               (func),
`ifdef MULBERRY_FINAL
    .tile_stencil       (tile_stencil),
    .s2_stencil         (s2_stencil),
`endif
    .select_ram         (select_ram),
    .select_result      (select_result),
    .select_write       (select_write),
    .select_clear       (select_clear),
    .s2_func            (s2_func),
    .s2_coverage        (s2_coverage),
    .s2_writer          (s2_writer),
    .s2_reader          (s2_reader),
    .s2_depth           (s2_depth),
    .s2_prim_id         (s2_prim_id),
    .s2_buffer          (s2_buffer),
    .s2_quad_index      (s2_quad_index),
    .s2_id_null         (s2_id_null),
    .result_write       (result_write),
    .result_visible     (result_visible),
    .s3_writer          (s3_writer),
    .s3_buffer          (s3_buffer),
    .s3_quad_index      (s3_quad_index),
    .depth_write_enable (depth_write_enable),
    .id_write_enable    (id_write_enable),
    .id_write_data      (id_write_data),
    .mark_clear         (mark_clear),
    .retire_test        (retire_test),
    .end_store          (end_store),
    .vis_push           (vis_push),
    .vis_push_data      (vis_push_data)
  );

  // LANES
  for (genvar s = 0; s < 4; s++) begin : g_lane
    if (s == MUTANT_LANE) begin : g_mutant
      mulberry_slice_lane_mutant u_lane (
        .clk            (clk),
        .depth_ram_data (depth_read_data[s]),
        .id_ram_data    (id_read_data[s]),
`ifdef MULBERRY_FINAL
        .clear_value    (clear_value),
        .stencil        (s2_stencil),
`else
        .clear_depth    (clear_depth),
`endif
        .select_ram     (select_ram),
        .select_result  (select_result),
        .select_write   (select_write),
        .select_clear   (select_clear),
        .func           (s2_func),
        .covered        (s2_coverage[s]),
        .writer         (s2_writer),
        .reader         (s2_reader),
        .new_depth      (s2_depth[24*s +: 24]),
        .prim_id        (s2_prim_id),
        .buffer         (s2_buffer),
        .id_null        (s2_id_null),
        .result_word    (depth_write_data[s]),
        .result_write   (result_write[s]),
        .result_visible (result_visible[s])
      );
    end else begin : g_design
      mulberry_slice_lane u_lane (
        .clk            (clk),
        .depth_ram_data (depth_read_data[s]),
        .id_ram_data    (id_read_data[s]),
`ifdef MULBERRY_FINAL
        .clear_value    (clear_value),
        .stencil        (s2_stencil),
`else
        .clear_depth    (clear_depth),
`endif
        .select_ram     (select_ram),
        .select_result  (select_result),
        .select_write   (select_write),
        .select_clear   (select_clear),
        .func           (s2_func),
        .covered        (s2_coverage[s]),
        .writer         (s2_writer),
        .reader         (s2_reader),
        .new_depth      (s2_depth[24*s +: 24]),
        .prim_id        (s2_prim_id),
        .buffer         (s2_buffer),
        .id_null        (s2_id_null),
        .result_word    (depth_write_data[s]),
        .result_write   (result_write[s]),
        .result_visible (result_visible[s])
      );
    end
  end

endmodule
