// Shiraz-WDB write-data buffer

module shiraz_wdb #(
  parameter int INGRESS_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hrst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         client0_valid,
  output logic         client0_ready,
  input  logic [255:0] client0_data,
  input  logic [31:0]  client0_strb,
  input  logic [6:0]   client0_slot,
  input  logic [2:0]   client0_version,
  input  logic         client0_sector,
  input  logic [2:0]   client0_offset,
  output logic         client0_resp_valid,
  output logic         client0_resp_stale,

  input  logic         client1_valid,
  output logic         client1_ready,
  input  logic [255:0] client1_data,
  input  logic [31:0]  client1_strb,
  input  logic [6:0]   client1_slot,
  input  logic [2:0]   client1_version,
  input  logic         client1_sector,
  input  logic [2:0]   client1_offset,
  output logic         client1_resp_valid,
  output logic         client1_resp_stale,

  input  logic         client2_valid,
  output logic         client2_ready,
  input  logic [255:0] client2_data,
  input  logic [31:0]  client2_strb,
  input  logic [6:0]   client2_slot,
  input  logic [2:0]   client2_version,
  input  logic         client2_sector,
  input  logic [2:0]   client2_offset,
  output logic         client2_resp_valid,
  output logic         client2_resp_stale,

  input  logic         client3_valid,
  output logic         client3_ready,
  input  logic [255:0] client3_data,
  input  logic [31:0]  client3_strb,
  input  logic [6:0]   client3_slot,
  input  logic [2:0]   client3_version,
  input  logic         client3_sector,
  input  logic [2:0]   client3_offset,
  output logic         client3_resp_valid,
  output logic         client3_resp_stale,

  input  logic         release_valid,
  input  logic [6:0]   release_slot,
  input  logic [2:0]   release_version,

  output logic         status0_valid,
  output logic [6:0]   status0_slot,
  output logic [2:0]   status0_version,
  output logic [1:0]   status0_sector_valid,
  output logic [1:0]   status0_sector_full,

  output logic         status1_valid,
  output logic [6:0]   status1_slot,
  output logic [2:0]   status1_version,
  output logic [1:0]   status1_sector_valid,
  output logic [1:0]   status1_sector_full,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [6:0]   fill_slot,
  input  logic [2:0]   fill_version,
  input  logic         fill_sector,
  input  logic [255:0] fill_data,
  output logic         fill_resp_valid,
  output logic         fill_resp_stale,

  output logic [63:0]  lane0_data,
  output logic [63:0]  lane1_data,
  output logic [63:0]  lane2_data,
  output logic [63:0]  lane3_data,
  output logic [3:0]   wdclk,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  localparam int SNAPSHOT_WIDTH = 90;

  logic                      core_reset;
  logic                      ahb_reset;
  logic [4:0]                control;
  logic [4:0]                core_enable;

  logic [3:0]                head_valid;
  logic [3:0][255:0]         head_data;
  logic [3:0][31:0]          head_strb;
  logic [3:0][6:0]           head_slot;
  logic [3:0][2:0]           head_version;
  logic [3:0]                head_sector;
  logic [3:0][2:0]           head_offset;
  logic [3:0]                head_malformed;
  logic [3:0]                head_pop;
  logic [1:0][3:0]           channel_head_pop;

  logic                      fill_head_valid;
  logic [6:0]                fill_head_slot;
  logic [2:0]                fill_head_version;
  logic                      fill_head_sector;
  logic [255:0]              fill_head_data;
  logic                      fill_head_pop;
  logic [1:0]                channel_fill_head_pop;

  logic [1:0][3:0]           client_resp_valid;
  logic [1:0][3:0]           client_resp_stale;
  logic [1:0]                channel_fill_resp_valid;
  logic [1:0]                channel_fill_resp_stale;
  logic [1:0][127:0]         lane_data;
  logic [1:0]                stale_event;
  logic [1:0]                malformed_event;
  logic [1:0]                release_error_event;
  logic [1:0][3:1]           release_error_cause;
  logic [1:0][6:0]           occupancy;

  logic [6:0]                core_occupancy0;
  logic [6:0]                core_occupancy1;
  logic [7:0]                core_occupancy_total;
  logic [31:0]               core_stale_count;
  logic [31:0]               core_error_count;
  logic [3:0]                core_error_cause;
  logic [SNAPSHOT_WIDTH-1:0] core_snapshot;
  logic [SNAPSHOT_WIDTH-1:0] ahb_snapshot;
  logic                      round_end;
  logic                      core_refresh;
  logic [3:0]                cause_clear_sent;

  logic                      unused_scan_in;

  // Synchronize the resets
  wdb_reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  wdb_reset_sync u_ahb_reset_sync (
    .clk     (hclk),
    .reset_n (hrst_n),
    .reset   (ahb_reset)
  );

  // Client ingress FIFOs
  wdb_ingress #(
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress0 (
    .clk            (core_clk),
    .reset          (core_reset),
    .enable         (core_enable[0]),
    .scan_en        (scan_en),
    .valid          (client0_valid),
    .ready          (client0_ready),
    .data           (client0_data),
    .strb           (client0_strb),
    .slot           (client0_slot),
    .version        (client0_version),
    .sector         (client0_sector),
    .offset         (client0_offset),
    .head_valid     (head_valid[0]),
    .head_data      (head_data[0]),
    .head_strb      (head_strb[0]),
    .head_slot      (head_slot[0]),
    .head_version   (head_version[0]),
    .head_sector    (head_sector[0]),
    .head_offset    (head_offset[0]),
    .head_malformed (head_malformed[0]),
    .head_pop       (head_pop[0])
  );

  wdb_ingress #(
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress1 (
    .clk            (core_clk),
    .reset          (core_reset),
    .enable         (core_enable[1]),
    .scan_en        (scan_en),
    .valid          (client1_valid),
    .ready          (client1_ready),
    .data           (client1_data),
    .strb           (client1_strb),
    .slot           (client1_slot),
    .version        (client1_version),
    .sector         (client1_sector),
    .offset         (client1_offset),
    .head_valid     (head_valid[1]),
    .head_data      (head_data[1]),
    .head_strb      (head_strb[1]),
    .head_slot      (head_slot[1]),
    .head_version   (head_version[1]),
    .head_sector    (head_sector[1]),
    .head_offset    (head_offset[1]),
    .head_malformed (head_malformed[1]),
    .head_pop       (head_pop[1])
  );

  wdb_ingress #(
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress2 (
    .clk            (core_clk),
    .reset          (core_reset),
    .enable         (core_enable[2]),
    .scan_en        (scan_en),
    .valid          (client2_valid),
    .ready          (client2_ready),
    .data           (client2_data),
    .strb           (client2_strb),
    .slot           (client2_slot),
    .version        (client2_version),
    .sector         (client2_sector),
    .offset         (client2_offset),
    .head_valid     (head_valid[2]),
    .head_data      (head_data[2]),
    .head_strb      (head_strb[2]),
    .head_slot      (head_slot[2]),
    .head_version   (head_version[2]),
    .head_sector    (head_sector[2]),
    .head_offset    (head_offset[2]),
    .head_malformed (head_malformed[2]),
    .head_pop       (head_pop[2])
  );

  wdb_ingress #(
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress3 (
    .clk            (core_clk),
    .reset          (core_reset),
    .enable         (core_enable[3]),
    .scan_en        (scan_en),
    .valid          (client3_valid),
    .ready          (client3_ready),
    .data           (client3_data),
    .strb           (client3_strb),
    .slot           (client3_slot),
    .version        (client3_version),
    .sector         (client3_sector),
    .offset         (client3_offset),
    .head_valid     (head_valid[3]),
    .head_data      (head_data[3]),
    .head_strb      (head_strb[3]),
    .head_slot      (head_slot[3]),
    .head_version   (head_version[3]),
    .head_sector    (head_sector[3]),
    .head_offset    (head_offset[3]),
    .head_malformed (head_malformed[3]),
    .head_pop       (head_pop[3])
  );

  // Fill buffer
  wdb_fill u_fill (
    .clk          (core_clk),
    .reset        (core_reset),
    .enable       (core_enable[4]),
    .scan_en      (scan_en),
    .valid        (fill_valid),
    .ready        (fill_ready),
    .slot         (fill_slot),
    .version      (fill_version),
    .sector       (fill_sector),
    .data         (fill_data),
    .head_valid   (fill_head_valid),
    .head_slot    (fill_head_slot),
    .head_version (fill_head_version),
    .head_sector  (fill_head_sector),
    .head_data    (fill_head_data),
    .head_pop     (fill_head_pop)
  );

  // Pop a head granted by either channel
  assign head_pop = channel_head_pop[0] | channel_head_pop[1];
  assign fill_head_pop = channel_fill_head_pop[0] | channel_fill_head_pop[1];

  // Pseudo-channels
  wdb_channel #(
    .CHANNEL (0)
  ) u_channel0 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_strb           (head_strb),
    .head_slot           (head_slot),
    .head_version        (head_version),
    .head_sector         (head_sector),
    .head_offset         (head_offset),
    .head_malformed      (head_malformed),
    .head_pop            (channel_head_pop[0]),
    .fill_head_valid     (fill_head_valid),
    .fill_head_slot      (fill_head_slot),
    .fill_head_version   (fill_head_version),
    .fill_head_sector    (fill_head_sector),
    .fill_head_data      (fill_head_data),
    .fill_head_pop       (channel_fill_head_pop[0]),
    .client_resp_valid   (client_resp_valid[0]),
    .client_resp_stale   (client_resp_stale[0]),
    .fill_resp_valid     (channel_fill_resp_valid[0]),
    .fill_resp_stale     (channel_fill_resp_stale[0]),
    .status_valid        (status0_valid),
    .status_slot         (status0_slot),
    .status_version      (status0_version),
    .status_sector_valid (status0_sector_valid),
    .status_sector_full  (status0_sector_full),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .release_version     (release_version),
    .lane_data           (lane_data[0]),
    .stale_event         (stale_event[0]),
    .malformed_event     (malformed_event[0]),
    .release_error_event (release_error_event[0]),
    .release_error_cause (release_error_cause[0]),
    .occupancy           (occupancy[0])
  );

  wdb_channel #(
    .CHANNEL (1)
  ) u_channel1 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_strb           (head_strb),
    .head_slot           (head_slot),
    .head_version        (head_version),
    .head_sector         (head_sector),
    .head_offset         (head_offset),
    .head_malformed      (head_malformed),
    .head_pop            (channel_head_pop[1]),
    .fill_head_valid     (fill_head_valid),
    .fill_head_slot      (fill_head_slot),
    .fill_head_version   (fill_head_version),
    .fill_head_sector    (fill_head_sector),
    .fill_head_data      (fill_head_data),
    .fill_head_pop       (channel_fill_head_pop[1]),
    .client_resp_valid   (client_resp_valid[1]),
    .client_resp_stale   (client_resp_stale[1]),
    .fill_resp_valid     (channel_fill_resp_valid[1]),
    .fill_resp_stale     (channel_fill_resp_stale[1]),
    .status_valid        (status1_valid),
    .status_slot         (status1_slot),
    .status_version      (status1_version),
    .status_sector_valid (status1_sector_valid),
    .status_sector_full  (status1_sector_full),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .release_version     (release_version),
    .lane_data           (lane_data[1]),
    .stale_event         (stale_event[1]),
    .malformed_event     (malformed_event[1]),
    .release_error_event (release_error_event[1]),
    .release_error_cause (release_error_cause[1]),
    .occupancy           (occupancy[1])
  );

  // Merge the responses of both channels.
  // A client has one FIFO head, so only one channel can answer it in a cycle, and a channel holds stale low without valid.
  assign client0_resp_valid = client_resp_valid[0][0] | client_resp_valid[1][0];
  assign client0_resp_stale = client_resp_stale[0][0] | client_resp_stale[1][0];
  assign client1_resp_valid = client_resp_valid[0][1] | client_resp_valid[1][1];
  assign client1_resp_stale = client_resp_stale[0][1] | client_resp_stale[1][1];
  assign client2_resp_valid = client_resp_valid[0][2] | client_resp_valid[1][2];
  assign client2_resp_stale = client_resp_stale[0][2] | client_resp_stale[1][2];
  assign client3_resp_valid = client_resp_valid[0][3] | client_resp_valid[1][3];
  assign client3_resp_stale = client_resp_stale[0][3] | client_resp_stale[1][3];
  assign fill_resp_valid = channel_fill_resp_valid[0] | channel_fill_resp_valid[1];
  assign fill_resp_stale = channel_fill_resp_stale[0] | channel_fill_resp_stale[1];

  // Lanes, two per pseudo-channel
  wdb_lane u_lane0 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .data_in   (lane_data[0][63:0]),
    .lane_data (lane0_data),
    .wdclk     (wdclk[0])
  );

  wdb_lane u_lane1 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .data_in   (lane_data[0][127:64]),
    .lane_data (lane1_data),
    .wdclk     (wdclk[1])
  );

  wdb_lane u_lane2 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .data_in   (lane_data[1][63:0]),
    .lane_data (lane2_data),
    .wdclk     (wdclk[2])
  );

  wdb_lane u_lane3 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .data_in   (lane_data[1][127:64]),
    .lane_data (lane3_data),
    .wdclk     (wdclk[3])
  );

  // Count core events
  wdb_counters u_counters (
    .clk                 (core_clk),
    .reset               (core_reset),
    .stale_event         (stale_event),
    .malformed_event     (malformed_event),
    .release_error_event (release_error_event),
    .release_error_cause (release_error_cause),
    .channel0_occupancy  (occupancy[0]),
    .channel1_occupancy  (occupancy[1]),
    .occupancy0          (core_occupancy0),
    .occupancy1          (core_occupancy1),
    .occupancy_total     (core_occupancy_total),
    .stale_count         (core_stale_count),
    .error_count         (core_error_count),
    .error_cause         (core_error_cause),
    .cause_clear_capture (core_refresh),
    .cause_clear_sent    (cause_clear_sent)
  );

  // Cross enables to the core and core values to hclk
  assign core_snapshot = {core_error_cause, core_error_count, core_stale_count, core_occupancy_total, core_occupancy1, core_occupancy0};

  wdb_cdc #(
    .WIDTH (SNAPSHOT_WIDTH)
  ) u_cdc (
    .core_clk    (core_clk),
    .hclk        (hclk),
    .ahb_reset   (ahb_reset),
    .scan_en     (scan_en),
    .ahb_control (control),
    .core_enable (core_enable),
    .core_values (core_snapshot),
    .ahb_values  (ahb_snapshot),
    .round_end   (round_end),
    .core_refresh (core_refresh)
  );

  // AHB-Lite registers
  wdb_ahb_regs u_ahb (
    .hclk            (hclk),
    .reset           (ahb_reset),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hrdata          (ahb_hrdata),
    .hresp           (ahb_hresp),
    .control         (control),
    .occupancy0      (ahb_snapshot[6:0]),
    .occupancy1      (ahb_snapshot[13:7]),
    .occupancy_total (ahb_snapshot[21:14]),
    .stale_count     (ahb_snapshot[53:22]),
    .error_count     (ahb_snapshot[85:54]),
    .error_cause     (ahb_snapshot[89:86]),
    .round_end       (round_end),
    .cause_clear_sent (cause_clear_sent)
  );

  // Tie the scan outputs until the chains are stitched after placement
  assign scan_out = 9'd0;

  // Leave the scan inputs unread until the chains are stitched
  assign unused_scan_in = ^scan_in;

endmodule
