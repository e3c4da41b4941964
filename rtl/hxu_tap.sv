// ----------------------------------------------------------------------
// hxu_tap.sv    Tap register, tag check and band classification
// ----------------------------------------------------------------------

module hxu_tap
  import hxu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Tap pins
  input  logic               tap_valid,
  output logic               tap_ready,
  input  logic [DATA_W-1:0]  tap_data,
  input  logic [TAG_W-1:0]   tap_tag,

  // Configuration
  input  logic               layer_start,
  input  logic               hold,
  input  logic               configured,
  input  logic               strap_south,
  input  logic               depth2,
  input  logic [POS_W-1:0]   width_last,
  input  logic [POS_W-1:0]   height_last,
  input  logic [GROUP_W-1:0] group_last,
  input  logic [POS_W-1:0]   east_start,
  input  logic [POS_W-1:0]   south_start,
  input  logic [3:0]         link_live,

  // Edge buffers, by physical link
  output logic [3:0]         band_write,
  output logic [DATA_W-1:0]  band_data,
  input  logic [3:0]         band_full,

  // Padding generator
  output logic               tile_start,
  input  logic               pad_backlog_full,

  // Status
  output logic               idle,
  output logic               tag_error
);

  localparam int LINK_WEST  = 0;
  localparam int LINK_EAST  = 1;
  localparam int LINK_SPINE = 2;
  localparam int LINK_OUTER = 3;

  logic               in_valid_q;
  logic [DATA_W-1:0]  in_data_q;
  logic [TAG_W-1:0]   in_tag_q;
  logic               ready_q;

  logic               held_valid_q;
  logic [DATA_W-1:0]  held_data_q;
  logic [TAG_W-1:0]   held_tag_q;

  logic               parity_q;
  logic [GROUP_W-1:0] group_q;
  logic [POS_W-1:0]   row_q;
  logic [POS_W-1:0]   col_q;
  logic               error_q;

  logic               head_valid;
  logic [TAG_W-1:0]   head_tag;
  logic               match;
  logic               in_north;
  logic               in_south;
  logic               in_west;
  logic               in_east;
  logic [3:0]         member;
  logic [3:0]         need;
  logic               first_beat;
  logic               blocked;
  logic               write;
  logic               drop;
  logic               pop;
  logic               in_leaves;
  logic               held_valid_next;
  logic               in_busy_next;
  logic               col_end;
  logic               row_end;
  logic               group_end;

  // ------------------------------------------------------------------
  // Head of the two-beat queue
  // ------------------------------------------------------------------

  // The held beat is older than the pin register
  assign head_valid = held_valid_q | in_valid_q;
  assign head_tag   = held_valid_q ? held_tag_q : in_tag_q;
  assign band_data  = held_valid_q ? held_data_q : in_data_q;

  // ------------------------------------------------------------------
  // Tag check and classification
  // ------------------------------------------------------------------

  assign match = configured & (head_tag == {parity_q, group_q, row_q, col_q});

  // Bands of the expected position
  assign in_north = (row_q == '0) | (depth2 & (row_q == POS_W'(1)));
  assign in_south = row_q >= south_start;
  assign in_west  = (col_q == '0) | (depth2 & (col_q == POS_W'(1)));
  assign in_east  = col_q >= east_start;

  // Tensor sides onto physical links
  assign member[LINK_WEST]  = in_west;
  assign member[LINK_EAST]  = in_east;
  assign member[LINK_SPINE] = strap_south ? in_north : in_south;
  assign member[LINK_OUTER] = strap_south ? in_south : in_north;
  assign need               = member & link_live;

  // Write or drop the head
  assign first_beat = (group_q == '0) & (row_q == '0) & (col_q == '0);
  assign blocked    = (|(need & band_full)) | (first_beat & pad_backlog_full);
  assign write      = head_valid & ~hold & match & ~blocked;
  assign drop       = head_valid & ~hold & ~match;
  assign pop        = write | drop;
  assign band_write = need & {4{write}};
  assign tile_start = write & first_beat;

  // ------------------------------------------------------------------
  // Queue and ready
  // ------------------------------------------------------------------

  // The pin register empties whenever it is the head or the held beat leaves
  assign in_leaves       = ~held_valid_q | pop;
  assign held_valid_next = held_valid_q ? (~pop | in_valid_q) : (in_valid_q & ~pop);

  // Ready is registered, so a beat may still arrive in the cycle it drops
  assign in_busy_next    = ready_q | (in_valid_q & ~in_leaves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q   <= 1'b0;
      held_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (ready_q) begin
        in_valid_q <= tap_valid;
      end else if (in_leaves) begin
        in_valid_q <= 1'b0;
      end
      held_valid_q <= held_valid_next;
      ready_q      <= ~(held_valid_next & in_busy_next);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_data_q <= tap_data;
      in_tag_q  <= tap_tag;
    end
    if (in_leaves) begin
      held_data_q <= in_data_q;
      held_tag_q  <= in_tag_q;
    end
  end

  assign tap_ready = ready_q;

  // ------------------------------------------------------------------
  // Expected position
  // ------------------------------------------------------------------

  assign col_end   = col_q == width_last;
  assign row_end   = row_q == height_last;
  assign group_end = group_q == group_last;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      parity_q <= 1'b0;
      group_q  <= '0;
      row_q    <= '0;
      col_q    <= '0;
    end else if (write) begin
      col_q <= col_end ? '0 : col_q + 1'b1;
      if (col_end) begin
        row_q <= row_end ? '0 : row_q + 1'b1;
      end
      if (col_end && row_end) begin
        group_q <= group_end ? '0 : group_q + 1'b1;
      end
      if (col_end && row_end && group_end) begin
        parity_q <= ~parity_q;
      end
    end
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      error_q <= 1'b0;
    end else if (drop) begin
      error_q <= 1'b1;
    end
  end

  assign tag_error = error_q;
  assign idle      = ~in_valid_q & ~held_valid_q & first_beat;

endmodule
