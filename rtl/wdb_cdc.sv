// Clock-domain crossings

module wdb_cdc #(
  parameter int WIDTH = 90
) (
  input  logic             core_clk,
  input  logic             hclk,
  input  logic             ahb_reset,
  input  logic             scan_en,

  input  logic [4:0]       ahb_control,
  output logic [4:0]       core_enable,

  input  logic [WIDTH-1:0] core_values,
  output logic [WIDTH-1:0] ahb_values,

  output logic             round_end,
  output logic             core_refresh
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             refresh;
  logic             returned;
  logic             primed;
  logic [WIDTH-1:0] snapshot;

  // Synchronize the port enables into the core domain
  wdb_sync #(
    .WIDTH (5)
  ) u_enable_sync (
    .clk      (core_clk),
    .data_in  (ahb_control),
    .data_out (core_enable)
  );

  // Pass the request toggle to the core
  wdb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Copy the core values on a new request and return the toggle as acknowledge.
  // Neither flop has a reset, so a core reset never changes the snapshot while hclk may sample it.
  assign refresh = request_seen ^ acknowledge;

  always_ff @(posedge core_clk) begin
    acknowledge <= request_seen;
  end

  for (genvar g = 0; g < (WIDTH + 63) / 64; g++) begin : g_snapshot
    localparam int Low = 64 * g;
    localparam int Width = (WIDTH - Low < 64) ? WIDTH - Low : 64;
    logic             snapshot_clk;
    logic [Width-1:0] group_bits;

    wdb_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (refresh),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      group_bits <= core_values[Low +: Width];
    end

    assign snapshot[Low +: Width] = group_bits;
  end

  // Pass the acknowledge back to hclk
  wdb_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Load the held snapshot and send the next request.
  // The first round after an hclk reset only primes the loop, because its snapshot may predate the reset.
  assign returned = acknowledge_seen == request;

  // The request toggles on this hclk edge unless hclk is in reset, and the core copies on refresh
  assign round_end = returned;
  assign core_refresh = refresh;

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      request <= 1'b0;
      primed <= 1'b0;
      ahb_values <= '0;
    end else if (returned) begin
      request <= ~request;
      primed <= 1'b1;
      if (primed) begin
        ahb_values <= snapshot;
      end
    end
  end

endmodule
