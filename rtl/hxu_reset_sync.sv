// ----------------------------------------------------------------------
// hxu_reset_sync.sv    Asynchronous to synchronous reset
// ----------------------------------------------------------------------

module hxu_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic meta_q;
  logic sync_q;

  // Plain flip-flops sample the reset, because no ASAP7 scan flip-flop
  // has an asynchronous reset
  always_ff @(posedge clk) begin
    meta_q <= async_reset_n;
    sync_q <= meta_q;
  end

  // Scan drives the reset straight from the pin
  assign sync_reset_n = test_mode ? async_reset_n : sync_q;

endmodule
