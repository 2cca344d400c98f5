module mulberry_tb;

  import mulberry_pkg::*;
  import mulberry_model_pkg::*;
  import mulberry_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] SURFACE_DEPTH = 32'h0010_0000;
  localparam logic [31:0] SURFACE_ID    = 32'h0040_0000;
  localparam logic [3:0]  SURFACE_PITCH = 4'd3;
  localparam realtime     RESET_LENGTH  = 80.0;    // eight ring_clk cycles, the minimum
  localparam int          STALL_LIMIT   = 6000;    // core cycles without any transfer while work is pending

  // CLOCKS AND RESETS
  realtime core_period;
  realtime ring_period;
  realtime ring_phase;
  logic    core_clk;
  logic    ring_clk;
  logic    core_rst_n;
  logic    ring_rst_n;

  // DUT PORTS
  logic [3:0]              quad_valid;
  logic [4*QUAD_BITS-1:0]  quad_data;
  logic [3:0]              quad_ready;
  logic [3:0]              vis_valid;
  logic [4*VIS_BITS-1:0]   vis_data;
  logic [3:0]              vis_ready;
  logic                    l2_req_valid;
  logic                    l2_req_write;
  logic [L2_ADDR_BITS-1:0] l2_req_addr;
  logic [L2_DATA_BITS-1:0] l2_req_data;
  logic                    l2_req_credit;
  logic                    l2_rsp_valid;
  logic [L2_DATA_BITS-1:0] l2_rsp_data;
  logic                    l2_rsp_credit;
  logic                    ring_in_valid;
  logic [RING_BITS-1:0]    ring_in_data;
  logic                    ring_out_valid;
  logic [RING_BITS-1:0]    ring_out_data;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic                    checking;
  logic                    core_in_reset;
  logic                    ring_in_reset;
  int                      core_high_edges;
  int                      ring_high_edges;

  mulberry_ez dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .quad_ready     (quad_ready),
    .vis_valid      (vis_valid),
    .vis_data       (vis_data),
    .vis_ready      (vis_ready),
    .l2_req_valid   (l2_req_valid),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_credit  (l2_rsp_credit),
    .ring_node      (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // BENCH COMPONENTS
  mulberry_tb_quad_source u_quads (
    .core_clk   (core_clk),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_ready (quad_ready)
  );

  mulberry_tb_shader u_shader (
    .core_clk  (core_clk),
    .vis_ready (vis_ready)
  );

  mulberry_tb_l2 u_l2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .checking      (checking),
    .l2_req_valid  (l2_req_valid),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_data   (l2_req_data),
    .l2_req_credit (l2_req_credit),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_data   (l2_rsp_data),
    .l2_rsp_credit (l2_rsp_credit)
  );

  mulberry_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .core_in_reset  (core_in_reset),
    .checking       (checking),
    .node           (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  mulberry_tb_port_rules u_rules (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .quad_valid      (quad_valid),
    .quad_data       (quad_data),
    .quad_ready      (quad_ready),
    .vis_valid       (vis_valid),
    .vis_data        (vis_data),
    .vis_ready       (vis_ready),
    .l2_req_valid    (l2_req_valid),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_credit   (l2_rsp_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .checking        (checking),
    .core_in_reset   (core_in_reset),
    .ring_in_reset   (ring_in_reset),
    .core_high_edges (core_high_edges),
    .ring_high_edges (ring_high_edges)
  );

  // RUN STATE
  string           test_name;
  int unsigned     seed;
  bit              ring_traffic;
  longint unsigned cycle_limit;
  int unsigned     min_visible;
  int unsigned     min_stores;
  int unsigned     core_resets;
  longint unsigned last_progress;
  bit              verbose;

  // CLOCK GENERATION
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_period = 1.176;
    ring_period = 10.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    // An odd number of picoseconds keeps ring edges off every core edge
    ring_phase = (1001.0 + 2.0 * real'($urandom_range(3999))) / 1000.0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  always @(posedge core_clk) core_cycle++;

  // VISIBLE QUADS, L2 TRAFFIC AND FIGURES
  always @(posedge core_clk) begin
    if (checking) begin
      for (int n = 0; n < 4; n++) begin
        if (vis_valid[n] && vis_ready[n]) begin
          last_progress = core_cycle;
          bench.observe_visible(n, vis_t'(vis_data[VIS_BITS*n +: VIS_BITS]));
        end
        if (verbose && bench.measure_rate && quad_valid[n] && !quad_ready[n])
          $display("cycle %0d: lane %0d offered and not taken: %s", core_cycle, n,
                   quad_text(quad_t'(quad_data[QUAD_BITS*n +: QUAD_BITS])));
        if (quad_valid[n] && quad_ready[n]) begin
          last_progress = core_cycle;
          bench.observe_quad(quad_t'(quad_data[QUAD_BITS*n +: QUAD_BITS]));
        end
      end
      if (l2_req_valid) begin
        last_progress = core_cycle;
        bench.observe_l2(l2_req_write, l2_req_addr, l2_req_data);
      end
      if (l2_rsp_valid) last_progress = core_cycle;
    end
  end

  // LOAD PROBES
  typedef struct {
    longint unsigned first_read;
    longint unsigned last_response;
    longint unsigned visible;
    longint unsigned last_write;
    int              reads;
    int              responses;
    int              writes;
    bit              shown;
  } load_probe_t;

  bit              load_probing;
  int              load_slice_of [logic [31:0]];   // depth and ID beats of the probed tiles
  logic [7:0]      load_tile_x [4];
  logic [7:0]      load_tile_y [4];
  int              load_answers [$];               // slice of each read still unanswered, -1 for others
  load_probe_t     load_probes [4];
  longint unsigned load_first_read;
  longint unsigned load_first_response;
  bit              load_answered;

  always @(posedge core_clk) begin : load_probe
    int   slice;
    vis_t visible;
    if (load_probing) begin
      if (l2_req_valid) begin
        slice = load_slice_of.exists(l2_req_addr) ? load_slice_of[l2_req_addr] : -1;
        if (!l2_req_write) begin
          if (load_first_read == 0) load_first_read = core_cycle;
          load_answers.push_back(slice);
        end
        if (slice >= 0 && l2_req_write) begin
          load_probes[slice].writes++;
          if (load_probes[slice].writes == 2 * TILE_BEATS) load_probes[slice].last_write = core_cycle;
        end else if (slice >= 0) begin
          if (load_probes[slice].reads == 0) load_probes[slice].first_read = core_cycle;
          load_probes[slice].reads++;
        end
      end

      if (l2_rsp_valid && load_answers.size() > 0) begin
        slice = load_answers.pop_front();
        if (!load_answered) load_first_response = core_cycle;
        load_answered = 1'b1;
        if (slice >= 0) begin
          load_probes[slice].responses++;
          if (load_probes[slice].responses == TILE_BEATS) load_probes[slice].last_response = core_cycle;
        end
      end

      for (int n = 0; n < 4; n++) begin
        if (vis_valid[n] && vis_ready[n]) begin
          visible = vis_t'(vis_data[VIS_BITS*n +: VIS_BITS]);
          slice   = slice_of(visible.tile_x, visible.tile_y);
          if (visible.tile_x == load_tile_x[slice] && visible.tile_y == load_tile_y[slice]) begin
            load_probes[slice].visible = core_cycle;
            load_probes[slice].shown   = 1'b1;
          end
        end
      end
    end
  end

  // CORE RESET
  always @(posedge core_in_reset) begin
    core_resets++;
    bench.core_reset();
  end

  // WATCHDOGS
  always @(posedge core_clk) begin
    if (verbose && core_cycle % 500 == 0)
      $display("cycle %0d: quads waiting %0d (%0d %0d %0d %0d), visible due %0d, stores due %0d, loads due %0d, L2 %0d reads %0d writes",
               core_cycle, lanes_pending(), lanes[0].size(), lanes[1].size(), lanes[2].size(), lanes[3].size(),
               bench.visible_pending, bench.stores_due(), bench.loads_due(), u_l2.reads, u_l2.writes);
    if (cycle_limit != 0 && core_cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: run passed %0d core cycles", cycle_limit);
      $finish;
    end
    if (checking && !core_in_reset && core_cycle - last_progress > STALL_LIMIT && bench.work_pending()) begin
      $display("quads waiting %0d, visible quads due %0d, stores due %0d, loads due %0d", lanes_pending(),
               bench.visible_pending, bench.stores_due(), bench.loads_due());
      $display("BENCH FAIL watchdog: no transfer on any port for %0d core cycles", STALL_LIMIT);
      $finish;
    end
  end

  // RING ACCESS
  task automatic ring_wait(int tag, output ring_packet_t packet_out);
    int waited = 0;
    while (!u_ring.returned.exists(tag)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        report_error($sformatf("ring packet %0d never returned", tag));
        packet_out = '0;
        return;
      end
    end
    packet_out = u_ring.returned[tag];
    u_ring.returned.delete(tag);
  endtask

  task automatic ring_access(ring_packet_t packet, output ring_packet_t packet_out);
    ring_wait(u_ring.send(packet), packet_out);
  endtask

  task automatic ring_write(logic [3:0] segment, logic [7:0] offset, logic [31:0] data);
    ring_packet_t packet_out;
    ring_access(bench.ring_packet(1'b1, segment, offset, data), packet_out);
  endtask

  task automatic ring_read(logic [3:0] segment, logic [7:0] offset, output logic [31:0] data);
    ring_packet_t packet_out;
    ring_access(bench.ring_packet(1'b0, segment, offset), packet_out);
    data = packet_out.data;
  endtask

  task automatic ring_drain();
    int waited = 0;
    while (!u_ring.idle()) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        report_error("ring traffic did not drain");
        return;
      end
    end
  endtask

  task automatic program_surfaces(logic [31:0] clear_value = 32'h00FF_FFFF, logic [3:0] pitch_log2 = SURFACE_PITCH);
    void'(u_ring.send(bench.ring_packet(1'b1, SEGMENT_TOP, REG_TOP_CLEAR_VALUE, clear_value)));
    void'(u_ring.send(bench.ring_packet(1'b1, SEGMENT_TOP, REG_TOP_DEPTH_BASE, SURFACE_DEPTH)));
    void'(u_ring.send(bench.ring_packet(1'b1, SEGMENT_TOP, REG_TOP_ID_BASE, SURFACE_ID)));
    void'(u_ring.send(bench.ring_packet(1'b1, SEGMENT_TOP, REG_TOP_PITCH, {28'd0, pitch_log2})));
    ring_drain();
  endtask

  always @(posedge ring_clk) begin
    if (ring_traffic && u_ring.sends.size() < 2 && int'($urandom_range(99)) < 70)
      void'(u_ring.send(bench.quiet_packet()));
  end

  // WAITING
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit = 40000);
    longint unsigned start;
    start = core_cycle;
    while (bench.work_pending()) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(limit)) begin
        report_error($sformatf("not drained after %0d cycles: quads %0d, visible %0d, stores %0d, loads %0d",
                               limit, lanes_pending(), bench.visible_pending, bench.stores_due(), bench.loads_due()));
        return;
      end
    end
    ring_traffic = 1'b0;
    ring_drain();
    wait_cycles(100);
  endtask

  task automatic wait_reset_release();
    while (core_in_reset || !checking) @(posedge core_clk);
  endtask

  // Reset pins change 0.3 ns after a core_clk edge, so they never meet an edge of either clock
  task automatic core_reset_pulse(realtime length);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    #(length);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(realtime length);
    @(posedge core_clk);
    #0.3;
    ring_rst_n = 1'b0;
    #(length);
    @(posedge core_clk);
    #0.3;
    ring_rst_n = 1'b1;
  endtask

  // TESTS
  // Workload. Each lane offers a quad every cycle and every slice is asked for one quad per clock.
  // samples_per_clock counts four samples for each quad transferred in a pass of the first four tiles,
  // divided by the cycles from the first to the last such transfer, both included. The lower of the
  // two passes is printed. tile_swap_cycles is the longest time from the cycle in which the last lane
  // hands over a tile's end with store to the cycle in which that tile's last store beat is requested.
  task automatic test_workload();
    quad_t       pools [4][2][$];
    quad_t       lane_items [4][$];
    int          visits [int];
    int          candidates [$];
    int          position;
    int          run;
    int          kind;
    int          length;
    int          pattern [4];
    int          a;
    int          b;
    quad_t       item;
    tile_params_t params;
    real         rate [2];
    int          inphase_stores;

    program_surfaces();
    bench.measure_tile_x_limit = 2;

    // Four tiles, one per slice, 2,048 quads each in every pass
    for (int s = 0; s < 4; s++) bench.issue_command(CMD_BEGIN_CLEAR, s % 2, s / 2);
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        visits.delete();
        for (int q = 0; q < 256; q++) if (q % 2 == p) visits[q] = 8;
        while (visits.size() > 0) begin
          candidates.delete();
          foreach (visits[q]) candidates.push_back(q);
          position = candidates[$urandom_range(candidates.size() - 1)];
          run = 1 + int'($urandom_range(2));
          if (run > visits[position]) run = visits[position];
          repeat (run) begin
            item = bench.quad_item(s % 2, s / 2, position % 16, position / 16, bench.random_coverage(bench.default_params()),
                             bench.random_depth(24'h200000, 63));
            pools[s][p].push_back(item);
          end
          visits[position] -= run;
          if (visits[position] == 0) visits.delete(position);
        end
      end
    end

    // Lanes 0 and 1 serve slices 0 and 1, lanes 2 and 3 serve slices 2 and 3, in segments of
    // in-phase, opposite-phase and paired patterns
    for (int pair = 0; pair < 2; pair++) begin
      a = 2 * pair;
      b = 2 * pair + 1;
      while (pools[a][0].size() > 0) begin
        kind = int'($urandom_range(3));
        length = 4 * (2 + int'($urandom_range(14)));
        if (length / 2 > pools[a][0].size()) length = 2 * pools[a][0].size();
        for (int k = 0; k < length; k++) begin
          case (kind)
            0: begin pattern[0] = k % 2;       pattern[1] = k % 2;       end
            1: begin pattern[0] = k % 2;       pattern[1] = 1 - k % 2;   end
            2: begin pattern[0] = (k / 2) % 2; pattern[1] = 1 - (k / 2) % 2; end
            default: begin pattern[0] = (k / 2) % 2; pattern[1] = (k / 2) % 2; end
          endcase
          for (int l = 0; l < 2; l++) begin
            lane_items[2 * pair + l].push_back(pools[pattern[l] == 0 ? a : b][l].pop_front());
          end
        end
      end
    end

    for (int k = 0; k < lane_items[0].size(); k++)
      for (int n = 0; n < 4; n++) bench.issue_quad(n, lane_items[n][k], 0);
    for (int s = 0; s < 4; s++) bench.issue_command(CMD_PASS_CHANGE, s % 2, s / 2);
    for (int k = 0; k < lane_items[0].size(); k++) begin
      for (int n = 0; n < 4; n++) begin
        item = lane_items[n][k];
        item.pass = 1'b1;
        bench.issue_quad(n, item, 0);
      end
    end
    for (int s = 0; s < 4; s++) bench.issue_command(CMD_END_STORE, s % 2, s / 2);

    // The next four tiles begin at once and load while the first four store
    for (int s = 0; s < 4; s++) bench.preload_tile(2 + s % 2, s / 2, 24'h1F0000, 24'h20000);
    params = bench.default_params();
    params.quads     = 256;
    params.positions = 256;
    params.lane_mode = 3;
    params.partial_percent = 10;
    for (int s = 0; s < 4; s++) bench.add_tile(2 + s % 2, s / 2, CMD_BEGIN_LOAD, params);
    bench.issue_streams(100);

    wait_idle();
    for (int p = 0; p < 2; p++)
      rate[p] = bench.pass_quads[p] == 0 ? 0.0 : 4.0 * real'(bench.pass_quads[p]) / real'(bench.pass_last[p] - bench.pass_first[p] + 1);
    $display("pass 1 from cycle %0d to %0d, pass 2 from cycle %0d to %0d", bench.pass_first[0], bench.pass_last[0],
             bench.pass_first[1], bench.pass_last[1]);
    $display("pass 1: %0d quads in %0d cycles, pass 2: %0d quads in %0d cycles", bench.pass_quads[0],
             bench.pass_last[0] - bench.pass_first[0] + 1, bench.pass_quads[1], bench.pass_last[1] - bench.pass_first[1] + 1);
    if (bench.pass_last[0] - bench.pass_first[0] + 1 < 2000 || bench.pass_last[1] - bench.pass_first[1] + 1 < 2000)
      report_error("a workload pass lasted fewer than 2,000 cycles");
    $display("FIGURE samples_per_clock %0.3f", rate[0] < rate[1] ? rate[0] : rate[1]);
    $display("FIGURE tile_swap_cycles %0d", bench.swap_cycles_max);

    measure_inphase(inphase_stores);
    min_visible = 1000;
    min_stores  = 8 + inphase_stores;
  endtask

  // In-phase rate. Every lane carries quads of all four slices and the lanes change slice together, in runs
  // of one run length, lane n starting n * lane_offset quads into the pattern. Lane n owns quad positions n,
  // n + 4, n + 8 and so on, so lanes never meet on a position. The lowest rate of any pattern and pass is
  // printed with no limit applied, because the sign-off goal judges it.
  task automatic measure_inphase(output int stores);
    int    run_lengths [6] = '{1, 2, 3, 4, 8, 16};
    quad_t pools [4][4][$];    // slice, lane
    quad_t lane_items [4][$];
    quad_t item;
    int    per_lane;
    int    patterns;
    int    tile_y;
    int    slice;
    int    k;
    real   rate;
    real   lowest;

    per_lane = 256;
    patterns = 0;
    lowest   = 0.0;
    foreach (run_lengths[r]) begin
      for (int lane_offset = 0; lane_offset < 2; lane_offset++) begin
        tile_y = 2 + 2 * patterns;
        for (int p = 0; p < 2; p++) bench.pass_quads[p] = 0;
        for (int s = 0; s < 4; s++) bench.issue_command(CMD_BEGIN_CLEAR, s % 2, tile_y + s / 2);

        // Slice pools
        for (int s = 0; s < 4; s++) begin
          for (int n = 0; n < 4; n++) begin
            pools[s][n].delete();
            for (int i = 0; i < per_lane; i++) begin
              item = bench.quad_item(s % 2, tile_y + s / 2, (4 * (i % 64) + n) % 16, (4 * (i % 64) + n) / 16,
                                     bench.random_coverage(bench.default_params()), bench.random_depth(24'h200000, 63));
              pools[s][n].push_back(item);
            end
          end
        end

        // An offset lane runs out of one slice early, and the next slice with quads left is taken instead
        for (int n = 0; n < 4; n++) begin
          lane_items[n].delete();
          for (k = n * lane_offset; lane_items[n].size() < 4 * per_lane; k++) begin
            slice = (k / run_lengths[r]) % 4;
            while (pools[slice][n].size() == 0) slice = (slice + 1) % 4;
            lane_items[n].push_back(pools[slice][n].pop_front());
          end
        end

        // Both passes
        for (int i = 0; i < 4 * per_lane; i++)
          for (int n = 0; n < 4; n++) bench.issue_quad(n, lane_items[n][i], 0);
        for (int s = 0; s < 4; s++) bench.issue_command(CMD_PASS_CHANGE, s % 2, tile_y + s / 2);
        for (int i = 0; i < 4 * per_lane; i++) begin
          for (int n = 0; n < 4; n++) begin
            item = lane_items[n][i];
            item.pass = 1'b1;
            bench.issue_quad(n, item, 0);
          end
        end
        for (int s = 0; s < 4; s++) bench.issue_command(CMD_END_STORE, s % 2, tile_y + s / 2);
        wait_idle();

        // Pattern rate
        for (int p = 0; p < 2; p++) begin
          if (bench.pass_quads[p] != 16 * per_lane)
            report_error($sformatf("in-phase run %0d offset %0d pass %0d: %0d quads measured, %0d issued", run_lengths[r],
                                   lane_offset, p + 1, bench.pass_quads[p], 16 * per_lane));
          rate = 4.0 * real'(bench.pass_quads[p]) / real'(bench.pass_last[p] - bench.pass_first[p] + 1);
          if (verbose)
            $display("in-phase run %0d offset %0d pass %0d: %0d quads in %0d cycles, %0.3f samples per clock", run_lengths[r],
                     lane_offset, p + 1, bench.pass_quads[p], bench.pass_last[p] - bench.pass_first[p] + 1, rate);
          if ((patterns == 0 && p == 0) || rate < lowest) lowest = rate;
        end
        patterns++;
      end
    end
    $display("FIGURE inphase_samples_per_clock %0.3f", lowest);
    stores = 4 * patterns;
  endtask

  // Latency of pass-2 quads that meet no other traffic, then the rate and full output queues under output stalls
  task automatic test_latency();
    quad_t items [$];
    quad_t item;

    program_surfaces();
    bench.issue_command(CMD_BEGIN_CLEAR, 0, 0);
    for (int k = 0; k < 8; k++) begin
      item = bench.quad_item(0, 0, 2 * k, k, 4'hF, bench.random_depth(24'h300000, 255));
      items.push_back(item);
      bench.issue_quad(0, item, 0);
    end
    bench.issue_command(CMD_PASS_CHANGE, 0, 0);
    foreach (items[k]) begin
      item = items[k];
      item.pass = 1'b1;
      if (k > 0) bench.latency_watch[item.prim_id] = 1;
      bench.issue_quad(0, item, k == 0 ? 0 : 60);
    end
    bench.issue_command(CMD_END_STORE, 0, 0);
    wait_idle();
    if (bench.latency_count != 7) report_error($sformatf("latency measured on %0d quads, expected 7", bench.latency_count));
    $display("FIGURE quad_latency_cycles %0d", bench.latency_max);
    if (bench.latency_max > 12) report_error($sformatf("quad latency %0d cycles exceeds 12", bench.latency_max));

    measure_stall_rate();

    // Every slice's output queue full behind blocked shader lanes
    u_shader.set_all(100, 0, 0);
    for (int s = 0; s < 4; s++) fill_output_queue(s % 2, 4 + s / 2, 37);
    wait_idle();
    min_visible = 8 + 4 * 256 + 4 * 37;
    min_stores  = 9;
  endtask

  // Rate through output stalls. Each slice takes one quad a clock on its own lane while every shader lane is
  // blocked for STALL_BLOCKED cycles in each STALL_PERIOD. Each position gets four quads of one coverage at rising
  // depths, so exactly one pass-2 quad in four is visible and the four slices make one visible quad a clock. The
  // merge buffers and output skids hold 24 visible quads (4 x 4 + 4 x 2) and each slice's output queue about
  // IN_FLIGHT_QUADS - 4, 32 more at a window of 12, so issue goes on through a stall of up to 56 cycles and pass 2
  // keeps 16 samples a clock. A window of 4 covers only the 24 cycles that the top holds. STALL_RATE_MIN allows
  // two cycles of skew between the lanes' first and last pass-2 transfers.
  task automatic measure_stall_rate();
    localparam int  STALL_BLOCKED  = 44;
    localparam int  STALL_PERIOD   = 84;
    localparam real STALL_RATE_MIN = 16.0 * 1024.0 / 1026.0;
    quad_t       items [4][$];
    quad_t       item;
    int          positions [$];
    logic [3:0]  coverage;
    logic [23:0] depth;
    bit          stalling;
    real         rate;

    for (int s = 0; s < 4; s++) begin
      positions.delete();
      for (int p = 0; p < 256; p++) positions.push_back(p);
      positions.shuffle();
      foreach (positions[k]) begin
        coverage = $urandom_range(1) ? 4'hF : 4'(1 + $urandom_range(13));
        depth    = 24'h200000 + 24'($urandom_range(24'hFFFF));
        for (int r = 0; r < 4; r++)
          items[s].push_back(bench.quad_item(s % 2, 2 + s / 2, positions[k] % 16, positions[k] / 16, coverage,
                                             {4{depth + 24'(r)}}));
      end
    end

    for (int s = 0; s < 4; s++) bench.issue_command(CMD_BEGIN_CLEAR, s % 2, 2 + s / 2);
    for (int k = 0; k < 1024; k++)
      for (int s = 0; s < 4; s++) bench.issue_quad(s, items[s][k], 0);
    for (int s = 0; s < 4; s++) bench.issue_command(CMD_PASS_CHANGE, s % 2, 2 + s / 2);
    for (int k = 0; k < 1024; k++) begin
      for (int s = 0; s < 4; s++) begin
        item = items[s][k];
        item.pass = 1'b1;
        bench.issue_quad(s, item, 0);
      end
    end
    for (int s = 0; s < 4; s++) bench.issue_command(CMD_END_STORE, s % 2, 2 + s / 2);

    // Stalls until the last pass-2 quad is taken
    for (int p = 0; p < 2; p++) bench.pass_quads[p] = 0;
    bench.measure_tile_x_limit = 2;
    bench.measure_rate = 1'b1;
    stalling = 1'b1;
    fork
      while (stalling) begin
        u_shader.block = '{1'b1, 1'b1, 1'b1, 1'b1};
        wait_cycles(STALL_BLOCKED);
        u_shader.block = '{1'b0, 1'b0, 1'b0, 1'b0};
        wait_cycles(STALL_PERIOD - STALL_BLOCKED);
      end
      begin
        while (bench.pass_quads[1] < 4 * 1024 && lanes_pending() > 0) @(posedge core_clk);
        stalling = 1'b0;
      end
    join
    bench.measure_rate = 1'b0;
    wait_idle();

    rate = 4.0 * real'(bench.pass_quads[1]) / real'(bench.pass_last[1] - bench.pass_first[1] + 1);
    $display("stall rate: %0d pass-2 quads in %0d cycles, %0.3f samples per clock", bench.pass_quads[1],
             bench.pass_last[1] - bench.pass_first[1] + 1, rate);
    if (bench.pass_quads[1] != 4 * 1024)
      report_error($sformatf("stall rate measured on %0d pass-2 quads, %0d issued", bench.pass_quads[1], 4 * 1024));
    if (rate < STALL_RATE_MIN)
      report_error($sformatf("pass 2 through output stalls at %0.3f samples per clock, below %0.3f", rate, STALL_RATE_MIN));
  endtask

  task automatic test_fast_clear();
    tile_params_t params;

    program_surfaces();
    for (int n = 0; n < 4; n++) begin
      bench.lane_gap_percent[n] = 20;
      bench.lane_gap_max[n]     = 12;
    end

    // Two full tiles a slice leave near depths in both buffers
    params = bench.default_params();
    params.quads           = 256;
    params.positions       = 256;
    params.run_max         = 1;
    params.depth_base      = 24'h333333;
    params.depth_span      = 0;
    params.partial_percent = 0;
    params.zero_percent    = 0;
    params.lane_mode       = 3;
    for (int s = 0; s < 4; s++) begin
      bench.add_tile(s % 2, s / 2, CMD_BEGIN_CLEAR, params);
      bench.add_tile(2 + s % 2, s / 2, CMD_BEGIN_CLEAR, params);
    end
    bench.issue_streams();

    // Far partial quads over them, on cleared tiles and then on loaded ones
    for (int s = 0; s < 4; s++) bench.fast_clear_tile(4 + s % 2, s / 2, CMD_BEGIN_CLEAR, 24'h666666, 15);
    for (int s = 0; s < 4; s++) bench.preload_tile(6 + s % 2, s / 2, 24'h600000, 24'h10000);
    for (int s = 0; s < 4; s++) bench.fast_clear_tile(6 + s % 2, s / 2, CMD_BEGIN_LOAD, 24'h5F8000, 24'h10000);
    bench.issue_streams();
    wait_idle();

    // A clear value that the quads tie with
    program_surfaces(32'h5A12_3456);
    for (int s = 0; s < 4; s++) bench.fast_clear_tile(s % 2, 2 + s / 2, CMD_BEGIN_CLEAR, 24'h123450, 12);
    bench.issue_streams();
    wait_idle();

    // Clipped primitives on every slice, nearer than the clear depth
    for (int s = 0; s < 4; s++) bench.split_tile(s % 2, 4 + s / 2, 24'h100000, 24'h1FFFF);
    bench.issue_streams();
    wait_idle();
    min_visible = 300;
    min_stores  = 20;
  endtask

  task automatic test_hazard();
    int pivot;

    for (int round = 0; round < 2; round++) begin
      pivot = round == 0 ? 24'h800000 : 24'h400000;
      program_surfaces({8'h00, 24'(pivot)});
      for (int s = 0; s < 4; s++) ring_write(4'(8 + s), REG_SLICE_DEPTH_CTRL, 32'(4 * round + s));
      for (int s = 0; s < 4; s++) bench.preload_tile(4 + s % 2, 2 * round + s / 2, pivot - 2, 4);
      for (int s = 0; s < 4; s++) begin
        bench.hazard_tile(s % 2, 2 * round + s / 2, CMD_BEGIN_CLEAR, pivot);
        bench.hazard_tile(4 + s % 2, 2 * round + s / 2, CMD_BEGIN_LOAD, pivot);
      end
      // Streams go out in lockstep, so every lane stays full through the pass changes
      while (bench.streams[0].size() > 0 || bench.streams[1].size() > 0 || bench.streams[2].size() > 0 || bench.streams[3].size() > 0) begin
        for (int s = 0; s < 4; s++) if (bench.streams[s].size() > 0) bench.issue_step(bench.streams[s].pop_front());
      end
      wait_idle();
    end

    // Gaps of one to three cycles between same-position quads
    for (int n = 0; n < 4; n++) begin
      bench.lane_gap_percent[n] = 50;
      bench.lane_gap_max[n]     = 3;
    end
    for (int s = 0; s < 4; s++) ring_write(4'(8 + s), REG_SLICE_DEPTH_CTRL, 32'(s == 0 ? FUNC_LEQUAL : FUNC_LESS + 2 * s));
    for (int s = 0; s < 4; s++) bench.hazard_tile(s % 2, 4 + s / 2, CMD_BEGIN_CLEAR, 24'h400000);
    bench.issue_streams(0);
    wait_idle();
    min_visible = 400;
    min_stores  = 20;
  endtask

  task automatic test_tiles();
    quad_t        items [2];
    quad_t        item;
    tile_params_t params;
    int           x;
    int           y;
    logic [2:0]   begin_command;

    // The begins of tiles (0,0) and (1,0) went out during reset, see bench.tiles_first_begins
    for (int t = 0; t < 2; t++) begin
      items[t] = bench.quad_item(t, 0, 3, 5, 4'hF, bench.random_depth(24'h000000, 24'hFFFFFF));
      bench.issue_quad(t, items[t], 0);
    end
    bench.issue_command(CMD_PASS_CHANGE, 0, 0);
    bench.issue_command(CMD_PASS_CHANGE, 1, 0);
    for (int t = 0; t < 2; t++) begin
      item = items[t];
      item.pass = 1'b1;
      bench.issue_quad(t, item, 0);
    end
    bench.issue_command(CMD_END_STORE, 0, 0);
    bench.issue_command(CMD_END_STORE, 1, 0);

    // One-quad tile, then at once a begin while its store runs, then a load of the stored tile
    params = bench.default_params();
    params.quads     = 1;
    params.positions = 1;
    params.lane_mode = 2;
    bench.add_tile(2, 0, CMD_BEGIN_CLEAR, params);
    bench.add_tile(0, 0, CMD_BEGIN_LOAD, params);
    params.quads     = 20;
    params.positions = 8;
    bench.add_tile(1, 0, CMD_BEGIN_LOAD, params);
    bench.issue_streams();
    wait_idle();

    // Short tiles on every slice, tiles reloaded while their store still runs
    program_surfaces();
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 4; s++) begin
        x = (s % 2) + 2 * int'($urandom_range(1));
        y = s / 2;
        params = bench.default_params();
        case ($urandom_range(4))
          0: params.quads = 0;
          1: params.quads = 1;
          2: params.quads = 2 + int'($urandom_range(10));
          default: params.quads = 20 + int'($urandom_range(60));
        endcase
        params.positions = 1 + int'($urandom_range(40));
        begin_command = $urandom_range(1) ? CMD_BEGIN_LOAD : CMD_BEGIN_CLEAR;
        bench.add_tile(x, y, begin_command, params);
      end
    end
    bench.issue_streams();
    wait_idle();
    if (bench.loads_behind_stores < 2)
      report_error($sformatf("only %0d loads began while their tile's store was due", bench.loads_behind_stores));

    // Tiles far down a wide surface: at 4,096 tiles a row, rows 128 and 129 set bit 19 of the tile offset, and so
    // bit 26 of the beat offset, in every load and store address of all four slices
    program_surfaces(32'h00FF_FFFF, 4'd12);
    for (int s = 0; s < 4; s++) begin
      params = bench.default_params();
      params.quads     = 4 + int'($urandom_range(20));
      params.positions = 1 + int'($urandom_range(16));
      bench.add_tile(s % 2, 128 + s / 2, s < 2 ? CMD_BEGIN_LOAD : CMD_BEGIN_CLEAR, params);
    end
    bench.issue_streams();
    wait_idle();
    program_surfaces();
    min_visible = 100;
    min_stores  = 41;
  endtask

  // Skewed lanes around pass changes and ends of two slices at once
  task automatic test_barrier();
    tile_params_t params;

    program_surfaces();
    bench.command_skew_percent = 60;
    bench.command_skew_max     = 80;
    for (int n = 0; n < 4; n++) begin
      bench.lane_gap_percent[n] = 5 * n;
      bench.lane_gap_max[n]     = 4 + 6 * n;
    end
    u_shader.set_lane(0, 100, 2, 30);
    u_shader.set_lane(1, 60, 0, 0);
    u_shader.set_lane(2, 90, 5, 10);
    u_shader.set_lane(3, 100, 0, 0);
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 4; s++) begin
        params = bench.default_params();
        params.quads     = 40 + int'($urandom_range(60));
        params.positions = 10 + int'($urandom_range(100));
        params.lane_mode = 2;
        bench.add_tile(s % 2 + 2 * k, s / 2, $urandom_range(1) ? CMD_BEGIN_LOAD : CMD_BEGIN_CLEAR, params);
      end
    end
    bench.issue_streams(90);
    wait_idle();

    // All lanes hand in commands far apart while quads of other slices keep flowing
    bench.command_skew_percent = 100;
    bench.command_skew_max     = 200;
    for (int s = 0; s < 4; s++) begin
      params = bench.default_params();
      params.quads     = 100;
      params.positions = 60;
      params.lane_mode = 2;
      bench.add_tile(s % 2, 2 + s / 2, CMD_BEGIN_CLEAR, params);
    end
    bench.issue_streams(20);
    wait_idle();
    min_visible = 150;
    min_stores  = 16;
  endtask

  // Register map, STATUS and the capture of state at begin
  task automatic expect_data(string what, logic [31:0] data, logic [31:0] expected, logic [31:0] mask = '1);
    if ((data & mask) != (expected & mask))
      report_error($sformatf("%s reads %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  task automatic test_ring();
    logic [31:0]  data;
    ring_packet_t packet;
    ring_packet_t packet_out;
    tile_params_t params;
    quad_t        pass1 [$];
    quad_t        entry;
    int           waited;
    logic [7:0]   unused_offsets [4];

    unused_offsets = '{8'h06, 8'h3F, 8'h80, 8'hFF};

    // Reset values and identification
    ring_read(SEGMENT_TOP, REG_TOP_IDENT, data);
    expect_data("IDENT", data, TOP_IDENT_VALUE);
    for (int offset = 1; offset <= 5; offset++) ring_read(SEGMENT_TOP, 8'(offset), data);
    ring_read(SEGMENT_TOP, REG_TOP_STATUS, data);
    expect_data("top STATUS after reset", data, 32'd0);
    for (int s = 0; s < 4; s++) begin
      for (int offset = 0; offset <= 4; offset++) ring_read(4'(8 + s), 8'(offset), data);
      ring_read(4'(8 + s), REG_SLICE_STATUS, data);
      expect_data($sformatf("slice %0d STATUS after reset", s), data, 32'd0);
    end

    // Every register written with noise and read back, each packet on the next ring cycle
    for (int k = 0; k < 3; k++) begin
      for (int offset = 0; offset <= 7; offset++) void'(u_ring.send(bench.ring_packet(1'b1, SEGMENT_TOP, 8'(offset), $urandom)));
      for (int offset = 0; offset <= 7; offset++) void'(u_ring.send(bench.ring_packet(1'b0, SEGMENT_TOP, 8'(offset))));
      for (int s = 0; s < 4; s++) begin
        for (int offset = 0; offset <= 5; offset++) void'(u_ring.send(bench.ring_packet(1'b1, 4'(8 + s), 8'(offset), $urandom)));
        for (int offset = 0; offset <= 5; offset++) void'(u_ring.send(bench.ring_packet(1'b0, 4'(8 + s), 8'(offset))));
      end
      ring_drain();
    end
    ring_read(SEGMENT_TOP, REG_TOP_STATUS, data);
    expect_data("top STATUS after writes", data, 32'd1);
    for (int s = 0; s < 4; s++) begin
      ring_read(4'(8 + s), REG_SLICE_STATUS, data);
      expect_data($sformatf("slice %0d STATUS after writes", s), data, 32'd1);
    end

    // Unused offsets, other nodes, served packets, broadcasts and foreign segments
    foreach (unused_offsets[i]) begin
      void'(u_ring.send(bench.ring_packet(1'b1, SEGMENT_TOP, unused_offsets[i], $urandom)));
      void'(u_ring.send(bench.ring_packet(1'b0, SEGMENT_TOP, unused_offsets[i])));
      void'(u_ring.send(bench.ring_packet(1'b1, 4'(8 + i), unused_offsets[i] ^ 8'h02, $urandom)));
      void'(u_ring.send(bench.ring_packet(1'b0, 4'(8 + i), unused_offsets[i] ^ 8'h02)));
    end
    for (int k = 0; k < 40; k++) begin
      packet = bench.ring_packet(1'($urandom_range(1)), 4'($urandom_range(15)), 8'($urandom_range(5)), $urandom);
      case (k % 4)
        0: packet.node = NODE ^ 6'(1 << $urandom_range(5));
        1: packet.done = 1'b1;
        2: packet.segment = 4'($urandom_range(1) ? 1 + $urandom_range(6) : 12 + $urandom_range(2));
        default: begin
          packet.segment = SEGMENT_BROADCAST;
          packet.write   = 1'b0;
        end
      endcase
      void'(u_ring.send(packet, int'($urandom_range(2))));
    end
    void'(u_ring.send(bench.ring_packet(1'b1, SEGMENT_BROADCAST, REG_SLICE_DEPTH_CTRL, 32'hFFFF_FFF8 | FUNC_GEQUAL)));
    for (int s = 0; s < 4; s++) void'(u_ring.send(bench.ring_packet(1'b0, 4'(8 + s), REG_SLICE_DEPTH_CTRL)));
    ring_drain();
    for (int s = 0; s < 4; s++) begin
      ring_read(4'(8 + s), REG_SLICE_DEPTH_CTRL, data);
      expect_data($sformatf("slice %0d DEPTH_CTRL after broadcast", s), data, FUNC_GEQUAL, 32'h7);
    end

    // A depth function and clear value written while a tile renders apply from the next begin
    program_surfaces();
    ring_write(SEGMENT_BROADCAST, REG_SLICE_DEPTH_CTRL, FUNC_LESS);
    bench.issue_command(CMD_BEGIN_CLEAR, 0, 0);
    bench.issue_command(CMD_BEGIN_CLEAR, 1, 0);
    for (int k = 0; k < 16; k++) begin
      pass1.push_back(bench.quad_item(k % 2, 0, k, 0, 4'hF, bench.random_depth(24'h500000, 15)));
      bench.issue_quad(k % 2, pass1[$], 0);
    end
    wait_cycles(200);
    ring_read(SEGMENT_TOP, REG_TOP_STATUS, data);
    expect_data("top STATUS after begins", data, 32'd0);
    ring_read(SEGMENT_SLICE0, REG_SLICE_STATUS, data);
    expect_data("slice 0 STATUS while rendering", data, 32'd0, 32'h1);
    // The drawn buffer may read as ready or as rendering
    if (!(data[3:1] inside {3'd2, 3'd3} && data[6:4] == 3'd0) && !(data[3:1] == 3'd0 && data[6:4] inside {3'd2, 3'd3}))
      report_error($sformatf("slice 0 STATUS %h does not show one buffer drawn and one free", data));

    ring_write(SEGMENT_SLICE0, REG_SLICE_DEPTH_CTRL, FUNC_GREATER);
    ring_write(SEGMENT_TOP, REG_TOP_CLEAR_VALUE, 32'h0040_0000);
    ring_read(SEGMENT_SLICE0, REG_SLICE_STATUS, data);
    expect_data("slice 0 STATUS after a write", data, 32'd1, 32'h1);
    ring_read(4'(SEGMENT_SLICE0 + 1), REG_SLICE_STATUS, data);
    expect_data("slice 1 STATUS without a write", data, 32'd0, 32'h1);
    ring_read(SEGMENT_TOP, REG_TOP_STATUS, data);
    expect_data("top STATUS after a write", data, 32'd1);

    // The tile goes on with the function and clear value captured at its begin
    for (int k = 0; k < 32; k++) begin
      pass1.push_back(bench.quad_item(k % 2, 0, k % 16, 1 - k / 16, 4'hF, bench.random_depth(24'h500000, 15)));
      bench.issue_quad(k % 2, pass1[$], 0);
    end
    bench.issue_command(CMD_PASS_CHANGE, 0, 0);
    bench.issue_command(CMD_PASS_CHANGE, 1, 0);
    foreach (pass1[i]) begin
      entry = pass1[i];
      entry.pass = 1'b1;
      bench.issue_quad(int'(entry.tile_x), entry, 0);
    end
    wait_cycles(100);
    params = bench.default_params();
    bench.issue_command(CMD_END_STORE, 0, 0);
    bench.issue_command(CMD_END_STORE, 1, 0);
    params.quads      = 100;
    params.positions  = 30;
    params.depth_base = 24'h3FFFE0;
    params.lane_mode  = 0;
    bench.add_tile(2, 0, CMD_BEGIN_CLEAR, params);
    bench.issue_streams();

    waited = 0;
    do begin
      ring_read(SEGMENT_SLICE0, REG_SLICE_STATUS, data);
      waited++;
    end while (data[0] && waited < 50);
    expect_data("slice 0 STATUS after the next begin", data, 32'd0, 32'h1);
    ring_read(SEGMENT_TOP, REG_TOP_STATUS, data);
    expect_data("top STATUS after the next begin", data, 32'd0);
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      ring_read(4'(8 + s), REG_SLICE_STATUS, data);
      expect_data($sformatf("slice %0d STATUS when idle", s), data, {31'd0, model.slice_pending[s]});
    end
    min_visible = 20;
    min_stores  = 3;
  endtask

  // Stops the ring traffic at the next ring reset and offers a packet for the first edge out of it
  task automatic first_ring_packet(ring_packet_t packet);
    @(negedge ring_rst_n);
    ring_traffic = 1'b0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    u_ring.sends.delete();
    void'(u_ring.send(packet, 0, 1'b1));
  endtask

  task automatic test_core_reset();
    tile_params_t params;
    int           offset;

    // A core reset alone with L2 reads outstanding and ring traffic running
    program_surfaces();
    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    params = bench.default_params();
    params.quads = 100;
    for (int s = 0; s < 4; s++) bench.add_tile(s % 2, s / 2, CMD_BEGIN_LOAD, params);
    bench.issue_streams();
    while (u_l2.reads < 40) @(posedge core_clk);
    ring_traffic = 1'b1;
    wait_cycles(int'($urandom_range(7)));
    core_reset_pulse(RESET_LENGTH);
    if (u_l2.reads_discarded == 0) report_error("the core reset found no L2 read outstanding");
    u_l2.latency_min = 2;
    u_l2.latency_max = 12;
    bench.reset_traffic(2);
    wait_idle();

    // Core reset at each ring_clk cycle of a packet's passage through the block
    for (int k = 0; k <= 13; k++) begin
      bench.reset_traffic(1);
      ring_traffic = 1'b1;
      @(posedge ring_clk);
      void'(u_ring.send(bench.ring_packet(1'b0, SEGMENT_TOP, REG_TOP_IDENT)));
      repeat (k) @(posedge ring_clk);
      wait_cycles(int'($urandom_range(8)));
      core_reset_pulse(RESET_LENGTH);
      bench.reset_traffic(1);
      wait_idle();
    end

    // Both resets together from a random state
    program_surfaces();
    bench.ring_traffic_kind = 1;
    ring_traffic = 1'b1;
    params = bench.default_params();
    for (int s = 0; s < 4; s++) bench.add_tile(s % 2, s / 2, CMD_BEGIN_LOAD, params);
    bench.issue_streams();
    wait_cycles(int'($urandom_range(600)));
    offset = int'($urandom_range(30));
    fork
      core_reset_pulse(RESET_LENGTH + real'($urandom_range(20)));
      begin
        #(real'(offset) / 3.0);
        ring_reset_pulse(RESET_LENGTH);
      end
      first_ring_packet(bench.ring_packet(1'b0, SEGMENT_TOP, REG_TOP_IDENT));
    join
    while (u_ring.sends.size() > 0) @(posedge ring_clk);
    bench.ring_traffic_kind = 0;
    bench.reset_traffic(1);
    wait_idle();
    program_surfaces();
    params = bench.default_params();
    for (int s = 0; s < 4; s++) bench.add_tile(s % 2, s / 2, CMD_BEGIN_CLEAR, params);
    bench.issue_streams();
    wait_idle();
    min_visible = 100;
    min_stores  = 10;
  endtask

  task automatic test_ring_reset();
    tile_params_t params;
    logic [31:0]  data;

    program_surfaces(32'h00AB_CDEF);
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < 4; s++) begin
        params = bench.default_params();
        params.quads     = 150;
        params.positions = 80;
        bench.add_tile(s % 2 + 2 * (k % 2), s / 2, $urandom_range(1) ? CMD_BEGIN_LOAD : CMD_BEGIN_CLEAR, params);
      end
    end
    bench.issue_streams();
    ring_traffic = 1'b1;

    // Ring reset alone at each ring_clk cycle of a packet's passage, then a packet on the first edge out
    for (int k = 0; k <= 13; k++) begin
      @(posedge ring_clk);
      void'(u_ring.send(bench.ring_packet(1'b0, SEGMENT_TOP, REG_TOP_CLEAR_VALUE)));
      repeat (k) @(posedge ring_clk);
      wait_cycles(int'($urandom_range(8)));
      fork
        ring_reset_pulse(RESET_LENGTH);
        first_ring_packet(bench.ring_packet(1'b0, SEGMENT_TOP, REG_TOP_CLEAR_VALUE));
      join
      while (u_ring.sends.size() > 0) @(posedge ring_clk);
      ring_traffic = 1'b1;
      repeat (20) @(posedge ring_clk);
    end
    ring_traffic = 1'b0;
    ring_read(SEGMENT_TOP, REG_TOP_CLEAR_VALUE, data);
    expect_data("CLEAR_VALUE after ring resets", data, 32'h00AB_CDEF);
    wait_idle();
    min_visible = 300;
    min_stores  = 24;
  endtask

  // Long L2 credit and response holds, shader lanes stalled alone and together
  task automatic test_stalls();
    tile_params_t params;

    program_surfaces();
    u_l2.latency_min           = 4;
    u_l2.latency_max           = 40;
    u_l2.credit_hold_percent   = 1;
    u_l2.credit_hold_max       = 600;
    u_l2.response_hold_percent = 1;
    u_l2.response_hold_max     = 300;
    u_shader.set_all(70, 2, 60);
    u_shader.set_lane(0, 100, 1, 800);
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 4; s++) begin
        params = bench.default_params();
        params.quads           = 200;
        params.positions       = 200;
        params.run_max         = 1;
        params.partial_percent = 10;
        params.zero_percent    = 0;
        bench.add_tile(s % 2 + 2 * k, s / 2, $urandom_range(1) ? CMD_BEGIN_LOAD : CMD_BEGIN_CLEAR, params);
      end
    end
    bench.issue_streams();
    wait_cycles(1500);
    u_shader.block = '{1'b1, 1'b1, 1'b1, 1'b1};
    wait_cycles(500);
    u_shader.block = '{1'b0, 1'b1, 1'b0, 1'b0};
    u_l2.hold_all = 1'b1;
    wait_cycles(1500);
    u_l2.hold_all = 1'b0;
    wait_cycles(500);
    u_shader.block = '{1'b0, 1'b0, 1'b0, 1'b0};
    wait_idle(60000);

    // Full output queues at every read pointer
    u_l2.latency_min           = 2;
    u_l2.latency_max           = 12;
    u_l2.credit_hold_percent   = 0;
    u_l2.response_hold_percent = 0;
    u_shader.set_all(100, 0, 0);
    for (int round = 0; round < 48; round++)
      fill_output_queue(round % 2 + 2 * ((round / 4) % 4), (round % 4) / 2 + 2 * (round / 16), 37);
    wait_idle();
    min_visible = 1500;
    min_stores  = 12;
  endtask

  // One tile of visible quads sent while every shader lane is blocked. The slice keeps 12 of them in its
  // output queue, and 37 is one more than a multiple of 12, so successive rounds on a slice find the full
  // queue at successive read pointers.
  task automatic fill_output_queue(int x, int y, int count);
    quad_t items [$];
    quad_t item;
    int    positions [$];
    int    waited;

    for (int p = 0; p < 256; p++) positions.push_back(p);
    positions.shuffle();
    u_shader.block = '{1'b1, 1'b1, 1'b1, 1'b1};
    bench.issue_command(CMD_BEGIN_CLEAR, x, y);
    for (int k = 0; k < count; k++) begin
      items.push_back(bench.quad_item(x, y, positions[k] % 16, positions[k] / 16, 4'hF, bench.random_depth(24'h200000, 63)));
      bench.issue_quad(k % 4, items[k], 0);
    end
    bench.issue_command(CMD_PASS_CHANGE, x, y);
    foreach (items[k]) begin
      item = items[k];
      item.pass = 1'b1;
      bench.issue_quad(k % 4, item, 0);
    end
    bench.issue_command(CMD_END_STORE, x, y);
    wait_cycles(300);
    u_shader.block = '{1'b0, 1'b0, 1'b0, 1'b0};

    waited = 0;
    while (bench.visible_pending > 0 || lanes_pending() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        report_error($sformatf("visible quads of tile (%0d,%0d) not drained", x, y));
        return;
      end
    end
  endtask

  // Load rate. Each round loads one tile on each of one to four slices at once, with one quad at (5, 5) of depth 0
  // in both passes, then stores it, under fixed L2 timings. A load streams 512 words into its slice at one a
  // cycle, and the link carries a beat of four words a cycle, so four slices loading together each keep the
  // bound of a load alone.
  task automatic test_load_rate();
    int    latencies [3]   = '{1, 20, 100};
    int    turnarounds [3] = '{1, 10, 40};
    int    round;
    int    tiles;
    string misses [$];

    program_surfaces();
    cycle_limit = 100000;
    u_l2.prompt_credits = 1'b1;
    round = 0;
    tiles = 0;
    for (int slices = 1; slices <= 4; slices++) begin
      foreach (latencies[i]) begin
        foreach (turnarounds[j]) begin
          // Several slices need a response a cycle, which 16 credits carry only on a round trip under 16 cycles
          if (slices > 1 && turnarounds[j] > 10) continue;
          load_rate_round(round, slices, latencies[i], turnarounds[j], misses);
          round++;
          tiles += slices;
        end
      end
    end

    // Misses are reported once every round has printed its figures
    foreach (misses[k]) $display("load rate miss: %s", misses[k]);
    if (misses.size() == 1) report_error(misses[0]);
    if (misses.size() > 1) report_error($sformatf("%s, and %0d more load-rate misses", misses[0], misses.size() - 1));
    min_visible = tiles;
    min_stores  = tiles;
  endtask

  task automatic load_rate_round(int round, int slices, int latency, int turnaround, ref string misses [$]);
    // LOAD_PIPELINE covers 16 register stages outside the 512 word cycles (L2 response port, unpack register, both
    // sides of the tile port, depth write, buffer state, pass-1 issue, pass change, two cycles of ID hold and six
    // stages to the visible-quad transfer) and six beats of bubbles at the ends of the stream. A stream of four words
    // in five cycles misses it by about 90 cycles.
    localparam int LOAD_CYCLES   = 512;
    localparam int LOAD_PIPELINE = 40;
    localparam int STORE_CYCLES  = 1280;    // 1,024 words at four in five cycles
    quad_t           items [4];
    quad_t           item;
    string           line;
    string           what;
    int              load_bound;
    int              store_bound;
    longint unsigned load_cycles;
    longint unsigned visible_cycles;
    longint unsigned store_cycles;

    // Tiles and probes
    load_slice_of.delete();
    load_answers.delete();
    for (int s = 0; s < 4; s++) begin
      load_probes[s] = '{default: 0};
      load_tile_x[s] = 8'(s % 2);
      load_tile_y[s] = 8'(2 * round + s / 2);
    end
    for (int s = 0; s < slices; s++) begin
      for (int r = 0; r < TILE_BEATS; r++) begin
        load_slice_of[tile_beat_addr(model.depth_base, model.pitch_log2, load_tile_x[s], load_tile_y[s], r)] = s;
        load_slice_of[tile_beat_addr(model.id_base, model.pitch_log2, load_tile_x[s], load_tile_y[s], r)]    = s;
      end
      bench.preload_tile(int'(load_tile_x[s]), int'(load_tile_y[s]), 24'h100000, 24'hFFFF);
    end
    load_first_read     = 0;
    load_first_response = 0;
    load_answered       = 1'b0;

    // L2 timings
    u_l2.read_latency        = latency;
    u_l2.response_turnaround = turnaround;
    load_probing = 1'b1;

    // Begins, quads, pass changes, ends
    for (int s = 0; s < slices; s++) bench.issue_command(CMD_BEGIN_LOAD, int'(load_tile_x[s]), int'(load_tile_y[s]));
    for (int s = 0; s < slices; s++) begin
      items[s] = bench.quad_item(int'(load_tile_x[s]), int'(load_tile_y[s]), 5, 5, 4'hF, 96'd0);
      bench.issue_quad(s, items[s], 0);
    end
    for (int s = 0; s < slices; s++) bench.issue_command(CMD_PASS_CHANGE, int'(load_tile_x[s]), int'(load_tile_y[s]));
    for (int s = 0; s < slices; s++) begin
      item = items[s];
      item.pass = 1'b1;
      bench.issue_quad(s, item, 0);
    end
    for (int s = 0; s < slices; s++) bench.issue_command(CMD_END_STORE, int'(load_tile_x[s]), int'(load_tile_y[s]));
    wait_idle();
    load_probing = 1'b0;

    // Bounds
    what = $sformatf("%0d of 4 slices loading, read latency %0d, turnaround %0d", slices, latency, turnaround);
    load_bound  = LOAD_CYCLES + latency + LOAD_PIPELINE;
    store_bound = STORE_CYCLES + LOAD_PIPELINE;
    if (load_first_response - load_first_read != longint'(latency))
      misses.push_back($sformatf("%s: L2 answered the first read after %0d cycles", what,
                                 load_first_response - load_first_read));
    line = $sformatf("load rate, %s:", what);
    for (int s = 0; s < slices; s++) begin
      load_cycles    = load_probes[s].last_response - load_probes[s].first_read;
      visible_cycles = load_probes[s].visible - load_probes[s].first_read;
      store_cycles   = load_probes[s].last_write - load_probes[s].visible;
      line = {line, $sformatf(" slice %0d last response %0d, visible %0d, store %0d;", s, load_cycles, visible_cycles,
                              store_cycles)};
      if (load_probes[s].reads != TILE_BEATS || load_probes[s].responses != TILE_BEATS
          || load_probes[s].writes != 2 * TILE_BEATS || !load_probes[s].shown) begin
        misses.push_back($sformatf("%s: slice %0d made %0d reads, got %0d responses, made %0d writes, visible quad %s",
                                   what, s, load_probes[s].reads, load_probes[s].responses, load_probes[s].writes,
                                   load_probes[s].shown ? "seen" : "missing"));
        continue;
      end
      if (visible_cycles > longint'(load_bound))
        misses.push_back($sformatf("%s: slice %0d visible quad %0d cycles after its first read, bound %0d (%0d + %0d + %0d)",
                                   what, s, visible_cycles, load_bound, LOAD_CYCLES, latency, LOAD_PIPELINE));
      if (load_cycles > longint'(load_bound))
        misses.push_back($sformatf("%s: slice %0d 128th response %0d cycles after its first read, bound %0d",
                                   what, s, load_cycles, load_bound));
      if (store_cycles > longint'(store_bound))
        misses.push_back($sformatf("%s: slice %0d store ended %0d cycles after its visible quad, bound %0d",
                                   what, s, store_cycles, store_bound));
    end
    $display("%s bounds %0d and %0d", line, load_bound, store_bound);
  endtask

  task automatic test_random();
    tile_params_t params;
    int           tiles;

    program_surfaces({8'($urandom), 24'h100000 + 24'($urandom_range(300))});
    ring_write(SEGMENT_BROADCAST, REG_SLICE_DEPTH_CTRL, $urandom_range(1) ? FUNC_LESS + 2 * $urandom_range(3) : FUNC_GREATER);
    for (int n = 0; n < 4; n++) begin
      bench.lane_gap_percent[n] = int'($urandom_range(30));
      bench.lane_gap_max[n]     = 1 + int'($urandom_range(20));
      u_shader.set_lane(n, 50 + int'($urandom_range(50)), int'($urandom_range(3)), int'($urandom_range(100)));
    end
    bench.command_skew_percent = int'($urandom_range(50));
    bench.command_skew_max     = 1 + int'($urandom_range(60));
    u_l2.latency_min     = 1 + int'($urandom_range(10));
    u_l2.latency_max     = u_l2.latency_min + int'($urandom_range(40));
    u_l2.credit_hold_percent = int'($urandom_range(1));
    u_l2.credit_hold_max     = 200;
    ring_traffic = 1'b1;
    tiles = 3 + int'($urandom_range(2));
    for (int k = 0; k < tiles; k++) begin
      for (int s = 0; s < 4; s++) begin
        params = bench.default_params();
        params.quads           = 20 + int'($urandom_range(200));
        params.positions       = 1 + int'($urandom_range(255));
        params.run_max         = 1 + int'($urandom_range(4));
        params.depth_base      = 24'h100000;
        params.depth_span      = int'($urandom_range(300));
        params.partial_percent = int'($urandom_range(60));
        params.zero_percent    = int'($urandom_range(5));
        params.lane_mode       = int'($urandom_range(3));
        params.lane            = int'($urandom_range(3));
        params.reorder_pass2   = 1'($urandom_range(1));
        bench.add_tile(s % 2 + 2 * int'($urandom_range(2)), s / 2 + 2 * int'($urandom_range(1)),
                 $urandom_range(1) ? CMD_BEGIN_LOAD : CMD_BEGIN_CLEAR, params);
      end
    end
    bench.issue_streams(int'($urandom_range(100)));
    wait_idle(80000);
    min_visible = 20;
    min_stores  = 12;
  endtask

  // Stencil acts in pass 1 only, with front and back state chosen by facing. The base revision reads
  // the stencil registers as zero.
  task automatic test_stencil();
    tile_params_t params;
    logic [31:0]  data;
    logic [11:0]  front;
    logic [11:0]  back;

    program_surfaces(32'h0000_0000 | 24'h400000);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        // Round 0 holds the case where EQUAL 0 with INCR passes in pass 1 and must stay visible in pass 2
        front = round == 0 ? {3'(STENCIL_INCR_SAT), 3'($urandom_range(7)), 3'($urandom_range(7)), 3'(FUNC_EQUAL)}
                           : 12'($urandom);
        back  = 12'($urandom);
        ring_write(4'(8 + s), REG_SLICE_STENCIL_CTRL, {7'd0, back, front, 1'b1});
        ring_write(4'(8 + s), REG_SLICE_STENCIL_REF, round == 0 ? 32'h00FF_FF00 : $urandom);
        ring_read(4'(8 + s), REG_SLICE_STENCIL_CTRL, data);
      end
      for (int s = 0; s < 4; s++) preload_stencil_tile(2 + s % 2, 2 * round + s / 2);
      for (int s = 0; s < 4; s++) begin
        params = bench.default_params();
        params.quads      = 200;
        params.positions  = 40;
        params.depth_base = 24'h3FFFF0;
        params.depth_span = 32;
        params.lane_mode  = 2;
        bench.add_tile(s % 2, 2 * round + s / 2, CMD_BEGIN_CLEAR, params);
        bench.add_tile(2 + s % 2, 2 * round + s / 2, CMD_BEGIN_LOAD, params);
      end
      bench.issue_streams();
      wait_idle();
    end
    min_visible = 200;
    min_stores  = 16;
  endtask

  // Loaded depths near the quads' and stencil values near the reference, so every op shows
  function automatic void preload_stencil_tile(int x, int y);
    logic [31:0] addr;
    beat_t       beat;
    for (int r = 0; r < TILE_BEATS; r++) begin
      addr = tile_beat_addr(model.depth_base, model.pitch_log2, 8'(x), 8'(y), r);
      for (int w = 0; w < 8; w++) beat[32*w +: 32] = {8'($urandom_range(3)) - 8'd1, 24'h3FFFF0 + 24'($urandom_range(32))};
      l2_poke(addr, beat);
      model.write_image(addr, beat);
    end
  endfunction

  // MAIN SEQUENCE
  initial begin
    model = new($test$plusargs("revision=final"));
    bench = new();
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    core_resets   = 0;
    last_progress = 0;
    ring_traffic  = 1'b0;
    min_visible   = 1;
    min_stores    = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload", "core_reset", "stalls", "random": cycle_limit = 100000;
      default:                                      cycle_limit = 50000;
    endcase
    bench.measure_rate = test_name == "workload";

    // Both resets from power-up, released apart
    #(RESET_LENGTH + 20.0);
    if (test_name == "tiles") bench.tiles_first_begins();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    #(real'($urandom_range(30)));
    @(posedge core_clk);
    #0.3;
    ring_rst_n = 1'b1;
    wait_reset_release();
    while (ring_in_reset || ring_high_edges < 3) @(posedge ring_clk);
    last_progress = core_cycle;

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "fast_clear": test_fast_clear();
      "hazard":     test_hazard();
      "tiles":      test_tiles();
      "load_rate":  test_load_rate();
      "barrier":    test_barrier();
      "ring":       test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "stalls":     test_stalls();
      "random":     test_random();
      "stencil":    test_stencil();
      default:      report_error($sformatf("unknown test %s", test_name));
    endcase

    // FINAL CHECKS
    if (lanes_pending() != 0) report_error($sformatf("%0d quads never taken", lanes_pending()));
    if (bench.visible_pending != 0) report_error($sformatf("%0d visible quads never sent", bench.visible_pending));
    if (bench.stores_due() != 0) report_error($sformatf("%0d stores never finished", bench.stores_due()));
    if (bench.loads_due() != 0) report_error($sformatf("%0d loads never finished", bench.loads_due()));
    if (bench.visible_seen < min_visible)
      report_error($sformatf("only %0d visible quads, at least %0d expected", bench.visible_seen, min_visible));
    if (bench.stores_done < min_stores)
      report_error($sformatf("only %0d tile stores, at least %0d expected", bench.stores_done, min_stores));
    $display("ring packets: %0d served, %0d unserved, %0d either way near a core reset, %0d lost in a ring reset",
             u_ring.outcomes[0], u_ring.outcomes[1], u_ring.outcomes[2], u_ring.lost);
    $display("test %s seed %0d: %0d core cycles, %0d visible quads of %0d generated, %0d stores, %0d loads, %0d ring packets, %0d core resets",
             test_name, seed, core_cycle, bench.visible_seen, bench.visible_generated, bench.stores_done, bench.loads_done, u_ring.checked,
             core_resets);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
