// Lane launch stage

module wdb_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [63:0] data_in,
  output logic [63:0] lane_data,
  output logic        wdclk
);

  logic lane_enable;
  logic lane_clk;

  // Hold the lane in scan shift
  assign lane_enable = ~scan_en;

  wdb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

  // Launch flops
  always_ff @(posedge lane_clk) begin
    lane_data <= data_in;
  end

  // Forward the inverted lane clock, so wdclk falls on the launching edge
  wdb_clock_invert u_clock_invert (
    .clk          (lane_clk),
    .clk_inverted (wdclk)
  );

endmodule
