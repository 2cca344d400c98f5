// Quad lane buffer that offers its oldest item for each slice.
module mulberry_lane_buffer
  import mulberry_pkg::*;
#(
  parameter int READ_COPIES = 1                       // copies of the read select, each for one group of bits
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  input  logic                 quad_valid,
  input  logic [QUAD_BITS-1:0] quad_data,
  output logic                 quad_ready,

  output logic [3:0]           candidate_valid,     // one bit per slice
  output logic [3:0]           candidate_command,
  output logic [3:0][LANE_ENTRY_BITS-1:0] candidate_entry,
  output logic [3:0][18:0]     candidate_header,    // {command, tile_y, tile_x}
  input  logic [3:0]           pop,                 // the candidate of this slice leaves

  input  logic [READ_COPIES-1:0][LANE_ENTRIES-1:0] read_select,  // one-hot entry, a copy per bit group
  output logic [QUAD_BITS-1:0] read_data
);

  quad_t                                  incoming;
  logic                                   push;
  logic [1:0]                             push_slice;
  logic                                   push_command;
  logic [LANE_ENTRY_BITS-1:0]             push_entry;
  logic [LANE_ENTRIES-1:0]                push_onehot;
  logic [LANE_ENTRIES-1:0]                pop_onehot;
  logic [LANE_ENTRIES-1:0]                entry_valid;
  logic [LANE_ENTRIES-1:0]                entry_valid_next;
  logic [LANE_ENTRIES-1:0][1:0]           entry_slice;
  logic [LANE_ENTRIES-1:0]                entry_command;
  logic [LANE_ENTRIES-1:0][LANE_ENTRIES-1:0] older;                  // older[i][j]: entry i arrived before entry j
  logic [3:0]                             second_valid;
  logic [3:0][LANE_ENTRY_BITS-1:0]        second_entry;
  logic [QUAD_BITS-1:0]                   entry_data [LANE_ENTRIES];

  // PUSH FROM THE PIN
  assign incoming = quad_data;
  assign push = quad_valid & quad_ready;
  assign push_slice = {incoming.tile_y[0], incoming.tile_x[0]};
  assign push_command = (incoming.command != CMD_QUAD);

  always_comb begin
    push_entry = '0;
    for (int i = LANE_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) push_entry = LANE_ENTRY_BITS'(i);
    end
  end

  assign push_onehot = push ? (LANE_ENTRIES'(1) << push_entry) : '0;

  // POP OF CANDIDATES
  always_comb begin
    pop_onehot = '0;
    for (int s = 0; s < 4; s++) begin
      if (pop[s]) pop_onehot = pop_onehot | (LANE_ENTRIES'(1) << candidate_entry[s]);
    end
  end

  assign entry_valid_next = (entry_valid & ~pop_onehot) | push_onehot;

  // SECOND OLDEST ITEM PER SLICE
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [LANE_ENTRIES-1:0] member;
      logic [LANE_ENTRIES-1:0] oldest;

      for (int i = 0; i < LANE_ENTRIES; i++) begin
        member[i] = entry_valid[i] & (entry_slice[i] == 2'(s)) & (candidate_entry[s] != LANE_ENTRY_BITS'(i));
      end
      for (int i = 0; i < LANE_ENTRIES; i++) begin
        oldest[i] = member[i];
        for (int j = 0; j < LANE_ENTRIES; j++) begin
          if (j != i && member[j] && older[j][i]) oldest[i] = 1'b0;
        end
      end
      second_valid[s] = |member;
      second_entry[s] = '0;
      for (int i = 0; i < LANE_ENTRIES; i++) begin
        if (oldest[i]) second_entry[s] = second_entry[s] | LANE_ENTRY_BITS'(i);
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      candidate_valid <= 4'b0000;
      quad_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;

      // A pop always frees an entry that the push did not take, so any pop leaves room.
      quad_ready <= ~&(entry_valid | push_onehot) | (|pop);

      for (int s = 0; s < 4; s++) begin
        if (pop[s]) begin
          if (second_valid[s]) begin
            candidate_entry[s] <= second_entry[s];
            candidate_command[s] <= entry_command[second_entry[s]];
          end else if (push && push_slice == 2'(s)) begin
            candidate_entry[s] <= push_entry;
            candidate_command[s] <= push_command;
          end else begin
            candidate_valid[s] <= 1'b0;
          end
        end else if (!candidate_valid[s] && push && push_slice == 2'(s)) begin
          candidate_valid[s] <= 1'b1;
          candidate_entry[s] <= push_entry;
          candidate_command[s] <= push_command;
        end
      end
    end
  end

  // ENTRY TAGS AND AGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_slice[push_entry] <= push_slice;
      entry_command[push_entry] <= push_command;
      for (int i = 0; i < LANE_ENTRIES; i++) begin
        older[i][push_entry] <= 1'b1;
        older[push_entry][i] <= 1'b0;
      end
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < LANE_ENTRIES; i++) begin : g_entry
    logic                 entry_clk;
    logic [QUAD_BITS-1:0] value;

    mulberry_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_onehot[i]),
      .sync_reset  (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= quad_data;
    end

    assign entry_data[i] = value;
  end

  // CANDIDATE HEADERS
  // A command leaves with the header of its candidate entry, so it needs no read port.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_header[c] = '0;
      for (int i = 0; i < LANE_ENTRIES; i++) begin
        if (candidate_entry[c] == LANE_ENTRY_BITS'(i)) candidate_header[c] = {entry_data[i][160:158], entry_data[i][147:132]};
      end
    end
  end

  // ENTRY READ
  localparam int READ_GROUP_BITS = (QUAD_BITS + READ_COPIES - 1) / READ_COPIES;

  always_comb begin
    for (int b = 0; b < QUAD_BITS; b++) begin
      read_data[b] = 1'b0;
      for (int i = 0; i < LANE_ENTRIES; i++) begin
        read_data[b] = read_data[b] | (read_select[b / READ_GROUP_BITS][i] & entry_data[i][b]);
      end
    end
  end

endmodule
