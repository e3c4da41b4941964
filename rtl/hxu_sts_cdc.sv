// ----------------------------------------------------------------------
// hxu_sts_cdc.sv    Status word from core to fabric clock
// ----------------------------------------------------------------------

module hxu_sts_cdc #(
  parameter int WIDTH = 17
) (
  // Core side
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic [WIDTH-1:0]  status_core,

  // Fabric side
  input  logic              clk_fab,
  input  logic              rst_fab_n,
  output logic [WIDTH-1:0]  status_fab
);

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  logic              reset_n;
  logic              request;
  logic              acknowledge_core;
  logic [3:0]        settle_count;
  logic              sample;
  logic [WIDTH-1:0]  hold;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // A core reset clears the request toggle while the fabric may still be
  // capturing the sample sent before it. The first sample after the reset
  // waits 15 core cycles, longer than that capture and the acknowledge
  // synchroniser take at the 2:1 clock ratio, so the hold register cannot
  // change under it.
  assign sample = settle_count == '1 && acknowledge_core == request;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      request      <= 1'b0;
      settle_count <= '0;
    end else begin
      if (settle_count != '1) begin
        settle_count <= settle_count + 4'd1;
      end
      if (sample) begin
        request <= !request;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (sample) begin
      hold <= status_core;
    end
  end

  // ----------------------------------------------------------------------
  // Fabric side
  // ----------------------------------------------------------------------

  logic  request_fab;
  logic  acknowledge;

  hxu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk_fab),
    .data_in  (request),
    .data_out (request_fab)
  );

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      acknowledge <= 1'b0;
      status_fab  <= '0;
    end else if (request_fab != acknowledge) begin
      acknowledge <= request_fab;
      status_fab  <= hold;
    end
  end

  // Acknowledge back to the core
  hxu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk_core),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

endmodule
