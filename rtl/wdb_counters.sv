// Core event counters

module wdb_counters (
  input  logic            clk,
  input  logic            reset,

  input  logic [1:0]      stale_event,
  input  logic [1:0]      malformed_event,
  input  logic [1:0]      release_error_event,
  input  logic [1:0][3:1] release_error_cause,
  input  logic [6:0]      channel0_occupancy,
  input  logic [6:0]      channel1_occupancy,

  output logic [6:0]      occupancy0,
  output logic [6:0]      occupancy1,
  output logic [7:0]      occupancy_total,
  output logic [31:0]     stale_count,
  output logic [31:0]     error_count,
  output logic [3:0]      error_cause,

  input  logic            cause_clear_capture,
  input  logic [3:0]      cause_clear_sent
);

  logic [1:0] stale_increment;
  logic [2:0] error_increment;
  logic [3:0] cause_event;
  logic [3:0] cause_increment;
  logic [3:0] cause_clear_held;

  // Collect this cycle's causes
  assign cause_event[0] = |malformed_event;
  assign cause_event[3:1] = (release_error_cause[0] & {3{release_error_event[0]}}) | (release_error_cause[1] & {3{release_error_event[1]}});

  // Sum the events of both channels one cycle ahead of the counts and causes
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_increment <= 2'd0;
      error_increment <= 3'd0;
      cause_increment <= 4'd0;
    end else begin
      stale_increment <= 2'(stale_event[0]) + 2'(stale_event[1]);
      error_increment <= 3'(malformed_event[0]) + 3'(malformed_event[1]) + 3'(release_error_event[0]) + 3'(release_error_event[1]);
      cause_increment <= cause_event;
    end
  end

  // Capture the sent clears when the core copies the snapshot, and hold them for one cycle.
  // The sent bits have been stable for at least two core_clk edges then, except after an hclk reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      cause_clear_held <= 4'd0;
    end else begin
      cause_clear_held <= cause_clear_capture ? cause_clear_sent : 4'd0;
    end
  end

  // Count, and keep the causes until a clear is applied; a cause in the same cycle wins
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_count <= 32'd0;
      error_count <= 32'd0;
      error_cause <= 4'd0;
    end else begin
      stale_count <= stale_count + 32'(stale_increment);
      error_count <= error_count + 32'(error_increment);
      error_cause <= (error_cause & ~cause_clear_held) | cause_increment;
    end
  end

  // Register occupancy and its total together
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy0 <= 7'd0;
      occupancy1 <= 7'd0;
      occupancy_total <= 8'd0;
    end else begin
      occupancy0 <= channel0_occupancy;
      occupancy1 <= channel1_occupancy;
      occupancy_total <= 8'(channel0_occupancy) + 8'(channel1_occupancy);
    end
  end

endmodule
