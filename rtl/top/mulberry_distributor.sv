// Distributor from the four quad lanes to the four slices.
module mulberry_distributor
  import mulberry_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  input  logic [3:0]                  quad_valid,
  input  logic [4*QUAD_BITS-1:0]      quad_data,
  output logic [3:0]                  quad_ready,

  input  logic [31:0]                 clear_value,
  input  logic [31:0]                 depth_base,
  input  logic [31:0]                 id_base,
  input  logic [3:0]                  pitch_log2,
  output logic                        begin_sent,

  output logic [3:0]                  slice_quad_valid,
  output logic [3:0][QUAD_BITS-1:0]   slice_quad_data,
  input  logic [3:0]                  slice_quad_credit
);

  localparam logic [3:0] SLICE_CREDITS = 4'd8;

  // Each select and steering register drives a group of about 20 data bits instead of all 161.
  // One copy for all bits needed five fanout buffers, about 400 ps at SS.
  localparam int READ_COPIES     = 8;
  localparam int READ_GROUP_BITS = (QUAD_BITS + READ_COPIES - 1) / READ_COPIES;

  // Slice of each lane in the 24 permutations, lane 0 in the low bits
  localparam logic [23:0][7:0] PERMUTATION = '{
    8'b11_10_01_00, 8'b10_11_01_00, 8'b11_01_10_00, 8'b01_11_10_00, 8'b10_01_11_00, 8'b01_10_11_00,
    8'b11_10_00_01, 8'b10_11_00_01, 8'b11_00_10_01, 8'b00_11_10_01, 8'b10_00_11_01, 8'b00_10_11_01,
    8'b11_01_00_10, 8'b01_11_00_10, 8'b11_00_01_10, 8'b00_11_01_10, 8'b01_00_11_10, 8'b00_01_11_10,
    8'b10_01_00_11, 8'b01_10_00_11, 8'b10_00_01_11, 8'b00_10_01_11, 8'b01_00_10_11, 8'b00_01_10_11
  };

  logic [3:0][3:0]            candidate_valid;      // [lane][slice]
  logic [3:0][3:0]            candidate_command;
  logic [3:0][3:0][LANE_ENTRY_BITS-1:0] candidate_entry;
  logic [3:0][3:0][18:0]      candidate_header;     // [lane][slice]
  logic [3:0][3:0]            pop;
  logic [QUAD_BITS-1:0]       lane_data [4];

  logic [3:0][3:0]            credit_count;
  logic [3:0]                 credit_ok;
  logic [3:0]                 credit_return;

  logic [3:0]                 command_ready;
  logic [3:0]                 command_grant;
  logic [3:0][3:0]            quad_request;
  logic [3:0][3:0]            quad_grant;
  logic [23:0]                chosen_match;         // one-hot permutation
  logic [23:0]                later_choices;        // permutations tried first, from the last winner on
  logic [23:0]                chosen_onward;        // the winner and the permutations after it
  logic [3:0]                 hold_count;
  logic [3:0]                 slice_send;

  logic [3:0][READ_COPIES-1:0][LANE_ENTRIES-1:0] send_entry;  // [lane][copy], one-hot entry
  logic [3:0]                 send_valid;           // [slice]
  logic [3:0][READ_COPIES-1:0][3:0] send_lane;      // [slice][copy], one-hot lane
  logic [3:0][READ_COPIES-1:0] send_command;        // [slice][copy]
  logic [3:0]                 send_begin;           // [slice], a command leaves
  logic [3:0][18:0]           send_header;          // [slice], a command's header

  // LANE BUFFERS
  for (genvar l = 0; l < 4; l++) begin : g_lane
    mulberry_lane_buffer #(
      .READ_COPIES       (READ_COPIES)
    ) u_buffer (
      .clk               (clk),
      .reset             (reset),
      .test_enable       (test_enable),
      .quad_valid        (quad_valid[l]),
      .quad_data         (quad_data[QUAD_BITS*l +: QUAD_BITS]),
      .quad_ready        (quad_ready[l]),
      .candidate_valid   (candidate_valid[l]),
      .candidate_command (candidate_command[l]),
      .candidate_entry   (candidate_entry[l]),
      .candidate_header  (candidate_header[l]),
      .pop               (pop[l]),
      .read_select       (send_entry[l]),
      .read_data         (lane_data[l])
    );
  end

  // COMMAND BARRIER
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      command_ready[s] = credit_ok[s];
      for (int l = 0; l < 4; l++) begin
        command_ready[s] = command_ready[s] & candidate_valid[l][s] & candidate_command[l][s];
      end
    end
  end

  // Commands for several slices can leave together, and beside quads for the other slices.
  assign command_grant = command_ready;

  // First candidate at or after the rotating start, else the first of all
  function automatic logic [23:0] first_choice(input logic [23:0] candidates, input logic [23:0] later);
    logic [23:0] later_candidates;
    logic [23:0] first;
    logic [23:0] first_later;
    logic        earlier;
    logic        earlier_later;

    later_candidates = candidates & later;
    earlier = 1'b0;
    earlier_later = 1'b0;
    for (int p = 0; p < 24; p++) begin
      first[p] = candidates[p] & ~earlier;
      first_later[p] = later_candidates[p] & ~earlier_later;
      earlier = earlier | candidates[p];
      earlier_later = earlier_later | later_candidates[p];
    end
    return earlier_later ? first_later : first;
  endfunction

  // QUAD MATCH
  // Every permutation of slices over lanes is scored, and the first one at or after the last winner
  // among those with the most requests wins. A maximal match could stop at three grants where four fit.
  // The winner is kept while it stays best, so lanes in phase drift apart and then serve four slices.
  always_comb begin
    logic [23:0]      all_four;
    logic [23:0]      three;
    logic [23:0]      two;
    logic [23:0]      one;
    logic [23:0]      chosen_four;
    logic [23:0]      chosen_three;
    logic [23:0]      chosen_two;
    logic [23:0]      chosen_one;
    logic [23:0][3:0] hit;

    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        quad_request[l][s] = candidate_valid[l][s] & ~candidate_command[l][s] & credit_ok[s];
      end
    end

    // Score
    for (int p = 0; p < 24; p++) begin
      for (int l = 0; l < 4; l++) begin
        hit[p][l] = quad_request[l][PERMUTATION[p][2*l +: 2]];
      end
      all_four[p] = &hit[p];
      three[p] = (hit[p][0] & hit[p][1] & (hit[p][2] | hit[p][3])) | (hit[p][2] & hit[p][3] & (hit[p][0] | hit[p][1]));
      two[p] = (hit[p][0] & (hit[p][1] | hit[p][2] | hit[p][3])) | (hit[p][1] & (hit[p][2] | hit[p][3])) | (hit[p][2] & hit[p][3]);
      one[p] = |hit[p];
    end

    // Rotating choice at each score, in parallel with the search for the best score
    chosen_four = first_choice(all_four, later_choices);
    chosen_three = first_choice(three, later_choices);
    chosen_two = first_choice(two, later_choices);
    chosen_one = first_choice(one, later_choices);
    if (|all_four) chosen_match = chosen_four;
    else if (|three) chosen_match = chosen_three;
    else if (|two) chosen_match = chosen_two;
    else chosen_match = chosen_one;

    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        quad_grant[l][s] = 1'b0;
        for (int p = 0; p < 24; p++) begin
          if (PERMUTATION[p][2*l +: 2] == 2'(s)) quad_grant[l][s] = quad_grant[l][s] | chosen_match[p];
        end
        quad_grant[l][s] = quad_grant[l][s] & quad_request[l][s];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pop[l] = quad_grant[l] | command_grant;
    end
    for (int s = 0; s < 4; s++) begin
      slice_send[s] = command_grant[s];
      for (int l = 0; l < 4; l++) begin
        slice_send[s] = slice_send[s] | quad_grant[l][s];
      end
    end
  end

  // SLICE CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 4'b0000;
      for (int s = 0; s < 4; s++) begin
        credit_count[s] <= SLICE_CREDITS;
      end
      credit_ok <= 4'b1111;
    end else begin
      credit_return <= slice_quad_credit;
      for (int s = 0; s < 4; s++) begin
        logic [3:0] count_kept;

        // The grant arrives late, so both outcomes are formed before it.
        count_kept = credit_count[s] + 4'(credit_return[s]);
        credit_count[s] <= count_kept - 4'(slice_send[s]);
        credit_ok[s] <= slice_send[s] ? (count_kept != 4'd1) : (count_kept != 4'd0);
      end
    end
  end

  // MATCH ORDER
  always_comb begin
    chosen_onward[0] = chosen_match[0];
    for (int p = 1; p < 24; p++) begin
      chosen_onward[p] = chosen_onward[p-1] | chosen_match[p];
    end
  end

  // Every 16 cycles the search starts past the winner, so a request that a held winner leaves out
  // is reached within a bounded time.
  always_ff @(posedge clk) begin
    if (reset) begin
      later_choices <= '1;
      hold_count <= 4'd0;
    end else begin
      hold_count <= hold_count + 4'd1;
      if (&hold_count) later_choices <= chosen_onward << 1;
      else if (chosen_match != 24'd0) later_choices <= chosen_onward;
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid <= 4'b0000;
    end else begin
      send_valid <= slice_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      send_begin[s] <= command_grant[s];
      send_header[s] <= candidate_header[0][s];
    end
  end

  // Synthesis would merge the equal copies, so each group is kept.
  for (genvar c = 0; c < READ_COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        send_entry[l][c] <= '0;
        for (int s = 0; s < 4; s++) begin
          if (quad_grant[l][s]) send_entry[l][c] <= LANE_ENTRIES'(1) << candidate_entry[l][s];
        end
      end
      for (int s = 0; s < 4; s++) begin
        send_command[s][c] <= command_grant[s];
        for (int l = 0; l < 4; l++) begin
          send_lane[s][c][l] <= quad_grant[l][s];
        end
      end
    end
  end

  // SLICE PORT REGISTERS
  // A command is sent with the header of lane 0's copy, and its depth and ID fields carry the top's state of this cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_quad_valid <= 4'b0000;
    end else begin
      slice_quad_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [QUAD_BITS-1:0] data;

      logic [QUAD_BITS-1:0] command_data;
      logic [QUAD_BITS-1:0] command_mask;

      command_data = '0;
      command_data[160:158] = send_header[s][18:16];
      command_data[147:132] = send_header[s][15:0];
      command_data[127:0] = {28'd0, pitch_log2, id_base, depth_base, clear_value};
      command_mask = '0;
      command_mask[160:158] = '1;
      command_mask[147:132] = '1;
      command_mask[127:0] = '1;
      for (int b = 0; b < QUAD_BITS; b++) begin
        data[b] = command_mask[b] & send_command[s][b / READ_GROUP_BITS] & command_data[b];
        for (int l = 0; l < 4; l++) begin
          data[b] = data[b] | (send_lane[s][b / READ_GROUP_BITS][l] & lane_data[l][b]);
        end
      end
      slice_quad_data[s] <= data;
    end
  end

  // STATUS CAPTURE
  always_comb begin
    begin_sent = 1'b0;
    for (int s = 0; s < 4; s++) begin
      begin_sent = begin_sent | (send_begin[s] & ((send_header[s][18:16] == CMD_BEGIN_CLEAR) | (send_header[s][18:16] == CMD_BEGIN_LOAD)));
    end
  end

endmodule
