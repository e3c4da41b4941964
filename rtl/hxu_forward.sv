// ----------------------------------------------------------------------
// hxu_forward.sv    Corner copies from vertical to side links
// ----------------------------------------------------------------------

module hxu_forward
  import hxu_pkg::*;
(
  // Configuration
  input  logic                   strap_south,
  input  logic                   depth2,
  input  logic [POS_W-1:0]       width_last,
  input  logic [GROUP_W-1:0]     group_last,

  // Vertical heads, copies owed as {east, west}
  input  logic [1:0]             outer_forward,
  input  logic [FLIT_W-1:0]      outer_flit,
  output logic [1:0]             outer_take,
  input  logic [1:0]             spine_forward,
  input  logic [FLIT_W-1:0]      spine_flit,
  output logic [1:0]             spine_take,

  // Copies to the side transmitters, 0 from outer and 1 from spine
  output logic [1:0]             west_valid,
  output logic [1:0][FLIT_W-1:0] west_flit,
  output logic [1:0]             west_last,
  input  logic [1:0]             west_take,
  output logic [1:0]             east_valid,
  output logic [1:0][FLIT_W-1:0] east_flit,
  output logic [1:0]             east_last,
  input  logic [1:0]             east_take
);

  logic [1:0][FLIT_W-1:0] head_flit;
  logic [1:0]             from_north;
  logic [1:0][FLIT_W-1:0] copy_flit;
  logic [1:0]             depth_end;
  logic [1:0]             group_end;
  logic [1:0]             west_end;
  logic [1:0]             east_end;

  assign head_flit[0]  = outer_flit;
  assign head_flit[1]  = spine_flit;
  assign from_north[0] = ~strap_south;
  assign from_north[1] = strap_south;

  // Copy header: mark becomes {from north, corner}
  for (genvar v = 0; v < 2; v++) begin : g_copy
    assign copy_flit[v] = {from_north[v], 1'b1, head_flit[v][FLIT_MARK-1:0]};

    // Last corner flit of a tile, west corners end at column depth - 1
    // and east corners at column width - 1 of the diagonal core
    assign depth_end[v] = head_flit[v][FLIT_DEPTH] == depth2;
    assign group_end[v] = head_flit[v][FLIT_GROUP +: GROUP_W] == group_last;
    assign west_end[v]  = head_flit[v][FLIT_POS +: POS_W] == POS_W'(depth2);
    assign east_end[v]  = head_flit[v][FLIT_POS +: POS_W] == width_last;

    assign west_last[v] = depth_end[v] & group_end[v] & west_end[v];
    assign east_last[v] = depth_end[v] & group_end[v] & east_end[v];
  end

  assign west_valid = {spine_forward[0], outer_forward[0]};
  assign east_valid = {spine_forward[1], outer_forward[1]};
  assign west_flit  = copy_flit;
  assign east_flit  = copy_flit;

  assign outer_take = {east_take[0], west_take[0]};
  assign spine_take = {east_take[1], west_take[1]};

endmodule
