// ----------------------------------------------------------------------
// hxu_edge_ram.sv    Edge-buffer RAM, 128 x 128 bits
// ----------------------------------------------------------------------

module hxu_edge_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*half +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data[64*half +: 64])
    );
  end

endmodule
