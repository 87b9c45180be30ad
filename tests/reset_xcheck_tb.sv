// Reset X check bench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.8333;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.3711;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  HCLK_RESET_CYCLES = 8;
  localparam int  CHECK_HCLK_CYCLES = 32;
  localparam real SAMPLE_DELAY = 0.1;
  localparam int  PRINT_LIMIT = 20;
  localparam int  OUTPUT_FIELDS = 31;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Inputs
  // Payload inputs stay unknown throughout, so no control output may depend on them while every valid is low.
  logic         core_rst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [3:0]   client_valid = '0;
  logic [255:0] client_data = 'x;
  logic [31:0]  client_strb = 'x;
  logic [6:0]   client_slot = 'x;
  logic [2:0]   client_version = 'x;
  logic         client_sector = 'x;
  logic [2:0]   client_offset = 'x;
  logic         release_valid = 1'b0;
  logic [6:0]   release_slot = 'x;
  logic [2:0]   release_version = 'x;
  logic         fill_valid = 1'b0;
  logic [6:0]   fill_slot = 'x;
  logic [2:0]   fill_version = 'x;
  logic         fill_sector = 'x;
  logic [255:0] fill_data = 'x;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 'x;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'b1;

  // Outputs
  wire  [8:0]   scan_out;
  wire  [3:0]   client_ready;
  wire  [3:0]   client_resp_valid;
  wire  [3:0]   client_resp_stale;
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
  wire          fill_ready;
  wire          fill_resp_valid;
  wire          fill_resp_stale;
  wire  [63:0]  lane0_data;
  wire  [63:0]  lane1_data;
  wire  [63:0]  lane2_data;
  wire  [63:0]  lane3_data;
  wire  [3:0]   wdclk;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  shiraz_wdb dut (
    .core_clk             (core_clk),
    .hclk                 (hclk),
    .core_rst_n           (core_rst_n),
    .hrst_n               (hrst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .client0_valid        (client_valid[0]),
    .client0_ready        (client_ready[0]),
    .client0_data         (client_data),
    .client0_strb         (client_strb),
    .client0_slot         (client_slot),
    .client0_version      (client_version),
    .client0_sector       (client_sector),
    .client0_offset       (client_offset),
    .client0_resp_valid   (client_resp_valid[0]),
    .client0_resp_stale   (client_resp_stale[0]),
    .client1_valid        (client_valid[1]),
    .client1_ready        (client_ready[1]),
    .client1_data         (client_data),
    .client1_strb         (client_strb),
    .client1_slot         (client_slot),
    .client1_version      (client_version),
    .client1_sector       (client_sector),
    .client1_offset       (client_offset),
    .client1_resp_valid   (client_resp_valid[1]),
    .client1_resp_stale   (client_resp_stale[1]),
    .client2_valid        (client_valid[2]),
    .client2_ready        (client_ready[2]),
    .client2_data         (client_data),
    .client2_strb         (client_strb),
    .client2_slot         (client_slot),
    .client2_version      (client_version),
    .client2_sector       (client_sector),
    .client2_offset       (client_offset),
    .client2_resp_valid   (client_resp_valid[2]),
    .client2_resp_stale   (client_resp_stale[2]),
    .client3_valid        (client_valid[3]),
    .client3_ready        (client_ready[3]),
    .client3_data         (client_data),
    .client3_strb         (client_strb),
    .client3_slot         (client_slot),
    .client3_version      (client_version),
    .client3_sector       (client_sector),
    .client3_offset       (client_offset),
    .client3_resp_valid   (client_resp_valid[3]),
    .client3_resp_stale   (client_resp_stale[3]),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_version      (release_version),
    .status0_valid        (status0_valid),
    .status0_slot         (status0_slot),
    .status0_version      (status0_version),
    .status0_sector_valid (status0_sector_valid),
    .status0_sector_full  (status0_sector_full),
    .status1_valid        (status1_valid),
    .status1_slot         (status1_slot),
    .status1_version      (status1_version),
    .status1_sector_valid (status1_sector_valid),
    .status1_sector_full  (status1_sector_full),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_slot            (fill_slot),
    .fill_version         (fill_version),
    .fill_sector          (fill_sector),
    .fill_data            (fill_data),
    .fill_resp_valid      (fill_resp_valid),
    .fill_resp_stale      (fill_resp_stale),
    .lane0_data           (lane0_data),
    .lane1_data           (lane1_data),
    .lane2_data           (lane2_data),
    .lane3_data           (lane3_data),
    .wdclk                (wdclk),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp)
  );

  // Hold each reset for its minimum length, then release it
  initial begin
    $display("reset_xcheck: both resets asserted, both clocks running, every valid low, payload unknown");
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset_xcheck: core_rst_n released at %0.3f ns after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1'b1;
    $display("reset_xcheck: hrst_n released at %0.3f ns after %0d hclk cycles", $realtime, HCLK_RESET_CYCLES);
  end

  // Check every control output shortly after each edge of either clock
  int    samples = 0;
  int    unknowns = 0;
  int    unknown_counts[OUTPUT_FIELDS];
  string field_names[OUTPUT_FIELDS];
  int    field;
  bit    checking = 1'b0;

  task automatic check_output(input string name, input logic [7:0] value);
    field_names[field] = name;
    if ($isunknown(value)) begin
      unknowns++;
      unknown_counts[field]++;
      if (unknowns <= PRINT_LIMIT) begin
        $display("reset_xcheck: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
    field++;
  endtask

  task automatic check_all();
    samples++;
    field = 0;
    for (int n = 0; n < 4; n++) begin
      check_output($sformatf("client%0d_ready", n), {7'd0, client_ready[n]});
      check_output($sformatf("client%0d_resp_valid", n), {7'd0, client_resp_valid[n]});
      check_output($sformatf("client%0d_resp_stale", n), {7'd0, client_resp_stale[n]});
      check_output($sformatf("wdclk[%0d]", n), {7'd0, wdclk[n]});
    end
    check_output("status0_valid", {7'd0, status0_valid});
    check_output("status0_slot", {1'b0, status0_slot});
    check_output("status0_version", {5'd0, status0_version});
    check_output("status0_sector_valid", {6'd0, status0_sector_valid});
    check_output("status0_sector_full", {6'd0, status0_sector_full});
    check_output("status1_valid", {7'd0, status1_valid});
    check_output("status1_slot", {1'b0, status1_slot});
    check_output("status1_version", {5'd0, status1_version});
    check_output("status1_sector_valid", {6'd0, status1_sector_valid});
    check_output("status1_sector_full", {6'd0, status1_sector_full});
    check_output("fill_ready", {7'd0, fill_ready});
    check_output("fill_resp_valid", {7'd0, fill_resp_valid});
    check_output("fill_resp_stale", {7'd0, fill_resp_stale});
    check_output("ahb_hreadyout", {7'd0, ahb_hreadyout});
    check_output("ahb_hresp", {7'd0, ahb_hresp});
  endtask

  always @(core_clk) begin
    #(SAMPLE_DELAY);
    if (checking) begin
      check_all();
    end
  end

  always @(hclk) begin
    #(SAMPLE_DELAY);
    if (checking) begin
      check_all();
    end
  end

  // Check from the release of the later reset for a fixed window
  initial begin
    int unknown_fields;
    wait (core_rst_n && hrst_n);
    checking = 1'b1;
    $display("reset_xcheck: checking %0d control output fields after every clock edge for %0d hclk cycles",
             OUTPUT_FIELDS, CHECK_HCLK_CYCLES);
    repeat (CHECK_HCLK_CYCLES) @(posedge hclk);
    #(HCLK_PERIOD / 2.0);
    checking = 1'b0;

    unknown_fields = 0;
    for (int i = 0; i < OUTPUT_FIELDS; i++) begin
      if (unknown_counts[i] > 0) begin
        unknown_fields++;
        $display("reset_xcheck: %s unknown in %0d of %0d samples", field_names[i], unknown_counts[i], samples);
      end
    end
    if (samples == 0) begin
      $display("RESET XCHECK FAIL: no sample taken");
    end else if (unknowns > 0) begin
      $display("RESET XCHECK FAIL: %0d of %0d outputs unknown after reset (%0d unknown values in %0d samples)",
               unknown_fields, OUTPUT_FIELDS, unknowns, samples);
    end else begin
      $display("RESET XCHECK PASS: %0d control output fields known in all %0d samples up to %0.3f ns", OUTPUT_FIELDS,
               samples, $realtime);
    end
    $finish;
  end

  // Stop a hung simulation
  initial begin
    #1000;
    $display("RESET XCHECK FAIL: watchdog expired at %0.3f ns", $realtime);
    $finish;
  end

endmodule
