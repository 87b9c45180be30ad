// Pseudo-channel core

module wdb_channel #(
  parameter int CHANNEL = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        head_valid,
  input  logic [3:0][255:0] head_data,
  input  logic [3:0][31:0]  head_strb,
  input  logic [3:0][6:0]   head_slot,
  input  logic [3:0][2:0]   head_version,
  input  logic [3:0]        head_sector,
  input  logic [3:0][2:0]   head_offset,
  input  logic [3:0]        head_malformed,
  output logic [3:0]        head_pop,
  input  logic              fill_head_valid,
  input  logic [6:0]        fill_head_slot,
  input  logic [2:0]        fill_head_version,
  input  logic              fill_head_sector,
  input  logic [255:0]      fill_head_data,
  output logic              fill_head_pop,
  output logic [3:0]        client_resp_valid,
  output logic [3:0]        client_resp_stale,
  output logic              fill_resp_valid,
  output logic              fill_resp_stale,
  output logic              status_valid,
  output logic [6:0]        status_slot,
  output logic [2:0]        status_version,
  output logic [1:0]        status_sector_valid,
  output logic [1:0]        status_sector_full,
  input  logic              release_valid,
  input  logic [6:0]        release_slot,
  input  logic [2:0]        release_version,
  output logic [127:0]      lane_data,
  output logic              stale_event,
  output logic              malformed_event,
  output logic              release_error_event,
  output logic [3:1]        release_error_cause,
  output logic [6:0]        occupancy
);

  localparam logic CHANNEL_BIT = CHANNEL[0];

  // Operation leaving the steering stage
  logic            op_valid;
  logic [1:0]      op_client;
  logic            op_fill;
  logic            op_malformed;
  logic [5:0]      op_line;
  logic [2:0]      op_version;
  logic            op_sector;
  logic [31:0]     op_strobe;
  logic [255:0]    op_data;

  // Mask SRAM ports
  logic            mask_read_enable;
  logic [5:0]      mask_read_address;
  logic [63:0]     mask_read_data;
  logic            mask_write_enable;
  logic [5:0]      mask_write_address;
  logic [63:0]     mask_write_data;

  // Data SRAM ports
  logic [3:0]      data_write_enable;
  logic [6:0]      data_write_address;
  logic [255:0]    data_write_data;
  logic [31:0]     data_write_byte_enable;
  logic [3:0]      data_read_enable;
  logic [6:0]      data_read_address;
  logic [3:0][63:0] data_read_data;

  // Slot table ports
  logic [63:0]     commit_select;
  logic            commit_open;
  logic            commit_free;
  logic [2:0]      commit_version;
  logic [1:0]      commit_valid;
  logic [1:0]      commit_full;
  logic [63:0]     release_select;
  logic            release_open;
  logic [2:0]      release_entry_version;
  logic            release_full;
  logic            opening;
  logic            writeback_valid;
  logic [5:0]      writeback_line;
  logic [1:0]      writeback_flags_valid;
  logic [1:0]      writeback_flags_full;
  logic            lookup_set;
  logic [5:0]      lookup_line;
  logic            mark_valid;
  logic [5:0]      mark_line;
  logic            free_valid;
  logic [5:0]      free_line;

  logic [5:0]      status_line;

  wdb_steer #(
    .CHANNEL (CHANNEL)
  ) u_steer (
    .clk               (clk),
    .reset             (reset),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_strb         (head_strb),
    .head_slot         (head_slot),
    .head_version      (head_version),
    .head_sector       (head_sector),
    .head_offset       (head_offset),
    .head_malformed    (head_malformed),
    .head_pop          (head_pop),
    .fill_head_valid   (fill_head_valid),
    .fill_head_slot    (fill_head_slot),
    .fill_head_version (fill_head_version),
    .fill_head_sector  (fill_head_sector),
    .fill_head_data    (fill_head_data),
    .fill_head_pop     (fill_head_pop),
    .op_valid          (op_valid),
    .op_client         (op_client),
    .op_fill           (op_fill),
    .op_malformed      (op_malformed),
    .op_line           (op_line),
    .op_version        (op_version),
    .op_sector         (op_sector),
    .op_strobe         (op_strobe),
    .op_data           (op_data)
  );

  wdb_commit u_commit (
    .clk                    (clk),
    .reset                  (reset),
    .op_valid               (op_valid),
    .op_client              (op_client),
    .op_fill                (op_fill),
    .op_malformed           (op_malformed),
    .op_line                (op_line),
    .op_version             (op_version),
    .op_sector              (op_sector),
    .op_strobe              (op_strobe),
    .op_data                (op_data),
    .mask_read_enable       (mask_read_enable),
    .mask_read_address      (mask_read_address),
    .mask_read_data         (mask_read_data),
    .mask_write_enable      (mask_write_enable),
    .mask_write_address     (mask_write_address),
    .mask_write_data        (mask_write_data),
    .data_write_enable      (data_write_enable),
    .data_write_address     (data_write_address),
    .data_write_data        (data_write_data),
    .data_write_byte_enable (data_write_byte_enable),
    .entry_select           (commit_select),
    .entry_open             (commit_open),
    .entry_free             (commit_free),
    .entry_version          (commit_version),
    .entry_valid            (commit_valid),
    .entry_full             (commit_full),
    .opening                (opening),
    .writeback_valid        (writeback_valid),
    .writeback_line         (writeback_line),
    .writeback_flags_valid  (writeback_flags_valid),
    .writeback_flags_full   (writeback_flags_full),
    .lookup_set             (lookup_set),
    .lookup_line            (lookup_line),
    .mark_valid             (mark_valid),
    .mark_line              (mark_line),
    .free_valid             (free_valid),
    .free_line              (free_line),
    .client_resp_valid      (client_resp_valid),
    .client_resp_stale      (client_resp_stale),
    .fill_resp_valid        (fill_resp_valid),
    .fill_resp_stale        (fill_resp_stale),
    .status_valid           (status_valid),
    .status_line            (status_line),
    .status_version         (status_version),
    .status_sector_valid    (status_sector_valid),
    .status_sector_full     (status_sector_full),
    .stale_event            (stale_event),
    .malformed_event        (malformed_event)
  );

  assign status_slot = {status_line, CHANNEL_BIT};

  wdb_slot_table u_slot_table (
    .clk                   (clk),
    .reset                 (reset),
    .commit_select         (commit_select),
    .commit_open           (commit_open),
    .commit_free           (commit_free),
    .commit_version        (commit_version),
    .commit_valid          (commit_valid),
    .commit_full           (commit_full),
    .release_select        (release_select),
    .release_open          (release_open),
    .release_version       (release_entry_version),
    .release_full          (release_full),
    .mark_valid            (mark_valid),
    .mark_line             (mark_line),
    .writeback_valid       (writeback_valid),
    .writeback_line        (writeback_line),
    .writeback_flags_valid (writeback_flags_valid),
    .writeback_flags_full  (writeback_flags_full),
    .opening               (opening),
    .free_valid            (free_valid),
    .free_line             (free_line),
    .occupancy             (occupancy)
  );

  wdb_release #(
    .CHANNEL (CHANNEL)
  ) u_release (
    .clk                  (clk),
    .reset                (reset),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_version      (release_version),
    .entry_select         (release_select),
    .entry_open           (release_open),
    .entry_version        (release_entry_version),
    .entry_full           (release_full),
    .writeback_valid      (writeback_valid),
    .writeback_line       (writeback_line),
    .writeback_flags_full (writeback_flags_full),
    .lookup_set           (lookup_set),
    .lookup_line          (lookup_line),
    .mark_valid           (mark_valid),
    .mark_line            (mark_line),
    .free_valid           (free_valid),
    .free_line            (free_line),
    .read_enable          (data_read_enable),
    .read_address         (data_read_address),
    .read_data            (data_read_data),
    .lane_data            (lane_data),
    .release_error_event  (release_error_event),
    .release_error_cause  (release_error_cause)
  );

  // Data SRAMs, SRAM k holding sector bytes 8k to 8k+7
  wdb_sram_data u_data0 (
    .clk               (clk),
    .read_enable       (data_read_enable[0]),
    .read_address      (data_read_address),
    .read_data         (data_read_data[0]),
    .write_enable      (data_write_enable[0]),
    .write_address     (data_write_address),
    .write_data        (data_write_data[63:0]),
    .write_byte_enable (data_write_byte_enable[7:0])
  );

  wdb_sram_data u_data1 (
    .clk               (clk),
    .read_enable       (data_read_enable[1]),
    .read_address      (data_read_address),
    .read_data         (data_read_data[1]),
    .write_enable      (data_write_enable[1]),
    .write_address     (data_write_address),
    .write_data        (data_write_data[127:64]),
    .write_byte_enable (data_write_byte_enable[15:8])
  );

  wdb_sram_data u_data2 (
    .clk               (clk),
    .read_enable       (data_read_enable[2]),
    .read_address      (data_read_address),
    .read_data         (data_read_data[2]),
    .write_enable      (data_write_enable[2]),
    .write_address     (data_write_address),
    .write_data        (data_write_data[191:128]),
    .write_byte_enable (data_write_byte_enable[23:16])
  );

  wdb_sram_data u_data3 (
    .clk               (clk),
    .read_enable       (data_read_enable[3]),
    .read_address      (data_read_address),
    .read_data         (data_read_data[3]),
    .write_enable      (data_write_enable[3]),
    .write_address     (data_write_address),
    .write_data        (data_write_data[255:192]),
    .write_byte_enable (data_write_byte_enable[31:24])
  );

  // Byte mask SRAM, one row per line
  wdb_sram_mask u_mask (
    .clk           (clk),
    .read_enable   (mask_read_enable),
    .read_address  (mask_read_address),
    .read_data     (mask_read_data),
    .write_enable  (mask_write_enable),
    .write_address (mask_write_address),
    .write_data    (mask_write_data)
  );

endmodule
