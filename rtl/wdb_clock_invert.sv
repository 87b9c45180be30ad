// Clock inverter

module wdb_clock_invert (
  input  logic clk,
  output logic clk_inverted
);

  INVx2_ASAP7_75t_R u_inverter (
    .Y (clk_inverted),
    .A (clk)
  );

endmodule
