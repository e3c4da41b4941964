// ----------------------------------------------------------------------
// hxu_clock_gate.sv    Latch-based clock gate
// ----------------------------------------------------------------------

module hxu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
