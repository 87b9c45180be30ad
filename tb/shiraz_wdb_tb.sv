// Shiraz-WDB top-level testbench

module shiraz_wdb_tb;
  import wdb_ref_model_pkg::*;

  // Bounds from the specification (INGRESS_DEPTH at its default of 4)
  localparam int  INGRESS_DEPTH = 4;
  localparam int  RESPONSE_MIN = 6;
  localparam int  RESPONSE_MAX = INGRESS_DEPTH * 5 + 5;
  localparam int  HEAD_RESPONSE_MAX = 10;
  localparam int  FILL_RESPONSE_MAX = 2 * 5 + 5;
  localparam int  RELEASE_LATENCY = 7;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.3711;
  localparam int  SNAPSHOT_BOUND_HCLK = 10;
  localparam int  ENABLE_DELAY_CYCLES = 8;
  localparam int  ERROR_PRINT_LIMIT = 40;

  localparam bit [11:0] ADDR_CONTROL = 12'h000;
  localparam bit [11:0] ADDR_OCCUPANCY = 12'h004;
  localparam bit [11:0] ADDR_STALE_COUNT = 12'h008;
  localparam bit [11:0] ADDR_ERROR_COUNT = 12'h00c;
  localparam bit [11:0] ADDR_ERROR_CAUSE = 12'h010;
  localparam bit [4:0]  CONTROL_RESET = 5'h1f;

  // Clocks
  real  core_period;
  logic core_clk;
  logic hclk;

  initial begin
    real edge_time;
    core_period = 0.8333;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Ports
  logic         core_rst_n;
  logic         hrst_n;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         client_valid[4];
  logic         client_ready[4];
  logic [255:0] client_data[4];
  logic [31:0]  client_strb[4];
  logic [6:0]   client_slot[4];
  logic [2:0]   client_version[4];
  logic         client_sector[4];
  logic [2:0]   client_offset[4];
  logic         client_resp_valid[4];
  logic         client_resp_stale[4];
  logic         release_valid;
  logic [6:0]   release_slot;
  logic [2:0]   release_version;
  logic         status_valid[2];
  logic [6:0]   status_slot[2];
  logic [2:0]   status_version[2];
  logic [1:0]   status_sector_valid[2];
  logic [1:0]   status_sector_full[2];
  logic         fill_valid;
  logic         fill_ready;
  logic [6:0]   fill_slot;
  logic [2:0]   fill_version;
  logic         fill_sector;
  logic [255:0] fill_data;
  logic         fill_resp_valid;
  logic         fill_resp_stale;
  logic [63:0]  lane_data[4];
  logic [3:0]   wdclk;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // Single AHB slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  shiraz_wdb dut (
    .core_clk               (core_clk),
    .hclk                   (hclk),
    .core_rst_n             (core_rst_n),
    .hrst_n                 (hrst_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .client0_valid          (client_valid[0]),
    .client0_ready          (client_ready[0]),
    .client0_data           (client_data[0]),
    .client0_strb           (client_strb[0]),
    .client0_slot           (client_slot[0]),
    .client0_version        (client_version[0]),
    .client0_sector         (client_sector[0]),
    .client0_offset         (client_offset[0]),
    .client0_resp_valid     (client_resp_valid[0]),
    .client0_resp_stale     (client_resp_stale[0]),
    .client1_valid          (client_valid[1]),
    .client1_ready          (client_ready[1]),
    .client1_data           (client_data[1]),
    .client1_strb           (client_strb[1]),
    .client1_slot           (client_slot[1]),
    .client1_version        (client_version[1]),
    .client1_sector         (client_sector[1]),
    .client1_offset         (client_offset[1]),
    .client1_resp_valid     (client_resp_valid[1]),
    .client1_resp_stale     (client_resp_stale[1]),
    .client2_valid          (client_valid[2]),
    .client2_ready          (client_ready[2]),
    .client2_data           (client_data[2]),
    .client2_strb           (client_strb[2]),
    .client2_slot           (client_slot[2]),
    .client2_version        (client_version[2]),
    .client2_sector         (client_sector[2]),
    .client2_offset         (client_offset[2]),
    .client2_resp_valid     (client_resp_valid[2]),
    .client2_resp_stale     (client_resp_stale[2]),
    .client3_valid          (client_valid[3]),
    .client3_ready          (client_ready[3]),
    .client3_data           (client_data[3]),
    .client3_strb           (client_strb[3]),
    .client3_slot           (client_slot[3]),
    .client3_version        (client_version[3]),
    .client3_sector         (client_sector[3]),
    .client3_offset         (client_offset[3]),
    .client3_resp_valid     (client_resp_valid[3]),
    .client3_resp_stale     (client_resp_stale[3]),
    .release_valid          (release_valid),
    .release_slot           (release_slot),
    .release_version        (release_version),
    .status0_valid          (status_valid[0]),
    .status0_slot           (status_slot[0]),
    .status0_version        (status_version[0]),
    .status0_sector_valid   (status_sector_valid[0]),
    .status0_sector_full    (status_sector_full[0]),
    .status1_valid          (status_valid[1]),
    .status1_slot           (status_slot[1]),
    .status1_version        (status_version[1]),
    .status1_sector_valid   (status_sector_valid[1]),
    .status1_sector_full    (status_sector_full[1]),
    .fill_valid             (fill_valid),
    .fill_ready             (fill_ready),
    .fill_slot              (fill_slot),
    .fill_version           (fill_version),
    .fill_sector            (fill_sector),
    .fill_data              (fill_data),
    .fill_resp_valid        (fill_resp_valid),
    .fill_resp_stale        (fill_resp_stale),
    .lane0_data             (lane_data[0]),
    .lane1_data             (lane_data[1]),
    .lane2_data             (lane_data[2]),
    .lane3_data             (lane_data[3]),
    .wdclk                  (wdclk),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp)
  );

  // Run state
  string         test_name;
  int            seed;
  longint        cycle;
  longint        hcycle;
  int            error_total;
  bit            armed;
  bit            ahb_armed;
  event          cycle_done;
  event          hcycle_done;
  wdb_ref_model  model;

  // Outputs sampled in the current core cycle
  bit            seen_ready[4];
  bit            seen_resp_valid[4];
  bit            seen_resp_stale[4];
  bit            seen_fill_ready;
  bit            seen_fill_resp_valid;
  bit            seen_fill_resp_stale;
  wdb_status_t   seen_status[2];
  bit [127:0]    seen_lanes[2];

  // Client and fill drivers; port 4 is the fill port. The queue arrays have a power-of-two size, because
  // with any other size the simulator bounds-checks the index and then loses the queue's contents.
  wdb_op_t       port_pending[8][$];
  bit            port_presenting[5];
  wdb_op_t       port_current[5];
  wdb_op_t       port_outstanding[8][$];
  int            port_gap_percent;
  int            timeout_reported_id[5];
  longint        port_accepts[5];
  longint        port_blocked_cycles[5];
  longint        first_accept_after[5];
  int            next_op_id;

  // Per-operation records and directed expectations
  longint        response_cycle[int];
  bit            response_stale[int];
  bit            expect_commit[int];
  longint        expect_response_cycle[int];
  int            expect_max_latency[int];

  // Releases
  wdb_release_t    release_plan[longint];
  wdb_release_t    release_driven[longint];
  release_result_e expect_release[longint];
  int              releases_driven;

  // Resets: core cycles of the core_rst_n edges, hclk cycles of the hrst_n edges
  longint        core_fall;
  longint        core_rise;
  real           core_reset_assert_time;
  real           core_reset_end_time;
  longint        hclk_fall;
  longint        hclk_rise;
  real           hclk_reset_end_time;

  // Enables as the AHB register holds them
  bit [4:0]      control_model;
  real           control_settled_time;

  // Counter values over time, for the snapshot reads
  real           history_time[$];
  wdb_counters_t history_value[$];

  // Figures
  longint        measure_start;
  longint        measure_end;
  longint        measured_lane_bytes;
  int            latency_count;
  int            latency_min;
  int            latency_max;
  int            status_words_seen;
  int            counter_reads;
  real           snapshot_age_max;

  // Error report
  function automatic void fail(string message);
    error_total++;
    if (error_total <= ERROR_PRINT_LIMIT)
      $display("BENCH FAIL: cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    else if (error_total == ERROR_PRINT_LIMIT + 1)
      $display("BENCH FAIL: further failures are counted but not printed");
  endfunction

  function automatic bit [255:0] random_bits256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic string op_text(wdb_op_t op);
    if (op.is_fill)
      return $sformatf("fill #%0d slot %0d v%0d sector %0d", op.id, op.slot, op.version, op.sector);
    return $sformatf("client%0d beat #%0d slot %0d v%0d sector %0d offset %0d strb %08h", op.port, op.id,
                     op.slot, op.version, op.sector, op.offset, op.strb);
  endfunction

  function automatic string outcome_text(bit stale);
    if (stale)
      return "stale";
    return "commit";
  endfunction

  function automatic string status_text(wdb_status_t word);
    if (!word.valid)
      return "none";
    return $sformatf("slot %0d v%0d valid %02b full %02b", word.slot, word.version, word.sector_valid,
                     word.sector_full);
  endfunction

  // Stimulus helpers

  function automatic wdb_op_t make_beat(int port, bit [6:0] slot, bit [2:0] version, bit sector,
                                        bit [2:0] offset, bit [31:0] strb);
    wdb_op_t op;
    op = '{default: '0};
    op.is_fill = 1'b0;
    op.port = port;
    op.slot = slot;
    op.version = version;
    op.sector = sector;
    op.offset = offset;
    op.strb = strb;
    op.data = random_bits256();
    op.id = next_op_id++;
    return op;
  endfunction

  function automatic wdb_op_t make_fill(bit [6:0] slot, bit [2:0] version, bit sector);
    wdb_op_t op;
    op = '{default: '0};
    op.is_fill = 1'b1;
    op.port = 4;
    op.slot = slot;
    op.version = version;
    op.sector = sector;
    op.data = random_bits256();
    op.id = next_op_id++;
    return op;
  endfunction

  function automatic void send(wdb_op_t op, longint not_before);
    op.not_before = not_before;
    port_pending[op.port].push_back(op);
  endfunction

  function automatic void release_at(longint request_cycle, bit [6:0] slot, bit [2:0] version);
    wdb_release_t request;
    if (release_plan.exists(request_cycle))
      fail($sformatf("bench planned two releases in cycle %0d", request_cycle));
    request.valid = 1'b1;
    request.slot = slot;
    request.version = version;
    release_plan[request_cycle] = request;
  endfunction

  function automatic bit [2:0] slot_version(bit [6:0] slot);
    return model.version[slot[0]][slot[6:1]];
  endfunction

  function automatic slot_state_e slot_state(bit [6:0] slot);
    return model.state[slot[0]][slot[6:1]];
  endfunction

  function automatic bit ports_idle();
    for (int n = 0; n < 5; n++)
      if (port_pending[n].size() != 0 || port_presenting[n] || port_outstanding[n].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit core_idle();
    if (!ports_idle())
      return 1'b0;
    foreach (release_plan[c])
      if (c >= cycle)
        return 1'b0;
    if (release_driven.size() != 0)
      return 1'b0;
    if (model.lane_beat[0].size() != 0 || model.lane_beat[1].size() != 0)
      return 1'b0;
    if (model.free_cycle[0].size() != 0 || model.free_cycle[1].size() != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    wait_cycle(cycle + count);
  endtask

  task automatic wait_quiet(int limit = 4000);
    longint start;
    start = cycle;
    while (!core_idle()) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        fail("traffic did not drain");
        return;
      end
    end
    wait_cycles(3);
  endtask

  task automatic wait_hcycle(longint target);
    while (hcycle < target)
      @(hcycle_done);
  endtask

  // Core cycle k is counted at the falling edge k periods from time zero, half a period after the rising edge
  // that starts it
  function automatic real cycle_start(longint k);
    return (real'(k) - 0.5) * core_period;
  endfunction

  // Core cycles that start around a time
  function automatic longint first_cycle_from(real start);
    longint k;
    k = longint'(start / core_period);
    while (cycle_start(k) < start)
      k++;
    while (cycle_start(k - 1) >= start)
      k--;
    return k;
  endfunction

  function automatic longint last_cycle_to(real start);
    longint k;
    k = first_cycle_from(start);
    if (cycle_start(k) > start)
      k--;
    return k;
  endfunction

  // Falling hclk edge that counts hclk cycle j
  function automatic real hcycle_time(longint j);
    return HCLK_PHASE + HCLK_PERIOD / 2.0 + real'(j - 1) * HCLK_PERIOD;
  endfunction

  // Core cycle: sample, pair responses, step the model, compare, drive

  function automatic void sample_core_outputs();
    for (int n = 0; n < 4; n++) begin
      seen_ready[n] = client_ready[n];
      seen_resp_valid[n] = client_resp_valid[n];
      seen_resp_stale[n] = client_resp_stale[n];
    end
    seen_fill_ready = fill_ready;
    seen_fill_resp_valid = fill_resp_valid;
    seen_fill_resp_stale = fill_resp_stale;
    for (int p = 0; p < 2; p++) begin
      seen_status[p].valid = status_valid[p];
      seen_status[p].slot = status_slot[p];
      seen_status[p].version = status_version[p];
      seen_status[p].sector_valid = status_sector_valid[p];
      seen_status[p].sector_full = status_sector_full[p];
      seen_lanes[p] = {lane_data[2 * p + 1], lane_data[2 * p]};
    end
  endfunction

  function automatic void take_response(int n, longint k, bit quiet, inout bit op_valid[2],
                                        inout wdb_op_t op[2], inout bit op_stale[2]);
    wdb_op_t taken;
    int      channel;
    longint  latency;
    int      limit;
    string   name;
    name = (n == 4) ? "fill" : $sformatf("client%0d", n);
    if (quiet) begin
      fail($sformatf("%s response while the core is in reset", name));
      return;
    end
    if (port_outstanding[n].size() == 0) begin
      fail($sformatf("%s response with no accepted beat outstanding", name));
      return;
    end
    taken = port_outstanding[n].pop_front();
    channel = int'(taken.slot[0]);
    latency = k - taken.accept_cycle;
    limit = (n == 4) ? FILL_RESPONSE_MAX : RESPONSE_MAX;
    if (latency < RESPONSE_MIN || latency > limit)
      fail($sformatf("%s answered %0d cycles after acceptance (bounds %0d..%0d)", op_text(taken), latency,
                     RESPONSE_MIN, limit));
    if (expect_max_latency.exists(taken.id) && latency > expect_max_latency[taken.id])
      fail($sformatf("%s answered %0d cycles after acceptance, more than %0d from the head of an empty FIFO",
                     op_text(taken), latency, expect_max_latency[taken.id]));
    response_cycle[taken.id] = k;
    response_stale[taken.id] = (n == 4) ? seen_fill_resp_stale : seen_resp_stale[n];
    if (op_valid[channel]) begin
      fail($sformatf("two operations of channel %0d answered in one cycle: %s and %s", channel,
                     op_text(op[channel]), op_text(taken)));
      return;
    end
    op_valid[channel] = 1'b1;
    op[channel] = taken;
    op_stale[channel] = response_stale[taken.id];
  endfunction

  function automatic void check_outcome(wdb_op_t op, bit commit, bit stale, longint k);
    if (stale == commit)
      fail($sformatf("%s answered %s, model says %s", op_text(op), outcome_text(stale), outcome_text(!commit)));
    if (expect_commit.exists(op.id) && expect_commit[op.id] != commit)
      fail($sformatf("%s: model gives %s against the directed expectation", op_text(op), outcome_text(!commit)));
    if (expect_response_cycle.exists(op.id) && expect_response_cycle[op.id] != k)
      fail($sformatf("%s answered in cycle %0d, directed case needs W in cycle %0d (response %0d)",
                     op_text(op), k, expect_response_cycle[op.id] - 1, expect_response_cycle[op.id]));
  endfunction

  function automatic void check_status(int p, wdb_status_t expected, bit loose);
    wdb_status_t seen;
    seen = seen_status[p];
    if (seen.valid)
      status_words_seen++;
    if (!seen.valid && !expected.valid)
      return;
    if (loose && !seen.valid)
      return;
    if (seen != expected)
      fail($sformatf("status%0d word: seen %s, expected %s", p, status_text(seen), status_text(expected)));
  endfunction

  function automatic void check_lanes(longint k, bit loose);
    for (int p = 0; p < 2; p++) begin
      bit [127:0] expected;
      bit [127:0] seen;
      expected = model.expected_lanes(p, k);
      seen = seen_lanes[p];
      if (loose) begin
        for (int h = 0; h < 2; h++)
          if (seen[64 * h +: 64] != expected[64 * h +: 64] && seen[64 * h +: 64] != 64'd0)
            fail($sformatf("lane%0d carries %016h during core reset (expected %016h or zero)", 2 * p + h,
                           seen[64 * h +: 64], expected[64 * h +: 64]));
      end else if (seen != expected) begin
        for (int h = 0; h < 2; h++)
          if (seen[64 * h +: 64] != expected[64 * h +: 64])
            fail($sformatf("lane%0d carries %016h, expected %016h", 2 * p + h, seen[64 * h +: 64],
                           expected[64 * h +: 64]));
      end
      if (k >= measure_start && k < measure_end && model.stream_beat_due(p, k) && seen == expected)
        measured_lane_bytes += 16;
    end

    // Measure every release latency on its first beat
    for (int i = 0; i < model.streams.size(); ) begin
      wdb_stream_t stream;
      stream = model.streams[i];
      if (stream.first_beat == 128'd0) begin
        model.streams.delete(i);
        continue;
      end
      if (k > stream.request_cycle && seen_lanes[stream.channel] == stream.first_beat) begin
        int latency;
        latency = int'(k - stream.request_cycle);
        latency_count++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        assert (latency == RELEASE_LATENCY)
        else
          fail($sformatf("release of slot %0d in cycle %0d reached the lanes after %0d cycles", stream.slot,
                         stream.request_cycle, latency));
        model.streams.delete(i);
        continue;
      end
      if (k > stream.request_cycle + 12) begin
        if (!loose)
          fail($sformatf("release of slot %0d in cycle %0d never reached the lanes", stream.slot,
                         stream.request_cycle));
        model.streams.delete(i);
        continue;
      end
      i++;
    end
    model.retire_lane_beats(k);
  endfunction

  function automatic void record_counters();
    wdb_counters_t now;
    now = model.counters();
    if (history_value.size() == 0 || history_value[$] != now) begin
      history_time.push_back($realtime);
      history_value.push_back(now);
    end
    while (history_time.size() > 2 && history_time[1] < $realtime - 400.0) begin
      void'(history_time.pop_front());
      void'(history_value.pop_front());
    end
  endfunction

  function automatic void check_timeouts(longint k);
    for (int n = 0; n < 5; n++) begin
      int limit;
      limit = (n == 4) ? FILL_RESPONSE_MAX : RESPONSE_MAX;
      if (port_outstanding[n].size() == 0)
        continue;
      if (k - port_outstanding[n][0].accept_cycle > limit && timeout_reported_id[n] != port_outstanding[n][0].id) begin
        timeout_reported_id[n] = port_outstanding[n][0].id;
        fail($sformatf("%s not answered within %0d cycles", op_text(port_outstanding[n][0]), limit));
      end
    end
  endfunction

  function automatic void check_ready_in_reset();
    for (int n = 0; n < 4; n++)
      if (seen_ready[n])
        fail($sformatf("client%0d_ready high while the core is in reset", n));
    if (seen_fill_ready)
      fail("fill_ready high while the core is in reset");
  endfunction

  function automatic void check_enables();
    if ($realtime < control_settled_time)
      return;
    for (int n = 0; n < 4; n++)
      if (!control_model[n] && seen_ready[n])
        fail($sformatf("client%0d_ready high with its enable clear", n));
    if (!control_model[4] && seen_fill_ready)
      fail("fill_ready high with the fill enable clear");
  endfunction

  function automatic void core_reset_model(longint k);
    model.reset();
    model.drop_lane_beats_after(core_fall + 4);
    for (int n = 0; n < 5; n++)
      port_outstanding[n].delete();
    record_counters();
    workload_core_reset();
    random_core_reset();
    $display("progress: cycle %0d: core reset acts, model cleared", k);
  endfunction

  function automatic void drive_ports(longint k);
    // Present beats and count transfers
    for (int n = 0; n < 5; n++) begin
      if (!port_presenting[n] && port_pending[n].size() != 0 && port_pending[n][0].not_before <= k &&
          ($urandom_range(99) >= port_gap_percent || port_gap_percent == 0)) begin
        port_current[n] = port_pending[n].pop_front();
        port_presenting[n] = 1'b1;
      end
      if (port_presenting[n]) begin
        bit ready;
        ready = (n == 4) ? seen_fill_ready : seen_ready[n];
        if (n == 4) begin
          fill_valid = 1'b1;
          fill_slot = port_current[n].slot;
          fill_version = port_current[n].version;
          fill_sector = port_current[n].sector;
          fill_data = port_current[n].data;
        end else begin
          client_valid[n] = 1'b1;
          client_data[n] = port_current[n].data;
          client_strb[n] = port_current[n].strb;
          client_slot[n] = port_current[n].slot;
          client_version[n] = port_current[n].version;
          client_sector[n] = port_current[n].sector;
          client_offset[n] = port_current[n].offset;
        end
        if (ready) begin
          port_current[n].accept_cycle = k;
          port_outstanding[n].push_back(port_current[n]);
          port_presenting[n] = 1'b0;
          port_accepts[n]++;
          if (k > core_rise && first_accept_after[n] < 0)
            first_accept_after[n] = k;
        end else begin
          port_blocked_cycles[n]++;
        end
      end else if (n == 4) begin
        fill_valid = 1'b0;
        fill_slot = 7'($urandom);
        fill_version = 3'($urandom);
        fill_sector = 1'($urandom);
        fill_data = random_bits256();
      end else begin
        client_valid[n] = 1'b0;
        client_data[n] = random_bits256();
        client_strb[n] = $urandom;
        client_slot[n] = 7'($urandom);
        client_version[n] = 3'($urandom);
        client_sector[n] = 1'($urandom);
        client_offset[n] = 3'($urandom);
      end
    end

    // Drive the release request of this cycle
    if (release_plan.exists(k)) begin
      release_valid = 1'b1;
      release_slot = release_plan[k].slot;
      release_version = release_plan[k].version;
      release_driven[k] = release_plan[k];
      release_plan.delete(k);
      releases_driven++;
    end else begin
      release_valid = 1'b0;
      release_slot = 7'($urandom);
      release_version = 3'($urandom);
    end
  endfunction

  function automatic void core_cycle_work();
    longint          k;
    bit              loose;
    bit              quiet;
    bit              op_valid[2];
    wdb_op_t         op[2];
    bit              op_stale[2];
    bit              commit[2];
    wdb_status_t     expected_status[2];
    release_result_e result;
    wdb_release_t    request;
    k = cycle;
    sample_core_outputs();
    loose = (k >= core_fall && k <= core_fall + 4);
    quiet = (k >= core_fall + 4 && k <= core_rise + 1);

    // Keep every port closed while the core is in reset
    if (k >= ((core_fall + 2 > 4) ? core_fall + 2 : 4) && k <= core_rise + 1)
      check_ready_in_reset();

    if (armed) begin
      check_enables();

      // Pair each response with the oldest accepted beat of its port
      op_valid[0] = 1'b0;
      op_valid[1] = 1'b0;
      op[0] = '{default: '0};
      op[1] = '{default: '0};
      op_stale[0] = 1'b0;
      op_stale[1] = 1'b0;
      for (int n = 0; n < 4; n++)
        if (seen_resp_valid[n])
          take_response(n, k, quiet, op_valid, op, op_stale);
      if (seen_fill_resp_valid)
        take_response(4, k, quiet, op_valid, op, op_stale);

      // Step the model through cycle k-1, whose W stage made these responses
      request = '{default: '0};
      if (release_driven.exists(k - 2)) begin
        if (!(k - 1 >= core_fall + 2 && k - 1 <= core_rise + 2))
          request = release_driven[k - 2];
        release_driven.delete(k - 2);
      end
      model.step(k - 1, op_valid, op, request, commit, expected_status, result, cycle_start(k));
      model.update_causes($realtime);
      if (request.valid) begin
        if (expect_release.exists(k - 2) && expect_release[k - 2] != result)
          fail($sformatf("release of slot %0d v%0d in cycle %0d: model gives %s, directed case expects %s",
                         request.slot, request.version, k - 2, result.name(), expect_release[k - 2].name()));
      end
      for (int p = 0; p < 2; p++)
        if (op_valid[p])
          check_outcome(op[p], commit[p], op_stale[p], k);
      for (int p = 0; p < 2; p++)
        check_status(p, expected_status[p], loose);
      check_lanes(k, loose);
      record_counters();
      if (!loose && !quiet)
        check_timeouts(k);
      if (k == core_fall + 3)
        core_reset_model(k);
    end

    // Run the schedulers of the test, then drive the ports
    workload_cycle(k);
    random_cycle(k);
    if (k == core_fall)
      core_rst_n = 1'b0;
    if (k == core_rise) begin
      core_rst_n = 1'b1;
      core_reset_end_time = $realtime + 2.0 * core_period;
      model.make_clears_lossy(cycle_start(core_rise + 2) - model.clear_end(0.0));
    end
    drive_ports(k);
  endfunction

  initial begin
    cycle = 0;
    forever begin
      @(negedge core_clk);
      cycle = cycle + 1;
      core_cycle_work();
      if (cycle % 1000 == 0)
        $display("progress: cycle %0d: %0d commits, %0d stale, %0d status words, %0d releases, %0d failures",
                 cycle, model.commits, model.stales, status_words_seen, model.legal_releases, error_total);
      ->cycle_done;
    end
  end

  // Forwarded lane clocks: low while core_clk is high, high while it is low
  always @(posedge core_clk) begin
    #(core_period / 4.0);
    if (armed && !scan_en && wdclk !== 4'b0000)
      fail($sformatf("wdclk is %04b while core_clk is high", wdclk));
    #(core_period / 2.0);
    if (armed && !scan_en && wdclk !== 4'b1111)
      fail($sformatf("wdclk is %04b while core_clk is low", wdclk));
  end

  // Lane data changes only with the falling wdclk edge that launches it. The lane SDC compares each data bit with
  // that same edge (multicycle 0 for setup, -1 for hold), so this is the check that the exception is true.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_edge
    logic [63:0] launched;

    always @(negedge wdclk[lane]) begin
      #(core_period / 8.0);
      launched = lane_data[lane];
    end

    always @(posedge wdclk[lane]) begin
      #(core_period / 8.0);
      if (armed && !scan_en && lane_data[lane] !== launched)
        fail($sformatf("lane%0d_data changed between the falling and the rising edge of its wdclk", lane));
    end
  end

  // AHB master on hclk; every read is checked when it completes

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    longint    not_before;
    int        id;
  } ahb_item_t;

  ahb_item_t ahb_queue[$];
  ahb_item_t bus_item;
  bit        bus_consumed;
  ahb_item_t data_item;
  bit        data_valid;
  bit        data_held;
  bit        ahb_done[int];
  bit [31:0] ahb_result[int];
  real       ahb_time[int];
  int        next_ahb_id;
  int        ahb_completed;
  bit        ahb_poll_enable;
  longint    held_cycles;

  function automatic int ahb_post(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                  bit sel = 1'b1, bit [1:0] trans = 2'b10, longint not_before = 0);
    ahb_item_t item;
    item.sel = sel;
    item.trans = trans;
    item.write = write;
    item.addr = addr;
    item.size = size;
    item.wdata = wdata;
    item.not_before = not_before;
    item.id = next_ahb_id++;
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(int id);
    while (!ahb_done.exists(id))
      @(hcycle_done);
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2);
    int id;
    id = ahb_post(1'b1, addr, wdata, size);
    ahb_wait(id);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] rdata);
    int id;
    id = ahb_post(1'b0, addr, 32'd0);
    ahb_wait(id);
    rdata = ahb_result[id];
  endtask

  function automatic bit [31:0] counter_field(wdb_counters_t value, bit [11:0] addr);
    case (addr[11:2])
      10'd1:   return value.occupancy;
      10'd2:   return value.stale_count;
      10'd3:   return value.error_count;
      default: return value.error_cause;
    endcase
  endfunction

  function automatic bit counter_matches(wdb_counters_t value, bit [11:0] addr, bit [31:0] data);
    if (addr[11:2] == ADDR_ERROR_CAUSE[11:2])
      return ((value.error_cause ^ data) & ~value.error_cause_either) == 32'd0;
    return counter_field(value, addr) == data;
  endfunction

  // A snapshot read must equal a value the counters held within the staleness bound
  function automatic void check_counter_read(bit [11:0] addr, bit [31:0] value);
    real window_start;
    real now;
    real age;
    bit  found;
    now = $realtime;
    window_start = now - SNAPSHOT_BOUND_HCLK * HCLK_PERIOD;
    if (window_start < core_reset_end_time && core_reset_assert_time < window_start)
      window_start = core_reset_assert_time;

    // After an hclk reset only a refresh requested after it may show a value other than 0
    if (window_start < hclk_reset_end_time - HCLK_PERIOD)
      window_start = hclk_reset_end_time - HCLK_PERIOD;
    found = 1'b0;
    age = 1.0e12;
    for (int i = 0; i < history_time.size(); i++) begin
      real interval_end;
      interval_end = (i + 1 < history_time.size()) ? history_time[i + 1] : now + 1.0;
      if (interval_end >= window_start && history_time[i] <= now && counter_matches(history_value[i], addr, value)) begin
        found = 1'b1;
        if (interval_end > now)
          age = 0.0;
        else if (now - interval_end < age)
          age = now - interval_end;
      end
    end

    // Measure the age of the value read, away from resets
    if (found && window_start == now - SNAPSHOT_BOUND_HCLK * HCLK_PERIOD &&
        now - SNAPSHOT_BOUND_HCLK * HCLK_PERIOD >= hclk_reset_end_time && age > snapshot_age_max)
      snapshot_age_max = age;
    if (!found && value == 32'd0 && now - SNAPSHOT_BOUND_HCLK * HCLK_PERIOD < hclk_reset_end_time)
      found = 1'b1;
    counter_reads++;
    if (!found)
      fail($sformatf("AHB read of %03h returned %08h, current value %08h, no value of the last %0.1f hclk cycles",
                     addr, value, counter_field(model.counters(), addr), (now - window_start) / HCLK_PERIOD));

    // Check the cleared causes against the read bound of their clears
    if (addr[11:2] == ADDR_ERROR_CAUSE[11:2]) begin
      bit [3:0] due;
      due = model.causes_due_clear(now - HCLK_PERIOD / 2.0);
      if ((value[3:0] & due) != 4'd0)
        fail($sformatf("ERROR_CAUSE read %08h: bits %04b still set 15 hclk cycles after a clear with no later event",
                       value, value[3:0] & due));
    end
  endfunction

  // A clear completed from 13 ns before an internal reset edge until that edge may be lost to the reset, so the
  // model treats it as lossy
  function automatic bit clear_near_core_reset(real written);
    real reset_end;
    reset_end = cycle_start(core_rise + 2);
    return written > reset_end - model.clear_end(0.0) && written <= reset_end + core_period;
  endfunction

  function automatic bit clear_near_hclk_reset(real written);
    real reset_start;
    reset_start = hcycle_time(hclk_fall) + 1.5 * HCLK_PERIOD;
    return written > reset_start - model.clear_end(0.0) && written <= reset_start + HCLK_PERIOD;
  endfunction

  function automatic void ahb_complete(ahb_item_t item, bit [31:0] rdata);
    if (item.write) begin
      if (item.addr[11:2] == ADDR_CONTROL[11:2]) begin
        control_model = item.wdata[4:0];
        control_settled_time = $realtime + HCLK_PERIOD / 2.0 + ENABLE_DELAY_CYCLES * core_period;
      end

      // Hand a clear to the model with the edge that completes its data phase
      if (item.addr[11:2] == ADDR_ERROR_CAUSE[11:2]) begin
        real written;
        written = $realtime + HCLK_PERIOD / 2.0;
        model.clear_causes(written, item.wdata[3:0], clear_near_core_reset(written) || clear_near_hclk_reset(written));
      end
    end else begin
      case (item.addr[11:2])
        10'd0: begin
          if (rdata != {27'd0, control_model})
            fail($sformatf("CONTROL read %08h, expected %08h", rdata, {27'd0, control_model}));
        end
        10'd1, 10'd2, 10'd3, 10'd4: check_counter_read(item.addr, rdata);
        default: begin
          if (rdata != 32'd0)
            fail($sformatf("read of unmapped address %03h returned %08h", item.addr, rdata));
        end
      endcase
    end
    ahb_result[item.id] = rdata;
    ahb_time[item.id] = $realtime;
    ahb_done[item.id] = 1'b1;
    ahb_completed++;
  endfunction

  function automatic void ahb_cycle_work();
    longint j;
    bit     ready;
    bit     in_reset;
    j = hcycle;
    ready = ahb_hreadyout;
    in_reset = (j >= hclk_fall + 2 && j <= hclk_rise + 1);
    if (j == hclk_rise + 2) begin
      hclk_reset_end_time = $realtime;
      control_settled_time = $realtime + ENABLE_DELAY_CYCLES * core_period;
    end

    // Write data belongs to the data phase
    if (data_valid && data_item.write)
      ahb_hwdata = data_item.wdata;
    else
      ahb_hwdata = $urandom;

    if (ahb_armed) begin
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp is not OKAY");
      if (in_reset) begin
        if (data_valid && ready)
          fail("AHB transfer completed while the AHB registers are in reset");
        if (data_valid) begin
          held_cycles++;
          data_held = 1'b1;
        end
        if (!data_valid && (!ready || ahb_hrdata != 32'd0))
          fail($sformatf("idle AHB bus in reset shows hreadyout %b hrdata %08h", ready, ahb_hrdata));
      end else if (!ready) begin
        fail("AHB wait state outside reset");
      end
      if (!(data_valid && !data_item.write) && ahb_hrdata != 32'd0)
        fail($sformatf("ahb_hrdata is %08h outside the data phase of a read", ahb_hrdata));
      if (data_valid && ready) begin
        if (data_held && !data_item.write && data_item.addr[11:2] >= 10'd1 && data_item.addr[11:2] <= 10'd4 &&
            ahb_hrdata != 32'd0)
          fail($sformatf("read of %03h held through the hclk reset returned %08h, not the reset value 0",
                         data_item.addr, ahb_hrdata));
        ahb_complete(data_item, ahb_hrdata);
        data_valid = 1'b0;
        data_held = 1'b0;
      end
    end

    // Registers return to their reset values at the end of the first reset cycle
    if (j == hclk_fall + 2) begin
      control_model = CONTROL_RESET;
      control_settled_time = 1.0e12;
    end

    // Present the next address phase, or hold the one not yet taken
    if (bus_consumed) begin
      if (ahb_armed && ahb_queue.size() != 0 && ahb_queue[0].not_before <= j) begin
        bus_item = ahb_queue.pop_front();
      end else begin
        bus_item = '{default: '0};
        bus_item.id = -1;
        bus_item.addr = 12'($urandom);
        bus_item.write = 1'($urandom);
      end
      bus_consumed = 1'b0;
    end
    ahb_hsel = bus_item.sel;
    ahb_htrans = bus_item.trans;
    ahb_hwrite = bus_item.write;
    ahb_haddr = bus_item.addr;
    ahb_hsize = bus_item.size;
    if (ready || !ahb_armed) begin
      if (ahb_armed && bus_item.sel && bus_item.trans[1]) begin
        data_item = bus_item;
        data_valid = 1'b1;
      end
      bus_consumed = 1'b1;
    end

    if (j == hclk_fall) begin
      hrst_n = 1'b0;
      model.make_clears_lossy(hcycle_time(hclk_fall) + 1.5 * HCLK_PERIOD - model.clear_end(0.0));
    end
    if (j == hclk_rise)
      hrst_n = 1'b1;
  endfunction

  initial begin
    hcycle = 0;
    forever begin
      @(negedge hclk);
      hcycle = hcycle + 1;
      ahb_cycle_work();
      ->hcycle_done;
    end
  end

  // Background reads of the counter registers
  initial begin
    int register_index;
    register_index = 0;
    forever begin
      repeat (6) @(hcycle_done);
      if (ahb_poll_enable && ahb_armed && ahb_queue.size() == 0) begin
        void'(ahb_post(1'b0, 12'(4 + 4 * register_index), 32'd0));
        register_index = (register_index + 1) % 4;
      end
    end
  end

  // Workload: whole lines, released as soon as the status words show them full

  bit       workload_on;
  bit       workload_generate;
  int       workload_percent_32;
  int       workload_cap;
  int       workload_in_flight[2];
  bit       workload_owned[128];
  bit       workload_full_seen[128];
  longint   workload_reuse_after[128];
  bit [6:0] workload_ready_slot[2][$];
  int       workload_next_port;
  int       workload_next_channel;
  int       workload_lines;
  int       workload_releases;
  int       workload_channel_limit;

  function automatic void workload_core_reset();
    for (int s = 0; s < 128; s++) begin
      workload_owned[s] = 1'b0;
      workload_full_seen[s] = 1'b0;
      workload_reuse_after[s] = 0;
    end
    workload_ready_slot[0].delete();
    workload_ready_slot[1].delete();
    workload_in_flight[0] = 0;
    workload_in_flight[1] = 0;
  endfunction

  function automatic int pending_beats();
    int total;
    total = 0;
    for (int n = 0; n < 4; n++)
      total += port_pending[n].size();
    return total;
  endfunction

  function automatic bit workload_allocate(int p, longint k);
    int start;
    start = $urandom_range(63);
    for (int i = 0; i < 64; i++) begin
      bit [6:0] slot;
      slot = {6'((start + i) % 64), 1'(p)};
      if (!workload_owned[slot] && k >= workload_reuse_after[slot] && slot_state(slot) == SLOT_FREE) begin
        bit [2:0] version;
        version = slot_version(slot);
        for (int sector = 0; sector < 2; sector++) begin
          if ($urandom_range(99) < workload_percent_32) begin
            send(make_beat(workload_next_port, slot, version, 1'(sector), 3'd0, 32'hffff_ffff), k);
            workload_next_port = (workload_next_port + 1) % 4;
          end else begin
            send(make_beat(workload_next_port, slot, version, 1'(sector), 3'd0, 32'h0000_ffff), k);
            workload_next_port = (workload_next_port + 1) % 4;
            send(make_beat(workload_next_port, slot, version, 1'(sector), 3'd4, 32'h0000_ffff), k);
            workload_next_port = (workload_next_port + 1) % 4;
          end
        end
        workload_owned[slot] = 1'b1;
        workload_full_seen[slot] = 1'b0;
        workload_in_flight[p]++;
        workload_lines++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void workload_cycle(longint k);
    int p;
    if (!workload_on || !armed)
      return;

    // Note the lines that the status words show full
    for (int c = 0; c < 2; c++) begin
      bit [6:0] slot;
      slot = seen_status[c].slot;
      if (seen_status[c].valid && seen_status[c].sector_full == 2'b11 && workload_owned[slot] &&
          !workload_full_seen[slot]) begin
        workload_full_seen[slot] = 1'b1;
        workload_ready_slot[c].push_back(slot);
      end
    end

    // Release one line per channel every four cycles, channels alternating
    p = (k % 4 == 0) ? 0 : ((k % 4 == 2) ? 1 : -1);
    if (p >= 0 && workload_ready_slot[p].size() != 0 && !release_plan.exists(k)) begin
      bit [6:0] slot;
      slot = workload_ready_slot[p].pop_front();
      release_at(k, slot, slot_version(slot));
      workload_owned[slot] = 1'b0;
      workload_reuse_after[slot] = k + 8;
      workload_in_flight[p]--;
      workload_releases++;
    end

    // Keep the clients supplied with lines on both channels
    if (!workload_generate)
      return;
    for (int tries = 0; tries < 4 && pending_beats() < 8; tries++) begin
      int channel;
      channel = (workload_channel_limit >= 0) ? workload_channel_limit : workload_next_channel;
      workload_next_channel = 1 - workload_next_channel;
      if (workload_in_flight[channel] >= workload_cap)
        continue;
      void'(workload_allocate(channel, k));
    end
  endfunction

  task automatic workload_drain();
    longint start;
    workload_generate = 1'b0;
    start = cycle;
    while ((workload_in_flight[0] + workload_in_flight[1] != 0 || !core_idle()) && cycle - start < 6000)
      @(cycle_done);
    if (workload_in_flight[0] + workload_in_flight[1] != 0)
      fail($sformatf("workload lines never became full: %0d left", workload_in_flight[0] + workload_in_flight[1]));
    wait_quiet();
  endtask

  // Random traffic with a scheduler that fills partial sectors and releases full lines

  bit          random_on;
  bit          random_generate;
  bit          random_release_pause;
  int          random_lines;
  int          random_beat_percent;
  int          random_fill_percent;
  int          random_release_percent;
  int          random_illegal_percent;
  wdb_status_t random_known[128];
  longint      random_last_release[2];
  longint      random_fill_after[128];

  function automatic void random_core_reset();
    for (int s = 0; s < 128; s++) begin
      random_known[s] = '{default: '0};
      random_fill_after[s] = 0;
    end
  endfunction

  function automatic bit [6:0] random_slot();
    return {6'($urandom_range(random_lines - 1)), 1'($urandom)};
  endfunction

  function automatic wdb_op_t random_beat(int port);
    bit [6:0]  slot;
    bit [2:0]  version;
    bit [2:0]  offset;
    bit [31:0] limit;
    bit [31:0] strb;
    int        choice;
    slot = random_slot();
    version = slot_version(slot);
    choice = $urandom_range(99);
    if (choice >= 70 && choice < 80)
      version = version - 3'd1;
    else if (choice >= 80 && choice < 88)
      version = version + 3'd1;
    else if (choice >= 88)
      version = 3'($urandom);
    offset = 3'($urandom);
    limit = (offset == 3'd0) ? 32'hffff_ffff : ((32'd1 << (32 - 4 * int'(offset))) - 32'd1);
    choice = $urandom_range(99);
    if (choice < 4) begin
      strb = (offset == 3'd0 || $urandom_range(1) == 0) ? 32'd0 : ($urandom | ~limit);
    end else if (choice < 64) begin
      int words;
      words = $urandom_range(8 - int'(offset), 1);
      strb = (words == 8) ? 32'hffff_ffff : ((32'd1 << (4 * words)) - 32'd1);
    end else begin
      strb = $urandom & limit;
      if (strb == 32'd0)
        strb = 32'd1;
    end
    return make_beat(port, slot, version, 1'($urandom), offset, strb);
  endfunction

  function automatic void random_cycle(longint k);
    if (!random_on || !armed)
      return;

    // Learn the slot states from the status words
    for (int c = 0; c < 2; c++)
      if (seen_status[c].valid)
        random_known[seen_status[c].slot] = seen_status[c];

    // Release a slot shown full, at most one every four cycles per channel
    if (!random_release_pause && !release_plan.exists(k) && $urandom_range(99) < random_release_percent) begin
      int start;
      start = $urandom_range(127);
      for (int i = 0; i < 128; i++) begin
        bit [6:0] slot;
        slot = 7'((start + i) % 128);
        if (random_known[slot].valid && random_known[slot].sector_full == 2'b11 &&
            k - random_last_release[slot[0]] >= 4) begin
          release_at(k, slot, random_known[slot].version);
          random_known[slot].valid = 1'b0;
          random_last_release[slot[0]] = k;
          break;
        end
      end
    end
    if (!random_release_pause && !release_plan.exists(k) && $urandom_range(999) < 10 * random_illegal_percent) begin
      bit [6:0] slot;
      slot = random_slot();
      if (k - random_last_release[slot[0]] >= 4) begin
        release_at(k, slot, 3'($urandom));
        random_last_release[slot[0]] = k;
      end
    end

    if (!random_generate)
      return;

    // Complete partial sectors through the fill port
    if (port_pending[4].size() < 2 && $urandom_range(99) < random_fill_percent) begin
      int start;
      start = $urandom_range(127);
      for (int i = 0; i < 128; i++) begin
        bit [6:0] slot;
        slot = 7'((start + i) % 128);
        if (random_known[slot].valid && random_known[slot].sector_full != 2'b11 && k >= random_fill_after[slot]) begin
          bit sector;
          sector = (random_known[slot].sector_full[0] == 1'b0 && random_known[slot].sector_valid[0]) ? 1'b0 :
                   ((random_known[slot].sector_full[1] == 1'b0 && random_known[slot].sector_valid[1]) ? 1'b1 :
                    (random_known[slot].sector_valid[0] ? 1'b1 : 1'b0));
          send(make_fill(slot, random_known[slot].version, sector), k);
          random_fill_after[slot] = k + 12;
          break;
        end
      end
    end
    if (port_pending[4].size() < 2 && $urandom_range(99) < 3)
      send(make_fill(random_slot(), 3'($urandom), 1'($urandom)), k);

    // Offer client beats
    for (int n = 0; n < 4; n++)
      if (port_pending[n].size() < 2 && $urandom_range(99) < random_beat_percent)
        send(random_beat(n), k);
  endfunction

  task automatic random_phase(int cycles);
    random_on = 1'b1;
    random_generate = 1'b1;
    wait_cycles(cycles);
    random_generate = 1'b0;
    random_on = 1'b0;
    wait_quiet();
    check_counters_settled();
  endtask

  // Read every counter once the snapshot can only hold the final values, so each read is exact
  task automatic check_counters_settled();
    bit [31:0] data;
    bit        polling;
    polling = ahb_poll_enable;
    ahb_poll_enable = 1'b0;
    wait_hcycle(hcycle + 2 * SNAPSHOT_BOUND_HCLK);
    ahb_read(ADDR_OCCUPANCY, data);
    ahb_read(ADDR_STALE_COUNT, data);
    ahb_read(ADDR_ERROR_COUNT, data);
    ahb_read(ADDR_ERROR_CAUSE, data);
    ahb_poll_enable = polling;
  endtask

  // Directed helpers

  // Open a free slot and fill both sectors with one 32-byte beat each
  task automatic make_full_line(bit [6:0] slot, int port = 0);
    bit [2:0] version;
    version = slot_version(slot);
    if (slot_state(slot) != SLOT_FREE)
      fail($sformatf("directed case needs slot %0d free", slot));
    send(make_beat(port, slot, version, 1'b0, 3'd0, 32'hffff_ffff), cycle + 1);
    send(make_beat(port, slot, version, 1'b1, 3'd0, 32'hffff_ffff), cycle + 1);
    wait_quiet();
    if (model.full[slot[0]][slot[6:1]] != 2'b11)
      fail($sformatf("slot %0d not full after two whole sectors", slot));
  endtask

  // Complement the bytes that the model holds for a sector now
  function automatic bit [255:0] contrary_bytes(bit [6:0] slot, bit sector);
    return ~model.line_data[slot[0]][slot[6:1]][256 * int'(sector) +: 256];
  endfunction

  // Send a beat in a cycle that puts its W stage in cycle w. With contrary set, every byte differs from the byte
  // the line holds when the beat is made, so a byte written or kept wrongly always shows on the lanes.
  function automatic int beat_in_w(int port, bit [6:0] slot, bit [2:0] version, bit sector, bit [2:0] offset,
                                   bit [31:0] strb, longint w, int expected, bit contrary = 1'b0);
    wdb_op_t op;
    op = make_beat(port, slot, version, sector, offset, strb);
    if (contrary)
      op.data = contrary_bytes(slot, sector) >> (32 * int'(offset));
    send(op, w - (RESPONSE_MIN - 1));
    expect_response_cycle[op.id] = w + 1;
    if (expected >= 0)
      expect_commit[op.id] = 1'(expected);
    return op.id;
  endfunction

  int fill_latency;

  function automatic int fill_in_w(bit [6:0] slot, bit [2:0] version, bit sector, longint w, int expected,
                                   bit contrary = 1'b0);
    wdb_op_t op;
    op = make_fill(slot, version, sector);
    if (contrary)
      op.data = contrary_bytes(slot, sector);
    send(op, w - (fill_latency - 1));
    expect_response_cycle[op.id] = w + 1;
    if (expected >= 0)
      expect_commit[op.id] = 1'(expected);
    return op.id;
  endfunction

  function automatic void release_expect(longint request_cycle, bit [6:0] slot, bit [2:0] version,
                                         release_result_e expected);
    release_at(request_cycle, slot, version);
    expect_release[request_cycle] = expected;
  endfunction

  // Release a full slot legally and wait for its stream
  task automatic release_now(bit [6:0] slot);
    longint n;
    n = cycle + 2;
    release_expect(n, slot, slot_version(slot), RELEASE_LEGAL);
    wait_quiet();
  endtask

  // Reset cases

  // Core reset with every port presenting across the assertion, and a release in the first cycle after it
  task automatic core_reset_case(int length, bit [6:0] fresh_base);
    longint fall;
    longint rise;
    fall = cycle + 8;
    rise = fall + length;
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 12; i++)
        send(make_beat(n, {6'(fresh_base + 2 * n + i / 6), 1'(i % 2)}, 3'd0, 1'(i % 2), 3'd0, 32'h00ff_ffff), fall - 4);
    for (int i = 0; i < 10; i++)
      send(make_fill({6'(fresh_base + 10), 1'(i % 2)}, 3'd0, 1'(i % 2)), fall - 4);
    for (int n = 0; n < 5; n++)
      first_accept_after[n] = -1;
    core_fall = fall;
    core_rise = rise;
    core_reset_assert_time = $realtime + 8.0 * core_period;
    core_reset_end_time = 1.0e12;
    release_at(rise + 1, {6'(fresh_base + 20), 1'b0}, 3'd0);
    release_expect(rise + 2, {6'(fresh_base + 21), 1'b1}, 3'd0, RELEASE_NOT_OPEN);
    wait_cycle(rise + 30);
    for (int n = 0; n < 5; n++) begin
      if (first_accept_after[n] < 0)
        fail($sformatf("port %0d accepted nothing after the core reset", n));
      else if (control_model[n] && first_accept_after[n] != rise + 2)
        fail($sformatf("port %0d first accepted in cycle %0d, not in cycle %0d, the first after the internal reset", n,
                       first_accept_after[n], rise + 2));
    end
    $display("progress: core reset in cycles %0d..%0d; first transfers after it in cycles %0d %0d %0d %0d (fill %0d)",
             fall, rise, first_accept_after[0], first_accept_after[1], first_accept_after[2], first_accept_after[3],
             first_accept_after[4]);
    if (!random_generate)
      wait_quiet();
  endtask

  // AHB reset with reads back to back up to it; with straddle set, the last one is held across the
  // assertion and the write is taken in the first cycle after the reset, else the write is taken in reset
  task automatic hclk_reset_case(int length, bit straddle, bit [4:0] value_before, bit [4:0] value_in_reset,
                                 bit [11:0] straddle_address = ADDR_CONTROL);
    longint fall;
    int     held_read;
    int     next_read;
    int     last_read;
    bit [31:0] data;
    bit        polling;
    polling = ahb_poll_enable;
    ahb_poll_enable = 1'b0;
    while (ahb_queue.size() != 0 || data_valid)
      @(hcycle_done);
    ahb_write(ADDR_CONTROL, {27'd0, value_before});
    fall = hcycle + 8;
    hclk_fall = fall;
    hclk_rise = fall + length;
    for (int i = 0; i < 3; i++)
      void'(ahb_post(1'b0, (i % 2 == 1) ? ADDR_CONTROL : ADDR_STALE_COUNT, 32'd0, 3'd2, 1'b1, 2'b10, fall - 2));
    if (straddle)
      void'(ahb_post(1'b0, straddle_address, 32'd0, 3'd2, 1'b1, 2'b10, fall - 2));
    void'(ahb_post(1'b1, ADDR_CONTROL, {27'd0, value_in_reset}, 3'd2, 1'b1, 2'b10, fall + 5));
    held_read = ahb_post(1'b0, ADDR_CONTROL, 32'd0, 3'd2, 1'b1, 2'b10, fall + 5);
    next_read = ahb_post(1'b0, ADDR_ERROR_COUNT, 32'd0, 3'd0, 1'b1, 2'b11, fall + 5);

    // Read the counters back to back while the first refresh after the reset is under way
    for (int i = 0; i < 8; i++)
      last_read = ahb_post(1'b0, 12'(4 + 4 * (i % 4)), 32'd0, 3'd2, 1'b1, 2'b10, fall + 5);

    // Count an illegal release on each channel while the AHB side is in reset
    wait_hcycle(fall + 3);
    for (int p = 0; p < 2; p++) begin
      longint   request_cycle;
      bit [6:0] slot;
      request_cycle = cycle + 2 + p;
      while (release_plan.exists(request_cycle))
        request_cycle++;
      slot = {6'($urandom_range(63)), 1'(p)};
      release_at(request_cycle, slot, slot_version(slot) + 3'd4);
    end
    ahb_wait(next_read);
    if (ahb_result[held_read] != {27'd0, value_in_reset})
      fail($sformatf("CONTROL written in hclk reset reads %08h", ahb_result[held_read]));
    ahb_wait(last_read);
    ahb_read(ADDR_CONTROL, data);
    ahb_write(ADDR_CONTROL, {27'd0, CONTROL_RESET});
    $display("progress: hclk reset in hclk cycles %0d..%0d, %0d held data-phase cycles so far", fall, fall + length,
             held_cycles);
    if (held_cycles == 0)
      fail("no AHB transfer was held through the hclk reset");
    ahb_poll_enable = polling;
  endtask

  // Client beats wait at their FIFO heads while fills stream to their channel
  task automatic fill_burst_case(bit [6:0] base_slot);
    longint   n;
    bit [2:0] version;
    wdb_op_t  waiting;

    // Open the waiting slot and three others of the same channel
    for (int i = 0; i < 4; i++) begin
      bit [6:0] slot;
      slot = 7'(base_slot + 2 * i);
      send(make_beat(0, slot, slot_version(slot), 1'b0, 3'd0, 32'h0000_000f), cycle + 1);
    end
    wait_quiet();
    version = slot_version(base_slot);

    // Stream sixteen fills and put two client beats behind them
    n = cycle + 4;
    for (int i = 0; i < 16; i++) begin
      bit [6:0] slot;
      slot = 7'(base_slot + 2 * (i % 4));
      send(make_fill(slot, slot_version(slot), 1'(i % 2)), n);
    end
    waiting = make_beat(1, base_slot, version, 1'b1, 3'd0, 32'hffff_ffff);
    expect_commit[waiting.id] = 1'b1;
    expect_max_latency[waiting.id] = HEAD_RESPONSE_MAX;
    send(waiting, n + 4);
    waiting = make_beat(2, base_slot, version, 1'b0, 3'd2, 32'h0000_00ff);
    expect_commit[waiting.id] = 1'b1;
    expect_max_latency[waiting.id] = HEAD_RESPONSE_MAX;
    send(waiting, n + 6);
    wait_quiet();
    release_now(base_slot);
    $display("progress: client beats waiting behind a fill burst committed within %0d cycles", HEAD_RESPONSE_MAX);
  endtask

  // Draw a well-formed strobe that stays inside the sector
  function automatic bit [31:0] sector_strobe(bit [2:0] offset);
    bit [31:0] strb;
    strb = $urandom & ((offset == 3'd0) ? 32'hffff_ffff : ((32'd1 << (32 - 4 * int'(offset))) - 32'd1));
    if (strb == 32'd0)
      strb = 32'd1;
    return strb;
  endfunction

  // Release every line of both channels against a merge in each write stage from n+1 to n+7.
  // Sector 1 commits three cycles after sector 0, past forwarding, so its flags come from the slot table. Each
  // line is reopened at n+7, so the releases after it meet open lines of their channel.
  task automatic release_sweep_case();
    longint start;
    start = cycle + 10;
    for (int line = 0; line < 64; line++) begin
      for (int p = 0; p < 2; p++) begin
        bit [6:0] slot;
        bit [2:0] version;
        longint   w;
        longint   n;
        slot = {6'(line), 1'(p)};
        version = slot_version(slot);
        w = start + 13 * line + 6 * p;
        n = w + 5;

        // Open the line and fill both sectors
        void'(beat_in_w(2 * p, slot, version, 1'b0, 3'd0, 32'hffff_ffff, w, 1));
        void'(beat_in_w(2 * p + 1, slot, version, 1'b1, 3'd0, 32'hffff_ffff, w + 3, 1));
        release_expect(n, slot, version, RELEASE_LEGAL);

        // Merge in every write stage of the release, then reopen at the next version
        for (int d = 1; d <= 7; d++) begin
          bit [2:0] offset;
          offset = 3'($urandom);
          void'(beat_in_w(2 * p + d % 2, slot, (d == 7) ? version + 3'd1 : version, 1'($urandom), offset,
                          sector_strobe(offset), n + d, (d == 1 || d == 7) ? 1 : 0));
        end
      end
    end
    wait_quiet();
    $display("progress: released all 128 lines against merges in cycles n+1..n+7, each reopened at the next version");
  endtask

  // ERROR_CAUSE clear cases

  // Slots that only these cases use: 124 is kept open with a partial sector, 125 and 127 stay free, 126 takes the
  // malformed beats and 123 the stale ones
  localparam bit [6:0] SLOT_STALE = 7'd123;
  localparam bit [6:0] SLOT_NOT_FULL = 7'd124;
  localparam bit [6:0] SLOT_BUSY = 7'd125;
  localparam bit [6:0] SLOT_MALFORMED = 7'd126;
  localparam bit [6:0] SLOT_NOT_OPEN = 7'd127;

  task automatic cause_slots_ready();
    if (slot_state(SLOT_NOT_FULL) != SLOT_OPEN) begin
      send(make_beat(1, SLOT_NOT_FULL, slot_version(SLOT_NOT_FULL), 1'b0, 3'd0, 32'h0000_00ff), cycle + 1);
      wait_quiet();
    end
  endtask

  // Make one event of cause bit b whose cycle, as the snapshot bounds define it, is cycle k
  function automatic void cause_event(int b, longint k);
    wdb_op_t op;
    case (b)
      0: begin
        op = make_beat(0, SLOT_MALFORMED, slot_version(SLOT_MALFORMED), 1'b0, 3'd7, 32'h0000_0010);
        expect_commit[op.id] = 1'b0;
        expect_response_cycle[op.id] = k;
        send(op, k - RESPONSE_MIN);
      end
      1: release_expect(k - 2, SLOT_NOT_OPEN, slot_version(SLOT_NOT_OPEN) + 3'd4, RELEASE_NOT_OPEN);
      2: release_expect(k - 2, SLOT_NOT_FULL, slot_version(SLOT_NOT_FULL), RELEASE_NOT_FULL);
      default: begin
        release_expect(k - 3, SLOT_NOT_OPEN, slot_version(SLOT_NOT_OPEN) + 3'd4, RELEASE_NOT_OPEN);
        release_expect(k - 2, SLOT_BUSY, slot_version(SLOT_BUSY), RELEASE_BUSY);
      end
    endcase
  endfunction

  task automatic set_causes(bit [3:0] bits);
    cause_slots_ready();
    for (int b = 0; b < 4; b++)
      if (bits[b])
        cause_event(b, cycle + 12 + 8 * b);
    wait_quiet();
  endtask

  // Read ERROR_CAUSE once the snapshot can hold only values from after the last event
  task automatic read_cause_settled(output bit [31:0] data);
    wait_hcycle(hcycle + 2 * SNAPSHOT_BOUND_HCLK);
    ahb_read(ADDR_ERROR_CAUSE, data);
  endtask

  function automatic void check_write_edge(int id, real written);
    real taken;
    taken = ahb_time[id] + HCLK_PERIOD / 2.0;
    if (taken < written - 0.01 || taken > written + 0.01)
      fail($sformatf("ERROR_CAUSE write completed at %0.3f ns, the case planned %0.3f ns", taken, written));
  endfunction

  // Raise STALE_COUNT in every core cycle for about 60 ns, on the other channel from the malformed beats
  task automatic start_stale_beats();
    for (int n = 0; n < 70; n++) begin
      wdb_op_t op;
      op = make_beat(3, SLOT_STALE, slot_version(SLOT_STALE) + 3'd1, 1'b0, 3'd0, 32'h0000_000f);
      expect_commit[op.id] = 1'b0;
      send(op, cycle + 2);
    end
  endtask

  // Post a clear for hclk cycle j0 between reads of STALE_COUNT in every cycle around it. While stale beats run,
  // the reads show the edges that reloaded the copy, which are the edges on which the snapshot request toggles.
  function automatic int post_clear_between_reads(bit [3:0] bits, longint j0, ref int stale_ids[9]);
    int write_id;
    for (int n = 0; n < 3; n++)
      stale_ids[n] = ahb_post(1'b0, ADDR_STALE_COUNT, 32'd0, 3'd2, 1'b1, 2'b10, j0 - 3);
    write_id = ahb_post(1'b1, ADDR_ERROR_CAUSE, {28'd0, bits}, 3'd2, 1'b1, 2'b10, j0 - 3);
    for (int n = 3; n < 9; n++)
      stale_ids[n] = ahb_post(1'b0, ADDR_STALE_COUNT, 32'd0, 3'd2, 1'b1, 2'b10, j0 - 3);
    return write_id;
  endfunction

  // Count the cycles from the clear's edge to the next reload edge, 0 when the clear lands on one. Read n of
  // STALE_COUNT ends n-3 cycles after the clear's edge.
  function automatic int reload_position(int stale_ids[9]);
    for (int m = 0; m < 5; m++)
      if (ahb_result[stale_ids[m + 4]] != ahb_result[stale_ids[m + 3]])
        return m;
    fail("no reload of STALE_COUNT seen in the five hclk cycles after a clear");
    return -1;
  endfunction

  // Writes of zeros, of bits 31:4 only, to other addresses, and cycles that are no transfer clear nothing
  task automatic clear_nothing_case();
    bit [31:0] data;
    int        last;
    set_causes(4'hf);
    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0000));
    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'hffff_fff0));
    void'(ahb_post(1'b1, 12'h014, 32'h0000_000f));
    void'(ahb_post(1'b1, ADDR_CONTROL, 32'h0000_001f));
    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_000f, 3'd2, 1'b0, 2'b10));
    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_000f, 3'd2, 1'b1, 2'b00));
    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_000f, 3'd2, 1'b1, 2'b01));
    for (int i = 0; i < 4; i++)
      last = ahb_post(1'b0, ADDR_ERROR_CAUSE, 32'd0);
    ahb_wait(last);
    read_cause_settled(data);
    if (data != 32'hf)
      fail($sformatf("ERROR_CAUSE %08h after writes that clear nothing, expected 0000000f", data));
    $display("progress: writes of zero, of bits 31:4, to other addresses and idle cycles left ERROR_CAUSE at %08h",
             data);
  endtask

  // Clear all four causes with one write whose edge moves through the reload interval. The sweep goes on until a
  // write has landed on a reload edge and at least three places in the interval have been seen.
  task automatic clear_sweep_case();
    int  positions[5];
    int  places;
    real slowest;
    slowest = 0.0;
    places = 0;
    foreach (positions[m])
      positions[m] = 0;
    for (int i = 0; i < 16 && !(i >= 6 && positions[0] > 0 && places >= 3); i++) begin
      longint    j0;
      real       written;
      int        write_id;
      int        stale_ids[9];
      int        cause_ids[12];
      int        position;
      real       clear_read;
      bit [31:0] data;

      // Set every cause and start the stale beats
      set_causes(4'hf);
      read_cause_settled(data);
      if (data != 32'hf)
        fail($sformatf("ERROR_CAUSE %08h before the clear, expected 0000000f", data));
      start_stale_beats();

      // Read STALE_COUNT in every cycle around the write, then ERROR_CAUSE until past the bound
      j0 = hcycle + 20 + (3 * i) % 5;
      written = hcycle_time(j0) + 1.5 * HCLK_PERIOD;
      write_id = post_clear_between_reads(4'hf, j0, stale_ids);
      foreach (cause_ids[n])
        cause_ids[n] = ahb_post(1'b0, ADDR_ERROR_CAUSE, 32'd0, 3'd2, 1'b1, 2'b10, j0 - 3);
      ahb_wait(cause_ids[11]);
      check_write_edge(write_id, written);
      wait_quiet();
      position = reload_position(stale_ids);
      if (position >= 0) begin
        if (positions[position] == 0)
          places++;
        positions[position]++;
      end

      // Reads ending 15 hclk cycles or more after the write must show every cause clear
      clear_read = -1.0;
      foreach (cause_ids[n]) begin
        if (ahb_result[cause_ids[n]] != 32'd0)
          clear_read = -1.0;
        else if (clear_read < 0.0)
          clear_read = real'(n + 6) * HCLK_PERIOD;
        if (n + 6 >= 15 && ahb_result[cause_ids[n]] != 32'd0)
          fail($sformatf("ERROR_CAUSE %08h in a read ending %0d hclk cycles after a clear %0d cycles before a reload",
                         ahb_result[cause_ids[n]], n + 6, position));
      end
      if (clear_read > slowest)
        slowest = clear_read;
      if (position == 0)
        $display("progress: clear on a reload edge: causes read clear %0.0f ns after the write", clear_read);
      else
        $display("progress: clear during a round, %0d hclk cycles before a reload: causes read clear %0.0f ns later",
                 position, clear_read);
    end
    if (positions[0] == 0)
      fail("no clear of the sweep completed on a reload edge");
    $display("progress: clear sweep: %0d writes on a reload edge, %0d %0d %0d %0d at 1 to 4 cycles before one",
             positions[0], positions[1], positions[2], positions[3], positions[4]);
    $display("progress: clear sweep: causes read clear at most %0.0f ns after the write (bound 30 ns)", slowest);
  endtask

  // Clear the four causes with one bit each in consecutive data phases, one of them by byte address and size
  task automatic clear_back_to_back_case();
    int        ids[4];
    int        reads[18];
    real       cleared[4];
    bit [31:0] data;
    set_causes(4'hf);
    read_cause_settled(data);
    if (data != 32'hf)
      fail($sformatf("ERROR_CAUSE %08h before the back-to-back clears, expected 0000000f", data));
    @(hcycle_done);
    for (int b = 0; b < 4; b++)
      ids[b] = ahb_post(1'b1, (b == 2) ? 12'h013 : ADDR_ERROR_CAUSE, 32'(1 << b), (b == 2) ? 3'd0 : 3'd2, 1'b1,
                        (b == 0) ? 2'b10 : 2'b11, hcycle + 2);
    foreach (reads[n])
      reads[n] = ahb_post(1'b0, ADDR_ERROR_CAUSE, 32'd0, 3'd2, 1'b1, 2'b10, hcycle + 2);
    ahb_wait(reads[17]);
    for (int b = 1; b < 4; b++)
      if (ahb_time[ids[b]] != ahb_time[ids[b - 1]] + HCLK_PERIOD)
        fail($sformatf("back-to-back clear of cause %0d did not follow the one before it", b));

    // Note when each bit reads clear for good
    for (int b = 0; b < 4; b++) begin
      cleared[b] = -1.0;
      foreach (reads[n])
        if (ahb_result[reads[n]][b])
          cleared[b] = -1.0;
        else if (cleared[b] < 0.0)
          cleared[b] = ahb_time[reads[n]] - ahb_time[ids[b]] - HCLK_PERIOD;
    end
    if (ahb_result[reads[17]] != 32'd0)
      fail($sformatf("ERROR_CAUSE %08h after four back-to-back clears, expected 00000000", ahb_result[reads[17]]));
    $display("progress: back-to-back clears: causes 0 to 3 read clear %0.0f %0.0f %0.0f %0.0f ns after their writes",
             cleared[0], cleared[1], cleared[2], cleared[3]);
  endtask

  // Put a cause event before, inside and after the window around a clear of its bit, and check the final read.
  // The event just after the window is repeated until its clear has waited two or more cycles for its round,
  // because that clear is applied latest.
  task automatic cause_window_case();
    int outcomes[3][2];
    foreach (outcomes[side, value])
      outcomes[side][value] = 0;
    for (int b = 0; b < 4; b++) begin
      int tries;
      bit waited;
      tries = 0;
      waited = 1'b0;
      for (int position = 0; position < 7; position++) begin
        longint    j0;
        longint    k;
        real       written;
        real       offset;
        int        id;
        int        stale_ids[9];
        int        round_wait;
        int        side;
        bit [31:0] data;
        cause_slots_ready();
        start_stale_beats();
        @(hcycle_done);
        j0 = hcycle + 16;
        written = hcycle_time(j0) + 1.5 * HCLK_PERIOD;

        // Pick the event's cycle: before, at both edges of the window and inside it, then after it
        case (position)
          0: k = first_cycle_from(written - 4.0);
          1: k = last_cycle_to(model.event_cleared_until(written));
          2: k = last_cycle_to(model.event_cleared_until(written)) + 1;
          3: k = first_cycle_from(written + 6.0);
          4: k = first_cycle_from(model.event_kept_from(written)) - 1;
          5: k = first_cycle_from(model.event_kept_from(written));
          default: k = first_cycle_from(written + 16.0);
        endcase
        cause_event(b, k);
        id = post_clear_between_reads(4'(1 << b), j0, stale_ids);
        ahb_wait(stale_ids[8]);
        check_write_edge(id, written);
        wait_quiet();
        read_cause_settled(data);
        round_wait = reload_position(stale_ids);

        // Judge the final read by the event's place against the window
        offset = model.cause_event_start[b] - written;
        side = (offset <= core_period) ? 0 : ((offset >= model.event_kept_from(0.0)) ? 2 : 1);
        if (side == 0 && data[b])
          fail($sformatf("cause %0d event %0.2f ns after its clear, before the window, reads set; it must read clear",
                         b, offset));
        if (side == 2 && !data[b])
          fail($sformatf("cause %0d event %0.2f ns after a clear that waited %0d cycles, after the window, %s",
                         b, offset, round_wait, "reads clear; it must read set"));
        outcomes[side][data[b]]++;

        // Repeat the event just after the window until its clear has waited long
        if (position == 5) begin
          tries++;
          if (round_wait >= 2)
            waited = 1'b1;
          else if (tries < 8)
            position--;
        end
      end
      if (!waited)
        fail($sformatf("no clear of cause %0d waited two cycles for its round before an event just after its window",
                       b));
      $display("progress: cause %0d events around its clear checked, %0d tries just after the window", b, tries);
    end
    $display("progress: cause events against a clear: %0d before the window read clear, %0d after it read set",
             outcomes[0][0], outcomes[2][1]);
    $display("progress: cause events inside the window: %0d read set, %0d read clear", outcomes[1][1],
             outcomes[1][0]);
  endtask

  // Random traffic with illegal releases and malformed beats while causes are cleared at random
  bit clear_writer_on;

  task automatic random_clears_phase(int cycles);
    int writes;
    writes = 0;
    clear_writer_on = 1'b1;
    fork
      while (clear_writer_on) begin
        wait_hcycle(hcycle + $urandom_range(30, 6));
        if (clear_writer_on) begin
          void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'($urandom_range(15, 1))));
          writes++;
        end
      end
    join_none
    random_on = 1'b1;
    random_generate = 1'b1;
    wait_cycles(cycles);
    clear_writer_on = 1'b0;
    random_generate = 1'b0;
    random_on = 1'b0;
    wait_quiet();
    check_counters_settled();
    $display("progress: %0d random clears during illegal traffic checked", writes);
  endtask

  // Core reset alone with a clear of cause 0 in flight and a malformed beat accepted in the first cycle after the
  // reset. The clear's edge is placed against the start of that cycle, where the internal reset has fallen.
  task automatic core_reset_clear_case(real offset, inout int read_clear);
    longint    fall;
    longint    rise;
    longint    j0;
    real       reset_end;
    real       written;
    int        id;
    bit [31:0] data;
    bit [31:0] count;
    wdb_op_t   op;
    set_causes(4'b0001);
    fall = cycle + 40;
    rise = fall + 9;
    reset_end = cycle_start(rise + 2);
    j0 = hcycle + 1;
    while (hcycle_time(j0) + 1.5 * HCLK_PERIOD < reset_end + offset)
      j0++;
    written = hcycle_time(j0) + 1.5 * HCLK_PERIOD;
    for (int n = 0; n < 5; n++)
      first_accept_after[n] = -1;
    core_fall = fall;
    core_rise = rise;
    core_reset_assert_time = real'(fall) * core_period;
    core_reset_end_time = 1.0e12;
    op = make_beat(1, SLOT_MALFORMED, 3'd0, 1'b1, 3'd6, 32'h0000_0f00);
    expect_commit[op.id] = 1'b0;
    expect_response_cycle[op.id] = rise + 2 + RESPONSE_MIN;
    send(op, rise - 2);
    id = ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0001, 3'd2, 1'b1, 2'b10, j0);
    wait_cycle(rise + 20);
    wait_quiet();
    ahb_wait(id);
    check_write_edge(id, written);
    if (first_accept_after[1] != rise + 2)
      fail($sformatf("malformed beat accepted in cycle %0d, not in cycle %0d, the first after the core reset",
                     first_accept_after[1], rise + 2));

    // Check the count, and the cause against the window
    read_cause_settled(data);
    ahb_read(ADDR_ERROR_COUNT, count);
    if (count != 32'd1)
      fail($sformatf("ERROR_COUNT %0d after the core reset, expected 1 for the beat accepted in its first cycle",
                     count));
    if (written <= reset_end - model.clear_end(0.0) && !data[0])
      fail($sformatf("cause 0 of a beat after the core reset reads clear, but its clear came %0.1f ns before %s",
                     reset_end - written, "the reset ended"));
    if (!data[0] && written < reset_end)
      read_clear++;
    $display("progress: clear %0.1f ns from the end of a core reset, malformed beat after it: cause 0 reads %0d",
             written - reset_end, data[0]);
  endtask

  // hclk reset alone: clears of causes 0 and 1 in flight across it, a clear of cause 2 held through it, a malformed
  // beat in the first core cycle after it, and cause 0 cleared again after that. Cause 1 may be cleared or left,
  // and cause 3, never written, stays set.
  task automatic hclk_reset_clear_case(int lead, inout int left);
    longint    fall;
    longint    k;
    int        in_flight;
    int        held;
    int        again;
    bit [31:0] data;
    wdb_op_t   op;
    set_causes(4'hf);
    read_cause_settled(data);
    if (data != 32'hf)
      fail($sformatf("ERROR_CAUSE %08h before the hclk reset, expected 0000000f", data));
    @(hcycle_done);
    fall = hcycle + 10;
    hclk_fall = fall;
    hclk_rise = fall + 9;
    in_flight = ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0003, 3'd2, 1'b1, 2'b10, fall - lead);
    held = ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0004, 3'd2, 1'b1, 2'b10, fall + 3);
    void'(ahb_post(1'b0, ADDR_ERROR_CAUSE, 32'd0, 3'd2, 1'b1, 2'b10, fall + 3));
    k = first_cycle_from(hcycle_time(hclk_rise) + 1.5 * HCLK_PERIOD);
    op = make_beat(2, SLOT_MALFORMED, 3'd0, 1'b0, 3'd5, 32'h0000_1000);
    expect_commit[op.id] = 1'b0;
    expect_response_cycle[op.id] = k + RESPONSE_MIN;
    send(op, k);
    ahb_wait(held);
    check_write_edge(held, hcycle_time(hclk_rise + 2) + HCLK_PERIOD / 2.0);
    again = ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0001, 3'd2, 1'b1, 2'b10, hclk_rise + 6);
    ahb_wait(again);
    read_cause_settled(data);
    if (data[0])
      fail("cause 0 still set after the hclk reset, though it was cleared again after it");
    if (data[2])
      fail("cause 2 still set after the hclk reset, though its clear was held through the reset");
    if (!data[3])
      fail("cause 3 reads clear after the hclk reset, though no write cleared it");
    if (data[1])
      left++;
    $display("progress: clear %0.0f ns before an hclk reset: cause 1 reads %0d after it",
             hcycle_time(fall) + 1.5 * HCLK_PERIOD - (ahb_time[in_flight] + HCLK_PERIOD / 2.0), data[1]);
  endtask

  // Tests

  task automatic test_workload();
    longint start;
    workload_on = 1'b1;
    workload_generate = 1'b1;
    workload_percent_32 = 50;
    workload_cap = 12;
    workload_channel_limit = -1;
    start = cycle;
    measure_start = start + 400;
    measure_end = start + 4400;
    $display("progress: workload starts in cycle %0d, measured over cycles %0d..%0d", start, measure_start, measure_end);
    $display("FIGURE workload_start_ns %0.1f", $realtime + 400.0 * core_period);
    wait_cycle(measure_end);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("progress: %0d lines written, %0d released", workload_lines, workload_releases);

    // Sixteen-byte beats only: four status words per line at the full release rate
    workload_percent_32 = 0;
    begin
      longint bytes_before;
      longint from;
      bytes_before = measured_lane_bytes;
      from = cycle;
      measure_start = from + 100;
      measure_end = from + 1100;
      wait_cycle(measure_end);
      $display("progress: 16-byte beats: %0.3f lane bytes per cycle", real'(measured_lane_bytes - bytes_before) / 1000.0);
      measured_lane_bytes = bytes_before;
    end
    measure_start = start + 400;
    measure_end = start + 4400;
    workload_drain();
    $display("FIGURE lane_bytes_per_cycle %0.3f", real'(measured_lane_bytes) / real'(measure_end - measure_start));
    if (real'(measured_lane_bytes) / real'(measure_end - measure_start) < 32.0)
      fail("sustained lane rate below 32 bytes per cycle");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_random();
    random_lines = (seed % 4 == 1) ? 4 : ((seed % 4 == 2) ? 8 : ((seed % 4 == 3) ? 2 : 32));
    random_beat_percent = 60;
    random_fill_percent = 40;
    random_release_percent = 50;
    random_illegal_percent = 1;
    port_gap_percent = 10;
    $display("progress: random traffic on %0d lines per channel", random_lines);
    random_phase(6000);
    port_gap_percent = 0;
    random_beat_percent = 100;
    random_fill_percent = 80;
    $display("progress: random traffic at full offered load");
    random_phase(3000);
  endtask

  task automatic test_collisions();
    int id;
    longint n;
    bit [6:0] slot;
    bit [2:0] version;

    // Calibrate the idle latencies
    begin
      wdb_op_t beat;
      wdb_op_t fill;
      beat = make_beat(0, 7'd2, 3'd0, 1'b0, 3'd0, 32'h0000_000f);
      beat.not_before = cycle + 1;
      send(beat, beat.not_before);
      wait_quiet();
      fill = make_fill(7'd2, 3'd0, 1'b1);
      fill.not_before = cycle + 1;
      send(fill, fill.not_before);
      wait_quiet();
      fill_latency = int'(response_cycle[fill.id] - fill.not_before);
      if (response_cycle[beat.id] - beat.not_before != RESPONSE_MIN)
        fail($sformatf("lone beat answered after %0d cycles, expected %0d", response_cycle[beat.id] - beat.not_before,
                       RESPONSE_MIN));
      $display("progress: idle latency %0d cycles for a beat, %0d for a fill", response_cycle[beat.id] - beat.not_before,
               fill_latency);
      if (fill_latency < RESPONSE_MIN)
        fill_latency = RESPONSE_MIN;
    end

    // Merge in each cycle from the lookup of its release to the cycle after the free
    for (int d = 1; d <= 8; d++) begin
      slot = {6'(10 + d), 1'b0};
      make_full_line(slot, 0);
      version = slot_version(slot);
      n = cycle + 10;
      release_expect(n, slot, version, RELEASE_LEGAL);
      id = beat_in_w(1, slot, version, 1'($urandom), 3'd2, 32'h0000_00ff, n + d, (d == 1) ? 1 : 0);
      wait_quiet();
      $display("progress: merge in cycle n+%0d of its release: %s", d, outcome_text(response_stale[id]));
    end

    // Merges with the new version in the free cycle, the cycle after and the one after that. The pass with d = 6
    // is the case of merges at n+6 and n+7 of a release, and the opening merge of the pass with d = 7 is the case
    // of the status word on opening.
    for (int d = 6; d <= 7; d++) begin
      slot = {6'(20 + d), 1'b1};
      make_full_line(slot, 2);
      version = slot_version(slot);
      n = cycle + 10;
      release_expect(n, slot, version, RELEASE_LEGAL);
      void'(beat_in_w(1, slot, version + 3'd1, 1'b0, 3'd1, 32'h0000_ffff, n + d, (d == 7) ? 1 : 0));
      void'(beat_in_w(2, slot, version + 3'd1, 1'b1, 3'd0, 32'h0000_00ff, n + d + 1, 1));
      void'(beat_in_w(3, slot, version + 3'd1, 1'b0, 3'd5, 32'h0000_00ff, n + d + 3, 1));
      wait_quiet();
      if (model.full[slot[0]][slot[6:1]] != 2'b00)
        fail($sformatf("slot %0d reopened with full flags %02b", slot, model.full[slot[0]][slot[6:1]]));
      id = fill_in_w(slot, version + 3'd1, 1'b0, cycle + 12, 1);
      wait_quiet();
      id = fill_in_w(slot, version + 3'd1, 1'b1, cycle + 12, 1);
      wait_quiet();
      release_now(slot);
      $display("progress: reopened slot %0d after a merge in cycle n+%0d streamed", slot, d);
      if (d == 6)
        $display("progress: merges at n+6 and n+7 of a release: stale at n+6, opened at the new version at n+7");
      else
        $display("progress: status word on opening: sent by the merge that reopened slot %0d at n+7", slot);
    end

    // Fills racing a release: commits at n+1, stale at n+2, stale on the free slot after it
    begin
      slot = 7'd60;
      make_full_line(slot, 0);
      version = slot_version(slot);
      n = cycle + 10;
      release_expect(n, slot, version, RELEASE_LEGAL);
      id = fill_in_w(slot, version, 1'b0, n + 1, 1);
      id = fill_in_w(slot, version, 1'b1, n + 2, 0);
      id = fill_in_w(slot, version + 3'd1, 1'b0, n + 8, 0);
      wait_quiet();
      $display("progress: fills at n+1, n+2 and n+8 of a release checked");
    end

    // Two clients interleave the two sectors of one line
    begin
      slot = 7'd71;
      version = slot_version(slot);
      n = cycle + 10;
      void'(beat_in_w(0, slot, version, 1'b0, 3'd0, 32'h0000_ffff, n, -1));
      void'(beat_in_w(1, slot, version, 1'b1, 3'd0, 32'h0000_ffff, n + 1, -1));
      void'(beat_in_w(0, slot, version, 1'b0, 3'd4, 32'h0000_ffff, n + 2, -1));
      void'(beat_in_w(1, slot, version, 1'b1, 3'd4, 32'h0000_ffff, n + 3, -1));
      wait_quiet();
      if (model.full[1][35] != 2'b11)
        fail("interleaved sectors did not fill slot 71");
      release_now(slot);

      // Forwarding over one cycle and over two, with the other line between. The beats at n, n+1 and n+2 are
      // the case of forwarding from two ahead, and those at n+2, n+3 and n+4 the case of the later row winning.
      slot = 7'd73;
      version = slot_version(slot);
      n = cycle + 10;
      void'(beat_in_w(0, slot, version, 1'b0, 3'd0, 32'h0000_0fff, n, 1));
      void'(beat_in_w(1, 7'd75, slot_version(7'd75), 1'b0, 3'd0, 32'hffff_ffff, n + 1, 1));
      void'(beat_in_w(2, slot, version, 1'b0, 3'd3, 32'h000f_ffff, n + 2, 1));
      void'(beat_in_w(3, slot, version, 1'b1, 3'd0, 32'hffff_ffff, n + 3, 1));
      void'(beat_in_w(0, slot, version, 1'b1, 3'd0, 32'h0f0f_0f0f, n + 4, 1));
      wait_quiet();
      id = fill_in_w(slot, version, 1'b1, cycle + 12, 1);
      wait_quiet();
      release_now(slot);
      $display("progress: interleaved sectors and forwarding cases streamed");
      $display("progress: forwarding from two ahead: slot 73 in W at n and n+2, slot 75 at n+1, streamed");
      $display("progress: later row wins: slot 73 in W at n+2, n+3 and n+4, streamed");
    end

    // Stale beat one cycle ahead of a fill on the same sector, then a committed one
    begin
      slot = 7'd80;
      version = slot_version(slot);
      send(make_beat(0, slot, version, 1'b0, 3'd0, 32'h0000_00ff), cycle + 1);
      wait_quiet();
      n = cycle + 12;
      void'(beat_in_w(1, slot, version + 3'd3, 1'b0, 3'd2, 32'h00ff_ffff, n, 0));
      void'(fill_in_w(slot, version, 1'b0, n + 1, 1));
      n = n + 3;
      void'(beat_in_w(2, slot, version, 1'b1, 3'd1, 32'h0000_0fff, n, 1));
      void'(fill_in_w(slot, version, 1'b1, n + 1, 1));
      wait_quiet();
      if (model.full[0][40] != 2'b11)
        fail("fills after a stale and a committed beat did not fill slot 80");
      release_now(slot);
      $display("progress: stale beat ahead of a fill checked");
    end

    // Merge, fill, merge over the filled bytes, and a second fill of the same sector
    begin
      slot = 7'd87;
      version = slot_version(slot);
      n = cycle + 12;
      void'(beat_in_w(0, slot, version, 1'b0, 3'd1, 32'h0000_0f0f, n, 1));
      void'(fill_in_w(slot, version, 1'b0, n + 2, 1));
      void'(beat_in_w(1, slot, version, 1'b0, 3'd0, 32'h00ff_00ff, n + 3, 1));
      void'(fill_in_w(slot, version, 1'b0, n + 4, 1));
      void'(fill_in_w(slot, version, 1'b1, n + 6, 1));
      wait_quiet();
      release_now(slot);
      $display("progress: merge and fill order on one sector streamed");
    end

    // Merge racing the release of a line with an invalid sector. The first round is the case of a release racing
    // an opening merge, whose merge at n+1 makes the invalid sector valid.
    begin
      slot = 7'd85;
      version = slot_version(slot);
      send(make_beat(0, slot, version, 1'b0, 3'd0, 32'hffff_ffff), cycle + 1);
      wait_quiet();
      n = cycle + 10;
      release_expect(n, slot, version, RELEASE_NOT_FULL);
      void'(beat_in_w(1, slot, version, 1'b1, 3'd0, 32'h0000_ffff, n + 1, 1));
      wait_quiet();
      if (slot_state(slot) != SLOT_OPEN)
        fail("illegal release changed the slot");
      n = cycle + 10;
      release_expect(n, slot, version, RELEASE_NOT_FULL);
      void'(beat_in_w(2, slot, version, 1'b1, 3'd4, 32'h0000_ffff, n + 1, 1));
      wait_quiet();
      if (model.full[1][42] != 2'b11)
        fail("slot 85 not full after the racing merges");
      release_now(slot);
      $display("progress: release racing a merge into an invalid sector streamed zeros, then the line");
      $display("progress: release racing an opening merge: refused as not full, merge at n+1 committed");
    end

    // Stale operation forwarded: a previous-version beat in W just ahead of a fill
    begin
      bit [7:0] old_byte[2];
      slot = 7'd111;

      // Release the line once, so that late beats can carry a previous version
      make_full_line(slot, 2);
      release_now(slot);

      // Open the line with byte 0 of sector 0
      version = slot_version(slot);
      void'(beat_in_w(0, slot, version, 1'b0, 3'd0, 32'h0000_0001, cycle + 10, 1));
      wait_quiet();
      old_byte[0] = model.line_data[1][55][15:8];
      old_byte[1] = model.line_data[1][55][256 + 8 +: 8];

      // Put a stale beat on byte 1 one cycle ahead of the fill of each sector. The fill of the invalid sector
      // forwards from the first fill, two cycles ahead.
      n = cycle + 10;
      void'(beat_in_w(1, slot, version - 3'd1, 1'b0, 3'd0, 32'h0000_0002, n, 0));
      void'(fill_in_w(slot, version, 1'b0, n + 1, 1, 1'b1));
      void'(beat_in_w(1, slot, version - 3'd1, 1'b1, 3'd0, 32'h0000_0002, n + 2, 0));
      void'(fill_in_w(slot, version, 1'b1, n + 3, 1, 1'b1));
      wait_quiet();
      if (model.full[1][55] != 2'b11 || model.line_data[1][55][15:8] != ~old_byte[0] ||
          model.line_data[1][55][256 + 8 +: 8] != ~old_byte[1])
        fail("fills behind stale beats did not take byte 1 of slot 111");
      release_now(slot);
      $display("progress: stale operation forwarded: fills one cycle behind stale beats wrote byte 1, streamed");
    end

    // No forwarding: beats to one sector in consecutive write stages, on a valid and on an invalid sector
    begin
      slot = 7'd112;
      version = slot_version(slot);
      void'(beat_in_w(0, slot, version, 1'b0, 3'd0, 32'h0000_000f, cycle + 10, 1));
      wait_quiet();
      n = cycle + 10;
      void'(beat_in_w(0, slot, version, 1'b0, 3'd1, 32'h0000_0fff, n, 1));
      void'(beat_in_w(1, slot, version, 1'b0, 3'd4, 32'h0000_007f, n + 1, 1));
      void'(beat_in_w(2, slot, version, 1'b1, 3'd0, 32'h0000_ffff, n + 4, 1));
      void'(beat_in_w(3, slot, version, 1'b1, 3'd4, 32'h0000_ffff, n + 5, 1));
      wait_quiet();
      if (model.valid[0][56] != 2'b11 || model.full[0][56] != 2'b10)
        fail("consecutive beats to one sector of slot 112 left the wrong flags");
      void'(fill_in_w(slot, version, 1'b0, cycle + 10, 1, 1'b1));
      wait_quiet();
      release_now(slot);
      $display("progress: no forwarding: consecutive beats to one sector kept each other's bytes, streamed");
    end

    // Reopen after free: beats complete the line reopened at n+7, and only its own bytes are streamed
    begin
      slot = 7'd115;
      make_full_line(slot, 0);
      version = slot_version(slot);
      n = cycle + 10;
      release_expect(n, slot, version, RELEASE_LEGAL);
      void'(beat_in_w(1, slot, version + 3'd1, 1'b0, 3'd0, 32'h0000_ffff, n + 7, 1, 1'b1));
      void'(beat_in_w(2, slot, version + 3'd1, 1'b1, 3'd0, 32'hffff_ffff, n + 8, 1, 1'b1));
      void'(beat_in_w(3, slot, version + 3'd1, 1'b0, 3'd4, 32'h0000_00ff, n + 9, 1, 1'b1));
      void'(beat_in_w(0, slot, version + 3'd1, 1'b0, 3'd6, 32'h0000_00ff, n + 11, 1, 1'b1));
      wait_quiet();
      if (model.full[1][57] != 2'b11)
        fail("beats after the reopening of slot 115 did not fill it");
      release_now(slot);
      $display("progress: reopen after free: slot 115 reopened at n+7, completed by beats, streamed its own bytes");
    end

    // Late beat with the previous version: stale at n+8, n+9 and n+12 against the line reopened at n+7
    begin
      slot = 7'd116;
      make_full_line(slot, 1);
      version = slot_version(slot);
      n = cycle + 10;
      release_expect(n, slot, version, RELEASE_LEGAL);
      void'(beat_in_w(2, slot, version + 3'd1, 1'b0, 3'd0, 32'h0000_ffff, n + 7, 1));
      void'(beat_in_w(3, slot, version, 1'b0, 3'd4, 32'h0000_ffff, n + 8, 0));
      void'(beat_in_w(0, slot, version, 1'b1, 3'd0, 32'hffff_ffff, n + 9, 0));
      void'(beat_in_w(1, slot, version, 1'b0, 3'd4, 32'h0000_00ff, n + 12, 0));
      wait_quiet();
      if (slot_state(slot) != SLOT_OPEN || model.valid[0][58] != 2'b01 || model.full[0][58] != 2'b00)
        fail("late beats changed slot 116");
      void'(fill_in_w(slot, version + 3'd1, 1'b0, cycle + 10, 1, 1'b1));
      void'(fill_in_w(slot, version + 3'd1, 1'b1, cycle + 11, 1, 1'b1));
      wait_quiet();
      release_now(slot);
      $display("progress: late beat with the previous version: three stale beats to reopened slot 116, streamed");
    end

    // Fill after a client byte: client 1 opens the line with byte 1 of sector 1, and the fill keeps it
    begin
      slot = 7'd119;
      version = slot_version(slot);
      void'(beat_in_w(1, slot, version, 1'b1, 3'd0, 32'h0000_0002, cycle + 10, 1));
      wait_quiet();
      void'(fill_in_w(slot, version, 1'b1, cycle + 10, 1, 1'b1));
      wait_quiet();
      void'(fill_in_w(slot, version, 1'b0, cycle + 10, 1, 1'b1));
      wait_quiet();
      release_now(slot);
      $display("progress: fill after a client byte: the fill of sector 1 kept byte 1 of client 1, streamed");
    end

    fill_burst_case(7'd90);

    // Sixteen-byte beats on both channels with releases as soon as lines are full
    begin
      workload_on = 1'b1;
      workload_generate = 1'b1;
      workload_percent_32 = 0;
      workload_cap = 6;
      workload_channel_limit = -1;
      wait_cycles(300);
      workload_drain();
      workload_on = 1'b0;
      $display("progress: %0d lines of sixteen-byte beats released", workload_releases);
    end

    // Two channels streaming at once, and releases one cycle apart on different channels
    begin
      make_full_line(7'd100, 0);
      make_full_line(7'd101, 1);
      n = cycle + 5;
      release_expect(n, 7'd100, slot_version(7'd100), RELEASE_LEGAL);
      release_expect(n + 1, 7'd101, slot_version(7'd101), RELEASE_LEGAL);
      wait_quiet();
    end

    release_sweep_case();

    check_counters_settled();

    // Core reset with valid high across the assertion
    core_reset_case(12, 6'd40);

    // AHB transfers during and right after an hclk reset
    hclk_reset_case(10, 1'b0, 5'h0a, 5'h15);
    wait_cycles(20);
  endtask

  task automatic test_errors();
    bit [31:0] data;
    longint n;
    bit [6:0] slot;
    bit [2:0] version;

    // Busy wins over the other causes: a free slot and a partial slot behind a legal release
    make_full_line(7'd4, 0);
    send(make_beat(0, 7'd6, slot_version(7'd6), 1'b0, 3'd0, 32'h0000_00ff), cycle + 1);
    wait_quiet();
    n = cycle + 4;
    release_expect(n, 7'd4, slot_version(7'd4), RELEASE_LEGAL);
    release_expect(n + 1, 7'd8, slot_version(7'd8), RELEASE_BUSY);
    release_expect(n + 3, 7'd6, slot_version(7'd6), RELEASE_BUSY);
    wait_quiet();
    wait_cycles(80);
    ahb_read(ADDR_ERROR_CAUSE, data);
    if (data != 32'h8)
      fail($sformatf("ERROR_CAUSE %08h after two busy releases, expected 00000008", data));
    ahb_read(ADDR_ERROR_COUNT, data);

    // Releases on the other channel are not busy
    make_full_line(7'd11, 1);
    make_full_line(7'd13, 1);
    make_full_line(7'd14, 0);
    n = cycle + 4;
    release_expect(n, 7'd11, slot_version(7'd11), RELEASE_LEGAL);
    release_expect(n + 1, 7'd14, slot_version(7'd14), RELEASE_LEGAL);
    release_expect(n + 4, 7'd13, slot_version(7'd13), RELEASE_LEGAL);
    wait_quiet();

    // Malformed beats: no strobe, strobes past the sector; one to a free slot must not open it
    begin
      wdb_op_t op;
      slot = 7'd20;
      version = slot_version(slot);
      op = make_beat(0, slot, version, 1'b0, 3'd0, 32'h0000_0000);
      expect_commit[op.id] = 1'b0;
      send(op, cycle + 1);
      op = make_beat(1, slot, version, 1'b1, 3'd1, 32'h1000_0000);
      expect_commit[op.id] = 1'b0;
      send(op, cycle + 1);
      op = make_beat(2, slot, version, 1'b0, 3'd7, 32'h0000_0010);
      expect_commit[op.id] = 1'b0;
      send(op, cycle + 1);
      op = make_beat(3, slot, version, 1'b1, 3'd4, 32'hffff_0000);
      expect_commit[op.id] = 1'b0;
      send(op, cycle + 1);
      wait_quiet();
      if (slot_state(slot) != SLOT_FREE)
        fail("malformed beat opened a slot");
      op = make_beat(0, slot, version, 1'b0, 3'd7, 32'h0000_000f);
      expect_commit[op.id] = 1'b1;
      send(op, cycle + 1);
      op = make_beat(1, slot, version, 1'b0, 3'd4, 32'h0000_ffff);
      expect_commit[op.id] = 1'b1;
      send(op, cycle + 1);
      wait_quiet();
      wait_cycles(80);
      ahb_read(ADDR_ERROR_CAUSE, data);
      if (data != 32'h9)
        fail($sformatf("ERROR_CAUSE %08h after malformed beats, expected 00000009", data));
    end

    // Stale merges and fills count in STALE_COUNT only
    begin
      wdb_op_t op;
      slot = 7'd20;
      version = slot_version(slot);
      op = make_beat(2, slot, version + 3'd1, 1'b0, 3'd0, 32'h0000_00ff);
      expect_commit[op.id] = 1'b0;
      send(op, cycle + 1);
      op = make_fill(7'd22, slot_version(7'd22), 1'b0);
      expect_commit[op.id] = 1'b0;
      send(op, cycle + 1);
      op = make_fill(slot, version - 3'd1, 1'b1);
      expect_commit[op.id] = 1'b0;
      send(op, cycle + 1);
      wait_quiet();
    end

    // Not open at this version: a free slot, a wrong version, a slot being released
    make_full_line(7'd30, 2);
    n = cycle + 4;
    release_expect(n, 7'd24, slot_version(7'd24), RELEASE_NOT_OPEN);
    release_expect(n + 4, 7'd30, slot_version(7'd30) + 3'd1, RELEASE_NOT_OPEN);
    release_expect(n + 8, 7'd30, slot_version(7'd30), RELEASE_LEGAL);
    release_expect(n + 12, 7'd30, slot_version(7'd30), RELEASE_NOT_OPEN);
    wait_quiet();
    wait_cycles(80);
    ahb_read(ADDR_ERROR_CAUSE, data);
    if (data != 32'hb)
      fail($sformatf("ERROR_CAUSE %08h after releases of slots not open, expected 0000000b", data));

    // Not full: a partial sector, an invalid sector; the slot stays open and releases later
    n = cycle + 4;
    release_expect(n, 7'd6, slot_version(7'd6), RELEASE_NOT_FULL);
    release_expect(n + 4, 7'd20, slot_version(7'd20), RELEASE_NOT_FULL);
    wait_quiet();
    if (slot_state(7'd6) != SLOT_OPEN || slot_state(7'd20) != SLOT_OPEN)
      fail("release of a slot not full changed it");
    send(make_fill(7'd6, slot_version(7'd6), 1'b0), cycle + 1);
    send(make_fill(7'd6, slot_version(7'd6), 1'b1), cycle + 1);
    send(make_fill(7'd20, slot_version(7'd20), 1'b0), cycle + 1);
    send(make_fill(7'd20, slot_version(7'd20), 1'b1), cycle + 1);
    wait_quiet();
    n = cycle + 4;
    release_expect(n, 7'd6, slot_version(7'd6), RELEASE_LEGAL);
    release_expect(n + 4, 7'd20, slot_version(7'd20), RELEASE_LEGAL);
    wait_quiet();
    wait_cycles(80);
    ahb_read(ADDR_ERROR_CAUSE, data);
    if (data != 32'hf)
      fail($sformatf("ERROR_CAUSE %08h after releases of slots not full, expected 0000000f", data));

    // A busy release inside a stream does not disturb it and makes no lookup of its own
    make_full_line(7'd40, 0);
    make_full_line(7'd42, 0);
    n = cycle + 4;
    release_expect(n, 7'd40, slot_version(7'd40), RELEASE_LEGAL);
    release_expect(n + 2, 7'd42, slot_version(7'd42), RELEASE_BUSY);
    release_expect(n + 4, 7'd42, slot_version(7'd42), RELEASE_LEGAL);
    wait_quiet();

    check_counters_settled();

    // Random illegal traffic on top
    random_lines = 6;
    random_beat_percent = 50;
    random_fill_percent = 30;
    random_release_percent = 30;
    random_illegal_percent = 10;
    random_phase(1500);

    // Cause events before, inside and after the window of a clear
    ahb_poll_enable = 1'b0;
    cause_window_case();
    ahb_poll_enable = 1'b1;

    // Clears during illegal traffic
    random_lines = 6;
    random_illegal_percent = 10;
    random_clears_phase(1200);
  endtask

  task automatic test_backpressure();
    bit [31:0] data;
    longint accepts_before[5];

    fill_burst_case(7'd100);

    // Every client on channel 0: FIFOs fill and ready falls
    workload_on = 1'b1;
    workload_generate = 1'b1;
    workload_percent_32 = 30;
    workload_cap = 16;
    workload_channel_limit = 0;
    wait_cycles(600);
    for (int n = 0; n < 4; n++)
      if (port_blocked_cycles[n] == 0)
        fail($sformatf("client%0d never saw backpressure", n));
    $display("progress: backpressure cycles %0d %0d %0d %0d", port_blocked_cycles[0], port_blocked_cycles[1],
             port_blocked_cycles[2], port_blocked_cycles[3]);

    // Random traffic with gaps and fills on both channels
    workload_generate = 1'b0;
    workload_drain();
    workload_on = 1'b0;
    random_lines = 16;
    random_beat_percent = 100;
    random_fill_percent = 100;
    random_release_percent = 60;
    random_illegal_percent = 0;
    port_gap_percent = 30;
    random_on = 1'b1;
    random_generate = 1'b1;
    wait_cycles(400);

    // Disable clients 1 and 3 and the fill port; accepted beats still drain
    for (int n = 0; n < 5; n++)
      accepts_before[n] = port_accepts[n];
    ahb_write(ADDR_CONTROL, 32'h0000_0005);
    wait_cycles(400);
    ahb_read(ADDR_CONTROL, data);
    $display("progress: with CONTROL 05, transfers %0d %0d %0d %0d fill %0d", port_accepts[0] - accepts_before[0],
             port_accepts[1] - accepts_before[1], port_accepts[2] - accepts_before[2],
             port_accepts[3] - accepts_before[3], port_accepts[4] - accepts_before[4]);
    if (port_accepts[0] == accepts_before[0] || port_accepts[2] == accepts_before[2])
      fail("enabled clients stopped accepting");

    // Every port disabled: everything accepted is answered and then nothing moves
    ahb_write(ADDR_CONTROL, 32'h0000_0000);
    wait_cycles(200);
    if (port_outstanding[0].size() + port_outstanding[1].size() + port_outstanding[2].size() +
        port_outstanding[3].size() + port_outstanding[4].size() != 0)
      fail("accepted beats not drained with every port disabled");
    for (int n = 0; n < 5; n++)
      accepts_before[n] = port_accepts[n];
    wait_cycles(200);
    for (int n = 0; n < 5; n++)
      if (port_accepts[n] != accepts_before[n])
        fail($sformatf("port %0d accepted a transfer with every port disabled", n));

    // Enable again and let the waiting beats through
    ahb_write(ADDR_CONTROL, 32'h0000_001f);
    wait_cycles(600);
    random_generate = 1'b0;
    port_gap_percent = 0;
    wait_quiet();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    int        ids[$];
    bit [31:0] control_values[5];
    bit [11:0] other_addresses[9];
    control_values = '{32'h0, 32'h15, 32'h0a, 32'hffff_ffff, 32'h1f};
    other_addresses = '{12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h100, 12'h7fc, 12'hffc};

    // Reset values
    ahb_read(ADDR_CONTROL, data);
    ahb_read(ADDR_OCCUPANCY, data);
    ahb_read(ADDR_STALE_COUNT, data);
    ahb_read(ADDR_ERROR_COUNT, data);
    ahb_read(ADDR_ERROR_CAUSE, data);

    // CONTROL values, sizes and byte addresses, written and read back to back
    foreach (control_values[i]) begin
      void'(ahb_post(1'b1, ADDR_CONTROL, control_values[i]));
      void'(ahb_post(1'b0, ADDR_CONTROL, 32'd0));
    end
    void'(ahb_post(1'b1, 12'h002, 32'h0000_0003, 3'd0));
    void'(ahb_post(1'b0, 12'h001, 32'd0, 3'd0));
    void'(ahb_post(1'b1, 12'h000, 32'h0000_001c, 3'd1, 1'b1, 2'b11));
    void'(ahb_post(1'b0, 12'h003, 32'd0, 3'd1, 1'b1, 2'b11));
    void'(ahb_post(1'b1, ADDR_CONTROL, 32'h0000_001f));

    // Cycles that are no transfer must change nothing
    void'(ahb_post(1'b1, ADDR_CONTROL, 32'h0000_0000, 3'd2, 1'b0, 2'b10));
    void'(ahb_post(1'b1, ADDR_CONTROL, 32'h0000_0000, 3'd2, 1'b1, 2'b00));
    void'(ahb_post(1'b1, ADDR_CONTROL, 32'h0000_0000, 3'd2, 1'b1, 2'b01));
    void'(ahb_post(1'b0, ADDR_CONTROL, 32'd0));

    // Writes to read-only and unmapped addresses are ignored, and unmapped reads are zero
    foreach (other_addresses[i]) begin
      void'(ahb_post(1'b1, other_addresses[i], 32'hffff_ffff));
      void'(ahb_post(1'b0, other_addresses[i], 32'd0));
    end
    ids.push_back(ahb_post(1'b0, ADDR_CONTROL, 32'd0));
    ahb_wait(ids[0]);
    $display("progress: %0d AHB transfers checked", ahb_completed);

    check_counters_settled();

    // Counts from every source
    random_lines = 6;
    random_beat_percent = 50;
    random_fill_percent = 30;
    random_release_percent = 40;
    random_illegal_percent = 8;
    random_phase(1200);
    ahb_read(ADDR_ERROR_COUNT, data);
    if (data == 32'd0)
      fail("no errors counted before the core reset, so the reset check proves nothing");
    ahb_read(ADDR_OCCUPANCY, data);
    if (data == 32'd0)
      $display("progress: occupancy is zero before the core reset");

    // Counters read back to back through and after a core reset
    ahb_poll_enable = 1'b0;
    begin
      longint fall;
      fall = cycle + 6;
      core_fall = fall;
      core_rise = fall + 12;
      core_reset_assert_time = $realtime + 6.0 * core_period;
      core_reset_end_time = 1.0e12;
      ids.delete();
      for (int i = 0; i < 40; i++)
        ids.push_back(ahb_post(1'b0, 12'(4 + 4 * (i % 4)), 32'd0));
      wait_cycle(core_rise + 2);
      for (int i = 0; i < 40; i++)
        ids.push_back(ahb_post(1'b0, 12'(4 + 4 * (i % 4)), 32'd0));
      ahb_wait(ids[$]);
      ahb_read(ADDR_ERROR_COUNT, data);
      if (data != 32'd0)
        fail($sformatf("ERROR_COUNT %08h long after a core reset", data));

      // Report when the counts read zero for good, against the end of the reset
      begin
        real zero_time;
        zero_time = core_reset_assert_time;
        foreach (ids[i])
          if (ahb_result[ids[i]] != 32'd0)
            zero_time = ahb_time[ids[i]];
        $display("progress: counters read zero from %0.1f hclk cycles after the end of the core reset",
                 (zero_time - core_reset_end_time) / HCLK_PERIOD);
      end
    end
    $display("progress: %0d counter reads checked", counter_reads);
    ahb_poll_enable = 1'b1;

    // Transfers held through an hclk reset: a counter read across the assertion, a write taken in reset
    hclk_reset_case(10, 1'b1, 5'h1f, 5'h1b, ADDR_OCCUPANCY);
    hclk_reset_case(10, 1'b0, 5'h13, 5'h1f);
    random_phase(300);

    // ERROR_CAUSE clears: idle writes, the reload interval, back-to-back writes
    ahb_poll_enable = 1'b0;
    clear_nothing_case();
    clear_sweep_case();
    clear_back_to_back_case();
    ahb_poll_enable = 1'b1;
  endtask

  task automatic test_resets();
    random_lines = 8;
    random_beat_percent = 70;
    random_fill_percent = 40;
    random_release_percent = 50;
    random_illegal_percent = 1;
    random_on = 1'b1;
    random_generate = 1'b1;
    wait_cycles(600);

    // Core reset alone in mid-traffic
    random_release_pause = 1'b1;
    wait_cycles(20);
    core_reset_case(12, 6'd50);
    random_generate = 1'b0;
    wait_quiet();
    check_counters_settled();
    random_generate = 1'b1;
    random_release_pause = 1'b0;
    wait_cycles(600);

    // AHB reset alone in mid-traffic, with clients 0 and 2 disabled before it
    hclk_reset_case(12, 1'b1, 5'h1a, 5'h0f);
    wait_cycles(100);
    hclk_reset_case(9, 1'b0, 5'h05, 5'h1e);
    wait_cycles(100);
    hclk_reset_case(8, 1'b1, 5'h1f, 5'h1f, ADDR_ERROR_COUNT);
    wait_cycles(100);
    hclk_reset_case(24, 1'b1, 5'h1f, 5'h1f, ADDR_STALE_COUNT);
    wait_cycles(400);

    // A second core reset while the AHB is busy
    random_release_pause = 1'b1;
    wait_cycles(20);
    core_reset_case(9, 6'd50);
    random_release_pause = 1'b0;
    wait_cycles(400);
    random_generate = 1'b0;
    wait_quiet();

    // ERROR_CAUSE clears in flight across each reset alone
    random_on = 1'b0;
    ahb_poll_enable = 1'b0;
    begin
      real offsets[14];
      int  count;
      offsets = '{-20.0, -14.0, -10.0, -6.0, -4.0, -3.5, -3.0, -2.5, -2.0, -1.5, -1.0, -0.5, 0.0, 2.0};
      count = 0;
      foreach (offsets[i])
        core_reset_clear_case(offsets[i], count);
      $display("progress: %0d of %0d clears written before the end of a core reset cleared a cause set after it",
               count, $size(offsets));
      count = 0;
      for (int lead = 1; lead <= 6; lead++)
        hclk_reset_clear_case(lead, count);
      $display("progress: %0d of 6 clears in flight across an hclk reset were lost to it", count);
    end
    ahb_poll_enable = 1'b1;
  endtask

  // Run

  initial begin
    real watchdog_ns;
    bit [31:0] data;

    // Bench state
    error_total = 0;
    armed = 1'b0;
    ahb_armed = 1'b0;
    next_op_id = 0;
    next_ahb_id = 0;
    port_gap_percent = 0;
    releases_driven = 0;
    measure_start = 0;
    measure_end = 0;
    measured_lane_bytes = 0;
    latency_count = 0;
    latency_min = 1000;
    latency_max = 0;
    status_words_seen = 0;
    counter_reads = 0;
    snapshot_age_max = 0.0;
    ahb_completed = 0;
    ahb_poll_enable = 1'b0;
    held_cycles = 0;
    fill_latency = RESPONSE_MIN;
    workload_on = 1'b0;
    workload_generate = 1'b0;
    workload_percent_32 = 50;
    workload_cap = 12;
    workload_next_port = 0;
    workload_next_channel = 0;
    workload_lines = 0;
    workload_releases = 0;
    workload_channel_limit = -1;
    random_on = 1'b0;
    random_generate = 1'b0;
    random_release_pause = 1'b0;
    random_lines = 4;
    random_beat_percent = 50;
    random_fill_percent = 30;
    random_release_percent = 50;
    random_illegal_percent = 0;
    random_last_release[0] = -10;
    random_last_release[1] = -10;
    for (int n = 0; n < 5; n++) begin
      port_presenting[n] = 1'b0;
      timeout_reported_id[n] = -1;
      port_accepts[n] = 0;
      port_blocked_cycles[n] = 0;
      first_accept_after[n] = -1;
    end
    core_period = 0.8333;
    void'($value$plusargs("period_ns=%f", core_period));
    model = new(core_period, HCLK_PERIOD);
    workload_core_reset();
    random_core_reset();
    history_time.delete();
    history_value.delete();
    record_counters();
    control_model = CONTROL_RESET;
    control_settled_time = 60.0;
    bus_consumed = 1'b1;
    data_valid = 1'b0;
    data_held = 1'b0;
    bus_item = '{default: '0};

    // Both resets asserted from time zero
    core_fall = -100;
    core_rise = 30;
    core_reset_assert_time = 0.0;
    core_reset_end_time = 32.0 * 0.8333;
    hclk_fall = -100;
    hclk_rise = 14;
    hclk_reset_end_time = 0.0;
    core_rst_n = 1'b0;
    hrst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 9'd0;
    release_valid = 1'b0;
    release_slot = 7'd0;
    release_version = 3'd0;
    fill_valid = 1'b0;
    for (int n = 0; n < 4; n++)
      client_valid[n] = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    watchdog_ns = 12000.0;
    $display("progress: test %s, seed %0d, core_clk %0.4f ns, hclk %0.1f ns", test_name, seed, core_period, HCLK_PERIOD);

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("progress: %0d failures", error_total);
        $finish;
      end
    join_none

    // Judge the outputs only once both resets have acted; the cycle counters are valid after their first edge
    @(cycle_done);
    @(hcycle_done);
    wait_cycle(core_rise + 2);
    armed = 1'b1;
    wait_hcycle(hclk_rise + 2);
    ahb_armed = 1'b1;
    ahb_poll_enable = 1'b1;
    wait_cycles(4);
    $display("progress: resets released, checking from cycle %0d", cycle);

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "collisions":   test_collisions();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "resets":       test_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Final counters, read once the snapshot has settled
    wait_quiet();
    check_counters_settled();
    ahb_read(ADDR_CONTROL, data);

    $display("progress: %0d beats and fills accepted, %0d commits (%0d opening), %0d stale, %0d malformed, %0d status words",
             port_accepts[0] + port_accepts[1] + port_accepts[2] + port_accepts[3] + port_accepts[4], model.commits,
             model.opens, model.stales, model.malformed_beats, status_words_seen);
    $display("progress: %0d releases (%0d legal, %0d illegal), latency %0d..%0d over %0d streams, %0d AHB transfers",
             releases_driven, model.legal_releases, model.illegal_releases, latency_min, latency_max, latency_count,
             ahb_completed);
    if (latency_count > 0)
      $display("FIGURE release_latency_cycles %0d", latency_max);
    $display("progress: %0d counter reads, oldest value read was current %0.1f hclk cycles earlier", counter_reads,
             snapshot_age_max / HCLK_PERIOD);
    if (counter_reads > 0)
      $display("FIGURE snapshot_age_hclk %0.1f", snapshot_age_max / HCLK_PERIOD);
    if (error_total != 0) begin
      $display("BENCH FAIL: %0d failures in test %s", error_total, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
