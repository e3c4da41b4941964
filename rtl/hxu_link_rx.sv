// ----------------------------------------------------------------------
// hxu_link_rx.sv    Link receiver and inbound buffer
// ----------------------------------------------------------------------

module hxu_link_rx
  import hxu_pkg::*;
#(
  parameter bit VERTICAL = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // Link pins
  input  logic              rx_valid,
  input  logic [FLIT_W-1:0] rx_flit,
  output logic              rx_credit,
  output logic              rx_token,

  // Token for a released slot
  input  logic              token_grant,

  // Inbound head
  input  logic [1:0]        forward_live,
  output logic [FLIT_W-1:0] head_flit,
  output logic              head_merge,
  output logic [1:0]        head_forward,
  input  logic              merge_take,
  input  logic [1:0]        forward_take,

  output logic              idle
);

  localparam int POINTER_W = $clog2(INBOUND_DEPTH);
  localparam int COUNT_W   = $clog2(INBOUND_DEPTH + 1);

  logic                 in_valid_q;
  logic [FLIT_W-1:0]    in_flit_q;
  logic [FLIT_W-1:0]    entry [INBOUND_DEPTH];
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [COUNT_W-1:0]   count_q;
  logic                 empty_q;
  logic                 merged_q;
  logic [1:0]           copied_q;
  logic [COUNT_W-1:0]   credits_owed_q;
  logic [1:0]           tokens_owed_q;
  logic                 credit_q;
  logic                 token_q;

  logic                 head_valid;
  logic [1:0]           need_copy;
  logic                 freed;
  logic                 pop;
  logic                 push;
  logic [INBOUND_DEPTH-1:0] gated_clk;

  // ------------------------------------------------------------------
  // Pin register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_flit_q <= rx_flit;
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  // Every arriving flit is written at the write pointer, even when it
  // leaves from the pin register at once, so the gate enable comes
  // straight from registers
  for (genvar e = 0; e < INBOUND_DEPTH; e++) begin : g_entry
    hxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid_q && (write_pointer_q == POINTER_W'(e))),
      .test_enable (test_enable),
      .gated_clk   (gated_clk[e])
    );

    logic [FLIT_W-1:0] entry_q;

    always_ff @(posedge gated_clk[e]) begin
      entry_q <= in_flit_q;
    end

    assign entry[e] = entry_q;
  end

  // ------------------------------------------------------------------
  // Head
  // ------------------------------------------------------------------

  assign head_valid = ~empty_q | in_valid_q;
  assign head_flit  = empty_q ? in_flit_q : entry[read_pointer_q];

  // Copies are owed only for marked flits of a vertical link
  if (VERTICAL) begin : g_forward
    assign need_copy = head_flit[FLIT_MARK +: 2] & forward_live;
  end else begin : g_no_forward
    logic [1:0] forward_unused;

    assign forward_unused = forward_live;
    assign need_copy      = 2'b00;
  end

  assign head_merge   = head_valid & ~merged_q;
  assign head_forward = {2{head_valid}} & need_copy & ~copied_q;

  assign freed = head_valid & (merged_q | merge_take) & (&(~need_copy | copied_q | forward_take));
  assign pop  = freed & ~empty_q;
  assign push = in_valid_q & ~(freed & empty_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      empty_q         <= 1'b1;
      merged_q        <= 1'b0;
      copied_q        <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_W'(INBOUND_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_W'(INBOUND_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      // Push and pop are late, so they only select precomputed values
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
      if (push) begin
        empty_q <= 1'b0;
      end else if (pop) begin
        empty_q <= count_q == COUNT_W'(1);
      end
      if (freed) begin
        merged_q <= 1'b0;
        copied_q <= '0;
      end else begin
        merged_q <= merged_q | merge_take;
        copied_q <= copied_q | forward_take;
      end
    end
  end

  // ------------------------------------------------------------------
  // Credits and tokens
  // ------------------------------------------------------------------

  // After reset the owed counts hold the grant, sent one pulse a cycle;
  // a freed entry is returned in the next cycle and the grant waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed_q <= COUNT_W'(INBOUND_DEPTH);
      tokens_owed_q  <= 2'd2;
      credit_q       <= 1'b0;
      token_q        <= 1'b0;
    end else begin
      credit_q <= freed | (credits_owed_q != '0);
      if (!freed && credits_owed_q != '0) begin
        credits_owed_q <= credits_owed_q - 1'b1;
      end
      token_q       <= (tokens_owed_q != '0) | token_grant;
      tokens_owed_q <= tokens_owed_q + 2'(token_grant) - 2'((tokens_owed_q != '0) | token_grant);
    end
  end

  assign rx_credit = credit_q;
  assign rx_token  = token_q;

  assign idle = empty_q & ~in_valid_q;

endmodule
