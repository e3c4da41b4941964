// ----------------------------------------------------------------------
// hxu_ready.sv    Readiness slots, release and tile tokens
// ----------------------------------------------------------------------

module hxu_ready
  import hxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       layer_start,

  // Readiness pins
  output logic [1:0] rdy_valid,
  input  logic [1:0] rdy_release,

  // Beats accepted at the line-buffer port
  input  logic       beat_valid,
  input  logic       beat_parity,
  input  logic [2:0] beat_region,
  input  logic       beat_last,

  // Slots for the padding generator
  input  logic       slot_claim,
  input  logic       slot_claim_parity,
  output logic [1:0] slot_free,

  // Tokens on release, by physical link
  input  logic [3:0] link_live,
  output logic [3:0] token_grant,

  output logic       idle
);

  logic [1:0]      release_q;
  logic [1:0][7:0] done_q;
  logic [1:0]      valid_q;
  logic [1:0]      pending_q;
  logic [1:0][1:0] free_q;
  logic            older_q;
  logic [3:0]      token_q;

  logic            release_now;

  // ------------------------------------------------------------------
  // Pin register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= rdy_release;
    end
  end

  // ------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------

  // Regions arrive in order from one source each, so a region is
  // complete when its last beat has been accepted
  assign release_now = pending_q[older_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q    <= '0;
      valid_q   <= '0;
      pending_q <= '0;
      free_q    <= {2'd1, 2'd1};
      older_q   <= 1'b0;
      token_q   <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (beat_valid && beat_last && beat_parity == p[0]) begin
          done_q[p] <= done_q[p] | (8'(1) << beat_region);
        end
        if (&done_q[p]) begin
          valid_q[p] <= 1'b1;
        end
        if (release_q[p] && valid_q[p]) begin
          pending_q[p] <= 1'b1;
        end
      end

      // A slot can be released before the padding generator claims it
      // for the same tile, when no region of the tile is padded, so each
      // slot counts releases against claims
      for (int p = 0; p < 2; p++) begin
        free_q[p] <= free_q[p]
                   + 2'(release_now && older_q == p[0])
                   - 2'(slot_claim && slot_claim_parity == p[0]);
      end

      // Releases leave in parity order
      if (release_now) begin
        done_q[older_q]    <= '0;
        valid_q[older_q]   <= 1'b0;
        pending_q[older_q] <= 1'b0;
        older_q            <= ~older_q;
      end
      token_q <= link_live & {4{release_now}};

      if (layer_start) begin
        older_q <= 1'b0;
      end
    end
  end

  assign rdy_valid   = valid_q;
  assign slot_free   = {free_q[1] != '0, free_q[0] != '0};
  assign token_grant = token_q;

  assign idle = (free_q[0] == 2'd1) & (free_q[1] == 2'd1) & ~(|valid_q) & ~(|pending_q) & ~(|done_q[0]) & ~(|done_q[1]);

endmodule
