// ----------------------------------------------------------------------
// hxu_ahb_regs.sv    AHB-Lite slave and configuration registers
// ----------------------------------------------------------------------

module hxu_ahb_regs
  import hxu_pkg::*;
#(
  parameter int STATUS_W = 17
) (
  input  logic                              clk_fab,
  input  logic                              rst_fab_n,

  // AHB-Lite slave
  input  logic                              ahb_hsel,
  input  logic [7:2]                        ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata,

  // Configuration registers
  output logic [CFG_WIDTH_W-1:0]            reg_width,
  output logic [CFG_WIDTH_W-1:0]            reg_height,
  output logic [CFG_DEPTH_W-1:0]            reg_depth,
  output logic [CFG_GROUPS_W-1:0]           reg_groups,
  output logic [31:0]                       reg_edge,
  output logic [CLUSTER_W-1:0]              reg_cluster,
  output logic [LINKS-1:0]                  reg_route_live,
  output logic [LINKS-1:0][CLUSTER_W-1:0]   reg_route_cluster,

  // Commit and status
  output logic                              commit,
  input  logic                              cfg_pending,
  input  logic [STATUS_W-1:0]               status
);

  // Word addresses
  localparam logic [5:0] WORD_ID      = 6'h00;
  localparam logic [5:0] WORD_CTRL    = 6'h01;
  localparam logic [5:0] WORD_STATUS  = 6'h02;
  localparam logic [5:0] WORD_TILE    = 6'h03;
  localparam logic [5:0] WORD_EDGE    = 6'h04;
  localparam logic [5:0] WORD_CLUSTER = 6'h05;
  localparam logic [5:0] WORD_ROUTE   = 6'h08;

  localparam logic [31:0] ID_VALUE    = 32'h4858_0001;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // ----------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------

  logic [5:0] word;
  logic       transfer;
  logic       to_config;
  logic       to_ctrl;
  logic       refused;

  assign word      = ahb_haddr;
  assign transfer  = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign to_ctrl   = word == WORD_CTRL;
  assign to_config = word == WORD_TILE || word == WORD_EDGE || word == WORD_CLUSTER
                     || (word >= WORD_ROUTE && word < WORD_ROUTE + 6'(LINKS));

  assign refused = ahb_hsize != 3'd2
                   || (ahb_hwrite && !to_config && !to_ctrl)
                   || (ahb_hwrite && to_config && cfg_pending);

  // ----------------------------------------------------------------------
  // Data phase
  // ----------------------------------------------------------------------

  logic       commit_wait;
  logic       data_write;
  logic       data_read;
  logic [5:0] data_word;
  logic       config_valid;
  logic       commit_refused;

  // COMMIT depends on write data, so a CTRL write takes one wait state to
  // decide between OKAY and ERROR from a register
  assign commit         = commit_wait && ahb_hwdata[0] && !cfg_pending && config_valid;
  assign commit_refused = commit_wait && ahb_hwdata[0] && !commit;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      commit_wait   <= 1'b0;
      data_write    <= 1'b0;
      data_read     <= 1'b0;
      data_word     <= '0;
    end else begin
      commit_wait <= 1'b0;
      data_write  <= 1'b0;
      data_read   <= 1'b0;

      if (ahb_hresp && !ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
      end else if (commit_wait) begin
        ahb_hreadyout <= !commit_refused;
        ahb_hresp     <= commit_refused;
      end else if (transfer) begin
        data_word <= word;
        if (refused) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b1;
        end else if (ahb_hwrite && to_ctrl) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b0;
          commit_wait   <= 1'b1;
        end else begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          data_write    <= ahb_hwrite;
          data_read     <= !ahb_hwrite;
        end
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      reg_width         <= '0;
      reg_height        <= '0;
      reg_depth         <= '0;
      reg_groups        <= '0;
      reg_edge          <= '0;
      reg_cluster       <= '0;
      reg_route_live    <= '0;
      reg_route_cluster <= '0;
    end else if (data_write) begin
      if (data_word == WORD_TILE) begin
        reg_width  <= ahb_hwdata[5:0];
        reg_height <= ahb_hwdata[13:8];
        reg_depth  <= ahb_hwdata[17:16];
        reg_groups <= ahb_hwdata[30:24];
      end
      if (data_word == WORD_EDGE) begin
        reg_edge <= ahb_hwdata;
      end
      if (data_word == WORD_CLUSTER) begin
        reg_cluster <= ahb_hwdata[1:0];
      end
      for (int l = 0; l < LINKS; l++) begin
        if (data_word == WORD_ROUTE + 6'(l)) begin
          reg_route_live[l]    <= ahb_hwdata[0];
          reg_route_cluster[l] <= ahb_hwdata[5:4];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Commit check
  // ----------------------------------------------------------------------

  logic [7:0]        edge_north;
  logic [7:0]        edge_south;
  logic [7:0]        edge_west;
  logic [7:0]        edge_east;
  logic [LINKS-1:0]  edge_of_link;
  logic              tile_valid;
  logic              edges_agree;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      edge_north[k] = reg_edge[4*k + SIDE_N];
      edge_south[k] = reg_edge[4*k + SIDE_S];
      edge_west[k]  = reg_edge[4*k + SIDE_W];
      edge_east[k]  = reg_edge[4*k + SIDE_E];
    end
  end

  // Tensor edge on the side that each cluster-edge link serves
  assign edge_of_link = {edge_east[7], edge_east[3], edge_west[4], edge_west[0],
                         edge_south[7:4], edge_north[3:0]};

  assign tile_valid = (reg_depth == 2'd1 || reg_depth == 2'd2)
                      && reg_width >= 6'(reg_depth) && reg_width <= 6'd60
                      && reg_height >= 6'(reg_depth) && reg_height <= 6'd60
                      && reg_groups != '0 && reg_groups <= 7'd64;

  assign edges_agree = edge_east[2:0] == edge_west[3:1]
                       && edge_east[6:4] == edge_west[7:5]
                       && edge_south[3:0] == edge_north[7:4];

  assign config_valid = tile_valid && edges_agree && reg_route_live == ~edge_of_link;

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  // Read from the registers in the data phase, so a read that follows a
  // write to the same address returns the new value
  logic [7:0] part_idle;
  logic [7:0] tag_error;
  logic       aggr_idle;

  assign {tag_error, part_idle, aggr_idle} = status;

  always_comb begin
    ahb_hrdata = '0;
    if (data_read) begin
      if (data_word == WORD_ID) begin
        ahb_hrdata = ID_VALUE;
      end
      if (data_word == WORD_STATUS) begin
        ahb_hrdata[0]     = cfg_pending;
        ahb_hrdata[1]     = part_idle == '1 && aggr_idle;
        ahb_hrdata[2]     = aggr_idle;
        ahb_hrdata[15:8]  = part_idle;
        ahb_hrdata[23:16] = tag_error;
      end
      if (data_word == WORD_TILE) begin
        ahb_hrdata[5:0]   = reg_width;
        ahb_hrdata[13:8]  = reg_height;
        ahb_hrdata[17:16] = reg_depth;
        ahb_hrdata[30:24] = reg_groups;
      end
      if (data_word == WORD_EDGE) begin
        ahb_hrdata = reg_edge;
      end
      if (data_word == WORD_CLUSTER) begin
        ahb_hrdata[1:0] = reg_cluster;
      end
      for (int l = 0; l < LINKS; l++) begin
        if (data_word == WORD_ROUTE + 6'(l)) begin
          ahb_hrdata[0]    = reg_route_live[l];
          ahb_hrdata[5:4]  = reg_route_cluster[l];
        end
      end
    end
  end

endmodule
