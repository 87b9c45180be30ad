// Gated entry bench

`timescale 1ns / 1ps

module gated_entries_tb;

  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.3711;
  localparam int  RESET_CYCLES = 10;
  localparam int  LINES = 48;
  localparam int  STALE_VERSION = 5;
  localparam int  WATCHDOG_CYCLES = 40000;

  real   core_period = 0.8333;
  string test = "hold";
  int    seed = 1;
  int    errors = 0;
  longint cycle = 0;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Ports
  logic         core_rst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  logic [3:0]         client_valid = '0;
  logic [3:0][255:0]  client_data = '0;
  logic [3:0][31:0]   client_strb = '0;
  logic [3:0][6:0]    client_slot = '0;
  logic [3:0][2:0]    client_version = '0;
  logic [3:0]         client_sector = '0;
  logic [3:0][2:0]    client_offset = '0;
  wire  [3:0]         client_ready;
  wire  [3:0]         client_resp_valid;
  wire  [3:0]         client_resp_stale;

  wire          client0_valid = client_valid[0];
  wire          client1_valid = client_valid[1];
  wire          client2_valid = client_valid[2];
  wire          client3_valid = client_valid[3];
  wire  [255:0] client0_data = client_data[0];
  wire  [255:0] client1_data = client_data[1];
  wire  [255:0] client2_data = client_data[2];
  wire  [255:0] client3_data = client_data[3];
  wire  [31:0]  client0_strb = client_strb[0];
  wire  [31:0]  client1_strb = client_strb[1];
  wire  [31:0]  client2_strb = client_strb[2];
  wire  [31:0]  client3_strb = client_strb[3];
  wire  [6:0]   client0_slot = client_slot[0];
  wire  [6:0]   client1_slot = client_slot[1];
  wire  [6:0]   client2_slot = client_slot[2];
  wire  [6:0]   client3_slot = client_slot[3];
  wire  [2:0]   client0_version = client_version[0];
  wire  [2:0]   client1_version = client_version[1];
  wire  [2:0]   client2_version = client_version[2];
  wire  [2:0]   client3_version = client_version[3];
  wire          client0_sector = client_sector[0];
  wire          client1_sector = client_sector[1];
  wire          client2_sector = client_sector[2];
  wire          client3_sector = client_sector[3];
  wire  [2:0]   client0_offset = client_offset[0];
  wire  [2:0]   client1_offset = client_offset[1];
  wire  [2:0]   client2_offset = client_offset[2];
  wire  [2:0]   client3_offset = client_offset[3];
  wire          client0_ready;
  wire          client1_ready;
  wire          client2_ready;
  wire          client3_ready;
  wire          client0_resp_valid;
  wire          client1_resp_valid;
  wire          client2_resp_valid;
  wire          client3_resp_valid;
  wire          client0_resp_stale;
  wire          client1_resp_stale;
  wire          client2_resp_stale;
  wire          client3_resp_stale;

  assign client_ready = {client3_ready, client2_ready, client1_ready, client0_ready};
  assign client_resp_valid = {client3_resp_valid, client2_resp_valid, client1_resp_valid, client0_resp_valid};
  assign client_resp_stale = {client3_resp_stale, client2_resp_stale, client1_resp_stale, client0_resp_stale};

  logic         release_valid = 1'b0;
  logic [6:0]   release_slot = '0;
  logic [2:0]   release_version = '0;
  wire          status0_valid;
  wire  [6:0]   status0_slot;
  wire  [2:0]   status0_version;
  wire  [1:0]   status0_sector_valid;
  wire  [1:0]   status0_sector_full;
  wire          status1_valid;
  wire  [6:0]   status1_slot;
  wire  [2:0]   status1_version;
  wire  [1:0]   status1_sector_valid;
  wire  [1:0]   status1_sector_full;

  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [6:0]   fill_slot = '0;
  logic [2:0]   fill_version = '0;
  logic         fill_sector = 1'b0;
  logic [255:0] fill_data = '0;
  wire          fill_resp_valid;
  wire          fill_resp_stale;

  wire  [63:0]  lane0_data;
  wire  [63:0]  lane1_data;
  wire  [63:0]  lane2_data;
  wire  [63:0]  lane3_data;
  wire  [3:0]   wdclk;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  shiraz_wdb dut (.*);

  // Report a miss
  task automatic miss(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Operations to send
  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic [6:0]   slot;
    logic [2:0]   version;
    logic         sector;
    logic [2:0]   offset;
    bit           stale;
  } operation_t;

  typedef struct {
    bit     stale;
    longint accepted;
    longint reloaded_after;
  } expected_t;

  operation_t client_queue[4][$];
  operation_t fill_queue[$];
  expected_t  client_expected[4][$];
  expected_t  fill_expected[$];
  int         client_answered[4];
  int         fill_answered;
  bit         send_enable = 1'b0;
  bit         hold_inputs = 1'b0;
  int         stale_answers = 0;

  // Expected line bytes
  logic [7:0] line_bytes[128][64];
  bit         line_used[128];

  // Offer beats and fills at the falling edge, where ready is settled for the next rising edge.
  // Every input that is not a new beat carries random bits, so a free entry keeps loading beats
  // that are never accepted.
  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (hold_inputs) begin
        break;
      end
      if (send_enable && client_ready[c] && client_queue[c].size() > 0 && $urandom_range(0, 3) != 0) begin
        operation_t beat;
        beat = client_queue[c].pop_front();
        client_valid[c] <= 1'b1;
        client_data[c] <= beat.data;
        client_strb[c] <= beat.strb;
        client_slot[c] <= beat.slot;
        client_version[c] <= beat.version;
        client_sector[c] <= beat.sector;
        client_offset[c] <= beat.offset;
        client_expected[c].push_back('{stale: beat.stale, accepted: cycle, reloaded_after: WATCHDOG_CYCLES});
      end else begin
        client_valid[c] <= client_ready[c] ? 1'b0 : 1'($urandom());
        client_data[c] <= {8{$urandom()}};
        client_strb[c] <= $urandom();
        client_slot[c] <= $urandom();
        client_version[c] <= $urandom();
        client_sector[c] <= $urandom();
        client_offset[c] <= $urandom();
      end
    end

    if (hold_inputs) begin
    end else if (send_enable && fill_ready && fill_queue.size() > 0 && $urandom_range(0, 3) != 0) begin
      operation_t fill;
      fill = fill_queue.pop_front();
      fill_valid <= 1'b1;
      fill_data <= fill.data;
      fill_slot <= fill.slot;
      fill_version <= fill.version;
      fill_sector <= fill.sector;
      fill_expected.push_back('{stale: fill.stale, accepted: cycle, reloaded_after: WATCHDOG_CYCLES});
    end else begin
      fill_valid <= fill_ready ? 1'b0 : 1'($urandom());
      fill_data <= {8{$urandom()}};
      fill_slot <= $urandom();
      fill_version <= $urandom();
      fill_sector <= $urandom();
    end
  end

  // Check each response against the oldest beat or fill of its port
  // A beat still waiting when scan_en reloaded the entries is answered stale.
  always @(negedge core_clk) begin
    bit stale;

    if (core_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (client_resp_valid[c]) begin
          if (client_expected[c].size() == 0) begin
            miss($sformatf("client %0d answered with no beat outstanding", c));
          end else begin
            expected_t expected;
            expected = client_expected[c].pop_front();
            stale = expected.stale | (cycle > expected.reloaded_after);
            if (client_resp_stale[c] !== stale) begin
              miss($sformatf("client %0d answered stale=%0b, expected %0b", c, client_resp_stale[c], stale));
            end
            if (client_resp_stale[c] === 1'b1) begin
              stale_answers++;
            end
            if (cycle < expected.accepted + 6 || cycle > expected.accepted + 25) begin
              miss($sformatf("client %0d answered %0d cycles after acceptance", c, cycle - expected.accepted));
            end
            client_answered[c]++;
          end
        end
      end
      if (fill_resp_valid) begin
        if (fill_expected.size() == 0) begin
          miss("fill answered with no fill outstanding");
        end else begin
          expected_t expected;
          expected = fill_expected.pop_front();
          stale = expected.stale | (cycle > expected.reloaded_after);
          if (fill_resp_stale !== stale) begin
            miss($sformatf("fill answered stale=%0b, expected %0b", fill_resp_stale, stale));
          end
          if (fill_resp_stale === 1'b1) begin
            stale_answers++;
          end
          if (cycle < expected.accepted + 6 || cycle > expected.accepted + 15) begin
            miss($sformatf("fill answered %0d cycles after acceptance", cycle - expected.accepted));
          end
          fill_answered++;
        end
      end
    end
  end

  // Count what is still outstanding
  function automatic int outstanding();
    int count;
    count = fill_expected.size() + fill_queue.size();
    for (int c = 0; c < 4; c++) begin
      count += client_expected[c].size() + client_queue[c].size();
    end
    return count;
  endfunction

  // Wait until every operation is answered
  task automatic drain(string phase);
    int limit;
    limit = 3000;
    while (outstanding() > 0 && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    repeat (30) @(negedge core_clk);
    if (outstanding() > 0) begin
      miss($sformatf("%s: %0d operations still unanswered", phase, outstanding()));
    end
  endtask

  // Reset both domains
  task automatic reset_all();
    send_enable = 1'b0;
    core_rst_n = 1'b0;
    hrst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    for (int c = 0; c < 4; c++) begin
      client_expected[c].delete();
      client_queue[c].delete();
    end
    fill_expected.delete();
    fill_queue.delete();
    foreach (line_used[s]) begin
      line_used[s] = 1'b0;
    end
    core_rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (12) @(negedge core_clk);
    if (client_ready !== 4'hF || fill_ready !== 1'b1) begin
      miss($sformatf("ready %b, fill ready %b after reset", client_ready, fill_ready));
    end
    send_enable = 1'b1;
  endtask

  // Queue a merge of bytes first to last of a sector, with its effect on the line model
  task automatic queue_merge(int client, int slot, int sector, int first, int last, bit stale);
    operation_t beat;
    beat.slot = 7'(slot);
    beat.sector = 1'(sector);
    beat.offset = 3'(first / 4);
    beat.version = stale ? 3'(STALE_VERSION) : 3'd0;
    beat.stale = stale;
    beat.data = {8{$urandom()}};
    beat.strb = '0;
    for (int i = 0; i <= last - first; i++) begin
      beat.strb[i] = 1'b1;
      if (!stale) begin
        line_bytes[slot][32 * sector + first + i] = beat.data[8 * i +: 8];
      end
    end
    client_queue[client].push_back(beat);
  endtask

  // Queue a whole-sector fill of a sector that no merge has written
  task automatic queue_fill(int slot, int sector, bit stale);
    operation_t fill;
    fill.slot = 7'(slot);
    fill.sector = 1'(sector);
    fill.version = stale ? 3'(STALE_VERSION) : 3'd0;
    fill.stale = stale;
    fill.data = {8{$urandom()}};
    fill.strb = '1;
    fill.offset = '0;
    if (!stale) begin
      for (int i = 0; i < 32; i++) begin
        line_bytes[slot][32 * sector + i] = fill.data[8 * i +: 8];
      end
    end
    fill_queue.push_back(fill);
  endtask

  // Release one line and compare its four lane beats with the model
  task automatic release_and_check(int slot);
    int pair;
    logic [63:0] low;
    logic [63:0] high;

    pair = slot % 2;
    release_valid <= 1'b1;
    release_slot <= 7'(slot);
    release_version <= 3'd0;
    @(negedge core_clk);
    release_valid <= 1'b0;
    repeat (6) @(negedge core_clk);
    for (int b = 0; b < 4; b++) begin
      low = pair ? lane2_data : lane0_data;
      high = pair ? lane3_data : lane1_data;
      for (int j = 0; j < 8; j++) begin
        if (low[8 * j +: 8] !== line_bytes[slot][16 * b + j]
            || high[8 * j +: 8] !== line_bytes[slot][16 * b + 8 + j]) begin
          miss($sformatf("slot %0d beat %0d byte %0d: lanes %h %h", slot, b, 16 * b + j, low, high));
          break;
        end
      end
      @(negedge core_clk);
    end
  endtask

  // Open lines with stale beats between, then complete them with merges and fills
  task automatic write_lines();
    for (int n = 0; n < LINES; n++) begin
      queue_merge(n % 4, n, 0, 0, 15, 1'b0);
      queue_merge((n + 1) % 4, n, 0, 16, 31, 1'b0);
      queue_merge((n + 2) % 4, n, $urandom_range(0, 1), 0, 31, 1'b1);
      line_used[n] = 1'b1;
    end
    drain("opening merges");
    $display("gated_entries: %0d lines opened", LINES);

    for (int n = 0; n < LINES; n++) begin
      if (n % 3 == 0) begin
        queue_merge((n + 3) % 4, n, 1, 0, 7, 1'b0);
        queue_merge(n % 4, n, 1, 8, 31, 1'b0);
      end else begin
        queue_fill(n, $urandom_range(0, 1), 1'b1);
        queue_fill(n, 1, 1'b0);
        queue_fill(n, $urandom_range(0, 1), 1'b1);
      end
      queue_merge((n + 1) % 4, n, 1, 4, 11, 1'b1);
    end
    drain("completing merges and fills");
    $display("gated_entries: %0d lines completed", LINES);
  endtask

  // Entries hold their beats while others load
  task automatic test_hold();
    reset_all();
    write_lines();
    for (int n = 0; n < LINES; n++) begin
      release_and_check(n);
    end
    $display("gated_entries: %0d lines released and compared", LINES);
  endtask

  // Beats offered and withdrawn before any acceptance leave no trace
  task automatic test_unaccepted();
    reset_all();

    // Offer random beats that are never accepted, then one real beat per port
    send_enable = 1'b0;
    repeat (40) @(negedge core_clk);
    if (outstanding() > 0) begin
      miss("unaccepted beats were answered");
    end
    send_enable = 1'b1;
    for (int c = 0; c < 4; c++) begin
      queue_merge(c, 2 * c, 0, 0, 31, 1'b0);
      queue_merge(c, 2 * c, 1, 0, 31, 1'b0);
      line_used[2 * c] = 1'b1;
    end
    drain("first beats after idle");

    // Send beats with long random gaps, so each entry loads many unaccepted beats first
    for (int n = 8; n < 8 + LINES; n++) begin
      queue_merge(n % 4, n, 0, 0, 31, 1'b0);
      queue_merge((n + 1) % 4, n, 1, 0, 15, 1'b0);
      queue_merge((n + 2) % 4, n, 1, 16, 31, 1'b0);
    end
    while (outstanding() > 0) begin
      send_enable = $urandom_range(0, 3) == 0;
      @(negedge core_clk);
    end
    send_enable = 1'b1;
    drain("sparse beats");

    for (int n = 0; n < 8; n += 2) begin
      release_and_check(n);
    end
    for (int n = 8; n < 8 + LINES; n++) begin
      release_and_check(n);
    end
    for (int c = 0; c < 4; c++) begin
      $display("gated_entries: client %0d answered %0d beats", c, client_answered[c]);
    end
  endtask

  // Tell when every port has more operations outstanding than the pipeline holds
  function automatic bit backed_up();
    bit full;
    full = fill_expected.size() >= 2;
    for (int c = 0; c < 4; c++) begin
      full &= client_expected[c].size() >= 4;
    end
    return full;
  endfunction

  // Raising scan_en for one edge loads every entry, waiting ones included
  task automatic test_scan();
    int     waiting[4];
    int     stale_before;
    longint scan_cycle;

    reset_all();
    write_lines();

    // Flood pseudo-channel 0 so that every FIFO and the fill buffer fill up
    for (int n = 0; n < 24; n++) begin
      for (int c = 0; c < 4; c++) begin
        queue_merge(c, 2 * n, 0, 0, 31, 1'b0);
      end
      queue_merge(n % 4, 2 * n, 1, 0, 31, 1'b0);
    end
    for (int n = 0; n < 24; n++) begin
      fill_queue.push_back('{data: '0, strb: '1, slot: 7'(2 * n), version: 3'd0, sector: 1'b1, offset: 3'd0,
                             stale: 1'b0});
    end
    for (int limit = 0; limit < 400 && !backed_up(); limit++) begin
      @(negedge core_clk);
    end
    if (!backed_up()) begin
      miss("the FIFOs and the fill buffer never backed up together");
    end

    // Put a wrong-version beat on every input and raise scan_en for one edge
    // Withdraw any beat offered at this falling edge, since valid is forced low below.
    hold_inputs = 1'b1;
    scan_cycle = cycle;
    #(core_period / 4.0);
    for (int c = 0; c < 4; c++) begin
      if (client_expected[c].size() > 0 && client_expected[c][$].accepted == scan_cycle) begin
        void'(client_expected[c].pop_back());
      end
    end
    if (fill_expected.size() > 0 && fill_expected[$].accepted == scan_cycle) begin
      void'(fill_expected.pop_back());
    end
    for (int c = 0; c < 4; c++) begin
      client_valid[c] = 1'b0;
      client_version[c] = 3'(STALE_VERSION);
      client_slot[c] = 7'd0;
      client_strb[c] = '1;
      client_offset[c] = '0;
      client_sector[c] = 1'b0;
    end
    fill_valid = 1'b0;
    fill_version = 3'(STALE_VERSION);
    fill_slot = 7'd0;
    fill_sector = 1'b0;
    scan_en = 1'b1;
    for (int c = 0; c < 4; c++) begin
      waiting[c] = client_expected[c].size();
      foreach (client_expected[c][k]) begin
        client_expected[c][k].reloaded_after = scan_cycle + 5;
      end
    end
    foreach (fill_expected[k]) begin
      fill_expected[k].reloaded_after = scan_cycle + 5;
    end
    stale_before = stale_answers;
    @(posedge core_clk);
    #(core_period / 4.0);
    if (wdclk !== 4'hF) begin
      miss($sformatf("wdclk %b while scan_en is high", wdclk));
    end
    @(negedge core_clk);
    scan_en = 1'b0;
    $display("gated_entries: scan_en high in cycle %0d with %0d %0d %0d %0d beats and %0d fills outstanding",
             scan_cycle, waiting[0], waiting[1], waiting[2], waiting[3], fill_expected.size());

    // Answer only what was accepted, then count the reloaded ones
    for (int c = 0; c < 4; c++) begin
      client_queue[c].delete();
    end
    fill_queue.delete();
    hold_inputs = 1'b0;
    drain("beats after the scan cycle");
    $display("gated_entries: %0d waiting operations answered stale after the scan edge", stale_answers - stale_before);
    if (stale_answers - stale_before < 8) begin
      miss($sformatf("only %0d waiting operations were reloaded by scan_en", stale_answers - stale_before));
    end

    // Reset both domains after the shift and check ordinary traffic
    reset_all();
    for (int n = 0; n < 8; n++) begin
      queue_merge(n % 4, n, 0, 0, 31, 1'b0);
      queue_merge((n + 1) % 4, n, 1, 0, 31, 1'b0);
      line_used[n] = 1'b1;
    end
    drain("beats after the reset that follows the shift");
    for (int n = 0; n < 8; n++) begin
      release_and_check(n);
    end
    $display("gated_entries: traffic after the reset that follows the shift compared");
  endtask

  // Read STALE_COUNT back to back and time the first read that shows one stale event
  task automatic test_snapshot();
    real    event_ns;
    real    seen_ns;
    real    age;
    logic [31:0] value;
    longint reads;

    reset_all();
    repeat (40) @(negedge hclk);
    for (int trial = 0; trial < 6; trial++) begin
      // Start back-to-back reads of STALE_COUNT
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b0;
      ahb_haddr <= 12'h008;
      repeat (3 + $urandom_range(0, 5)) @(negedge hclk);
      value = ahb_hrdata;

      // Send one stale beat and note the cycle of its response
      queue_merge(trial % 4, 2 * trial, 0, 0, 31, 1'b1);
      event_ns = -1.0;
      seen_ns = -1.0;
      reads = 0;
      fork
        begin
          while (event_ns < 0.0) begin
            @(negedge core_clk);
            if (client_resp_valid[trial % 4]) begin
              event_ns = $realtime - core_period / 2.0;
            end
          end
        end
        begin
          while (seen_ns < 0.0 && reads < 200) begin
            @(negedge hclk);
            reads++;
            if (ahb_hrdata !== value) begin
              seen_ns = $realtime - HCLK_PERIOD / 2.0;
            end
          end
        end
      join
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;

      // The counter trails the event by 2 core cycles, and a read sees it 3 to 9 hclk cycles later
      if (seen_ns < 0.0 || event_ns < 0.0) begin
        miss($sformatf("trial %0d: stale event never reached STALE_COUNT", trial));
      end else begin
        age = (seen_ns - event_ns - 2.0 * core_period) / HCLK_PERIOD;
        $display("gated_entries: trial %0d, event at %0.3f ns, first read at %0.3f ns, %0.2f hclk cycles later",
                 trial, event_ns, seen_ns, age);
        if (age < 3.0 || seen_ns - event_ns > 9.0 * HCLK_PERIOD + 2.0 * core_period + 0.001) begin
          miss($sformatf("trial %0d: STALE_COUNT changed %0.2f hclk cycles after the event", trial, age));
        end
        if (ahb_hrdata !== value + 1) begin
          miss($sformatf("trial %0d: STALE_COUNT %0d, expected %0d", trial, ahb_hrdata, value + 1));
        end
      end
      drain("stale beat");
      repeat (10 + $urandom_range(0, 7)) @(negedge hclk);
    end
  endtask

  // Run the selected test
  initial begin
    $display("gated_entries: test %s, seed %0d, core_clk %0.4f ns", test, seed, core_period);
    case (test)
      "hold": test_hold();
      "unaccepted": test_unaccepted();
      "scan": test_scan();
      "snapshot": test_snapshot();
      default: miss($sformatf("unknown test %s", test));
    endcase
    drain("end of test");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", errors);
    end
    $finish;
  end

endmodule
