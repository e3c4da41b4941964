// ----------------------------------------------------------------------
// hxu_halo.sv    Halo partition of one core
// ----------------------------------------------------------------------

module hxu_halo
  import hxu_pkg::*;
(
  // Clock, reset and test
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [HALO_CHAINS-1:0]  scan_in,
  output logic [HALO_CHAINS-1:0]  scan_out,

  // Tap from the core
  input  logic                    tap_valid,
  output logic                    tap_ready,
  input  logic [DATA_W-1:0]       tap_data,
  input  logic [TAG_W-1:0]        tap_tag,

  // Line buffer to the core
  output logic                    lb_valid,
  input  logic                    lb_ready,
  output logic [DATA_W-1:0]       lb_data,
  output logic [LBTAG_W-1:0]      lb_tag,

  // Readiness
  output logic [1:0]              rdy_valid,
  input  logic [1:0]              rdy_release,

  // West link
  output logic                    west_tx_valid,
  output logic [FLIT_W-1:0]       west_tx_flit,
  input  logic                    west_tx_credit,
  input  logic                    west_tx_token,
  input  logic                    west_rx_valid,
  input  logic [FLIT_W-1:0]       west_rx_flit,
  output logic                    west_rx_credit,
  output logic                    west_rx_token,

  // East link
  output logic                    east_tx_valid,
  output logic [FLIT_W-1:0]       east_tx_flit,
  input  logic                    east_tx_credit,
  input  logic                    east_tx_token,
  input  logic                    east_rx_valid,
  input  logic [FLIT_W-1:0]       east_rx_flit,
  output logic                    east_rx_credit,
  output logic                    east_rx_token,

  // Spine link
  output logic                    spine_tx_valid,
  output logic [FLIT_W-1:0]       spine_tx_flit,
  input  logic                    spine_tx_credit,
  input  logic                    spine_tx_token,
  input  logic                    spine_rx_valid,
  input  logic [FLIT_W-1:0]       spine_rx_flit,
  output logic                    spine_rx_credit,
  output logic                    spine_rx_token,

  // Outer link
  output logic                    outer_tx_valid,
  output logic [FLIT_W-1:0]       outer_tx_flit,
  input  logic                    outer_tx_credit,
  input  logic                    outer_tx_token,
  input  logic                    outer_rx_valid,
  input  logic [FLIT_W-1:0]       outer_rx_flit,
  output logic                    outer_rx_credit,
  output logic                    outer_rx_token,

  // Configuration
  input  logic                    cfg_load,
  input  logic [CFG_WIDTH_W-1:0]  cfg_width,
  input  logic [CFG_WIDTH_W-1:0]  cfg_height,
  input  logic [CFG_DEPTH_W-1:0]  cfg_depth,
  input  logic [CFG_GROUPS_W-1:0] cfg_groups,
  input  logic [3:0]              cfg_edge,
  input  logic                    strap_south,

  // Status
  output logic                    sts_idle,
  output logic                    sts_tag_error
);

endmodule
