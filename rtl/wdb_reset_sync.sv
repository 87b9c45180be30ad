// Reset synchronizer

module wdb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;

  // Sample both edges of the reset pin on the clock, so assertion is timed too
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    reset <= first_stage;
  end

endmodule
