// Scan flush bench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  CHAINS = 9;
  localparam int  RESET_CYCLES = 8;
  localparam int  PATTERN_CYCLES = 48;
  localparam int  MARKER_START = 8;
  localparam int  MARKER_LENGTH = 6;
  localparam int  PRINT_LIMIT = 20;

  // Both clock pins at the shift rate, in phase
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #(SHIFT_PERIOD / 2.0);
    core_clk = ~core_clk;
    hclk = ~hclk;
  end

  // Ports, every functional input held at 0
  logic         core_rst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  logic         client0_valid = 1'b0;
  logic         client1_valid = 1'b0;
  logic         client2_valid = 1'b0;
  logic         client3_valid = 1'b0;
  logic [255:0] client0_data = '0;
  logic [255:0] client1_data = '0;
  logic [255:0] client2_data = '0;
  logic [255:0] client3_data = '0;
  logic [31:0]  client0_strb = '0;
  logic [31:0]  client1_strb = '0;
  logic [31:0]  client2_strb = '0;
  logic [31:0]  client3_strb = '0;
  logic [6:0]   client0_slot = '0;
  logic [6:0]   client1_slot = '0;
  logic [6:0]   client2_slot = '0;
  logic [6:0]   client3_slot = '0;
  logic [2:0]   client0_version = '0;
  logic [2:0]   client1_version = '0;
  logic [2:0]   client2_version = '0;
  logic [2:0]   client3_version = '0;
  logic         client0_sector = 1'b0;
  logic         client1_sector = 1'b0;
  logic         client2_sector = 1'b0;
  logic         client3_sector = 1'b0;
  logic [2:0]   client0_offset = '0;
  logic [2:0]   client1_offset = '0;
  logic [2:0]   client2_offset = '0;
  logic [2:0]   client3_offset = '0;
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
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  shiraz_wdb dut (.*);

  // Chain lengths and polarities from the netlist trace
  int length[CHAINS];
  bit inverting[CHAINS];
  int longest = 0;

  initial begin
    int value;
    int polarity;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)
          || !$value$plusargs($sformatf("inverting%0d=%%d", k), polarity)) begin
        $display("SCAN FLUSH FAIL: no length or polarity given for chain %0d", k);
        $finish;
      end
      length[k] = value;
      inverting[k] = polarity[0];
      longest = (value > longest) ? value : longest;
    end
  end

  // Give each chain 0011 repeated, with a run of ones at its own place as a marker
  function automatic bit pattern(int chain, int cycle);
    int marker;
    marker = MARKER_START + 3 * chain;
    if (cycle >= marker && cycle < marker + MARKER_LENGTH) begin
      return 1'b1;
    end
    return cycle[1];
  endfunction

  int  errors = 0;
  int  lane_errors = 0;
  int  checked[CHAINS];
  logic [255:0] lanes_held;
  logic [3:0]   wdclk_held;

  // Shift the patterns through every chain
  initial begin
    int cycles;
    #1;
    $display("scan_flush: functional reset for %0d cycles of %0.1f ns", RESET_CYCLES, SHIFT_PERIOD);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    scan_en = 1'b1;
    @(negedge core_clk);
    lanes_held = {lane3_data, lane2_data, lane1_data, lane0_data};
    wdclk_held = wdclk;
    if ($isunknown(lanes_held) || $isunknown(wdclk_held)) begin
      lane_errors++;
      $display("scan_flush: scan_en high, lanes or wdclk unknown (wdclk %b)", wdclk_held);
    end else begin
      $display("scan_flush: scan_en high, lanes hold known values, wdclk holds %b", wdclk_held);
    end

    cycles = longest + PATTERN_CYCLES;
    $display("scan_flush: shifting %0d cycles, longest chain %0d", cycles, longest);
    for (int t = 0; t <= cycles; t++) begin
      // Compare each output with the bit shifted in its chain's length earlier
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== (pattern(k, t - length[k]) ^ inverting[k])) begin
            errors++;
            if (errors <= PRINT_LIMIT) begin
              $display("scan_flush: chain %0d cycle %0d: scan_out is %b, expected %b", k, t, scan_out[k],
                       pattern(k, t - length[k]) ^ inverting[k]);
            end
          end
        end
      end

      // Check that the lanes and wdclk hold still
      if ({lane3_data, lane2_data, lane1_data, lane0_data} !== lanes_held || wdclk !== wdclk_held) begin
        lane_errors++;
        if (lane_errors <= PRINT_LIMIT) begin
          $display("scan_flush: lanes or wdclk moved in shift cycle %0d (wdclk %b)", t, wdclk);
        end
      end

      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, t);
      end
      if (t % 200 == 0) begin
        $display("scan_flush: cycle %0d, %0d mismatches so far", t, errors);
      end
      @(negedge core_clk);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_flush: chain %0d: %0d flops, inverting %0d, %0d bits compared", k, length[k], inverting[k],
               checked[k]);
    end
    if (errors == 0 && lane_errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains shifted intact over %0d cycles, lanes and wdclk held", CHAINS, cycles);
    end else begin
      $display("SCAN FLUSH FAIL: %0d chain mismatches, %0d cycles with the lanes or wdclk unknown or moving", errors,
               lane_errors);
    end
    $finish;
  end

endmodule
