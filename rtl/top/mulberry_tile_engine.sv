// Tile load and store engine between the slices' tile ports and the L2 link.
module mulberry_tile_engine
  import mulberry_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic [3:0]                    tile_req_valid,
  input  logic [3:0]                    tile_req_store,
  input  logic [3:0][31:0]              tile_req_depth_addr,
  input  logic [3:0][31:0]              tile_req_id_addr,
  output logic [3:0]                    tile_req_ready,
  input  logic [3:0]                    tile_out_valid,
  input  logic [3:0][TILE_WORD_BITS-1:0] tile_out_data,
  output logic [3:0]                    tile_out_ready,
  output logic [3:0]                    tile_in_valid,
  output logic [3:0][TILE_WORD_BITS-1:0] tile_in_data,
  output logic [3:0]                    tile_store_done,

  output logic                          l2_req_valid,
  output logic                          l2_req_write,
  output logic [L2_ADDR_BITS-1:0]       l2_req_addr,
  output logic [L2_DATA_BITS-1:0]       l2_req_data,
  input  logic                          l2_req_credit,
  input  logic                          l2_rsp_valid,
  input  logic [L2_DATA_BITS-1:0]       l2_rsp_data,
  output logic                          l2_rsp_credit
);

  localparam int LOAD_WINDOW = 32;                      // load beats of one slice between grant and unpack
  localparam int TAG_DEPTH = 4 * LOAD_WINDOW;           // so the read tags never fill

  // Per slice
  logic [3:0]              request_take;
  logic [3:0]              store_busy;
  logic [3:0][7:0]         store_beat;                  // 128 depth beats, then 128 ID beats
  logic [3:0][31:0]        store_depth_addr;
  logic [3:0][31:0]        store_id_addr;
  logic [3:0]              load_busy;
  logic [3:0][6:0]         load_beat;
  logic [3:0][31:0]        load_addr;
  logic [3:0][2:0]         pack_count;
  logic [L2_DATA_BITS-1:0] pack_data [4];
  logic [3:0][5:0]         load_in_flight;
  logic [3:0]              load_due;                    // the load reads in this cycle's turn
  logic [3:0]              store_want;

  // L2 requests
  logic [4:0]              request_credits;
  logic                    request_credit_ok;
  logic                    request_credit_return;
  logic [1:0]              turn;                        // slice with the first claim on the link
  logic                    grant;
  logic [1:0]              grant_slice;
  logic                    grant_store;
  logic                    read_grant;
  logic [31:0]             grant_base;
  logic [6:0]              grant_offset;
  logic                    issue_valid;
  logic                    issue_store;
  logic [3:0]              issue_slice;                 // one-hot
  logic [31:0]             issue_base;
  logic [6:0]              issue_offset;
  logic [3:0]              issue_last;

  // Read tags
  logic [1:0]              tag [TAG_DEPTH];
  logic [6:0]              tag_write_pointer;
  logic [6:0]              tag_read_pointer;

  // Responses and staging
  logic                    response_valid;
  logic [L2_DATA_BITS-1:0] response_data;
  logic [1:0]              response_slice;
  logic                    bypass;
  logic                    stage_write;
  logic                    stage_read;
  logic [1:0]              stage_read_slice;
  logic                    stage_arriving;
  logic [1:0]              stage_arriving_slice;
  logic [3:0][5:0]         stage_write_pointer;
  logic [3:0][5:0]         stage_read_pointer;
  logic [3:0][5:0]         staged_count;
  logic [3:0]              reserved;
  logic [7:0]              stage_addr;
  logic [L2_DATA_BITS-1:0] stage_read_data;
  logic                    unpack_load;
  logic [1:0]              unpack_slice;
  logic [L2_DATA_BITS-1:0] unpack_source;
  logic [3:0][2:0]         unpack_left;
  logic                    request_data_clk;

  // TILE REQUESTS
  // The port is ready unless both channels are busy, which relies on the slice keeping at most
  // one load and one store in progress.
  assign request_take = tile_req_valid & tile_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_busy <= 4'b0000;
      load_busy <= 4'b0000;
      tile_req_ready <= 4'b0000;
      tile_store_done <= 4'b0000;
      issue_last <= 4'b0000;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic store_next;
        logic load_next;
        logic store_grant;
        logic load_grant;

        store_grant = grant && grant_slice == 2'(k) && grant_store;
        load_grant = grant && grant_slice == 2'(k) && !grant_store;
        store_next = store_busy[k];
        load_next = load_busy[k];
        if (request_take[k] && tile_req_store[k]) store_next = 1'b1;
        if (request_take[k] && !tile_req_store[k]) load_next = 1'b1;
        if (store_grant && store_beat[k] == 8'd255) store_next = 1'b0;
        if (load_grant && load_beat[k] == 7'd127) load_next = 1'b0;

        store_busy[k] <= store_next;
        load_busy[k] <= load_next;
        tile_req_ready[k] <= ~(store_next & load_next);
        issue_last[k] <= store_grant && store_beat[k] == 8'd255;
        tile_store_done[k] <= issue_last[k];

        if (request_take[k] && tile_req_store[k]) begin
          store_beat[k] <= 8'd0;
        end else if (store_grant) begin
          store_beat[k] <= store_beat[k] + 8'd1;
        end
        if (request_take[k] && !tile_req_store[k]) begin
          load_beat[k] <= 7'd0;
        end else if (load_grant) begin
          load_beat[k] <= load_beat[k] + 7'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_request
    logic        store_clk;
    logic        load_clk;
    logic [31:0] depth_value;
    logic [31:0] id_value;
    logic [31:0] load_value;

    mulberry_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (request_take[k] & tile_req_store[k]),
      .sync_reset  (reset),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    mulberry_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (request_take[k] & ~tile_req_store[k]),
      .sync_reset  (reset),
      .test_enable (test_enable),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge store_clk) begin
      depth_value <= tile_req_depth_addr[k];
      id_value <= tile_req_id_addr[k];
    end

    always_ff @(posedge load_clk) begin
      load_value <= tile_req_depth_addr[k];
    end

    assign store_depth_addr[k] = depth_value;
    assign store_id_addr[k] = id_value;
    assign load_addr[k] = load_value;
  end

  // STORE PACKING
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_out_ready <= 4'b0000;
      for (int k = 0; k < 4; k++) begin
        pack_count[k] <= 3'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [2:0] count_next;

        count_next = pack_count[k];
        if (grant && grant_store && grant_slice == 2'(k)) count_next = 3'd0;
        if (tile_out_valid[k] && tile_out_ready[k]) count_next = count_next + 3'd1;
        pack_count[k] <= count_next;
        tile_out_ready[k] <= (count_next != 3'd4);
      end
    end
  end

  // Words shift in from the top, so the fourth word lands with word 0 at the bottom.
  for (genvar k = 0; k < 4; k++) begin : g_pack
    logic                    pack_clk;
    logic [L2_DATA_BITS-1:0] value;

    mulberry_clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_out_valid[k] & tile_out_ready[k]),
      .sync_reset  (reset),
      .test_enable (test_enable),
      .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      value <= {tile_out_data[k], value[L2_DATA_BITS-1:TILE_WORD_BITS]};
    end

    assign pack_data[k] = value;
  end

  // L2 ARBITRATION
  // The first claim on the link passes to the next slice every cycle. A load reads only in its own
  // slice's turn, so its beats arrive four cycles apart as the unpack register empties and never wait
  // behind a store beat. Store beats take any turn that no load claims.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      store_want[k] = store_busy[k] & (pack_count[k] == 3'd4);
    end

    grant = 1'b0;
    grant_slice = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] k;

      k = 2'(i) + turn;
      if (request_credit_ok && (store_want[k] || load_due[k])) begin
        grant = 1'b1;
        grant_slice = k;
      end
    end
    grant_store = store_want[grant_slice] & ~load_due[grant_slice];

    // Only the slice whose turn it is can be due, and it then holds the first claim
    read_grant = request_credit_ok & (|load_due);

    if (grant_store) begin
      grant_base = store_beat[grant_slice][7] ? store_id_addr[grant_slice] : store_depth_addr[grant_slice];
      grant_offset = store_beat[grant_slice][6:0];
    end else begin
      grant_base = load_addr[grant_slice];
      grant_offset = load_beat[grant_slice];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_credits <= 5'(L2_REQ_CREDITS);
      request_credit_ok <= 1'b1;
      request_credit_return <= 1'b0;
      turn <= 2'd0;
      issue_valid <= 1'b0;
      l2_req_valid <= 1'b0;
    end else begin
      logic [4:0] credits_next;

      request_credit_return <= l2_req_credit;
      credits_next = request_credits - 5'(grant) + 5'(request_credit_return);
      request_credits <= credits_next;
      request_credit_ok <= (credits_next != 5'd0);
      turn <= turn + 2'd1;
      issue_valid <= grant;
      l2_req_valid <= issue_valid;
    end
  end

  // ISSUE STAGE
  // The address sum and the beat select run a cycle after the grant. The granted pack register
  // cannot take a new word before the end of this cycle, so its beat is still whole here.
  always_ff @(posedge clk) begin
    issue_store <= grant_store;
    issue_base <= grant_base;
    issue_offset <= grant_offset;
    for (int k = 0; k < 4; k++) begin
      issue_slice[k] <= (grant_slice == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    l2_req_write <= issue_store;
    l2_req_addr <= issue_base + 32'(issue_offset);
  end

  mulberry_clock_gate u_request_data_gate (
    .clk         (clk),
    .enable      (issue_valid & issue_store),
    .sync_reset  (reset),
    .test_enable (test_enable),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    logic [L2_DATA_BITS-1:0] data;

    data = '0;
    for (int k = 0; k < 4; k++) begin
      data = data | ({L2_DATA_BITS{issue_slice[k]}} & pack_data[k]);
    end
    l2_req_data <= data;
  end

  // LOAD WINDOW
  // Response credits go back as the beats arrive, so L2 may answer every read at once. A slice
  // therefore reads only while fewer than LOAD_WINDOW of its beats lie between grant and unpack, which
  // bounds its staging region. load_due is set in the turn before the slice's own, when it cannot be
  // granted a read, to keep the window check off the grant path.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_due <= 4'b0000;
      for (int k = 0; k < 4; k++) begin
        load_in_flight[k] <= 6'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic granted;
        logic unpacked;

        load_due[k] <= (turn == 2'(k - 1)) & (load_busy[k] | (request_take[k] & ~tile_req_store[k]))
                     & (load_in_flight[k] != 6'(LOAD_WINDOW));

        granted = read_grant && turn == 2'(k);
        unpacked = unpack_load && unpack_slice == 2'(k);
        if (granted && !unpacked) begin
          load_in_flight[k] <= load_in_flight[k] + 6'd1;
        end else if (unpacked && !granted) begin
          load_in_flight[k] <= load_in_flight[k] - 6'd1;
        end
      end
    end
  end

  // READ TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_pointer <= 7'd0;
      tag_read_pointer <= 7'd0;
    end else begin
      if (read_grant) begin
        tag[tag_write_pointer] <= turn;
        tag_write_pointer <= tag_write_pointer + 7'd1;
      end
      if (response_valid) begin
        tag_read_pointer <= tag_read_pointer + 7'd1;
      end
    end
  end

  // The oldest read's slice is read a cycle early, to keep the tag array off the staging address path
  always_ff @(posedge clk) begin
    response_slice <= tag[tag_read_pointer + 7'(response_valid)];
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= l2_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= l2_rsp_data;
  end

  // STAGING DECISIONS
  // A beat goes straight to its slice's unpack register when that register is free and no
  // older beat of the slice waits in staging. Otherwise it is written to staging, and the
  // write takes the port ahead of any read.
  always_comb begin
    bypass = response_valid & (unpack_left[response_slice] <= 3'd1) & (staged_count[response_slice] == 6'd0)
           & ~reserved[response_slice] & ~stage_arriving;
    stage_write = response_valid & ~bypass;

    stage_read = 1'b0;
    stage_read_slice = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (!stage_write && staged_count[k] != 6'd0 && !reserved[k] && unpack_left[k] <= 3'd2) begin
        stage_read = 1'b1;
        stage_read_slice = 2'(k);
      end
    end

    if (stage_write) begin
      stage_addr = {response_slice, stage_write_pointer[response_slice]};
    end else begin
      stage_addr = {stage_read_slice, stage_read_pointer[stage_read_slice]};
    end

    unpack_load = bypass | stage_arriving;
    unpack_slice = stage_arriving ? stage_arriving_slice : response_slice;
    unpack_source = stage_arriving ? stage_read_data : response_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_arriving <= 1'b0;
      reserved <= 4'b0000;
      l2_rsp_credit <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        stage_write_pointer[k] <= 6'd0;
        stage_read_pointer[k] <= 6'd0;
        staged_count[k] <= 6'd0;
      end
    end else begin
      stage_arriving <= stage_read;
      stage_arriving_slice <= stage_read_slice;
      l2_rsp_credit <= response_valid;
      for (int k = 0; k < 4; k++) begin
        logic written;
        logic read;

        written = stage_write && response_slice == 2'(k);
        read = stage_read && stage_read_slice == 2'(k);
        if (written) stage_write_pointer[k] <= stage_write_pointer[k] + 6'd1;
        if (read) stage_read_pointer[k] <= stage_read_pointer[k] + 6'd1;
        staged_count[k] <= staged_count[k] + 6'(written) - 6'(read);
        if (read) begin
          reserved[k] <= 1'b1;
        end else if (stage_arriving && stage_arriving_slice == 2'(k)) begin
          reserved[k] <= 1'b0;
        end
      end
    end
  end

  // STAGING SRAMS
  // Two 128-bit macros side by side make one 256-bit store of 64 beats per slice.
  mulberry_stage_ram u_stage_low (
    .clk          (clk),
    .enable       (stage_write | stage_read),
    .write_enable (stage_write),
    .addr         (stage_addr),
    .write_data   (response_data[127:0]),
    .read_data    (stage_read_data[127:0])
  );

  mulberry_stage_ram u_stage_high (
    .clk          (clk),
    .enable       (stage_write | stage_read),
    .write_enable (stage_write),
    .addr         (stage_addr),
    .write_data   (response_data[255:128]),
    .read_data    (stage_read_data[255:128])
  );

  // LOAD UNPACKING
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_in_valid <= 4'b0000;
      for (int k = 0; k < 4; k++) begin
        unpack_left[k] <= 3'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [2:0] left_next;

        left_next = unpack_left[k];
        if (unpack_left[k] != 3'd0) left_next = left_next - 3'd1;
        if (unpack_load && unpack_slice == 2'(k)) left_next = 3'd4;
        unpack_left[k] <= left_next;
        tile_in_valid[k] <= (left_next != 3'd0);
      end
    end
  end

  // The beat shifts down one word a cycle, and word 0 drives the slice's tile_in_data.
  for (genvar k = 0; k < 4; k++) begin : g_unpack
    logic                    unpack_clk;
    logic                    load;
    logic [L2_DATA_BITS-1:0] value;

    assign load = unpack_load & (unpack_slice == 2'(k));

    mulberry_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | (unpack_left[k] != 3'd0)),
      .sync_reset  (reset),
      .test_enable (test_enable),
      .gated_clk   (unpack_clk)
    );

    always_ff @(posedge unpack_clk) begin
      value[L2_DATA_BITS-1:L2_DATA_BITS-TILE_WORD_BITS] <= unpack_source[L2_DATA_BITS-1:L2_DATA_BITS-TILE_WORD_BITS];
      value[L2_DATA_BITS-TILE_WORD_BITS-1:0] <= ({(L2_DATA_BITS-TILE_WORD_BITS){load}} & unpack_source[L2_DATA_BITS-TILE_WORD_BITS-1:0])
                                             | ({(L2_DATA_BITS-TILE_WORD_BITS){~load}} & value[L2_DATA_BITS-1:TILE_WORD_BITS]);
    end

    assign tile_in_data[k] = value[TILE_WORD_BITS-1:0];
  end

endmodule
