// ----------------------------------------------------------------------
// hxu_aggr_west.sv    West half of the cluster-edge aggregator
// ----------------------------------------------------------------------

module hxu_aggr_west
  import hxu_pkg::*;
#(
  parameter int EAST_W      = LINK_W + FLIT_W,
  parameter int EAST_SIDE_W = 13,
  parameter int WEST_W      = LINK_W + FLIT_W,
  parameter int WEST_SIDE_W = 37
) (
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              test_enable,

  // Links 0, 1, 4, 5, 8 and 9, partition side
  input  logic [5:0]                        link_tx_valid,
  input  logic [5:0][FLIT_W-1:0]            link_tx_flit,
  output logic [5:0]                        link_tx_credit,
  output logic [5:0]                        link_tx_token,
  output logic [5:0]                        link_rx_valid,
  output logic [5:0][FLIT_W-1:0]            link_rx_flit,
  input  logic [5:0]                        link_rx_credit,
  input  logic [5:0]                        link_rx_token,

  // Live bits of these links
  input  logic [5:0]                        route_live,

  // Eastbound trunk
  output logic                              east_valid,
  input  logic                              east_ready,
  output logic [EAST_W-1:0]                 east_data,
  output logic [EAST_SIDE_W-1:0]            east_side,

  // Westbound trunk
  input  logic                              west_valid,
  input  logic [WEST_W-1:0]                 west_data,
  input  logic [WEST_SIDE_W-1:0]            west_side
);

  localparam int LANES   = 6;
  localparam int FIELD_W = 1 + TOKEN_W + CREDIT_W;

  // Lanes 0 to 5 carry links 0, 1, 4, 5, 8 and 9
  function automatic logic [LINK_W-1:0] link_of(input int lane);
    return LINK_W'((lane < 4) ? (lane / 2) * 4 + lane % 2 : lane + 4);
  endfunction

  function automatic logic [LANES-1:0] pick_next(
    input logic [LANES-1:0] request,
    input logic [LANES-1:0] last
  );
    logic [LANES-1:0] above;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] source;
    above[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      above[i] = above[i-1] | last[i-1];
    end
    masked = request & above;
    source = (masked != '0) ? masked : request;
    return source & (~source + 1'b1);
  endfunction

  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // ----------------------------------------------------------------------
  // Westbound trunk fields
  // ----------------------------------------------------------------------

  logic                            cfg_load;
  logic [LANES-1:0][CREDIT_W-1:0]  partner_credits;
  logic [LANES-1:0][TOKEN_W-1:0]   partner_tokens;
  logic [LANES-1:0]                partner_ready;
  logic [LANES-1:0]                partner_push;

  assign cfg_load = west_side[FIELD_W*LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      {partner_ready[j], partner_tokens[j], partner_credits[j]} = west_side[FIELD_W*j +: FIELD_W];
      partner_push[j]    = west_valid && west_data[FLIT_W +: LINK_W] == link_of(j);
    end
  end

  // Live bits, copied in step with the cfg_load that the trunk delays
  logic [LANES-1:0] live;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      live <= '0;
    end else begin
      live <= route_live;
    end
  end

  // ----------------------------------------------------------------------
  // Links
  // ----------------------------------------------------------------------

  logic [LANES-1:0]              request;
  logic [LANES-1:0]              pick;
  logic [LANES-1:0][FLIT_W-1:0]  head_flit;
  logic [LANES-1:0]              credit_return;
  logic [LANES-1:0]              token_return;
  logic [LANES-1:0]              empty;

  for (genvar j = 0; j < LANES; j++) begin : g_link
    hxu_aggr_link u_link (
      .clk_core        (clk_core),
      .reset_n         (reset_n),
      .test_enable     (test_enable),

      .tx_valid        (link_tx_valid[j]),
      .tx_flit         (link_tx_flit[j]),
      .tx_credit       (link_tx_credit[j]),
      .tx_token        (link_tx_token[j]),
      .rx_valid        (link_rx_valid[j]),
      .rx_flit         (link_rx_flit[j]),
      .rx_credit       (link_rx_credit[j]),
      .rx_token        (link_rx_token[j]),

      .cfg_load        (cfg_load),
      .live            (live[j]),

      .partner_credits (partner_credits[j]),
      .partner_tokens  (partner_tokens[j]),
      .partner_ready   (partner_ready[j]),
      .partner_push    (partner_push[j]),
      .partner_flit    (west_data[FLIT_W-1:0]),

      .request         (request[j]),
      .pick            (pick[j]),
      .head_flit       (head_flit[j]),
      .credit_return   (credit_return[j]),
      .token_return    (token_return[j]),

      .empty           (empty[j])
    );
  end

  // ----------------------------------------------------------------------
  // West merge
  // ----------------------------------------------------------------------

  logic [LANES-1:0]   merge_grant;
  logic [LANES-1:0]   merge_last;
  logic               merge_free;
  logic               merge_load;
  logic               merge_clk;
  logic [EAST_W-1:0]  merge_next;

  assign merge_free  = !east_valid || east_ready;
  assign merge_grant = pick_next(request, merge_last);
  assign merge_load  = merge_free && request != '0;
  assign pick        = merge_load ? merge_grant : '0;

  always_comb begin
    merge_next = '0;
    for (int j = 0; j < LANES; j++) begin
      merge_next |= {link_of(j), head_flit[j]} & {EAST_W{merge_grant[j]}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      east_valid <= 1'b0;
      merge_last <= LANES'(1) << (LANES - 1);
    end else if (merge_free) begin
      east_valid <= merge_load;
      if (merge_load) begin
        merge_last <= merge_grant;
      end
    end
  end

  hxu_clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (merge_load),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    east_data <= merge_next;
  end

  // ----------------------------------------------------------------------
  // Eastbound sideband
  // ----------------------------------------------------------------------

  logic idle;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= empty == '1 && !east_valid && !west_valid;
    end
  end

  assign east_side = {idle, token_return, credit_return};

endmodule
