// Release and line read-out

module wdb_release #(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             release_valid,
  input  logic [6:0]       release_slot,
  input  logic [2:0]       release_version,

  output logic [63:0]      entry_select,
  input  logic             entry_open,
  input  logic [2:0]       entry_version,
  input  logic             entry_full,
  input  logic             writeback_valid,
  input  logic [5:0]       writeback_line,
  input  logic [1:0]       writeback_flags_full,

  output logic             lookup_set,
  output logic [5:0]       lookup_line,
  output logic             mark_valid,
  output logic [5:0]       mark_line,
  output logic             free_valid,
  output logic [5:0]       free_line,

  output logic [3:0]       read_enable,
  output logic [6:0]       read_address,
  input  logic [3:0][63:0] read_data,

  output logic [127:0]     lane_data,

  output logic             release_error_event,
  output logic [3:1]       release_error_cause
);

  localparam logic CHANNEL_BIT = CHANNEL[0];

  logic         request_valid;
  logic [5:0]   request_line;
  logic [63:0]  request_select;
  logic [2:0]   request_version;

  logic [2:0]   lookup_history;
  logic         busy;
  logic         lookup;
  logic         writeback_hit;
  logic         entry_open_now;
  logic         entry_full_now;
  logic         not_open;
  logic         not_full;

  logic         found_valid;
  logic [5:0]   found_line;

  logic         address_valid;
  logic [1:0]   address_step;
  logic [5:0]   address_line;

  logic         data_valid;
  logic         data_pair;
  logic         beat_valid;
  logic [127:0] read_register;
  logic         lane_load;

  // Register the request of this channel
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= release_valid & (release_slot[0] == CHANNEL_BIT);
    end
  end

  always_ff @(posedge clk) begin
    request_line <= release_slot[6:1];
    request_select <= 64'd1 << release_slot[6:1];
    request_version <= release_version;
  end

  // Bypass the commit that the table writes back at the end of this cycle
  assign writeback_hit = writeback_valid & (writeback_line == request_line);
  assign entry_open_now = entry_open | writeback_hit;
  assign entry_full_now = writeback_hit ? (&writeback_flags_full) : entry_full;

  // Look up the slot
  // A request dropped as busy is not a lookup, so it does not extend the
  // busy window.
  assign entry_select = request_select;
  assign busy = |lookup_history;
  assign lookup = request_valid & ~busy;
  assign not_open = ~entry_open_now | (entry_version != request_version);
  assign not_full = ~entry_full_now;
  assign lookup_set = lookup & ~not_open & ~not_full;
  assign lookup_line = request_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_history <= 3'd0;
      found_valid <= 1'b0;
      release_error_event <= 1'b0;
      release_error_cause <= 3'd0;
    end else begin
      lookup_history <= {lookup_history[1:0], lookup};
      found_valid <= lookup_set;
      release_error_event <= request_valid & (busy | not_open | not_full);
      release_error_cause[1] <= lookup & not_open;
      release_error_cause[2] <= lookup & ~not_open & not_full;
      release_error_cause[3] <= request_valid & busy;
    end
  end

  always_ff @(posedge clk) begin
    found_line <= request_line;
  end

  // Mark the slot releasing one edge after the lookup
  // The write is taken off the lookup path. Every reader in between sees
  // the slot releasing through its own bypass, and the next lookup of this
  // channel comes at least four cycles later.
  assign mark_valid = found_valid;
  assign mark_line = found_line;

  // Step the read address through the four reads of the line
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_step <= 2'd0;
    end else if (found_valid) begin
      address_valid <= 1'b1;
      address_step <= 2'd0;
    end else if (address_valid) begin
      address_valid <= (address_step != 2'd3);
      address_step <= address_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid) begin
      address_line <= found_line;
    end
  end

  assign read_address = {address_line, address_step[1]};
  assign read_enable = {{2{address_valid & address_step[0]}}, {2{address_valid & ~address_step[0]}}};

  // Free the slot with the last read
  assign free_valid = address_valid & (address_step == 2'd3);
  assign free_line = address_line;

  // Capture the SRAM pair that was read
  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      data_valid <= address_valid;
      beat_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_pair <= address_step[0];
    read_register <= data_pair ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
  end

  // Drive the lanes, zero when no beat is due
  assign lane_load = beat_valid & ~reset;

  always_ff @(posedge clk) begin
    lane_data <= lane_load ? read_register : 128'd0;
  end

endmodule
