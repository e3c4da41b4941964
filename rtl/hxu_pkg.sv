// ----------------------------------------------------------------------
// hxu_pkg.sv    Shared sizes and field positions
// ----------------------------------------------------------------------

package hxu_pkg;

  // Sizing
  localparam int INBOUND_DEPTH = 7;
  localparam int STAGING_DEPTH = 2;
  localparam int AGGR_DEPTH    = 6;
  localparam int E2E_CREDITS   = INBOUND_DEPTH + STAGING_DEPTH;

  // Data path widths
  localparam int DATA_W  = 128;
  localparam int TAG_W   = 19;
  localparam int LBTAG_W = 20;
  localparam int HDR_W   = 16;
  localparam int FLIT_W  = DATA_W + HDR_W;
  localparam int NOC_W   = 256;
  localparam int POS_W   = 6;
  localparam int GROUP_W = 6;

  // Tap tag fields
  localparam int TAG_PARITY = 18;
  localparam int TAG_GROUP  = 12;
  localparam int TAG_ROW    = 6;
  localparam int TAG_COL    = 0;

  // Line-buffer tag fields
  localparam int LBTAG_PAD = 19;

  // Flit header fields, counted from bit 0 of the flit
  localparam int FLIT_MARK   = 142;
  localparam int FLIT_PARITY = 141;
  localparam int FLIT_GROUP  = 135;
  localparam int FLIT_DEPTH  = 134;
  localparam int FLIT_POS    = 128;

  // Configuration
  localparam int CFG_WIDTH_W  = 6;
  localparam int CFG_GROUPS_W = 7;
  localparam int CFG_DEPTH_W  = 2;

  // Tensor sides in cfg_edge
  localparam int SIDE_N = 0;
  localparam int SIDE_S = 1;
  localparam int SIDE_W = 2;
  localparam int SIDE_E = 3;

  // Cluster-edge links and NoC beat fields
  localparam int LINKS        = 12;
  localparam int LINK_W       = 4;
  localparam int CLUSTER_W    = 2;
  localparam int NOC_LINK     = 144;
  localparam int NOC_VALID    = 148;
  localparam int NOC_DEST     = 149;
  localparam int NOC_SOURCE   = 151;
  localparam int NOC_READY    = 153;
  localparam int NOC_RESTART  = 165;
  localparam int NOC_TOKENS   = 177;
  localparam int NOC_CREDITS  = 201;
  localparam int TOKEN_W      = 2;
  localparam int CREDIT_W     = 3;

  // Scan
  localparam int HALO_CHAINS = 4;
  localparam int TOP_CHAINS  = 6;

endpackage
