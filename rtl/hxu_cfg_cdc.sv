// ----------------------------------------------------------------------
// hxu_cfg_cdc.sv    Configuration commit from fabric to core clock
// ----------------------------------------------------------------------

module hxu_cfg_cdc
  import hxu_pkg::*;
(
  input  logic                              test_enable,

  // Fabric side
  input  logic                              clk_fab,
  input  logic                              rst_fab_n,
  input  logic                              commit,
  input  logic [CFG_WIDTH_W-1:0]            reg_width,
  input  logic [CFG_WIDTH_W-1:0]            reg_height,
  input  logic [CFG_DEPTH_W-1:0]            reg_depth,
  input  logic [CFG_GROUPS_W-1:0]           reg_groups,
  input  logic [31:0]                       reg_edge,
  input  logic [CLUSTER_W-1:0]              reg_cluster,
  input  logic [LINKS-1:0]                  reg_route_live,
  input  logic [LINKS-1:0][CLUSTER_W-1:0]   reg_route_cluster,
  output logic                              cfg_pending,

  // Core side
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              rst_core_async_n,
  input  logic [7:0]                        part_idle,
  input  logic                              aggr_idle,
  output logic                              cfg_load,
  output logic [CFG_WIDTH_W-1:0]            cfg_width,
  output logic [CFG_WIDTH_W-1:0]            cfg_height,
  output logic [CFG_DEPTH_W-1:0]            cfg_depth,
  output logic [CFG_GROUPS_W-1:0]           cfg_groups,
  output logic [31:0]                       cfg_edge,
  output logic [CLUSTER_W-1:0]              cfg_cluster,
  output logic [LINKS-1:0]                  route_live,
  output logic [LINKS-1:0][CLUSTER_W-1:0]   route_cluster
);

  localparam int CONFIG_W = 2*CFG_WIDTH_W + CFG_DEPTH_W + CFG_GROUPS_W + 32 + CLUSTER_W
                          + LINKS*(1 + CLUSTER_W);

  // ----------------------------------------------------------------------
  // Fabric side
  // ----------------------------------------------------------------------

  localparam logic [1:0] SETTLE = 2'd3;

  logic                 core_running;
  logic                 request;
  logic                 pending;
  logic                 fresh;
  logic [1:0]           settle;
  logic                 keep;
  logic                 acknowledge_fab;
  logic                 shadow_clk;
  logic [CONFIG_W-1:0]  shadow;

  hxu_sync #(.WIDTH(1)) u_core_running_sync (
    .clk      (clk_fab),
    .data_in  (rst_core_async_n),
    .data_out (core_running)
  );

  // A core reset clears the acknowledge, so an acknowledge seen before the
  // reset is stale: the request stands until the acknowledge has been low
  // again (fresh). A reset seen while the commit is pending requests the
  // load again.
  //
  // The synchroniser shows a core reset up to three fabric cycles late, so
  // a reset that begins in the last fabric cycles before pending falls is
  // seen only afterwards. A reset seen in the SETTLE cycles after the fall
  // sets pending again and requests the load of the same shadow, so that
  // pending (STATUS [0]) reads 1 until that load has been made and the
  // handshake has returned to idle.
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      fresh   <= 1'b0;
      settle  <= '0;
    end else if (commit) begin
      request <= 1'b1;
      pending <= 1'b1;
      fresh   <= 1'b1;
      settle  <= '0;
    end else if (!core_running) begin
      if (pending || settle != '0) begin
        request <= 1'b1;
        pending <= 1'b1;
        fresh   <= 1'b0;
      end
      settle <= '0;
    end else begin
      if (settle != '0) begin
        settle <= settle - 2'd1;
      end
      if (!acknowledge_fab) begin
        fresh <= 1'b1;
      end
      if (request && acknowledge_fab && fresh) begin
        request <= 1'b0;
      end
      if (pending && !request && !acknowledge_fab) begin
        pending <= 1'b0;
        settle  <= SETTLE;
      end
    end
  end

  // The configuration is kept through a core reset from the acknowledge of
  // its load to the end of the settle time
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      keep <= 1'b0;
    end else begin
      keep <= (pending && !request) || settle != '0;
    end
  end

  // After a fabric reset the acknowledge alone keeps cfg_pending high
  assign cfg_pending = pending || acknowledge_fab;

  // The shadow has no reset, so a fabric reset cannot change it while the
  // core side may still copy it
  hxu_clock_gate u_shadow_gate (
    .clk         (clk_fab),
    .enable      (commit),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= {reg_route_cluster, reg_route_live, reg_cluster,
               reg_edge, reg_groups, reg_depth, reg_height, reg_width};
  end

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  logic                 reset_n;
  logic                 request_core;
  logic                 keep_core;
  logic                 acknowledge;
  logic                 all_idle;
  logic                 copy;
  logic                 reload;
  logic                 load;
  logic                 config_clk;
  logic [CONFIG_W-1:0]  loaded_config;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  hxu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_core)
  );

  hxu_sync #(.WIDTH(1)) u_keep_sync (
    .clk      (clk_core),
    .data_in  (keep),
    .data_out (keep_core)
  );

  // A request that a fabric reset drops before the load is abandoned. A
  // configuration kept through a core reset is loaded again after it.
  assign copy = request_core && !acknowledge && all_idle;
  assign load = copy || (reload && all_idle);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      all_idle    <= 1'b0;
      cfg_load    <= 1'b0;
    end else begin
      all_idle <= part_idle == '1 && aggr_idle;
      cfg_load <= load;
      if (copy) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  hxu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk_fab),
    .data_in  (acknowledge),
    .data_out (acknowledge_fab)
  );

  // Follows keep in the reset, so that it is defined once the fabric side
  // has been reset
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reload <= keep_core;
    end else if (load) begin
      reload <= 1'b0;
    end
  end

  // Loaded configuration, cleared by a core reset unless it is kept
  hxu_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (copy || (!reset_n && !keep_core)),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    loaded_config <= shadow & {CONFIG_W{reset_n}};
  end

  assign {route_cluster, route_live, cfg_cluster,
          cfg_edge, cfg_groups, cfg_depth, cfg_height, cfg_width} = loaded_config;

endmodule
