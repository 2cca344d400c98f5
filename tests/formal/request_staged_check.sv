module request_staged_check (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [1:0]   slice_index,
  input logic         quad_valid,
  input logic [160:0] quad_data,
  input logic         vis_credit,
  input logic         tile_req_ready,
  input logic         tile_out_ready,
  input logic         tile_in_valid,
  input logic [63:0]  tile_in_data,
  input logic         tile_store_done,
  input logic         ring_in_valid,
  input logic [51:0]  ring_in_data
);

  reg          started = 1'b0;
  reg          store_taken;
  wire         quad_credit;
  wire         vis_valid;
  wire [59:0]  vis_data;
  wire         tile_req_valid;
  wire         tile_req_store;
  wire [31:0]  tile_req_depth_addr;
  wire [31:0]  tile_req_id_addr;
  wire         tile_out_valid;
  wire [63:0]  tile_out_data;
  wire         ring_out_valid;
  wire [51:0]  ring_out_data;
  wire [3:0]   scan_out;
  wire         request_staged;
  wire         request_buffer;
  wire         new_request;
  wire         capture;
  wire         capture_buffer;
  wire         pop;
  wire [160:0] head_data;
  wire [2:0]   head_command;
  reg          tile_open;

  // The request registers and the capture at begin are read here through ports that the script exposes.
  mulberry_slice u_slice (
    .core_clk                     (core_clk),
    .core_rst_n                   (core_rst_n),
    .slice_index                  (slice_index),
    .quad_valid                   (quad_valid),
    .quad_data                    (quad_data),
    .quad_credit                  (quad_credit),
    .vis_valid                    (vis_valid),
    .vis_data                     (vis_data),
    .vis_credit                   (vis_credit),
    .tile_req_valid               (tile_req_valid),
    .tile_req_store               (tile_req_store),
    .tile_req_depth_addr          (tile_req_depth_addr),
    .tile_req_id_addr             (tile_req_id_addr),
    .tile_req_ready               (tile_req_ready),
    .tile_out_valid               (tile_out_valid),
    .tile_out_data                (tile_out_data),
    .tile_out_ready               (tile_out_ready),
    .tile_in_valid                (tile_in_valid),
    .tile_in_data                 (tile_in_data),
    .tile_store_done              (tile_store_done),
    .ring_in_valid                (ring_in_valid),
    .ring_in_data                 (ring_in_data),
    .ring_out_valid               (ring_out_valid),
    .ring_out_data                (ring_out_data),
    .scan_en                      (1'b0),
    .test_mode                    (1'b0),
    .scan_in                      (4'b0000),
    .scan_out                     (scan_out),
    .\u_tile_port.request_staged  (request_staged),
    .\u_tile_port.request_buffer  (request_buffer),
    .\u_tile_port.new_request     (new_request),
    .capture                      (capture),
    .s1_buffer                    (capture_buffer),
    .pop                          (pop),
    .head_data                    (head_data)
  );

  // ENGINE
  // The engine ends only a store that it has taken. Loads, words and ready are left free.
  always @(posedge core_clk) begin
    started <= 1'b1;
    if (!core_rst_n) begin
      store_taken <= 1'b0;
    end else if (tile_req_valid && tile_req_ready && tile_req_store) begin
      store_taken <= 1'b1;
    end else if (tile_store_done) begin
      store_taken <= 1'b0;
    end
  end

`ifndef ENGINE_FREE
  always @* begin
    if (tile_store_done) assume (store_taken);
  end
`endif

  always @* begin
    if (!started) assume (!core_rst_n);
  end

  // COMMAND ORDER
  // The input buffer's head is cut free, and the items that leave it follow the interface's order: a begin, its
  // quads and pass change, then its end, and no command code above 4.
  assign head_command = head_data[160:158];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_open <= 1'b0;
    end else if (pop && (head_command == 3'd1 || head_command == 3'd2)) begin
      tile_open <= 1'b1;
    end else if (pop && head_command == 3'd4) begin
      tile_open <= 1'b0;
    end
  end

  always @* begin
    if (pop) begin
      assume (head_command <= 3'd4);
      if (head_command == 3'd1 || head_command == 3'd2) assume (!tile_open);
      if (head_command == 3'd4) assume (tile_open);
    end
  end

  // HELD REQUEST
  // A request's addresses and store bit come from request_buffer, request_store and the state captured for that
  // buffer at its begin. None of them may change from the cycle of request_staged to the cycle of the transfer.
  always @* begin
    if (started && core_rst_n && (request_staged || tile_req_valid)) begin
      assert (!new_request);
      assert (!(capture && capture_buffer == request_buffer));
    end
  end

endmodule
