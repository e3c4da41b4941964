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

  localparam int EAST_W      = LINK_W + FLIT_W;
  localparam int EAST_SIDE_W = 13;
  localparam int WEST_W      = 6 + FLIT_W;
  localparam int WEST_SIDE_W = 37;
  localparam int STATUS_W    = 17;

  // ----------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------

  logic core_reset_sync_n;
  logic core_reset_n;

  hxu_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .async_reset_n (rst_core_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_reset_sync_n)
  );

  // Every partition registers this once more at its pin, and so does
  // every core-side unit of the top
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_reset_sync_n;
  end

  // Clock gates open during scan shift and in test mode
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // ----------------------------------------------------------------------
  // Partition ports, indexed by core k
  // ----------------------------------------------------------------------

  logic [7:0]                       west_tx_valid;
  logic [7:0][FLIT_W-1:0]           west_tx_flit;
  logic [7:0]                       west_tx_credit;
  logic [7:0]                       west_tx_token;
  logic [7:0]                       west_rx_valid;
  logic [7:0][FLIT_W-1:0]           west_rx_flit;
  logic [7:0]                       west_rx_credit;
  logic [7:0]                       west_rx_token;

  logic [7:0]                       east_tx_valid;
  logic [7:0][FLIT_W-1:0]           east_tx_flit;
  logic [7:0]                       east_tx_credit;
  logic [7:0]                       east_tx_token;
  logic [7:0]                       east_rx_valid;
  logic [7:0][FLIT_W-1:0]           east_rx_flit;
  logic [7:0]                       east_rx_credit;
  logic [7:0]                       east_rx_token;

  logic [7:0]                       spine_tx_valid;
  logic [7:0][FLIT_W-1:0]           spine_tx_flit;
  logic [7:0]                       spine_tx_credit;
  logic [7:0]                       spine_tx_token;
  logic [7:0]                       spine_rx_valid;
  logic [7:0][FLIT_W-1:0]           spine_rx_flit;
  logic [7:0]                       spine_rx_credit;
  logic [7:0]                       spine_rx_token;

  logic [7:0]                       outer_tx_valid;
  logic [7:0][FLIT_W-1:0]           outer_tx_flit;
  logic [7:0]                       outer_tx_credit;
  logic [7:0]                       outer_tx_token;
  logic [7:0]                       outer_rx_valid;
  logic [7:0][FLIT_W-1:0]           outer_rx_flit;
  logic [7:0]                       outer_rx_credit;
  logic [7:0]                       outer_rx_token;

  logic [7:0][HALO_CHAINS-1:0]      halo_scan_in;
  logic [7:0][HALO_CHAINS-1:0]      halo_scan_out;
  logic [7:0]                       sts_idle;
  logic [7:0]                       sts_tag_error;

  // Loaded configuration
  logic                             cfg_load;
  logic [CFG_WIDTH_W-1:0]           cfg_width;
  logic [CFG_WIDTH_W-1:0]           cfg_height;
  logic [CFG_DEPTH_W-1:0]           cfg_depth;
  logic [CFG_GROUPS_W-1:0]          cfg_groups;
  logic [31:0]                      cfg_edge;
  logic [CLUSTER_W-1:0]             cfg_cluster;
  logic [LINKS-1:0]                 route_live;
  logic [LINKS-1:0][CLUSTER_W-1:0]  route_cluster;

  // ----------------------------------------------------------------------
  // Mesh inside the cluster
  // ----------------------------------------------------------------------

  // Side links, core k east to core k + 1 west in each row
  for (genvar k = 0; k < 8; k++) begin : g_side
    if (k % 4 != 3) begin : g_link
      assign west_rx_valid[k+1]  = east_tx_valid[k];
      assign west_rx_flit[k+1]   = east_tx_flit[k];
      assign east_tx_credit[k]   = west_rx_credit[k+1];
      assign east_tx_token[k]    = west_rx_token[k+1];
      assign east_rx_valid[k]    = west_tx_valid[k+1];
      assign east_rx_flit[k]     = west_tx_flit[k+1];
      assign west_tx_credit[k+1] = east_rx_credit[k];
      assign west_tx_token[k+1]  = east_rx_token[k];
    end
  end

  // Spine links, core k to core k + 4
  for (genvar k = 0; k < 4; k++) begin : g_spine
    assign spine_rx_valid[k+4]  = spine_tx_valid[k];
    assign spine_rx_flit[k+4]   = spine_tx_flit[k];
    assign spine_tx_credit[k]   = spine_rx_credit[k+4];
    assign spine_tx_token[k]    = spine_rx_token[k+4];
    assign spine_rx_valid[k]    = spine_tx_valid[k+4];
    assign spine_rx_flit[k]     = spine_tx_flit[k+4];
    assign spine_tx_credit[k+4] = spine_rx_credit[k];
    assign spine_tx_token[k+4]  = spine_rx_token[k];
  end

  // ----------------------------------------------------------------------
  // Cluster-edge links
  // ----------------------------------------------------------------------

  // West half, in the order of links 0, 1, 4, 5, 8, 9
  logic [5:0]                       west_link_tx_valid;
  logic [5:0][FLIT_W-1:0]           west_link_tx_flit;
  logic [5:0]                       west_link_tx_credit;
  logic [5:0]                       west_link_tx_token;
  logic [5:0]                       west_link_rx_valid;
  logic [5:0][FLIT_W-1:0]           west_link_rx_flit;
  logic [5:0]                       west_link_rx_credit;
  logic [5:0]                       west_link_rx_token;

  // East half, in the order of links 2, 3, 6, 7, 10, 11
  logic [5:0]                       east_link_tx_valid;
  logic [5:0][FLIT_W-1:0]           east_link_tx_flit;
  logic [5:0]                       east_link_tx_credit;
  logic [5:0]                       east_link_tx_token;
  logic [5:0]                       east_link_rx_valid;
  logic [5:0][FLIT_W-1:0]           east_link_rx_flit;
  logic [5:0]                       east_link_rx_credit;
  logic [5:0]                       east_link_rx_token;

  // Outer links of cores 0, 1, 4, 5 and 2, 3, 6, 7
  for (genvar j = 0; j < 4; j++) begin : g_outer
    localparam int WEST_CORE = (j / 2) * 4 + j % 2;
    localparam int EAST_CORE = WEST_CORE + 2;

    assign west_link_tx_valid[j]      = outer_tx_valid[WEST_CORE];
    assign west_link_tx_flit[j]       = outer_tx_flit[WEST_CORE];
    assign outer_tx_credit[WEST_CORE] = west_link_tx_credit[j];
    assign outer_tx_token[WEST_CORE]  = west_link_tx_token[j];
    assign outer_rx_valid[WEST_CORE]  = west_link_rx_valid[j];
    assign outer_rx_flit[WEST_CORE]   = west_link_rx_flit[j];
    assign west_link_rx_credit[j]     = outer_rx_credit[WEST_CORE];
    assign west_link_rx_token[j]      = outer_rx_token[WEST_CORE];

    assign east_link_tx_valid[j]      = outer_tx_valid[EAST_CORE];
    assign east_link_tx_flit[j]       = outer_tx_flit[EAST_CORE];
    assign outer_tx_credit[EAST_CORE] = east_link_tx_credit[j];
    assign outer_tx_token[EAST_CORE]  = east_link_tx_token[j];
    assign outer_rx_valid[EAST_CORE]  = east_link_rx_valid[j];
    assign outer_rx_flit[EAST_CORE]   = east_link_rx_flit[j];
    assign east_link_rx_credit[j]     = outer_rx_credit[EAST_CORE];
    assign east_link_rx_token[j]      = outer_rx_token[EAST_CORE];
  end

  // West links of cores 0, 4 and east links of cores 3, 7
  for (genvar j = 4; j < 6; j++) begin : g_row_end
    localparam int WEST_CORE = (j - 4) * 4;
    localparam int EAST_CORE = WEST_CORE + 3;

    assign west_link_tx_valid[j]     = west_tx_valid[WEST_CORE];
    assign west_link_tx_flit[j]      = west_tx_flit[WEST_CORE];
    assign west_tx_credit[WEST_CORE] = west_link_tx_credit[j];
    assign west_tx_token[WEST_CORE]  = west_link_tx_token[j];
    assign west_rx_valid[WEST_CORE]  = west_link_rx_valid[j];
    assign west_rx_flit[WEST_CORE]   = west_link_rx_flit[j];
    assign west_link_rx_credit[j]    = west_rx_credit[WEST_CORE];
    assign west_link_rx_token[j]     = west_rx_token[WEST_CORE];

    assign east_link_tx_valid[j]     = east_tx_valid[EAST_CORE];
    assign east_link_tx_flit[j]      = east_tx_flit[EAST_CORE];
    assign east_tx_credit[EAST_CORE] = east_link_tx_credit[j];
    assign east_tx_token[EAST_CORE]  = east_link_tx_token[j];
    assign east_rx_valid[EAST_CORE]  = east_link_rx_valid[j];
    assign east_rx_flit[EAST_CORE]   = east_link_rx_flit[j];
    assign east_link_rx_credit[j]    = east_rx_credit[EAST_CORE];
    assign east_link_rx_token[j]     = east_rx_token[EAST_CORE];
  end

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Partition chains run n0, n1, n2, n3, s3, s2, s1, s0. The flow stitches
  // the top's own chains 4 and 5.
  assign halo_scan_in[0] = scan_in[HALO_CHAINS-1:0];
  assign halo_scan_in[1] = halo_scan_out[0];
  assign halo_scan_in[2] = halo_scan_out[1];
  assign halo_scan_in[3] = halo_scan_out[2];
  assign halo_scan_in[7] = halo_scan_out[3];
  assign halo_scan_in[6] = halo_scan_out[7];
  assign halo_scan_in[5] = halo_scan_out[6];
  assign halo_scan_in[4] = halo_scan_out[5];

  assign scan_out[HALO_CHAINS-1:0]          = halo_scan_out[4];
  assign scan_out[TOP_CHAINS-1:HALO_CHAINS] = '0;

  // ----------------------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------------------

  hxu_halo u_halo_n0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (halo_scan_in[0]),
    .scan_out        (halo_scan_out[0]),

    .tap_valid       (core0_tap_valid),
    .tap_ready       (core0_tap_ready),
    .tap_data        (core0_tap_data),
    .tap_tag         (core0_tap_tag),
    .lb_valid        (core0_lb_valid),
    .lb_ready        (core0_lb_ready),
    .lb_data         (core0_lb_data),
    .lb_tag          (core0_lb_tag),
    .rdy_valid       (core0_rdy_valid),
    .rdy_release     (core0_rdy_release),

    .west_tx_valid   (west_tx_valid[0]),
    .west_tx_flit    (west_tx_flit[0]),
    .west_tx_credit  (west_tx_credit[0]),
    .west_tx_token   (west_tx_token[0]),
    .west_rx_valid   (west_rx_valid[0]),
    .west_rx_flit    (west_rx_flit[0]),
    .west_rx_credit  (west_rx_credit[0]),
    .west_rx_token   (west_rx_token[0]),

    .east_tx_valid   (east_tx_valid[0]),
    .east_tx_flit    (east_tx_flit[0]),
    .east_tx_credit  (east_tx_credit[0]),
    .east_tx_token   (east_tx_token[0]),
    .east_rx_valid   (east_rx_valid[0]),
    .east_rx_flit    (east_rx_flit[0]),
    .east_rx_credit  (east_rx_credit[0]),
    .east_rx_token   (east_rx_token[0]),

    .spine_tx_valid  (spine_tx_valid[0]),
    .spine_tx_flit   (spine_tx_flit[0]),
    .spine_tx_credit (spine_tx_credit[0]),
    .spine_tx_token  (spine_tx_token[0]),
    .spine_rx_valid  (spine_rx_valid[0]),
    .spine_rx_flit   (spine_rx_flit[0]),
    .spine_rx_credit (spine_rx_credit[0]),
    .spine_rx_token  (spine_rx_token[0]),

    .outer_tx_valid  (outer_tx_valid[0]),
    .outer_tx_flit   (outer_tx_flit[0]),
    .outer_tx_credit (outer_tx_credit[0]),
    .outer_tx_token  (outer_tx_token[0]),
    .outer_rx_valid  (outer_rx_valid[0]),
    .outer_rx_flit   (outer_rx_flit[0]),
    .outer_rx_credit (outer_rx_credit[0]),
    .outer_rx_token  (outer_rx_token[0]),

    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_depth       (cfg_depth),
    .cfg_groups      (cfg_groups),
    .cfg_edge        (cfg_edge[4*0 +: 4]),
    .strap_south     (1'b0),

    .sts_idle        (sts_idle[0]),
    .sts_tag_error   (sts_tag_error[0])
  );

  hxu_halo u_halo_n1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (halo_scan_in[1]),
    .scan_out        (halo_scan_out[1]),

    .tap_valid       (core1_tap_valid),
    .tap_ready       (core1_tap_ready),
    .tap_data        (core1_tap_data),
    .tap_tag         (core1_tap_tag),
    .lb_valid        (core1_lb_valid),
    .lb_ready        (core1_lb_ready),
    .lb_data         (core1_lb_data),
    .lb_tag          (core1_lb_tag),
    .rdy_valid       (core1_rdy_valid),
    .rdy_release     (core1_rdy_release),

    .west_tx_valid   (west_tx_valid[1]),
    .west_tx_flit    (west_tx_flit[1]),
    .west_tx_credit  (west_tx_credit[1]),
    .west_tx_token   (west_tx_token[1]),
    .west_rx_valid   (west_rx_valid[1]),
    .west_rx_flit    (west_rx_flit[1]),
    .west_rx_credit  (west_rx_credit[1]),
    .west_rx_token   (west_rx_token[1]),

    .east_tx_valid   (east_tx_valid[1]),
    .east_tx_flit    (east_tx_flit[1]),
    .east_tx_credit  (east_tx_credit[1]),
    .east_tx_token   (east_tx_token[1]),
    .east_rx_valid   (east_rx_valid[1]),
    .east_rx_flit    (east_rx_flit[1]),
    .east_rx_credit  (east_rx_credit[1]),
    .east_rx_token   (east_rx_token[1]),

    .spine_tx_valid  (spine_tx_valid[1]),
    .spine_tx_flit   (spine_tx_flit[1]),
    .spine_tx_credit (spine_tx_credit[1]),
    .spine_tx_token  (spine_tx_token[1]),
    .spine_rx_valid  (spine_rx_valid[1]),
    .spine_rx_flit   (spine_rx_flit[1]),
    .spine_rx_credit (spine_rx_credit[1]),
    .spine_rx_token  (spine_rx_token[1]),

    .outer_tx_valid  (outer_tx_valid[1]),
    .outer_tx_flit   (outer_tx_flit[1]),
    .outer_tx_credit (outer_tx_credit[1]),
    .outer_tx_token  (outer_tx_token[1]),
    .outer_rx_valid  (outer_rx_valid[1]),
    .outer_rx_flit   (outer_rx_flit[1]),
    .outer_rx_credit (outer_rx_credit[1]),
    .outer_rx_token  (outer_rx_token[1]),

    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_depth       (cfg_depth),
    .cfg_groups      (cfg_groups),
    .cfg_edge        (cfg_edge[4*1 +: 4]),
    .strap_south     (1'b0),

    .sts_idle        (sts_idle[1]),
    .sts_tag_error   (sts_tag_error[1])
  );

  hxu_halo u_halo_n2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (halo_scan_in[2]),
    .scan_out        (halo_scan_out[2]),

    .tap_valid       (core2_tap_valid),
    .tap_ready       (core2_tap_ready),
    .tap_data        (core2_tap_data),
    .tap_tag         (core2_tap_tag),
    .lb_valid        (core2_lb_valid),
    .lb_ready        (core2_lb_ready),
    .lb_data         (core2_lb_data),
    .lb_tag          (core2_lb_tag),
    .rdy_valid       (core2_rdy_valid),
    .rdy_release     (core2_rdy_release),

    .west_tx_valid   (west_tx_valid[2]),
    .west_tx_flit    (west_tx_flit[2]),
    .west_tx_credit  (west_tx_credit[2]),
    .west_tx_token   (west_tx_token[2]),
    .west_rx_valid   (west_rx_valid[2]),
    .west_rx_flit    (west_rx_flit[2]),
    .west_rx_credit  (west_rx_credit[2]),
    .west_rx_token   (west_rx_token[2]),

    .east_tx_valid   (east_tx_valid[2]),
    .east_tx_flit    (east_tx_flit[2]),
    .east_tx_credit  (east_tx_credit[2]),
    .east_tx_token   (east_tx_token[2]),
    .east_rx_valid   (east_rx_valid[2]),
    .east_rx_flit    (east_rx_flit[2]),
    .east_rx_credit  (east_rx_credit[2]),
    .east_rx_token   (east_rx_token[2]),

    .spine_tx_valid  (spine_tx_valid[2]),
    .spine_tx_flit   (spine_tx_flit[2]),
    .spine_tx_credit (spine_tx_credit[2]),
    .spine_tx_token  (spine_tx_token[2]),
    .spine_rx_valid  (spine_rx_valid[2]),
    .spine_rx_flit   (spine_rx_flit[2]),
    .spine_rx_credit (spine_rx_credit[2]),
    .spine_rx_token  (spine_rx_token[2]),

    .outer_tx_valid  (outer_tx_valid[2]),
    .outer_tx_flit   (outer_tx_flit[2]),
    .outer_tx_credit (outer_tx_credit[2]),
    .outer_tx_token  (outer_tx_token[2]),
    .outer_rx_valid  (outer_rx_valid[2]),
    .outer_rx_flit   (outer_rx_flit[2]),
    .outer_rx_credit (outer_rx_credit[2]),
    .outer_rx_token  (outer_rx_token[2]),

    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_depth       (cfg_depth),
    .cfg_groups      (cfg_groups),
    .cfg_edge        (cfg_edge[4*2 +: 4]),
    .strap_south     (1'b0),

    .sts_idle        (sts_idle[2]),
    .sts_tag_error   (sts_tag_error[2])
  );

  hxu_halo u_halo_n3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (halo_scan_in[3]),
    .scan_out        (halo_scan_out[3]),

    .tap_valid       (core3_tap_valid),
    .tap_ready       (core3_tap_ready),
    .tap_data        (core3_tap_data),
    .tap_tag         (core3_tap_tag),
    .lb_valid        (core3_lb_valid),
    .lb_ready        (core3_lb_ready),
    .lb_data         (core3_lb_data),
    .lb_tag          (core3_lb_tag),
    .rdy_valid       (core3_rdy_valid),
    .rdy_release     (core3_rdy_release),

    .west_tx_valid   (west_tx_valid[3]),
    .west_tx_flit    (west_tx_flit[3]),
    .west_tx_credit  (west_tx_credit[3]),
    .west_tx_token   (west_tx_token[3]),
    .west_rx_valid   (west_rx_valid[3]),
    .west_rx_flit    (west_rx_flit[3]),
    .west_rx_credit  (west_rx_credit[3]),
    .west_rx_token   (west_rx_token[3]),

    .east_tx_valid   (east_tx_valid[3]),
    .east_tx_flit    (east_tx_flit[3]),
    .east_tx_credit  (east_tx_credit[3]),
    .east_tx_token   (east_tx_token[3]),
    .east_rx_valid   (east_rx_valid[3]),
    .east_rx_flit    (east_rx_flit[3]),
    .east_rx_credit  (east_rx_credit[3]),
    .east_rx_token   (east_rx_token[3]),

    .spine_tx_valid  (spine_tx_valid[3]),
    .spine_tx_flit   (spine_tx_flit[3]),
    .spine_tx_credit (spine_tx_credit[3]),
    .spine_tx_token  (spine_tx_token[3]),
    .spine_rx_valid  (spine_rx_valid[3]),
    .spine_rx_flit   (spine_rx_flit[3]),
    .spine_rx_credit (spine_rx_credit[3]),
    .spine_rx_token  (spine_rx_token[3]),

    .outer_tx_valid  (outer_tx_valid[3]),
    .outer_tx_flit   (outer_tx_flit[3]),
    .outer_tx_credit (outer_tx_credit[3]),
    .outer_tx_token  (outer_tx_token[3]),
    .outer_rx_valid  (outer_rx_valid[3]),
    .outer_rx_flit   (outer_rx_flit[3]),
    .outer_rx_credit (outer_rx_credit[3]),
    .outer_rx_token  (outer_rx_token[3]),

    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_depth       (cfg_depth),
    .cfg_groups      (cfg_groups),
    .cfg_edge        (cfg_edge[4*3 +: 4]),
    .strap_south     (1'b0),

    .sts_idle        (sts_idle[3]),
    .sts_tag_error   (sts_tag_error[3])
  );

  hxu_halo u_halo_s0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (halo_scan_in[4]),
    .scan_out        (halo_scan_out[4]),

    .tap_valid       (core4_tap_valid),
    .tap_ready       (core4_tap_ready),
    .tap_data        (core4_tap_data),
    .tap_tag         (core4_tap_tag),
    .lb_valid        (core4_lb_valid),
    .lb_ready        (core4_lb_ready),
    .lb_data         (core4_lb_data),
    .lb_tag          (core4_lb_tag),
    .rdy_valid       (core4_rdy_valid),
    .rdy_release     (core4_rdy_release),

    .west_tx_valid   (west_tx_valid[4]),
    .west_tx_flit    (west_tx_flit[4]),
    .west_tx_credit  (west_tx_credit[4]),
    .west_tx_token   (west_tx_token[4]),
    .west_rx_valid   (west_rx_valid[4]),
    .west_rx_flit    (west_rx_flit[4]),
    .west_rx_credit  (west_rx_credit[4]),
    .west_rx_token   (west_rx_token[4]),

    .east_tx_valid   (east_tx_valid[4]),
    .east_tx_flit    (east_tx_flit[4]),
    .east_tx_credit  (east_tx_credit[4]),
    .east_tx_token   (east_tx_token[4]),
    .east_rx_valid   (east_rx_valid[4]),
    .east_rx_flit    (east_rx_flit[4]),
    .east_rx_credit  (east_rx_credit[4]),
    .east_rx_token   (east_rx_token[4]),

    .spine_tx_valid  (spine_tx_valid[4]),
    .spine_tx_flit   (spine_tx_flit[4]),
    .spine_tx_credit (spine_tx_credit[4]),
    .spine_tx_token  (spine_tx_token[4]),
    .spine_rx_valid  (spine_rx_valid[4]),
    .spine_rx_flit   (spine_rx_flit[4]),
    .spine_rx_credit (spine_rx_credit[4]),
    .spine_rx_token  (spine_rx_token[4]),

    .outer_tx_valid  (outer_tx_valid[4]),
    .outer_tx_flit   (outer_tx_flit[4]),
    .outer_tx_credit (outer_tx_credit[4]),
    .outer_tx_token  (outer_tx_token[4]),
    .outer_rx_valid  (outer_rx_valid[4]),
    .outer_rx_flit   (outer_rx_flit[4]),
    .outer_rx_credit (outer_rx_credit[4]),
    .outer_rx_token  (outer_rx_token[4]),

    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_depth       (cfg_depth),
    .cfg_groups      (cfg_groups),
    .cfg_edge        (cfg_edge[4*4 +: 4]),
    .strap_south     (1'b1),

    .sts_idle        (sts_idle[4]),
    .sts_tag_error   (sts_tag_error[4])
  );

  hxu_halo u_halo_s1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (halo_scan_in[5]),
    .scan_out        (halo_scan_out[5]),

    .tap_valid       (core5_tap_valid),
    .tap_ready       (core5_tap_ready),
    .tap_data        (core5_tap_data),
    .tap_tag         (core5_tap_tag),
    .lb_valid        (core5_lb_valid),
    .lb_ready        (core5_lb_ready),
    .lb_data         (core5_lb_data),
    .lb_tag          (core5_lb_tag),
    .rdy_valid       (core5_rdy_valid),
    .rdy_release     (core5_rdy_release),

    .west_tx_valid   (west_tx_valid[5]),
    .west_tx_flit    (west_tx_flit[5]),
    .west_tx_credit  (west_tx_credit[5]),
    .west_tx_token   (west_tx_token[5]),
    .west_rx_valid   (west_rx_valid[5]),
    .west_rx_flit    (west_rx_flit[5]),
    .west_rx_credit  (west_rx_credit[5]),
    .west_rx_token   (west_rx_token[5]),

    .east_tx_valid   (east_tx_valid[5]),
    .east_tx_flit    (east_tx_flit[5]),
    .east_tx_credit  (east_tx_credit[5]),
    .east_tx_token   (east_tx_token[5]),
    .east_rx_valid   (east_rx_valid[5]),
    .east_rx_flit    (east_rx_flit[5]),
    .east_rx_credit  (east_rx_credit[5]),
    .east_rx_token   (east_rx_token[5]),

    .spine_tx_valid  (spine_tx_valid[5]),
    .spine_tx_flit   (spine_tx_flit[5]),
    .spine_tx_credit (spine_tx_credit[5]),
    .spine_tx_token  (spine_tx_token[5]),
    .spine_rx_valid  (spine_rx_valid[5]),
    .spine_rx_flit   (spine_rx_flit[5]),
    .spine_rx_credit (spine_rx_credit[5]),
    .spine_rx_token  (spine_rx_token[5]),

    .outer_tx_valid  (outer_tx_valid[5]),
    .outer_tx_flit   (outer_tx_flit[5]),
    .outer_tx_credit (outer_tx_credit[5]),
    .outer_tx_token  (outer_tx_token[5]),
    .outer_rx_valid  (outer_rx_valid[5]),
    .outer_rx_flit   (outer_rx_flit[5]),
    .outer_rx_credit (outer_rx_credit[5]),
    .outer_rx_token  (outer_rx_token[5]),

    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_depth       (cfg_depth),
    .cfg_groups      (cfg_groups),
    .cfg_edge        (cfg_edge[4*5 +: 4]),
    .strap_south     (1'b1),

    .sts_idle        (sts_idle[5]),
    .sts_tag_error   (sts_tag_error[5])
  );

  hxu_halo u_halo_s2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (halo_scan_in[6]),
    .scan_out        (halo_scan_out[6]),

    .tap_valid       (core6_tap_valid),
    .tap_ready       (core6_tap_ready),
    .tap_data        (core6_tap_data),
    .tap_tag         (core6_tap_tag),
    .lb_valid        (core6_lb_valid),
    .lb_ready        (core6_lb_ready),
    .lb_data         (core6_lb_data),
    .lb_tag          (core6_lb_tag),
    .rdy_valid       (core6_rdy_valid),
    .rdy_release     (core6_rdy_release),

    .west_tx_valid   (west_tx_valid[6]),
    .west_tx_flit    (west_tx_flit[6]),
    .west_tx_credit  (west_tx_credit[6]),
    .west_tx_token   (west_tx_token[6]),
    .west_rx_valid   (west_rx_valid[6]),
    .west_rx_flit    (west_rx_flit[6]),
    .west_rx_credit  (west_rx_credit[6]),
    .west_rx_token   (west_rx_token[6]),

    .east_tx_valid   (east_tx_valid[6]),
    .east_tx_flit    (east_tx_flit[6]),
    .east_tx_credit  (east_tx_credit[6]),
    .east_tx_token   (east_tx_token[6]),
    .east_rx_valid   (east_rx_valid[6]),
    .east_rx_flit    (east_rx_flit[6]),
    .east_rx_credit  (east_rx_credit[6]),
    .east_rx_token   (east_rx_token[6]),

    .spine_tx_valid  (spine_tx_valid[6]),
    .spine_tx_flit   (spine_tx_flit[6]),
    .spine_tx_credit (spine_tx_credit[6]),
    .spine_tx_token  (spine_tx_token[6]),
    .spine_rx_valid  (spine_rx_valid[6]),
    .spine_rx_flit   (spine_rx_flit[6]),
    .spine_rx_credit (spine_rx_credit[6]),
    .spine_rx_token  (spine_rx_token[6]),

    .outer_tx_valid  (outer_tx_valid[6]),
    .outer_tx_flit   (outer_tx_flit[6]),
    .outer_tx_credit (outer_tx_credit[6]),
    .outer_tx_token  (outer_tx_token[6]),
    .outer_rx_valid  (outer_rx_valid[6]),
    .outer_rx_flit   (outer_rx_flit[6]),
    .outer_rx_credit (outer_rx_credit[6]),
    .outer_rx_token  (outer_rx_token[6]),

    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_depth       (cfg_depth),
    .cfg_groups      (cfg_groups),
    .cfg_edge        (cfg_edge[4*6 +: 4]),
    .strap_south     (1'b1),

    .sts_idle        (sts_idle[6]),
    .sts_tag_error   (sts_tag_error[6])
  );

  hxu_halo u_halo_s3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (halo_scan_in[7]),
    .scan_out        (halo_scan_out[7]),

    .tap_valid       (core7_tap_valid),
    .tap_ready       (core7_tap_ready),
    .tap_data        (core7_tap_data),
    .tap_tag         (core7_tap_tag),
    .lb_valid        (core7_lb_valid),
    .lb_ready        (core7_lb_ready),
    .lb_data         (core7_lb_data),
    .lb_tag          (core7_lb_tag),
    .rdy_valid       (core7_rdy_valid),
    .rdy_release     (core7_rdy_release),

    .west_tx_valid   (west_tx_valid[7]),
    .west_tx_flit    (west_tx_flit[7]),
    .west_tx_credit  (west_tx_credit[7]),
    .west_tx_token   (west_tx_token[7]),
    .west_rx_valid   (west_rx_valid[7]),
    .west_rx_flit    (west_rx_flit[7]),
    .west_rx_credit  (west_rx_credit[7]),
    .west_rx_token   (west_rx_token[7]),

    .east_tx_valid   (east_tx_valid[7]),
    .east_tx_flit    (east_tx_flit[7]),
    .east_tx_credit  (east_tx_credit[7]),
    .east_tx_token   (east_tx_token[7]),
    .east_rx_valid   (east_rx_valid[7]),
    .east_rx_flit    (east_rx_flit[7]),
    .east_rx_credit  (east_rx_credit[7]),
    .east_rx_token   (east_rx_token[7]),

    .spine_tx_valid  (spine_tx_valid[7]),
    .spine_tx_flit   (spine_tx_flit[7]),
    .spine_tx_credit (spine_tx_credit[7]),
    .spine_tx_token  (spine_tx_token[7]),
    .spine_rx_valid  (spine_rx_valid[7]),
    .spine_rx_flit   (spine_rx_flit[7]),
    .spine_rx_credit (spine_rx_credit[7]),
    .spine_rx_token  (spine_rx_token[7]),

    .outer_tx_valid  (outer_tx_valid[7]),
    .outer_tx_flit   (outer_tx_flit[7]),
    .outer_tx_credit (outer_tx_credit[7]),
    .outer_tx_token  (outer_tx_token[7]),
    .outer_rx_valid  (outer_rx_valid[7]),
    .outer_rx_flit   (outer_rx_flit[7]),
    .outer_rx_credit (outer_rx_credit[7]),
    .outer_rx_token  (outer_rx_token[7]),

    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_depth       (cfg_depth),
    .cfg_groups      (cfg_groups),
    .cfg_edge        (cfg_edge[4*7 +: 4]),
    .strap_south     (1'b1),

    .sts_idle        (sts_idle[7]),
    .sts_tag_error   (sts_tag_error[7])
  );

  // ----------------------------------------------------------------------
  // Aggregator and trunks
  // ----------------------------------------------------------------------

  logic                             eastbound_valid;
  logic                             eastbound_ready;
  logic [EAST_W-1:0]                eastbound_data;
  logic [EAST_SIDE_W-1:0]           eastbound_side;

  logic                             westbound_in_valid;
  logic                             westbound_in_ready;
  logic [WEST_W-1:0]                westbound_in_data;
  logic [WEST_SIDE_W-1:0]           westbound_in_side;
  logic                             westbound_out_valid;
  logic [WEST_W-1:0]                westbound_out_data;
  logic [WEST_SIDE_W-1:0]           westbound_out_side;

  logic                             aggr_idle;

  hxu_aggr_west u_aggr_west (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .test_enable    (test_enable),

    .link_tx_valid  (west_link_tx_valid),
    .link_tx_flit   (west_link_tx_flit),
    .link_tx_credit (west_link_tx_credit),
    .link_tx_token  (west_link_tx_token),
    .link_rx_valid  (west_link_rx_valid),
    .link_rx_flit   (west_link_rx_flit),
    .link_rx_credit (west_link_rx_credit),
    .link_rx_token  (west_link_rx_token),

    .route_live     ({route_live[9], route_live[8], route_live[5],
                      route_live[4], route_live[1], route_live[0]}),

    .east_valid     (eastbound_valid),
    .east_ready     (eastbound_ready),
    .east_data      (eastbound_data),
    .east_side      (eastbound_side),

    .west_valid     (westbound_out_valid),
    .west_data      (westbound_out_data),
    .west_side      (westbound_out_side)
  );

  // The eastbound trunk runs from the west merge register straight to
  // the station at its east end, inside the east half. The westbound
  // station stands in the spine next to the east column.
  hxu_link_station #(
    .WIDTH      (WEST_W),
    .SIDE_WIDTH (WEST_SIDE_W),
    .STALL      (1'b0)
  ) u_station_west (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_enable (test_enable),
    .in_valid    (westbound_in_valid),
    .in_ready    (westbound_in_ready),
    .in_data     (westbound_in_data),
    .in_side     (westbound_in_side),
    .out_valid   (westbound_out_valid),
    .out_ready   (1'b1),
    .out_data    (westbound_out_data),
    .out_side    (westbound_out_side)
  );

  hxu_aggr_east u_aggr_east (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .test_enable    (test_enable),

    .link_tx_valid  (east_link_tx_valid),
    .link_tx_flit   (east_link_tx_flit),
    .link_tx_credit (east_link_tx_credit),
    .link_tx_token  (east_link_tx_token),
    .link_rx_valid  (east_link_rx_valid),
    .link_rx_flit   (east_link_rx_flit),
    .link_rx_credit (east_link_rx_credit),
    .link_rx_token  (east_link_rx_token),

    .cfg_load       (cfg_load),
    .cfg_cluster    (cfg_cluster),
    .route_live     (route_live),
    .route_cluster  (route_cluster),

    .east_valid     (eastbound_valid),
    .east_ready     (eastbound_ready),
    .east_data      (eastbound_data),
    .east_side      (eastbound_side),

    .west_valid     (westbound_in_valid),
    .west_ready     (westbound_in_ready),
    .west_data      (westbound_in_data),
    .west_side      (westbound_in_side),

    .noc_tx_valid   (noc_tx_valid),
    .noc_tx_ready   (noc_tx_ready),
    .noc_tx_data    (noc_tx_data),
    .noc_rx_valid   (noc_rx_valid),
    .noc_rx_ready   (noc_rx_ready),
    .noc_rx_data    (noc_rx_data),

    .aggr_idle      (aggr_idle)
  );

  // ----------------------------------------------------------------------
  // Registers and clock crossings
  // ----------------------------------------------------------------------

  logic [CFG_WIDTH_W-1:0]           reg_width;
  logic [CFG_WIDTH_W-1:0]           reg_height;
  logic [CFG_DEPTH_W-1:0]           reg_depth;
  logic [CFG_GROUPS_W-1:0]          reg_groups;
  logic [31:0]                      reg_edge;
  logic [CLUSTER_W-1:0]             reg_cluster;
  logic [LINKS-1:0]                 reg_route_live;
  logic [LINKS-1:0][CLUSTER_W-1:0]  reg_route_cluster;
  logic                             commit;
  logic                             cfg_pending;
  logic [STATUS_W-1:0]              status_fab;

  hxu_ahb_regs #(
    .STATUS_W (STATUS_W)
  ) u_ahb_regs (
    .clk_fab           (clk_fab),
    .rst_fab_n         (rst_fab_n),

    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[7:2]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),

    .reg_width         (reg_width),
    .reg_height        (reg_height),
    .reg_depth         (reg_depth),
    .reg_groups        (reg_groups),
    .reg_edge          (reg_edge),
    .reg_cluster       (reg_cluster),
    .reg_route_live    (reg_route_live),
    .reg_route_cluster (reg_route_cluster),

    .commit            (commit),
    .cfg_pending       (cfg_pending),
    .status            (status_fab)
  );

  hxu_cfg_cdc u_cfg_cdc (
    .test_enable       (test_enable),

    .clk_fab           (clk_fab),
    .rst_fab_n         (rst_fab_n),
    .commit            (commit),
    .reg_width         (reg_width),
    .reg_height        (reg_height),
    .reg_depth         (reg_depth),
    .reg_groups        (reg_groups),
    .reg_edge          (reg_edge),
    .reg_cluster       (reg_cluster),
    .reg_route_live    (reg_route_live),
    .reg_route_cluster (reg_route_cluster),
    .cfg_pending       (cfg_pending),

    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .rst_core_async_n  (rst_core_n),
    .part_idle         (sts_idle),
    .aggr_idle         (aggr_idle),
    .cfg_load          (cfg_load),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_depth         (cfg_depth),
    .cfg_groups        (cfg_groups),
    .cfg_edge          (cfg_edge),
    .cfg_cluster       (cfg_cluster),
    .route_live        (route_live),
    .route_cluster     (route_cluster)
  );

  hxu_sts_cdc #(
    .WIDTH (STATUS_W)
  ) u_sts_cdc (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .status_core ({sts_tag_error, sts_idle, aggr_idle}),
    .clk_fab     (clk_fab),
    .rst_fab_n   (rst_fab_n),
    .status_fab  (status_fab)
  );

endmodule
