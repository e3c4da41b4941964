// ----------------------------------------------------------------------
// hxu_top.sv    Halo-exchange subsystem of one cluster
// ----------------------------------------------------------------------

module hxu_top
  import hxu_pkg::*;
(
  // Clocks, resets and test
  input  logic                   clk_core,
  input  logic                   clk_fab,
  input  logic                   rst_core_n,
  input  logic                   rst_fab_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out,

  // Core 0
  input  logic                   core0_tap_valid,
  output logic                   core0_tap_ready,
  input  logic [DATA_W-1:0]      core0_tap_data,
  input  logic [TAG_W-1:0]       core0_tap_tag,
  output logic                   core0_lb_valid,
  input  logic                   core0_lb_ready,
  output logic [DATA_W-1:0]      core0_lb_data,
  output logic [LBTAG_W-1:0]     core0_lb_tag,
  output logic [1:0]             core0_rdy_valid,
  input  logic [1:0]             core0_rdy_release,

  // Core 1
  input  logic                   core1_tap_valid,
  output logic                   core1_tap_ready,
  input  logic [DATA_W-1:0]      core1_tap_data,
  input  logic [TAG_W-1:0]       core1_tap_tag,
  output logic                   core1_lb_valid,
  input  logic                   core1_lb_ready,
  output logic [DATA_W-1:0]      core1_lb_data,
  output logic [LBTAG_W-1:0]     core1_lb_tag,
  output logic [1:0]             core1_rdy_valid,
  input  logic [1:0]             core1_rdy_release,

  // Core 2
  input  logic                   core2_tap_valid,
  output logic                   core2_tap_ready,
  input  logic [DATA_W-1:0]      core2_tap_data,
  input  logic [TAG_W-1:0]       core2_tap_tag,
  output logic                   core2_lb_valid,
  input  logic                   core2_lb_ready,
  output logic [DATA_W-1:0]      core2_lb_data,
  output logic [LBTAG_W-1:0]     core2_lb_tag,
  output logic [1:0]             core2_rdy_valid,
  input  logic [1:0]             core2_rdy_release,

  // Core 3
  input  logic                   core3_tap_valid,
  output logic                   core3_tap_ready,
  input  logic [DATA_W-1:0]      core3_tap_data,
  input  logic [TAG_W-1:0]       core3_tap_tag,
  output logic                   core3_lb_valid,
  input  logic                   core3_lb_ready,
  output logic [DATA_W-1:0]      core3_lb_data,
  output logic [LBTAG_W-1:0]     core3_lb_tag,
  output logic [1:0]             core3_rdy_valid,
  input  logic [1:0]             core3_rdy_release,

  // Core 4
  input  logic                   core4_tap_valid,
  output logic                   core4_tap_ready,
  input  logic [DATA_W-1:0]      core4_tap_data,
  input  logic [TAG_W-1:0]       core4_tap_tag,
  output logic                   core4_lb_valid,
  input  logic                   core4_lb_ready,
  output logic [DATA_W-1:0]      core4_lb_data,
  output logic [LBTAG_W-1:0]     core4_lb_tag,
  output logic [1:0]             core4_rdy_valid,
  input  logic [1:0]             core4_rdy_release,

  // Core 5
  input  logic                   core5_tap_valid,
  output logic                   core5_tap_ready,
  input  logic [DATA_W-1:0]      core5_tap_data,
  input  logic [TAG_W-1:0]       core5_tap_tag,
  output logic                   core5_lb_valid,
  input  logic                   core5_lb_ready,
  output logic [DATA_W-1:0]      core5_lb_data,
  output logic [LBTAG_W-1:0]     core5_lb_tag,
  output logic [1:0]             core5_rdy_valid,
  input  logic [1:0]             core5_rdy_release,

  // Core 6
  input  logic                   core6_tap_valid,
  output logic                   core6_tap_ready,
  input  logic [DATA_W-1:0]      core6_tap_data,
  input  logic [TAG_W-1:0]       core6_tap_tag,
  output logic                   core6_lb_valid,
  input  logic                   core6_lb_ready,
  output logic [DATA_W-1:0]      core6_lb_data,
  output logic [LBTAG_W-1:0]     core6_lb_tag,
  output logic [1:0]             core6_rdy_valid,
  input  logic [1:0]             core6_rdy_release,

  // Core 7
  input  logic                   core7_tap_valid,
  output logic                   core7_tap_ready,
  input  logic [DATA_W-1:0]      core7_tap_data,
  input  logic [TAG_W-1:0]       core7_tap_tag,
  output logic                   core7_lb_valid,
  input  logic                   core7_lb_ready,
  output logic [DATA_W-1:0]      core7_lb_data,
  output logic [LBTAG_W-1:0]     core7_lb_tag,
  output logic [1:0]             core7_rdy_valid,
  input  logic [1:0]             core7_rdy_release,

  // NoC port
  output logic                   noc_tx_valid,
  input  logic                   noc_tx_ready,
  output logic [NOC_W-1:0]       noc_tx_data,
  input  logic                   noc_rx_valid,
  output logic                   noc_rx_ready,
  input  logic [NOC_W-1:0]       noc_rx_data,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

endmodule
