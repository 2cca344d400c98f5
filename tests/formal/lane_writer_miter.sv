module lane_writer_miter
  import mulberry_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic [63:0] depth_read_data [4][2],
  input  logic [31:0] id_read_data [4][2]
);

  // Both copies read the same RAM data. That stands for one RAM image, which holds as long as both copies
  // write the same words, and a read returns data one edge after the writes that it can see.
  logic        window_full [5];
  logic [3:0]  select_ram [5];
  logic        select_result [5];
  logic        select_write [5];
  logic [1:0]  select_clear [5];
  logic        s2_writer [5];
  logic        s2_reader [5];
  logic        s2_buffer [5];
  logic [7:0]  s2_quad_index [5];
  logic        s3_writer [5];
  logic        s3_buffer [5];
  logic [7:0]  s3_quad_index [5];
  logic [3:0]  depth_write_enable [5];
  logic [31:0] depth_write_data [5][4];
  logic [3:0]  id_write_enable [5];
  logic [31:0] id_write_data [5][4];
  logic        mark_clear [5];
  logic        retire_test [5];
  logic        end_store [5];
  logic        vis_push [5];
  vis_t        vis_push_data [5];

  // DESIGN AND ONE MUTANT PER LANE
  for (genvar m = 0; m < 5; m++) begin : g_copy
    lane_writer_core #(
      .MUTANT_LANE (m - 1)
    ) u_core (
      .clk                (clk),
      .rst_n              (rst_n),
      .s1_valid           (s1_valid),
      .s1_item            (s1_item),
      .s1_buffer          (s1_buffer),
      .s1_writer          (s1_writer),
      .s1_depth_clear     (s1_depth_clear),
      .s1_id_null         (s1_id_null),
      .quad_issue         (quad_issue),
      .retire_output      (retire_output),
      .func               (func),
`ifdef MULBERRY_FINAL
      .tile_stencil       (tile_stencil),
      .clear_value        (clear_value),
`else
      .clear_depth        (clear_depth),
`endif
      .depth_read_data    (depth_read_data),
      .id_read_data       (id_read_data),
      .window_full        (window_full[m]),
      .select_ram         (select_ram[m]),
      .select_result      (select_result[m]),
      .select_write       (select_write[m]),
      .select_clear       (select_clear[m]),
      .s2_writer          (s2_writer[m]),
      .s2_reader          (s2_reader[m]),
      .s2_buffer          (s2_buffer[m]),
      .s2_quad_index      (s2_quad_index[m]),
      .s3_writer          (s3_writer[m]),
      .s3_buffer          (s3_buffer[m]),
      .s3_quad_index      (s3_quad_index[m]),
      .depth_write_enable (depth_write_enable[m]),
      .depth_write_data   (depth_write_data[m]),
      .id_write_enable    (id_write_enable[m]),
      .id_write_data      (id_write_data[m]),
      .mark_clear         (mark_clear[m]),
      .retire_test        (retire_test[m]),
      .end_store          (end_store[m]),
      .vis_push           (vis_push[m]),
      .vis_push_data      (vis_push_data[m])
    );
  end

  // SAME OUTPUTS
  // RAM write data and visible-quad data count only with their enables, as the RAMs and the output queue
  // take nothing else.
  always_comb begin
    for (int m = 1; m < 5; m++) begin
      assert (window_full[m] == window_full[0]);
      assert (select_ram[m] == select_ram[0]);
      assert (select_result[m] == select_result[0]);
      assert (select_write[m] == select_write[0]);
      assert (select_clear[m] == select_clear[0]);
      assert (s2_writer[m] == s2_writer[0]);
      assert (s2_reader[m] == s2_reader[0]);
      assert (s3_writer[m] == s3_writer[0]);
      assert (s3_buffer[m] == s3_buffer[0]);
      assert (s3_quad_index[m] == s3_quad_index[0]);
      assert (depth_write_enable[m] == depth_write_enable[0]);
      assert (id_write_enable[m] == id_write_enable[0]);
      assert (mark_clear[m] == mark_clear[0]);
      assert (retire_test[m] == retire_test[0]);
      assert (end_store[m] == end_store[0]);
      assert (vis_push[m] == vis_push[0]);
      if (vis_push[0]) assert (vis_push_data[m] == vis_push_data[0]);
      for (int s = 0; s < 4; s++) begin
        if (depth_write_enable[0][s]) assert (depth_write_data[m][s] == depth_write_data[0][s]);
        if (id_write_enable[0][s]) assert (id_write_data[m][s] == id_write_data[0][s]);
      end
    end
  end

endmodule
