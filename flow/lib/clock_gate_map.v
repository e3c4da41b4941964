// ----------------------------------------------------------------------
// clock_gate_map.v    hxu_clock_gate onto the ASAP7 ICG cell
// ----------------------------------------------------------------------

module hxu_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
