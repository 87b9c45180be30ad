// Line data SRAM

module wdb_sram_data (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_byte_enable
);

  logic        read_clock;
  logic        write_clock;
  logic [63:0] write_mask;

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

  // Expand byte enables to the bit mask
  for (genvar j = 0; j < 8; j++) begin : g_mask
    assign write_mask[8*j +: 8] = {8{write_byte_enable[j]}};
  end

  fakeregfile_128x64 u_sram (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clock),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (write_mask),
    .wclk      (write_clock)
  );

endmodule
