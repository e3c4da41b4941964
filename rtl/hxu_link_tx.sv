// ----------------------------------------------------------------------
// hxu_link_tx.sv    Link transmitter with credits and tile tokens
// ----------------------------------------------------------------------

module hxu_link_tx
  import hxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   layer_start,

  // Link pins
  output logic                   tx_valid,
  output logic [FLIT_W-1:0]      tx_flit,
  input  logic                   tx_credit,
  input  logic                   tx_token,

  // Sources: 0 edge buffer, 1 copy from outer, 2 copy from spine
  input  logic [2:0]             source_live,
  input  logic [2:0]             source_valid,
  input  logic [2:0][FLIT_W-1:0] source_flit,
  input  logic [2:0]             source_last,
  output logic [2:0]             source_take,

  output logic                   idle
);

  localparam int CREDIT_MAX  = (INBOUND_DEPTH > AGGR_DEPTH) ? INBOUND_DEPTH : AGGR_DEPTH;
  localparam int COUNT_W     = $clog2(CREDIT_MAX + 1);

  logic                   credit_in_q;
  logic                   token_in_q;
  logic [COUNT_W-1:0]     credits_q;
  logic [COUNT_W-1:0]     credit_high_q;
  logic [1:0]             open_q;
  logic                   token_parity_q;
  logic [1:0][2:0]        done_q;
  logic [2:0]             mask_q;
  logic                   valid_q;
  logic [FLIT_W-1:0]      flit_q;

  logic                   has_credit;
  logic [2:0]             parity;
  logic [2:0]             request;
  logic [2:0]             masked;
  logic [2:0]             grant;
  logic                   send;
  logic [FLIT_W-1:0]      flit_next;
  logic [COUNT_W-1:0]     credits_kept;
  logic [COUNT_W-1:0]     credits_used;
  logic [1:0]             close;

  // ------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      token_in_q  <= 1'b0;
    end else begin
      credit_in_q <= tx_credit;
      token_in_q  <= tx_token;
    end
  end

  // ------------------------------------------------------------------
  // Round robin over eligible sources
  // ------------------------------------------------------------------

  // A returning credit is usable in the cycle it is registered
  assign has_credit = (credits_q != '0) | credit_in_q;

  // A source that has finished its tile waits for the next token of that
  // parity, so it never runs into a slot that is still open for an older tile
  for (genvar s = 0; s < 3; s++) begin : g_source
    assign parity[s]  = source_flit[s][FLIT_PARITY];
    assign request[s] = source_valid[s] & has_credit & open_q[parity[s]]
                      & ~(parity[s] ? done_q[1][s] : done_q[0][s]);
  end

  assign masked = request & mask_q;

  always_comb begin
    grant = '0;
    if (masked[0]) begin
      grant[0] = 1'b1;
    end else if (masked[1]) begin
      grant[1] = 1'b1;
    end else if (masked[2]) begin
      grant[2] = 1'b1;
    end else if (request[0]) begin
      grant[0] = 1'b1;
    end else if (request[1]) begin
      grant[1] = 1'b1;
    end else if (request[2]) begin
      grant[2] = 1'b1;
    end
  end

  assign send        = |grant;
  assign source_take = grant;

  always_comb begin
    flit_next = '0;
    for (int s = 0; s < 3; s++) begin
      flit_next = flit_next | (source_flit[s] & {FLIT_W{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (send) begin
      mask_q <= ~(grant | (grant - 1'b1));
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      flit_q <= flit_next;
    end
  end

  assign tx_valid = valid_q;
  assign tx_flit  = flit_q;

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------

  // The grant is late, so it only selects between precomputed counts
  assign credits_kept = credits_q + COUNT_W'(credit_in_q);
  assign credits_used = credits_kept - 1'b1;

  // The highest count seen is the peer's depth, whichever peer it is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q     <= '0;
      credit_high_q <= '0;
    end else begin
      credits_q <= send ? credits_used : credits_kept;
      if (credits_q > credit_high_q) begin
        credit_high_q <= credits_q;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tokens and tile ends
  // ------------------------------------------------------------------

  // The parity closes a cycle after its last flit, which is safe because
  // every live source is then already held by its done bit
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      close[p] = (|(done_q[p] & source_live)) & (&(done_q[p] | ~source_live));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q         <= '0;
      token_parity_q <= 1'b0;
      done_q         <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (close[p]) begin
          open_q[p] <= 1'b0;
          done_q[p] <= '0;
        end else begin
          done_q[p] <= done_q[p] | (grant & source_last & ~(parity ^ {3{p[0]}}));
        end
      end
      if (token_in_q) begin
        open_q[token_parity_q] <= 1'b1;
        token_parity_q         <= ~token_parity_q;
      end
      if (layer_start) begin
        token_parity_q <= 1'b0;
        done_q         <= '0;
      end
    end
  end

  assign idle = (credits_q == credit_high_q) & (&open_q);

endmodule
