// Commit pipeline

module wdb_commit (
  input  logic         clk,
  input  logic         reset,

  input  logic         op_valid,
  input  logic [1:0]   op_client,
  input  logic         op_fill,
  input  logic         op_malformed,
  input  logic [5:0]   op_line,
  input  logic [2:0]   op_version,
  input  logic         op_sector,
  input  logic [31:0]  op_strobe,
  input  logic [255:0] op_data,

  output logic         mask_read_enable,
  output logic [5:0]   mask_read_address,
  input  logic [63:0]  mask_read_data,
  output logic         mask_write_enable,
  output logic [5:0]   mask_write_address,
  output logic [63:0]  mask_write_data,

  output logic [3:0]   data_write_enable,
  output logic [6:0]   data_write_address,
  output logic [255:0] data_write_data,
  output logic [31:0]  data_write_byte_enable,

  output logic [63:0]  entry_select,
  input  logic         entry_open,
  input  logic         entry_free,
  input  logic [2:0]   entry_version,
  input  logic [1:0]   entry_valid,
  input  logic [1:0]   entry_full,

  output logic         opening,

  output logic         writeback_valid,
  output logic [5:0]   writeback_line,
  output logic [1:0]   writeback_flags_valid,
  output logic [1:0]   writeback_flags_full,

  input  logic         lookup_set,
  input  logic [5:0]   lookup_line,
  input  logic         mark_valid,
  input  logic [5:0]   mark_line,
  input  logic         free_valid,
  input  logic [5:0]   free_line,

  output logic [3:0]   client_resp_valid,
  output logic [3:0]   client_resp_stale,
  output logic         fill_resp_valid,
  output logic         fill_resp_stale,

  output logic         status_valid,
  output logic [5:0]   status_line,
  output logic [2:0]   status_version,
  output logic [1:0]   status_sector_valid,
  output logic [1:0]   status_sector_full,

  output logic         stale_event,
  output logic         malformed_event
);

  // Operation in M
  logic         mask_valid;
  logic [1:0]   mask_client;
  logic         mask_fill;
  logic         mask_malformed;
  logic [5:0]   mask_line;
  logic [63:0]  mask_select;
  logic [2:0]   mask_version;
  logic         mask_sector;
  logic [31:0]  mask_strobe;
  logic [255:0] mask_data;

  logic         mask_free_hit;
  logic         mask_lookup_hit;
  logic         mask_mark_hit;
  logic         mask_previous_match;
  logic         mask_second_hit;
  logic         mask_version_ok;
  logic [1:0]   mask_stored_valid;
  logic [1:0]   mask_flags_valid;
  logic [1:0]   mask_flags_full;
  logic [63:0]  mask_row;
  logic [31:0]  mask_row_half;
  logic         mask_full_candidate;
  logic [31:0]  mask_byte_enable;
  logic [3:0]   mask_strobe_any;

  // Operation in W
  logic         write_valid;
  logic [1:0]   write_client;
  logic         write_fill;
  logic         write_malformed;
  logic [5:0]   write_line;
  logic [2:0]   write_version;
  logic         write_sector;
  logic [31:0]  write_strobe;
  logic [255:0] write_data;

  logic         write_version_ok;
  logic         write_open;
  logic         write_free;
  logic         write_lookup_hit;
  logic         write_previous_match;
  logic [1:0]   write_flags_valid;
  logic [1:0]   write_flags_full;
  logic [63:0]  write_row;
  logic         write_full_candidate;
  logic [31:0]  write_byte_enable;
  logic [3:0]   write_strobe_any;

  logic         previous_hit;
  logic         eligible;
  logic         state_open;
  logic         state_free;
  logic         commit;
  logic [63:0]  base_row;
  logic [31:0]  previous_byte_enable;
  logic [63:0]  placed_strobe;
  logic [63:0]  new_row;
  logic [31:0]  previous_half;
  logic         sector_full;
  logic [1:0]   flags_valid;
  logic [1:0]   flags_full;
  logic [1:0]   sector_select;
  logic [1:0]   valid_after;
  logic [1:0]   full_after;
  logic         flags_changed;

  // Last operation that left W
  logic         last_commit;
  logic [5:0]   last_line;
  logic [63:0]  last_row;
  logic [1:0]   last_flags_valid;
  logic [1:0]   last_flags_full;

  // Read the mask row in L
  assign mask_read_enable = op_valid;
  assign mask_read_address = op_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    mask_client <= op_client;
    mask_fill <= op_fill;
    mask_malformed <= op_malformed;
    mask_line <= op_line;
    mask_select <= 64'd1 << op_line;
    mask_version <= op_version;
    mask_sector <= op_sector;
    mask_strobe <= op_strobe;
    mask_data <= op_data;
  end

  // Look up the slot entry in M
  assign entry_select = mask_select;

  // Compare with the table writes at the end of this cycle
  // W sees the entry read here plus everything the table latches at the end
  // of this cycle: the free, the release lookup of this cycle and the mark
  // of the previous one, the write-back of the commit that left W in the
  // previous cycle, and the commit now in W. That last decision is not made
  // yet, so only its line match is kept and W combines it with the commit.
  assign mask_free_hit = free_valid & (free_line == mask_line);
  assign mask_lookup_hit = lookup_set & (lookup_line == mask_line);
  assign mask_mark_hit = mark_valid & (mark_line == mask_line);
  assign mask_previous_match = write_valid & (write_line == mask_line);
  assign mask_second_hit = last_commit & (last_line == mask_line);

  // Check the version, one ahead when the slot is freed now
  assign mask_version_ok = mask_free_hit ? (mask_version == entry_version + 3'd1) : (mask_version == entry_version);

  // Take the flags of the write-back when it hits the line
  assign mask_stored_valid = mask_free_hit ? 2'b00 : entry_valid;
  assign mask_flags_valid = mask_second_hit ? last_flags_valid : mask_stored_valid;
  assign mask_flags_full = mask_second_hit ? last_flags_full : (mask_free_hit ? 2'b00 : entry_full);

  // Qualify the stored row, or forward the row committed two cycles ahead
  // A commit two cycles ahead on this line wrote the row on the edge that
  // latched this read, so the SRAM word is unknown and the last-row register
  // is used instead.
  assign mask_row = mask_second_hit ? last_row : (mask_read_data & {{32{mask_stored_valid[1]}}, {32{mask_stored_valid[0]}}});
  assign mask_row_half = mask_sector ? mask_row[63:32] : mask_row[31:0];
  assign mask_full_candidate = &(mask_row_half | mask_strobe);

  // Enable data bytes, a fill only where no client byte is committed
  assign mask_byte_enable = mask_fill ? ~mask_row_half : mask_strobe;

  for (genvar k = 0; k < 4; k++) begin : g_strobe_any
    assign mask_strobe_any[k] = |mask_strobe[8*k +: 8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_client <= mask_client;
    write_fill <= mask_fill;
    write_malformed <= mask_malformed;
    write_line <= mask_line;
    write_version <= mask_version;
    write_sector <= mask_sector;
    write_strobe <= mask_strobe;
    write_data <= mask_data;
    write_version_ok <= mask_version_ok;
    write_open <= (entry_open | mask_second_hit) & ~mask_free_hit;
    write_free <= (entry_free & ~mask_second_hit) | mask_free_hit;
    write_lookup_hit <= mask_lookup_hit | mask_mark_hit;
    write_previous_match <= mask_previous_match;
    write_flags_valid <= mask_flags_valid;
    write_flags_full <= mask_flags_full;
    write_row <= mask_row;
    write_full_candidate <= mask_full_candidate;
    write_byte_enable <= mask_byte_enable;
    write_strobe_any <= mask_strobe_any;
  end

  // Decide commit or stale in W
  assign previous_hit = write_previous_match & last_commit;
  assign eligible = write_valid & ~write_malformed & write_version_ok;
  assign state_open = ~write_lookup_hit & (previous_hit | write_open);
  assign state_free = write_free & ~previous_hit;
  assign opening = eligible & state_free & ~write_fill;
  assign commit = (eligible & state_open) | opening;

  // Merge the strobe into the base row
  assign base_row = previous_hit ? last_row : write_row;
  assign placed_strobe = write_sector ? {write_strobe, 32'd0} : {32'd0, write_strobe};
  assign new_row = base_row | placed_strobe;

  // Find the sector full flag and the byte enables
  assign previous_half = write_sector ? last_row[63:32] : last_row[31:0];
  assign sector_full = previous_hit ? &(previous_half | write_strobe) : write_full_candidate;
  assign previous_byte_enable = write_fill ? ~previous_half : write_strobe;
  assign data_write_byte_enable = previous_hit ? previous_byte_enable : write_byte_enable;

  assign data_write_enable = write_strobe_any & {4{commit}};
  assign data_write_address = {write_line, write_sector};
  assign data_write_data = write_data;

  assign mask_write_enable = commit;
  assign mask_write_address = write_line;
  assign mask_write_data = new_row;

  // Form the flags after the commit
  assign flags_valid = previous_hit ? last_flags_valid : write_flags_valid;
  assign flags_full = previous_hit ? last_flags_full : write_flags_full;
  assign sector_select = {write_sector, ~write_sector};
  assign valid_after = flags_valid | sector_select;
  assign full_after = (flags_full & ~sector_select) | (sector_select & {2{sector_full}});
  assign flags_changed = ~(|(flags_valid & sector_select)) | (sector_full & ~(|(flags_full & sector_select)));

  // Keep the last operation for forwarding
  always_ff @(posedge clk) begin
    if (reset) begin
      last_commit <= 1'b0;
    end else begin
      last_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    last_line <= write_line;
    last_row <= new_row;
    last_flags_valid <= valid_after;
    last_flags_full <= full_after;
  end

  // Write the slot entry back from the last operation
  // The table takes the commit one edge after W, which keeps the wide table
  // fan-out out of W. Both table readers bypass this write-back.
  assign writeback_valid = last_commit;
  assign writeback_line = last_line;
  assign writeback_flags_valid = last_flags_valid;
  assign writeback_flags_full = last_flags_full;

  // Register responses and events
  always_ff @(posedge clk) begin
    if (reset) begin
      client_resp_valid <= 4'd0;
      client_resp_stale <= 4'd0;
      fill_resp_valid <= 1'b0;
      fill_resp_stale <= 1'b0;
      stale_event <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        client_resp_valid[c] <= write_valid & ~write_fill & (write_client == 2'(c));
        client_resp_stale[c] <= write_valid & ~write_fill & (write_client == 2'(c)) & ~commit;
      end
      fill_resp_valid <= write_valid & write_fill;
      fill_resp_stale <= write_valid & write_fill & ~commit;
      stale_event <= write_valid & ~write_malformed & ~commit;
      malformed_event <= write_valid & write_malformed;
    end
  end

  // Register the sector status word
  always_ff @(posedge clk) begin
    if (reset) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= commit & flags_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_line <= 6'd0;
      status_version <= 3'd0;
      status_sector_valid <= 2'd0;
      status_sector_full <= 2'd0;
    end else if (write_valid) begin
      status_line <= write_line;
      status_version <= write_version;
      status_sector_valid <= valid_after;
      status_sector_full <= full_after;
    end
  end

endmodule
