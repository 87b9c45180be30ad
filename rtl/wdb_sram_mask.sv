// Byte mask SRAM

module wdb_sram_mask (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  // Gate the port clocks with their enables
  wdb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clock)
  );

  wdb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clock)
  );

  // Write whole rows
  fakeregfile_64x64 u_sram (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clock),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (write_clock)
  );

endmodule
