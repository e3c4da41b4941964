// ----------------------------------------------------------------------
// hxu_link_station.sv    Trunk register stage with flow control
// ----------------------------------------------------------------------

module hxu_link_station #(
  parameter int WIDTH      = 150,
  parameter int SIDE_WIDTH = 13,
  parameter bit STALL      = 1'b1
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  test_enable,

  // Upstream
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,
  input  logic [SIDE_WIDTH-1:0] in_side,

  // Downstream
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data,
  output logic [SIDE_WIDTH-1:0] out_side
);

  logic             reset_n;
  logic             out_free;
  logic             out_load;
  logic             out_clk;
  logic [WIDTH-1:0] out_next;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  assign out_free = !out_valid || out_ready;

  // Sideband pulses and counts never stall
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_side <= '0;
    end else begin
      out_side <= in_side;
    end
  end

  // ----------------------------------------------------------------------
  // Skid entry
  // ----------------------------------------------------------------------

  if (STALL) begin : g_skid
    logic             skid_valid;
    logic             skid_load;
    logic             skid_clk;
    logic [WIDTH-1:0] skid_data;

    // in_ready comes straight from a flop, so the upstream stage sees no
    // combinational path from out_ready.
    assign in_ready  = !skid_valid;
    assign skid_load = in_valid && in_ready && !out_free;
    assign out_load  = out_free && (skid_valid || in_valid);
    assign out_next  = skid_valid ? skid_data : in_data;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        skid_valid <= 1'b0;
      end else if (out_free) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end

    hxu_clock_gate u_skid_gate (
      .clk         (clk_core),
      .enable      (skid_load),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_no_skid
    assign in_ready = 1'b1;
    assign out_load = in_valid;
    assign out_next = in_data;

    // A station without a skid entry is only used where the far end
    // always accepts
    always_ff @(posedge clk_core) begin
      if (reset_n && out_valid) begin
        assert (out_ready);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= out_load;
    end
  end

  hxu_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_next;
  end

endmodule
