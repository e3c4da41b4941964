// ----------------------------------------------------------------------
// hxu_tb.sv    Self-checking testbench of the cluster
// ----------------------------------------------------------------------

module hxu_tb
  import hxu_pkg::*;
  import hxu_ref_pkg::*;
  import hxu_tb_pkg::*;
;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     RESET_SETTLE  = 6;
  localparam int     RESET_LENGTH  = 24;
  localparam int     FIRST_ACCESS  = 12;
  localparam int     STATUS_POLLS  = 400;
  localparam int     COMMIT_READS  = 96;
  localparam int     LOAD_WAIT     = 400;
  localparam int     LAYER_WAIT    = 1500;
  localparam int     FALL_AFTER    = 4;
  localparam int     HALO_BOUND    = 135;
  localparam int     NOC_BOUND     = 4;
  localparam realtime FAB_HALF     = 1.0ns;
  localparam realtime FAB_OFFSET   = 0.37ns;

  // ----------------------------------------------------------------------
  // Clocks, resets and the design
  // ----------------------------------------------------------------------

  real  period_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  logic               tap_valid [CORES];
  logic               tap_ready [CORES];
  logic [DATA_W-1:0]  tap_data [CORES];
  logic [TAG_W-1:0]   tap_tag [CORES];
  logic               lb_valid [CORES];
  logic               lb_ready [CORES];
  logic [DATA_W-1:0]  lb_data [CORES];
  logic [LBTAG_W-1:0] lb_tag [CORES];
  logic [1:0]         rdy_valid [CORES];
  logic [1:0]         rdy_release [CORES];

  logic             noc_tx_valid;
  logic             noc_tx_ready;
  logic [NOC_W-1:0] noc_tx_data;
  logic             noc_rx_valid;
  logic             noc_rx_ready;
  logic [NOC_W-1:0] noc_rx_data;

  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(FAB_OFFSET);
    forever #(FAB_HALF) clk_fab = ~clk_fab;
  end

  // The reset synchronisers have no asynchronous clear, so from a random
  // start the core reset reaches the design's registers on the third core
  // edge. Assertions wait until then, since before it they read the
  // registers' start-up contents.
  initial begin
    $assertoff;
    repeat (6) @(posedge clk_core);
    $asserton;
  end

  hxu_top dut (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .core0_tap_valid   (tap_valid[0]),
    .core0_tap_ready   (tap_ready[0]),
    .core0_tap_data    (tap_data[0]),
    .core0_tap_tag     (tap_tag[0]),
    .core0_lb_valid    (lb_valid[0]),
    .core0_lb_ready    (lb_ready[0]),
    .core0_lb_data     (lb_data[0]),
    .core0_lb_tag      (lb_tag[0]),
    .core0_rdy_valid   (rdy_valid[0]),
    .core0_rdy_release (rdy_release[0]),
    .core1_tap_valid   (tap_valid[1]),
    .core1_tap_ready   (tap_ready[1]),
    .core1_tap_data    (tap_data[1]),
    .core1_tap_tag     (tap_tag[1]),
    .core1_lb_valid    (lb_valid[1]),
    .core1_lb_ready    (lb_ready[1]),
    .core1_lb_data     (lb_data[1]),
    .core1_lb_tag      (lb_tag[1]),
    .core1_rdy_valid   (rdy_valid[1]),
    .core1_rdy_release (rdy_release[1]),
    .core2_tap_valid   (tap_valid[2]),
    .core2_tap_ready   (tap_ready[2]),
    .core2_tap_data    (tap_data[2]),
    .core2_tap_tag     (tap_tag[2]),
    .core2_lb_valid    (lb_valid[2]),
    .core2_lb_ready    (lb_ready[2]),
    .core2_lb_data     (lb_data[2]),
    .core2_lb_tag      (lb_tag[2]),
    .core2_rdy_valid   (rdy_valid[2]),
    .core2_rdy_release (rdy_release[2]),
    .core3_tap_valid   (tap_valid[3]),
    .core3_tap_ready   (tap_ready[3]),
    .core3_tap_data    (tap_data[3]),
    .core3_tap_tag     (tap_tag[3]),
    .core3_lb_valid    (lb_valid[3]),
    .core3_lb_ready    (lb_ready[3]),
    .core3_lb_data     (lb_data[3]),
    .core3_lb_tag      (lb_tag[3]),
    .core3_rdy_valid   (rdy_valid[3]),
    .core3_rdy_release (rdy_release[3]),
    .core4_tap_valid   (tap_valid[4]),
    .core4_tap_ready   (tap_ready[4]),
    .core4_tap_data    (tap_data[4]),
    .core4_tap_tag     (tap_tag[4]),
    .core4_lb_valid    (lb_valid[4]),
    .core4_lb_ready    (lb_ready[4]),
    .core4_lb_data     (lb_data[4]),
    .core4_lb_tag      (lb_tag[4]),
    .core4_rdy_valid   (rdy_valid[4]),
    .core4_rdy_release (rdy_release[4]),
    .core5_tap_valid   (tap_valid[5]),
    .core5_tap_ready   (tap_ready[5]),
    .core5_tap_data    (tap_data[5]),
    .core5_tap_tag     (tap_tag[5]),
    .core5_lb_valid    (lb_valid[5]),
    .core5_lb_ready    (lb_ready[5]),
    .core5_lb_data     (lb_data[5]),
    .core5_lb_tag      (lb_tag[5]),
    .core5_rdy_valid   (rdy_valid[5]),
    .core5_rdy_release (rdy_release[5]),
    .core6_tap_valid   (tap_valid[6]),
    .core6_tap_ready   (tap_ready[6]),
    .core6_tap_data    (tap_data[6]),
    .core6_tap_tag     (tap_tag[6]),
    .core6_lb_valid    (lb_valid[6]),
    .core6_lb_ready    (lb_ready[6]),
    .core6_lb_data     (lb_data[6]),
    .core6_lb_tag      (lb_tag[6]),
    .core6_rdy_valid   (rdy_valid[6]),
    .core6_rdy_release (rdy_release[6]),
    .core7_tap_valid   (tap_valid[7]),
    .core7_tap_ready   (tap_ready[7]),
    .core7_tap_data    (tap_data[7]),
    .core7_tap_tag     (tap_tag[7]),
    .core7_lb_valid    (lb_valid[7]),
    .core7_lb_ready    (lb_ready[7]),
    .core7_lb_data     (lb_data[7]),
    .core7_lb_tag      (lb_tag[7]),
    .core7_rdy_valid   (rdy_valid[7]),
    .core7_rdy_release (rdy_release[7]),
    .noc_tx_valid      (noc_tx_valid),
    .noc_tx_ready      (noc_tx_ready),
    .noc_tx_data       (noc_tx_data),
    .noc_rx_valid      (noc_rx_valid),
    .noc_rx_ready      (noc_rx_ready),
    .noc_rx_data       (noc_rx_data),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // ----------------------------------------------------------------------
  // Models
  // ----------------------------------------------------------------------

  for (genvar core = 0; core < CORES; core++) begin : g_core
    hxu_tb_core #(
      .CORE (core)
    ) u_core (
      .clk_core    (clk_core),
      .tap_valid   (tap_valid[core]),
      .tap_ready   (tap_ready[core]),
      .tap_data    (tap_data[core]),
      .tap_tag     (tap_tag[core]),
      .lb_valid    (lb_valid[core]),
      .lb_ready    (lb_ready[core]),
      .lb_data     (lb_data[core]),
      .lb_tag      (lb_tag[core]),
      .rdy_valid   (rdy_valid[core]),
      .rdy_release (rdy_release[core])
    );
  end

  hxu_tb_noc u_noc (
    .clk_core     (clk_core),
    .noc_tx_valid (noc_tx_valid),
    .noc_tx_ready (noc_tx_ready),
    .noc_tx_data  (noc_tx_data),
    .noc_rx_valid (noc_rx_valid),
    .noc_rx_ready (noc_rx_ready),
    .noc_rx_data  (noc_rx_data)
  );

  hxu_tb_ahb u_ahb (
    .clk_fab   (clk_fab),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ----------------------------------------------------------------------
  // Checks in every cycle
  // ----------------------------------------------------------------------

  string  test_name;
  longint watchdog = 100000;
  longint reset_low = 0;
  longint since_reset = 0;
  longint first_ready = 0;
  int     ready_count = 0;
  bit     ready_split = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog) begin
      fail("watchdog", $sformatf("test %s still running after %0d cycles", test_name, watchdog));
      finish_run();
    end
  end

  // No transfer while the logic behind a port is in reset. The reset
  // reaches the logic through the synchroniser and two registers, so
  // the check starts a few cycles after rst_core_n falls.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_low++;
      since_reset = 0;
      first_ready = -1;
      ready_split = 1'b0;
      if (reset_low > RESET_SETTLE) begin
        for (int core = 0; core < CORES; core++) begin
          if (tap_ready[core])
            fail("reset", $sformatf("core%0d tap_ready high in reset", core));
          if (lb_valid[core])
            fail("reset", $sformatf("core%0d lb_valid high in reset", core));
          if (rdy_valid[core] != 2'b00)
            fail("reset", $sformatf("core%0d rdy_valid %b in reset", core, rdy_valid[core]));
        end
        if (noc_rx_ready)
          fail("reset", "noc_rx_ready high in reset");
        if (noc_tx_valid)
          fail("reset", "noc_tx_valid high in reset");
      end
    end else begin
      reset_low = 0;
      since_reset++;
      if (since_reset > FIRST_ACCESS && !noc_rx_ready)
        fail("noc", "noc_rx_ready low out of reset");

      // The first cycle after the reset is the one in which every
      // tap_ready and noc_rx_ready are 1, and they rise together
      if (since_reset <= FIRST_ACCESS) begin
        ready_count = noc_rx_ready;
        for (int core = 0; core < CORES; core++)
          ready_count += tap_ready[core];
        if (first_ready < 0 && ready_count != 0 && ready_count != CORES + 1 && !ready_split) begin
          ready_split = 1'b1;
          fail("reset", $sformatf("%0d of the tap_ready and noc_rx_ready ports rose first", ready_count));
        end
        if (ready_count == CORES + 1 && first_ready < 0)
          first_ready = since_reset;
      end
      if (since_reset == FIRST_ACCESS && first_ready < 0)
        fail("reset", $sformatf("tap_ready and noc_rx_ready not all 1 within %0d cycles", FIRST_ACCESS));
    end
  end

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic [31:0] shadow [256];
  bit          pending = 0;

  function automatic logic [31:0] expected_read(logic [7:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (hxu_ref::register_config(address))
      return shadow[address];
    return 32'h0;
  endfunction

  function automatic bit shadow_commit_ok();
    logic [LINKS-1:0] live;
    for (int link = 0; link < LINKS; link++)
      live[link] = shadow[REG_ROUTE + 8'(4 * link)][0];
    return hxu_ref::commit_valid(shadow[REG_TILE], shadow[REG_EDGE], live);
  endfunction

  // Every transfer goes through one server process, which runs it on the
  // bus and checks its response against the register model. A write to
  // CTRL takes one wait state, every other transfer none.
  transfer_t ahb_request[$];
  response_t ahb_response[$];
  bit        ahb_aligned = 0;
  int        ahb_posted = 0;
  int        ahb_served = 0;

  task automatic ahb_check();
    bit error;
    bit control;
    foreach (ahb_request[i]) begin
      error = !ahb_request[i].busy
              && hxu_ref::register_error(ahb_request[i].write, ahb_request[i].address, ahb_request[i].size,
                                         ahb_request[i].data, pending, shadow_commit_ok());
      control = ahb_request[i].write && ahb_request[i].address == REG_CTRL && !ahb_request[i].busy;
      if (ahb_response[i].error != error)
        fail("ahb", $sformatf("%s of %h (size %0d, data %h): %s, expected %s",
                              ahb_request[i].write ? "write" : "read", ahb_request[i].address,
                              ahb_request[i].size, ahb_request[i].data, ahb_response[i].error ? "ERROR" : "OKAY",
                              error ? "ERROR" : "OKAY"));
      if (ahb_request[i].size == 3'd2 && ahb_response[i].waits != (control ? 1 : 0))
        fail("ahb", $sformatf("%s of %h took %0d wait states", ahb_request[i].write ? "write" : "read",
                              ahb_request[i].address, ahb_response[i].waits));
      if (!error && ahb_request[i].write && !ahb_request[i].busy) begin
        if (control && ahb_request[i].data[0])
          pending = 1'b1;
        if (hxu_ref::register_config(ahb_request[i].address))
          shadow[ahb_request[i].address] = ahb_request[i].data & hxu_ref::register_mask(ahb_request[i].address);
      end
      if (!error && !ahb_request[i].write && !ahb_request[i].busy && ahb_request[i].address != REG_STATUS
          && ahb_response[i].data != expected_read(ahb_request[i].address))
        fail("ahb", $sformatf("read of %h gave %h, expected %h", ahb_request[i].address, ahb_response[i].data,
                              expected_read(ahb_request[i].address)));
    end
  endtask

  initial begin
    forever begin
      wait (ahb_posted != ahb_served);
      u_ahb.run(ahb_request, ahb_response, ahb_aligned);
      ahb_check();
      ahb_served++;
    end
  end

  task automatic ahb(input transfer_t transfers[$], output response_t responses[$], input bit aligned = 1'b0);
    ahb_request = transfers;
    ahb_aligned = aligned;
    ahb_posted++;
    wait (ahb_served == ahb_posted);
    responses = ahb_response;
  endtask

  function automatic transfer_t write_of(logic [7:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                                         bit busy = 1'b0);
    return '{write: 1'b1, address: address, size: size, data: data, busy: busy};
  endfunction

  function automatic transfer_t read_of(logic [7:0] address, logic [2:0] size = 3'd2);
    return '{write: 1'b0, address: address, size: size, data: 32'h0, busy: 1'b0};
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] value, logic [2:0] size = 3'd2, bit aligned = 1'b0);
    transfer_t transfers[$];
    response_t responses[$];
    transfers.push_back(write_of(address, value, size));
    ahb(transfers, responses, aligned);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, input logic [2:0] size = 3'd2);
    transfer_t transfers[$];
    response_t responses[$];
    transfers.push_back(read_of(address, size));
    ahb(transfers, responses);
    value = responses[0].data;
  endtask

  task automatic reset_shadow();
    for (int address = 0; address < 256; address++)
      shadow[address] = 32'h0;
    pending = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Layers
  // ----------------------------------------------------------------------

  function automatic int new_layer(int width, int height, int depth, int groups, int tiles);
    layer_t layer;
    layer = '0;
    layer.number = 8'(layer_count + 1);
    layer.width = 6'(width);
    layer.height = 6'(height);
    layer.depth = 2'(depth);
    layer.groups = 7'(groups);
    layer.tiles = 8'(tiles);
    layers[layer_count] = layer;
    layer_count++;
    return layer_count - 1;
  endfunction

  function automatic void add_tensor(int index, int row_first, int row_last, int col_first, int col_last);
    for (int i = 0; i < TENSORS; i++) begin
      if (!layers[index].tensor[i].used) begin
        layers[index].tensor[i].used = 1'b1;
        layers[index].tensor[i].row_first = 5'(row_first);
        layers[index].tensor[i].row_last = 5'(row_last);
        layers[index].tensor[i].col_first = 5'(col_first);
        layers[index].tensor[i].col_last = 5'(col_last);
        return;
      end
    end
  endfunction

  task automatic program_layer(int index);
    transfer_t transfers[$];
    response_t responses[$];
    transfers.push_back(write_of(REG_TILE, hxu_ref::tile_register(layers[index])));
    transfers.push_back(write_of(REG_EDGE, hxu_ref::edge_register(layers[index])));
    transfers.push_back(write_of(REG_CLUSTER, 32'(clusters.own)));
    for (int link = 0; link < LINKS; link++)
      transfers.push_back(write_of(REG_ROUTE + 8'(4 * link),
                                   hxu_ref::route_register(layers[index], clusters, link)));
    ahb(transfers, responses);
  endtask

  task automatic commit_layer(int index);
    bit was_pending;
    was_pending = pending;
    reg_write(REG_CTRL, 32'h1);
    if (!was_pending)
      committed_layer = index;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  // The layer is loaded once the commit is no longer pending. The core
  // models switch to it at the same time, before any of its beats.
  task automatic wait_loaded();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0] && polls < STATUS_POLLS) begin
      read_status(status);
      polls++;
    end
    if (status[0])
      fail("commit", $sformatf("cfg_pending still set after %0d reads of STATUS", polls));
    @(negedge clk_core);
    pending = 1'b0;
    loaded_layer = committed_layer;
    for (int core = 0; core < CORES; core++) begin
      core_layer[core] = loaded_layer;
      core_tap_on[core] = 1'b0;
    end
  endtask

  task automatic start_partners(int index, longint delay = 0);
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (peer_target[cluster] < index) begin
        peer_target[cluster] = index;
        peer_start_at[cluster] = cycle + delay;
      end
    end
  endtask

  task automatic start_taps(logic [CORES-1:0] mask = '1);
    @(negedge clk_core);
    for (int core = 0; core < CORES; core++) begin
      if (mask[core])
        core_tap_on[core] = 1'b1;
    end
  endtask

  function automatic bit partners_done(int index);
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (peer_exists(cluster) && (peer_layer[cluster] != index || !peer_idle[cluster]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit cores_done();
    for (int core = 0; core < CORES; core++) begin
      if (!core_done[core])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_done(int index, longint limit = 200000);
    longint start;
    start = cycle;
    while (!(cores_done() && partners_done(index)) && cycle < start + limit)
      @(negedge clk_core);
    if (!cores_done() || !partners_done(index))
      fail("layer", $sformatf("layer %0d not complete after %0d cycles", index, limit));
  endtask

  task automatic check_status(logic [31:0] expected);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = ~expected;
    while (status != expected && polls < 40) begin
      read_status(status);
      polls++;
    end
    if (status != expected)
      fail("status", $sformatf("STATUS reads %h, expected %h", status, expected));
  endtask

  task automatic run_layer(int index);
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    start_partners(index);
    start_taps();
    wait_done(index);
    check_status(STATUS_IDLE);
  endtask

  task automatic defaults();
    for (int core = 0; core < CORES; core++) begin
      core_tap_gap[core] = 0;
      core_lb_mode[core] = LB_READY;
      core_lb_percent[core] = 100;
      core_release_min[core] = 0;
      core_release_max[core] = 4;
      core_release_last[core] = 0;
      core_any_order[core] = 1'b0;
      core_younger_first[core] = 1'b0;
      core_hold_last[core] = 0;
      core_spurious[core] = 0;
      core_bad_count[core] = 0;
      core_probe[core] = 1'b0;
    end
    noc_tx_mode = TX_OPEN;
    noc_tx_percent = 100;
    noc_rx_gap = 0;
    noc_credit_delay = 2;
    noc_token_delay = 2;
    noc_up_hold = 1'b0;
    latency_on = 1'b0;
    first_tap_cycle = -1;
  endtask

  task automatic use_clusters(int own);
    clusters.own = 2'(own);
    clusters.north = 2'(own ^ 2);
    clusters.south = 2'(own ^ 2);
    clusters.west = 2'(own ^ 1);
    clusters.east = 2'(own ^ 1);
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    core_reset = 1'b1;
    reset_shadow();
    wait_core(RESET_LENGTH);
    @(posedge clk_fab);
    #(0.1ns);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    #(0.13ns);
    rst_core_n = 1'b1;
    core_reset = 1'b0;
    first_layer = layer_count;
    wait_core(FIRST_ACCESS);
  endtask

  task automatic finish_run();
    longint tap_beats;
    longint lb_beats;
    tap_beats = 0;
    lb_beats = 0;
    for (int core = 0; core < CORES; core++) begin
      tap_beats += core_tap_beats[core];
      lb_beats += core_lb_beats[core];
    end
    $display("%s: %0d layers, %0d tap beats, %0d line-buffer beats and %0d outbound NoC flits checked",
             test_name, layer_count, tap_beats, lb_beats, noc_checked);
    if (ready_delay >= 0)
      $display("%s: rdy_valid rises %0d cycles after the last beat of its tile", test_name, ready_delay);
    if (token_timed > 0) begin
      $display("%s: tile token on the NoC at most %0d cycles after the release, %0d timed, %0d behind a refused beat",
               test_name, token_worst, token_timed, token_untimed);
      $display("FIGURE token_cycles %0d", token_worst);
    end else begin
      $display("%s: no tile token timed, %0d behind a refused beat", test_name, token_untimed);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Drain figures
  // ----------------------------------------------------------------------

  // Holds every line-buffer port and the NoC port while one core taps a
  // tile, then counts from their release to the last beat of that tile
  task automatic held_drain(int index, int core, string figure, int bound = 0);
    int     expected;
    int     source;
    longint release_cycle;
    longint cycles;
    expected = hxu_ref::beats_from(layers[index], hxu_ref::core_row(core), hxu_ref::core_col(core));
    source = source_index(hxu_ref::core_row(core), hxu_ref::core_col(core));
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    noc_up_hold = 1'b1;
    noc_tx_mode = TX_HOLD;
    for (int other = 0; other < CORES; other++)
      core_lb_mode[other] = LB_HOLD;
    start_partners(index);
    start_taps(8'(1 << core));
    while (!core_tap_done[core])
      @(negedge clk_core);
    wait_core(300);
    clear_sources();
    @(negedge clk_core);
    for (int other = 0; other < CORES; other++)
      core_lb_mode[other] = LB_READY;
    noc_tx_mode = TX_OPEN;
    release_cycle = cycle + 1;
    while (source_beats[source] < expected && cycle < release_cycle + 5000)
      @(negedge clk_core);
    cycles = source_last[source] - release_cycle;
    if (source_beats[source] != expected)
      fail("drain", $sformatf("%0d of %0d beats of core%0d delivered", source_beats[source], expected, core));
    if (bound > 0 && cycles > bound)
      fail("drain", $sformatf("halo of core%0d took %0d cycles, bound %0d", core, cycles, bound));
    if (figure != "")
      $display("FIGURE %s %0d", figure, cycles);
    $display("drain: %0d beats of core%0d, release at cycle %0d, last at %0d", expected, core, release_cycle,
             source_last[source]);
    noc_up_hold = 1'b0;
    start_taps();
    wait_done(index);
    check_status(STATUS_IDLE);
  endtask

  // All cores tap while the NoC port is held, then the cluster edge
  // drains. Corner copies from the partners' own bands count too, so the
  // partners send from the release on.
  task automatic noc_drain(int index, string figure);
    int     expected;
    longint release_cycle;
    int     sender;
    expected = 0;
    for (int link = 0; link < LINKS; link++) begin
      sender = hxu_ref::link_core(link);
      expected += hxu_ref::link_flits(layers[index], hxu_ref::core_row(sender), hxu_ref::core_col(sender),
                                      hxu_ref::link_side(link));
    end
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    noc_up_hold = 1'b1;
    noc_tx_mode = TX_HOLD;
    start_partners(index);
    start_taps();
    for (int core = 0; core < CORES; core++) begin
      while (!core_tap_done[core])
        @(negedge clk_core);
    end
    wait_core(300);
    clear_sources();
    @(negedge clk_core);
    noc_tx_mode = TX_OPEN;
    noc_up_hold = 1'b0;
    release_cycle = cycle + 1;
    while (noc_flits < expected && cycle < release_cycle + 5000)
      @(negedge clk_core);
    if (noc_flits != expected)
      fail(figure, $sformatf("%0d of %0d flits left at the NoC port", noc_flits, expected));
    $display("FIGURE %s %0d", figure, noc_last_flit - release_cycle);
    $display("%s: %0d flits, release at cycle %0d, last at %0d", figure, expected, release_cycle, noc_last_flit);
    wait_done(index);
    check_status(STATUS_IDLE);
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  // Several tiles of two groups on all cores, the tensor reaching into
  // the four partner clusters
  task automatic test_workload();
    int     index;
    longint tap_beats;
    longint lb_beats;
    longint span;
    use_clusters(0);
    watchdog = 60000;
    power_on();
    index = new_layer(32, 32, 2, 2, 4);
    add_tensor(index, -2, 3, -4, 7);
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    for (int core = 0; core < CORES; core++) begin
      core_tap_beats[core] = 0;
      core_lb_beats[core] = 0;
    end
    first_tap_cycle = -1;
    start_partners(index);
    start_taps();
    wait_done(index);
    span = last_lb_cycle - first_tap_cycle + 1;
    tap_beats = 0;
    lb_beats = 0;
    for (int core = 0; core < CORES; core++) begin
      tap_beats += core_tap_beats[core];
      lb_beats += core_lb_beats[core];
    end
    check_status(STATUS_IDLE);
    $display("FIGURE workload_cycles %0d", span);
    $display("FIGURE workload_tap_beats %0d", tap_beats);
    $display("FIGURE workload_lb_beats %0d", lb_beats);
    $display("workload: %0d cycles, %.3f tap beats and %.3f line-buffer beats per cycle per core", span,
             real'(tap_beats) / real'(span) / CORES, real'(lb_beats) / real'(span) / CORES);
  endtask

  task automatic test_halo();
    int index;
    use_clusters(0);
    watchdog = 60000;
    power_on();

    // Inner column, tensor shared with the north partner
    index = new_layer(60, 60, 2, 1, 1);
    add_tensor(index, -2, 1, 0, 3);
    held_drain(index, 1, "halo_cycles", HALO_BOUND);

    // Inner column of the south row, tensor shared with the south partner
    index = new_layer(60, 60, 2, 1, 1);
    add_tensor(index, 0, 3, 0, 3);
    held_drain(index, 5, "", HALO_BOUND);
  endtask

  // Cluster-edge drains of one two-deep 60 x 60 tile
  task automatic test_drain();
    int index;
    use_clusters(0);
    watchdog = 60000;
    power_on();

    // End column, tensor shared with the north and west partners
    index = new_layer(60, 60, 2, 1, 1);
    add_tensor(index, -2, 1, -4, 3);
    held_drain(index, 0, "end_column_cycles");

    // Outer bands of all cores
    index = new_layer(60, 60, 2, 1, 1);
    add_tensor(index, -2, 3, 0, 3);
    noc_drain(index, "all_core_cycles");

    // Outer and side bands of all cores, with their corner copies
    index = new_layer(60, 60, 2, 1, 1);
    add_tensor(index, -2, 3, -4, 7);
    noc_drain(index, "cluster_edge_cycles");
  endtask

  // One core taps at a time, so no beat meets another
  task automatic test_latency();
    int index;
    int worst;
    bit west_seen;
    bit east_seen;
    use_clusters(0);
    watchdog = 20000;
    power_on();
    index = new_layer(8, 8, 2, 1, 1);
    add_tensor(index, 0, 1, 0, 3);
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    latency_side = 0;
    latency_corner = 0;
    latency_on = 1'b1;
    start_partners(index);
    start_taps(8'b0000_0010);
    while (!core_tap_done[1])
      @(negedge clk_core);
    wait_core(100);
    start_taps(8'b0010_0000);
    while (!core_tap_done[5])
      @(negedge clk_core);
    wait_core(100);
    latency_on = 1'b0;
    start_taps();
    wait_done(index);
    check_status(STATUS_IDLE);
    if (latency_side == 0 || latency_corner == 0)
      fail("latency", "no neighbour or no corner beat measured");
    $display("latency: neighbour beats at most %0d cycles, corner beats at most %0d", latency_side, latency_corner);
    $display("FIGURE latency_cycles %0d", latency_side > latency_corner ? latency_side : latency_corner);

    // Cluster-edge links: each core taps alone into a tensor that reaches
    // all four partners. The partners hold their flits, so that no
    // return-only beat meets a flit at the NoC port.
    index = new_layer(8, 8, 2, 1, 1);
    add_tensor(index, -2, 3, -4, 7);
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    latency_on = 1'b1;
    noc_up_hold = 1'b1;
    start_partners(index);
    for (int core = 0; core < CORES; core++) begin
      start_taps(8'(1 << core));
      while (!core_tap_done[core])
        @(negedge clk_core);
      wait_core(100);
    end
    latency_on = 1'b0;
    noc_up_hold = 1'b0;
    wait_done(index);
    check_status(STATUS_IDLE);
    worst = 0;
    west_seen = 1'b0;
    east_seen = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      if (noc_latency[link] < 0) begin
        fail("latency", $sformatf("no flit of link %0d measured at the NoC port", link));
      end else begin
        if (noc_latency[link] > worst)
          worst = noc_latency[link];
        if (link < 8 ? link % 4 < 2 : link < 10)
          west_seen = 1'b1;
        else
          east_seen = 1'b1;
      end
    end
    if (!west_seen || !east_seen)
      fail("latency", "no west-half or no east-half link measured at the NoC port");
    if (worst > NOC_BOUND)
      fail("latency", $sformatf("partition pin to NoC port took %0d cycles, bound %0d", worst, NOC_BOUND));
    $display("latency: partition pin to NoC port, fewest cycles per link %p", noc_latency);
    $display("FIGURE noc_latency_cycles %0d", worst);
  endtask

  function automatic logic [NOC_W-1:0] stale_beat(int layer_index, int link);
    logic [NOC_W-1:0] beat;
    flit_queue_t      stream;
    beat = '0;
    stream = hxu_ref::link_stream(layers[layer_index], 0, hxu_ref::partner_row(link), hxu_ref::partner_col(link),
                                  hxu_ref::link_side(link) ^ 1);
    beat[FLIT_W-1:0] = stream[0];
    beat[NOC_LINK +: LINK_W] = 4'(hxu_ref::partner_link(link));
    beat[NOC_VALID] = 1'b1;
    beat[NOC_DEST +: CLUSTER_W] = clusters.own;
    beat[NOC_SOURCE +: CLUSTER_W] = hxu_ref::partner_cluster(clusters, link);
    for (int other = 0; other < LINKS; other++) begin
      if (hxu_ref::partner_cluster(clusters, other) == hxu_ref::partner_cluster(clusters, link)) begin
        beat[NOC_READY + hxu_ref::partner_link(other)] = 1'b1;
        beat[NOC_TOKENS + TOKEN_W * hxu_ref::partner_link(other) +: TOKEN_W] = 2'd2;
        beat[NOC_CREDITS + CREDIT_W * hxu_ref::partner_link(other) +: CREDIT_W] = 3'd7;
      end
    end
    return beat;
  endfunction

  // Core reset in mid-traffic with a commit pending, the partners reset
  // with the cluster
  task automatic test_reset_core();
    int          layer_a;
    int          layer_b;
    int          layer_c;
    int          layer_d;
    longint      start;
    logic [31:0] value;
    longint      release_cycle;
    use_clusters(0);
    watchdog = 40000;
    power_on();
    layer_a = new_layer(12, 10, 2, 2, 4);
    add_tensor(layer_a, 0, 3, 0, 3);
    layer_b = new_layer(10, 12, 2, 1, 2);
    add_tensor(layer_b, 0, 3, 0, 3);
    program_layer(layer_a);
    commit_layer(layer_a);
    wait_loaded();
    start_partners(layer_a);
    start_taps();
    while (core_tap_beats[0] < 300)
      @(negedge clk_core);

    // Commit held by the running layer
    program_layer(layer_b);
    commit_layer(layer_b);
    read_status(value);
    if (!value[0])
      fail("reset_core", "commit not pending while the layer runs");

    // Reset, with a tap beat and a NoC beat waiting at the ports
    @(negedge clk_core);
    #(0.21ns);
    rst_core_n = 1'b0;
    core_reset = 1'b1;
    wait_core(RESET_SETTLE + 1);
    for (int core = 0; core < CORES; core++)
      core_probe[core] = 1'b1;
    noc_stale_beat = stale_beat(layer_a, 4);
    noc_stale_request = 1'b1;
    noc_stale_cycle = -1;
    wait_core(RESET_LENGTH);
    if (noc_stale_request || noc_stale_cycle >= 0)
      fail("reset_core", "NoC beat not held at noc_rx during reset");
    loaded_layer = -1;
    first_layer = layer_b;
    @(negedge clk_core);
    #(0.13ns);
    rst_core_n = 1'b1;
    core_reset = 1'b0;
    release_cycle = cycle;

    // First access on the fabric side
    reg_read(REG_ID, value);
    read_status(value);
    wait_core(FIRST_ACCESS);
    for (int core = 0; core < CORES; core++) begin
      if (core_probe[core])
        fail("reset_core", $sformatf("core%0d tap beat not accepted after reset", core));
      else
        $display("reset_core: core%0d tap beat accepted %0d cycles after rst_core_n rose", core,
                 core_probe_cycle[core] - release_cycle);
    end
    if (noc_stale_cycle < 0)
      fail("reset_core", "NoC beat not accepted after reset");
    else
      $display("reset_core: stale NoC beat accepted %0d cycles after rst_core_n rose",
               noc_stale_cycle - release_cycle);

    // The pending commit completes once the partitions are idle. A beat
    // sent before the reset still arrives, and the partners' restart
    // messages come only after it.
    wait_loaded();
    noc_stale_beat = stale_beat(layer_a, 5);
    noc_stale_request = 1'b1;
    start_partners(layer_b, 200);
    start_taps();
    wait_done(layer_b);
    check_status(STATUS_IDLE);

    // Reset with noc_tx held, so that a beat waits at the port and the
    // outer bands wait in their edge buffers for credits
    layer_c = new_layer(12, 10, 2, 1, 2);
    add_tensor(layer_c, -2, 3, 0, 3);
    program_layer(layer_c);
    commit_layer(layer_c);
    wait_loaded();
    start_partners(layer_c);
    noc_tx_mode = TX_HOLD;
    start_taps();
    start = core_tap_beats[0];
    while (core_tap_beats[0] < start + 60)
      @(negedge clk_core);
    wait_core(40);
    if (!noc_tx_valid)
      fail("reset_core", "no beat waiting at noc_tx before the reset");
    @(negedge clk_core);
    #(0.21ns);
    rst_core_n = 1'b0;
    core_reset = 1'b1;
    wait_core(RESET_LENGTH);
    noc_tx_mode = TX_OPEN;
    loaded_layer = -1;
    first_layer = layer_count;
    @(negedge clk_core);
    #(0.13ns);
    rst_core_n = 1'b1;
    core_reset = 1'b0;
    wait_core(FIRST_ACCESS);

    // A new layer, with nothing left of the held one
    layer_d = new_layer(8, 6, 2, 1, 2);
    add_tensor(layer_d, -2, 3, 0, 3);
    run_layer(layer_d);
  endtask

  // Fabric reset for a few fabric cycles. The fabric deasserts it just
  // after a rising edge, and the first transfer's address phase follows in
  // the same cycle.
  task automatic fabric_reset(logic [7:0] address, logic [31:0] value);
    @(negedge clk_fab);
    #(0.3ns);
    rst_fab_n = 1'b0;
    repeat (5) begin
      @(negedge clk_fab);
      if (!ahb_hreadyout || ahb_hresp)
        fail("reset_fab", $sformatf("hreadyout %b and hresp %b in reset", ahb_hreadyout, ahb_hresp));
    end
    reset_shadow();
    @(posedge clk_fab);
    #(0.1ns);
    rst_fab_n = 1'b1;
    reg_write(address, value, 3'd2, 1'b1);
  endtask

  // Fabric reset in mid-traffic, the core side going on with its layer,
  // then one during a pending commit
  task automatic test_reset_fab();
    int          layer_a;
    int          layer_b;
    int          layer_c;
    logic [31:0] value;
    logic [31:0] tile;
    int          polls;
    use_clusters(1);
    watchdog = 40000;
    power_on();
    layer_a = new_layer(16, 12, 2, 2, 4);
    add_tensor(layer_a, 0, 3, 0, 7);
    layer_b = new_layer(9, 7, 2, 1, 2);
    add_tensor(layer_b, 0, 1, 0, 3);
    layer_c = new_layer(6, 5, 1, 2, 2);
    add_tensor(layer_c, 0, 1, 0, 3);
    program_layer(layer_a);
    commit_layer(layer_a);
    wait_loaded();
    start_partners(layer_a);
    start_taps();
    while (core_tap_beats[0] < 600)
      @(negedge clk_core);

    // The write in the first cycle takes effect
    tile = hxu_ref::tile_register(layers[layer_b]);
    fabric_reset(REG_TILE, tile);
    reg_read(REG_TILE, value);
    if (value != tile)
      fail("reset_fab", $sformatf("TILE reads %h after the first write, expected %h", value, tile));
    reg_read(REG_EDGE, value);
    reg_read(REG_ROUTE + 8'h4, value);
    reg_read(REG_CLUSTER, value);
    reg_read(REG_ID, value);
    read_status(value);
    if (value[0])
      fail("reset_fab", "cfg_pending set after a fabric reset with no commit");
    wait_done(layer_a);
    check_status(STATUS_IDLE);

    // A commit pending at the reset is loaded whole or not at all, and
    // the layer is committed again once nothing is pending
    program_layer(layer_b);
    commit_layer(layer_b);
    wait_loaded();
    start_partners(layer_b);
    start_taps();
    while (core_tap_beats[0] < 40)
      @(negedge clk_core);
    program_layer(layer_c);
    commit_layer(layer_c);
    fabric_reset(REG_ID, 32'h0);
    wait_done(layer_b);
    value = 32'h1;
    polls = 0;
    while (value[0] && polls < STATUS_POLLS) begin
      reg_read(REG_STATUS, value);
      polls++;
    end
    if (value[0])
      fail("reset_fab", "cfg_pending still set after the layer ended");
    check_status(STATUS_IDLE);
    run_layer(layer_c);
  endtask

  // Commit and read STATUS back to back in one burst. Edge 0 is the fabric
  // edge at which the commit takes effect, and read i returns cfg_pending as
  // it stands after edge i + 1. With an offset of 0 or more, rst_core_n falls
  // half a fabric cycle before edge offset, so that at the offset of the
  // fall the reset still begins while the commit is pending. load_cycle is
  // the core cycle by which every live link has sent a layer-ready message
  // after the reset (after the commit with no reset), or -1.
  task automatic commit_with_reset(input int index, input int offset, input int length,
                                   output logic [COMMIT_READS-1:0] reads, output longint read_cycle [COMMIT_READS],
                                   output longint load_cycle, output logic [LINKS-1:0] missing);
    transfer_t transfers[$];
    response_t responses[$];
    int        ready_base [LINKS];
    bit        released;
    longint    start;
    transfers.push_back(write_of(REG_CTRL, 32'h1));
    for (int i = 0; i < COMMIT_READS; i++)
      transfers.push_back(read_of(REG_STATUS));
    committed_layer = index;
    released = offset < 0;
    load_cycle = -1;
    missing = '0;
    @(negedge clk_fab);
    fork
      ahb(transfers, responses);

      // Reset
      if (offset >= 0) begin
        repeat (offset + 2)
          @(posedge clk_fab);
        @(negedge clk_fab);
        rst_core_n = 1'b0;
        core_reset = 1'b1;
        wait_core(length - 1);
        loaded_layer = -1;
        first_layer = index;
        @(negedge clk_core);
        #(0.13ns);
        rst_core_n = 1'b1;
        core_reset = 1'b0;
        released = 1'b1;
      end

      // Core cycle of each read
      begin
        repeat (4)
          @(posedge clk_fab);
        for (int i = 0; i < COMMIT_READS; i++) begin
          @(negedge clk_fab);
          read_cycle[i] = cycle;
        end
      end

      // Layer-ready messages on every live link after the reset
      begin
        while (!released)
          @(negedge clk_core);
        ready_base = ready_messages;
        start = cycle;
        do begin
          @(negedge clk_core);
          for (int link = 0; link < LINKS; link++)
            missing[link] = hxu_ref::link_live(layers[index], link) && ready_messages[link] == ready_base[link];
        end while (missing != '0 && cycle < start + LOAD_WAIT);
        if (missing == '0)
          load_cycle = cycle;
      end
    join

    if (responses[0].error)
      fail("reset_commit", "the commit got ERROR");
    for (int i = 0; i < COMMIT_READS; i++)
      reads[i] = responses[i + 1].data[0];
  endtask

  // The first read at or after read first that returns cfg_pending 0, or -1.
  // A read of 1 after it fails.
  function automatic int pending_fall(logic [COMMIT_READS-1:0] reads, int first, string name);
    int fall;
    bit raised;
    fall = -1;
    raised = 1'b0;
    for (int i = first; i < COMMIT_READS; i++) begin
      if (fall < 0 && !reads[i]) begin
        fall = i;
      end else if (fall >= 0 && reads[i] && !raised) begin
        raised = 1'b1;
        fail("reset_commit", $sformatf("%s: cfg_pending read 1 at read %0d after it fell at read %0d", name, i, fall));
      end
    end
    if (fall < 0)
      fail("reset_commit", $sformatf("%s: cfg_pending still set after %0d reads of STATUS", name, COMMIT_READS));
    return fall;
  endfunction

  // The taps start only after the wait for the layer-ready messages, so that
  // beats are dropped only when the load has been lost
  task automatic run_committed(int index, string name);
    logic [31:0] value;
    @(negedge clk_core);
    pending = 1'b0;
    loaded_layer = index;
    for (int core = 0; core < CORES; core++) begin
      core_layer[core] = index;
      core_tap_on[core] = 1'b0;
    end
    start_partners(index);
    start_taps();
    wait_done(index, LAYER_WAIT);
    read_status(value);
    if (value[23:16] != 8'h00)
      fail("reset_commit", $sformatf("%s: sts_tag_error set on cores %b", name, value[23:16]));
    check_status(STATUS_IDLE);
  endtask

  // A commit to an idle cluster, all twelve cluster-edge links live, with a
  // core reset that begins at each fabric cycle from the commit to
  // FALL_AFTER cycles after cfg_pending falls with no reset. From the fourth
  // fabric edge after rst_core_n falls (read offset + 2), STATUS [0] tells
  // whether a load follows the reset. If it reads 1, the layer-ready
  // messages follow on every live link and cfg_pending falls after them. If
  // it reads 0, no layer-ready message leaves until a new commit, which then
  // loads once (the NoC model fails a second layer-ready message). The taps
  // of the layer are then taken with no tag error.
  task automatic test_reset_commit();
    int                      index;
    int                      last;
    int                      fall;
    int                      first;
    int                      length;
    int                      failed;
    int                      loads;
    int                      kept;
    logic [COMMIT_READS-1:0] reads;
    longint                  read_cycle [COMMIT_READS];
    longint                  load_cycle;
    logic [LINKS-1:0]        missing;
    logic [LINKS-1:0]        live;
    string                   name;
    string                   outcome;
    use_clusters(0);
    watchdog = 40000;
    power_on();

    // Reference commit with no reset
    index = new_layer(3, 3, 1, 1, 1);
    add_tensor(index, -2, 3, -4, 7);
    program_layer(index);
    for (int link = 0; link < LINKS; link++)
      live[link] = hxu_ref::link_live(layers[index], link);
    commit_with_reset(index, -1, 0, reads, read_cycle, load_cycle, missing);
    last = pending_fall(reads, 0, "reference");
    if (load_cycle < 0)
      fail("reset_commit", $sformatf("reference: no layer-ready message on links %b", missing));
    else if (last >= 0 && load_cycle >= read_cycle[last])
      fail("reset_commit", "reference: cfg_pending fell before the layer-ready messages");
    $display("reset_commit: reference, cfg_pending fell at fabric edge %0d, layer-ready messages %0d cycles before",
             last + 1, last >= 0 ? read_cycle[last] - load_cycle : -1);
    run_committed(index, "reference");
    if (last < 0)
      last = 8;

    loads = 0;
    kept = 0;
    for (int offset = 0; offset <= last + 1 + FALL_AFTER; offset++) begin
      failed = errors;
      name = $sformatf("offset %0d", offset);
      length = 16 + (offset * 7) % 15;
      index = new_layer(3, 3, 1, 1, 1);
      add_tensor(index, -2, 3, -4, 7);
      program_layer(index);
      commit_with_reset(index, offset, length, reads, read_cycle, load_cycle, missing);
      first = offset + 2;
      fall = pending_fall(reads, first, name);

      if (reads[first]) begin
        // A load follows the reset, and cfg_pending falls after it
        loads++;
        if (load_cycle < 0)
          fail("reset_commit", $sformatf("%s: STATUS [0] read 1, no layer-ready message on links %b within %0d cycles of the reset",
                                         name, missing, LOAD_WAIT));
        else if (fall >= 0 && load_cycle >= read_cycle[fall])
          fail("reset_commit", $sformatf("%s: cfg_pending fell %0d cycles before the load after the reset", name,
                                         load_cycle - read_cycle[fall]));
        outcome = load_cycle < 0 ? "not seen" : "seen";
        $display("reset_commit: %s, reset %0d cycles, STATUS [0] 1, load %s, cfg_pending fell at fabric edge %0d",
                 name, length, outcome, fall + 1);
      end else begin
        // Nothing is loaded until a new commit, which loads once
        kept++;
        if (missing != live)
          fail("reset_commit", $sformatf("%s: STATUS [0] read 0, layer-ready messages on links %b with no commit",
                                         name, live & ~missing));
        outcome = missing == live ? "no layer-ready message" : "layer-ready messages";
        $display("reset_commit: %s, reset %0d cycles, STATUS [0] 0, %s with no commit", name, length, outcome);
        pending = 1'b0;
        commit_with_reset(index, -1, 0, reads, read_cycle, load_cycle, missing);
        fall = pending_fall(reads, 0, {name, ", new commit"});
        if (load_cycle < 0)
          fail("reset_commit", $sformatf("%s: new commit, no layer-ready message on links %b", name, missing));
        else if (fall >= 0 && load_cycle >= read_cycle[fall])
          fail("reset_commit", $sformatf("%s: new commit, cfg_pending fell before the layer-ready messages", name));
      end
      run_committed(index, name);

      // A plain reset returns a failed offset's cluster to idle, so that the
      // next offset does not inherit its state
      if (errors > failed) begin
        @(negedge clk_core);
        #(0.21ns);
        rst_core_n = 1'b0;
        core_reset = 1'b1;
        wait_core(RESET_LENGTH);
        loaded_layer = -1;
        first_layer = layer_count;
        @(negedge clk_core);
        #(0.13ns);
        rst_core_n = 1'b1;
        core_reset = 1'b0;
        wait_core(FIRST_ACCESS);
        check_status(STATUS_IDLE);
      end
    end
    $display("reset_commit: %0d offsets with a load after the reset, %0d with none", loads, kept);
    if (loads == 0 || kept == 0)
      fail("reset_commit", "the offsets did not reach both outcomes");
  endtask

  // Every combination of tensor edges on some core's tile
  task automatic test_edges();
    int index;
    bit covered [16];
    use_clusters(0);
    watchdog = 40000;
    power_on();

    // Every core alone
    index = new_layer(4, 3, 1, 1, 2);
    for (int core = 0; core < CORES; core++)
      covered[hxu_ref::core_edges(layers[index], core)] = 1'b1;
    run_layer(index);

    // The cluster alone, an odd number of tiles
    index = new_layer(5, 4, 2, 2, 3);
    add_tensor(index, 0, 1, 0, 3);
    for (int core = 0; core < CORES; core++)
      covered[hxu_ref::core_edges(layers[index], core)] = 1'b1;
    run_layer(index);

    // One column and two row segments
    index = new_layer(6, 5, 2, 1, 2);
    add_tensor(index, 0, 1, 3, 3);
    add_tensor(index, 0, 0, 0, 2);
    add_tensor(index, 1, 1, 0, 2);
    for (int core = 0; core < CORES; core++)
      covered[hxu_ref::core_edges(layers[index], core)] = 1'b1;
    run_layer(index);

    // Columns through all three cluster rows
    index = new_layer(4, 5, 2, 1, 2);
    add_tensor(index, -2, 3, -4, 1);
    add_tensor(index, -2, 3, 2, 2);
    add_tensor(index, -2, 3, 3, 7);
    for (int core = 0; core < CORES; core++)
      covered[hxu_ref::core_edges(layers[index], core)] = 1'b1;
    run_layer(index);

    for (int edges = 0; edges < 16; edges++) begin
      if (!covered[edges])
        fail("edges", $sformatf("tensor edges %b not tested", edges));
    end
  endtask

  // The cluster edge drains under random stalls at noc_tx while the
  // partners hold their own flits, so that no return-only beat comes
  // between the flits and the link order is that of the round robin
  task automatic noc_order(int index);
    longint checked;
    longint start;
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    noc_up_hold = 1'b1;
    noc_tx_mode = TX_HOLD;
    start_partners(index);
    start_taps();
    for (int core = 0; core < CORES; core++) begin
      while (!core_tap_done[core])
        @(negedge clk_core);
    end
    wait_core(300);
    checked = noc_order_checked;
    start = cycle;
    noc_order_on = 1'b1;
    noc_tx_mode = TX_RANDOM;
    @(negedge clk_core);
    while (u_noc.order_window() && cycle < start + 5000)
      @(negedge clk_core);
    noc_order_on = 1'b0;
    noc_up_hold = 1'b0;
    $display("noc: link order checked at %0d flits", noc_order_checked - checked);
    if (noc_order_checked - checked < 10 * LINKS)
      fail("noc order", $sformatf("only %0d flits in the order window", noc_order_checked - checked));
    wait_done(index);
    check_status(STATUS_IDLE);
  endtask

  task automatic test_noc();
    int     index;
    longint stops;
    use_clusters(2);
    watchdog = 40000;
    power_on();
    random_stalls(1);

    // South and east partners, and the south-east diagonal through the east
    index = new_layer(10, 8, 2, 2, 2);
    add_tensor(index, 0, 3, 0, 7);
    run_layer(index);

    // All twelve links
    index = new_layer(7, 9, 2, 1, 2);
    add_tensor(index, -2, 3, -4, 7);
    run_layer(index);
    for (int link = 0; link < LINKS; link++) begin
      if (noc_input[link] == 0)
        fail("noc", $sformatf("no NoC flit reached link %0d", link));
    end

    // Every link saturated at the NoC port
    index = new_layer(20, 20, 2, 1, 1);
    add_tensor(index, -2, 3, -4, 7);
    noc_order(index);

    // Credits held back by the north partner on an open port, so that
    // each link uses up its end-to-end credits and then waits
    noc_tx_mode = TX_OPEN;
    noc_credit_delay = 100;
    stops = noc_credit_stops;
    index = new_layer(9, 7, 2, 1, 2);
    add_tensor(index, -2, 1, 0, 3);
    run_layer(index);
    if (noc_credit_stops == stops)
      fail("noc", "no link used up its end-to-end credits");
  endtask

  task automatic test_commit();
    transfer_t   transfers[$];
    response_t   responses[$];
    logic [31:0] value;
    logic [31:0] invalid [$];
    int          first;
    int          second;
    int          idle;
    int          waiting;
    int          after;
    longint      start;
    longint      taken;
    bit          done_seen;
    use_clusters(3);
    watchdog = 40000;
    power_on();

    // Valid extremes, loaded with no traffic
    idle = new_layer(60, 2, 2, 64, 1);
    run_idle_commit(idle);
    idle = new_layer(1, 60, 1, 1, 1);
    run_idle_commit(idle);

    // Invalid sizes get ERROR and leave nothing pending
    invalid = '{32'h0100_0404, 32'h0103_0404, 32'h0102_0401, 32'h0102_043D, 32'h0102_0400,
                32'h0102_3D04, 32'h0102_0104, 32'h0002_0404, 32'h4102_0404, 32'h7F02_0404};
    foreach (invalid[i]) begin
      reg_write(REG_TILE, invalid[i]);
      reg_write(REG_CTRL, 32'h1);
      read_status(value);
      if (value[0])
        fail("commit", $sformatf("invalid TILE %h left a commit pending", invalid[i]));
    end

    // Edges that disagree, and live bits that equal their side's edge
    first = new_layer(10, 10, 2, 2, 4);
    add_tensor(first, 0, 1, 0, 3);
    program_layer(first);
    reg_write(REG_EDGE, hxu_ref::edge_register(layers[first]) ^ 32'h0000_0008);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_EDGE, hxu_ref::edge_register(layers[first]) ^ 32'h0000_0002);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_EDGE, hxu_ref::edge_register(layers[first]));
    reg_write(REG_ROUTE + 8'h04, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_ROUTE + 8'h04, 32'h0);
    reg_write(REG_ROUTE + 8'h2C, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    read_status(value);
    if (value[0])
      fail("commit", "an invalid configuration left a commit pending");

    // A read sees the write just before it, and a busy transfer does nothing
    transfers = '{write_of(REG_EDGE, 32'h1357_9BDF), read_of(REG_EDGE), write_of(REG_EDGE, 32'h2468_ACE0),
                  read_of(REG_EDGE), write_of(REG_TILE, 32'h0102_0303, 3'd2, 1'b1), read_of(REG_TILE),
                  write_of(REG_CTRL, 32'h1, 3'd2, 1'b1), read_of(REG_TILE)};
    ahb(transfers, responses);

    // A read leaves the register as it was, whatever HWDATA holds
    transfers = '{write_of(REG_EDGE, 32'h5A5A_5A5A), read_of(REG_TILE), read_of(REG_TILE)};
    ahb(transfers, responses);
    read_status(value);
    if (value[0])
      fail("commit", "a busy transfer to CTRL left a commit pending");

    // Commit in mid-tile, the second of a back-to-back pair refused
    second = new_layer(8, 6, 1, 1, 2);
    add_tensor(second, 0, 1, 0, 3);
    for (int core = 0; core < CORES; core++)
      core_release_last[core] = 400;
    program_layer(first);
    commit_layer(first);
    wait_loaded();
    start_partners(first);
    start_taps();
    while (core_tap_beats[0] < 150)
      @(negedge clk_core);
    program_layer(second);
    transfers = '{write_of(REG_CTRL, 32'h1), write_of(REG_CTRL, 32'h1)};
    ahb(transfers, responses);
    committed_layer = second;

    // Nothing changes while the commit is pending
    transfers = '{write_of(REG_TILE, 32'h2A02_0505), read_of(REG_TILE), write_of(REG_EDGE, 32'h1234_5678),
                  write_of(REG_CLUSTER, 32'h2), write_of(REG_ROUTE + 8'h0C, 32'h0000_0531),
                  write_of(REG_CTRL, 32'h1), write_of(REG_CTRL, 32'h0), read_of(REG_EDGE), read_of(REG_CLUSTER),
                  read_of(REG_ROUTE + 8'h0C)};
    ahb(transfers, responses);

    // Accesses that are refused or answered alike at any time
    transfers = '{read_of(REG_ID), write_of(REG_ID, 32'h1), write_of(REG_STATUS, 32'h1), read_of(REG_CTRL),
                  read_of(8'h18), write_of(8'h18, 32'h5), read_of(8'hFC), read_of(REG_TILE, 3'd1),
                  write_of(REG_TILE, 32'h0, 3'd0)};
    ahb(transfers, responses);

    // cfg_load must wait for the layer to finish
    done_seen = 1'b0;
    value = 32'h1;
    while (value[0] && cycle < watchdog - 1000) begin
      read_status(value);
      if (cores_done())
        done_seen = 1'b1;
      if (!value[0] && !done_seen)
        fail("commit", "commit completed while the layer was still running");
    end
    wait_done(first);
    for (int core = 0; core < CORES; core++)
      core_release_last[core] = 0;
    wait_loaded();
    start_partners(second);
    start_taps();
    wait_done(second);
    check_status(STATUS_IDLE);

    // A beat refused at a line-buffer port holds the next commit. Only
    // core1's north link is live and no core taps, so the partner's one
    // beat for core1 is the only traffic in the cluster.
    waiting = new_layer(1, 1, 1, 1, 1);
    add_tensor(waiting, 0, 1, 0, 0);
    add_tensor(waiting, -2, 1, 1, 1);
    add_tensor(waiting, 0, 1, 2, 3);
    after = new_layer(8, 6, 1, 1, 2);
    add_tensor(after, 0, 1, 0, 3);
    program_layer(waiting);
    commit_layer(waiting);
    wait_loaded();
    taken = core_lb_beats[1];
    core_lb_mode[1] = LB_CATCH;
    start_partners(waiting);
    start = cycle;
    while (!lb_valid[1] && cycle < start + 2000)
      @(negedge clk_core);
    wait_core(100);
    read_status(value);
    if (!lb_valid[1])
      fail("commit", "no beat waiting at the core1 line-buffer port");
    else if (value[15:8] != 8'hFD || !value[2])
      fail("commit", $sformatf("STATUS reads %h with one beat waiting at core1, expected idle bits FD and 1", value));
    program_layer(after);
    commit_layer(after);
    value = 32'h1;
    for (int poll = 0; poll < 60 && value[0]; poll++) begin
      read_status(value);
      if (!value[0])
        fail("commit", "commit completed while a beat waited at the core1 line-buffer port");
    end
    if (core_lb_beats[1] != taken)
      fail("commit", "core1 took a beat while lb_ready was low");

    core_lb_mode[1] = LB_READY;
    while (core_lb_beats[1] == taken && cycle < watchdog - 1000)
      @(negedge clk_core);
    start_taps();
    wait_done(waiting);
    wait_loaded();
    start_partners(after);
    start_taps();
    wait_done(after);
    check_status(STATUS_IDLE);
  endtask

  task automatic run_idle_commit(int index);
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    check_status(STATUS_IDLE);
  endtask

  task automatic test_tags();
    int          index;
    logic [31:0] expected;
    int          kinds [8];
    int          beats [8];
    use_clusters(0);
    watchdog = 30000;
    power_on();
    index = new_layer(8, 6, 2, 2, 2);
    add_tensor(index, 0, 1, 0, 3);
    kinds = '{BAD_REPEAT, BAD_COL_RANGE, BAD_ROW_RANGE, BAD_GROUP, BAD_SKIP, BAD_REPEAT, BAD_PARITY, BAD_COL_MAX};
    beats = '{0, 5, 13, 20, 31, 40, 47, 120};
    core_bad_count[2] = 8;
    for (int i = 0; i < 8; i++) begin
      core_bad_kind[2][i] = kinds[i];
      core_bad_beat[2][i] = beats[i];
    end
    core_bad_count[5] = 1;
    core_bad_kind[5][0] = BAD_NEXT_TILE;
    core_bad_beat[5][0] = 96;
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    start_partners(index);
    start_taps();
    wait_done(index);
    expected = STATUS_IDLE | (32'h1 << 18) | (32'h1 << 21);
    check_status(expected);
    core_bad_count[2] = 0;
    core_bad_count[5] = 0;

    // The next load clears the tag errors
    index = new_layer(5, 7, 1, 1, 2);
    add_tensor(index, 0, 1, 0, 3);
    run_layer(index);
  endtask

  // Narrow tiles forward corners to both sides. The cases found by the
  // protocol models follow as further layers.
  task automatic test_narrow();
    int     index;
    longint ahead;
    use_clusters(0);
    watchdog = 30000;
    power_on();
    random_stalls(2);

    index = new_layer(2, 3, 2, 2, 2);
    add_tensor(index, -2, 3, -4, 7);
    run_layer(index);

    index = new_layer(3, 2, 2, 1, 2);
    add_tensor(index, -2, 3, -4, 7);
    run_layer(index);

    index = new_layer(2, 2, 2, 1, 3);
    add_tensor(index, 0, 1, 0, 3);
    run_layer(index);

    index = new_layer(3, 3, 2, 2, 2);
    add_tensor(index, -2, 3, -4, 1);
    add_tensor(index, -2, 3, 2, 7);
    run_layer(index);
    defaults();

    // Shared open bit on a side link: s1 runs three tiles ahead while the
    // corners from n1 come late, and its west side is a tensor edge
    index = new_layer(4, 4, 2, 1, 4);
    add_tensor(index, 0, 1, 1, 2);
    program_layer(index);
    commit_layer(index);
    wait_loaded();
    start_partners(index);
    ahead = core_tap_beats[5] + 3 * 16;
    start_taps(8'b1111_1101);
    while (core_tap_beats[5] < ahead && !core_tap_done[5])
      @(negedge clk_core);
    wait_core(200);
    $display("narrow: core5 tapped %0d beats before core1 started", core_tap_beats[5] - ahead + 3 * 16);
    start_taps(8'b0000_0010);
    wait_done(index);
    check_status(STATUS_IDLE);

    // Release of the younger slot first, on cores with cluster-edge links
    for (int core = 0; core < CORES; core++) begin
      core_younger_first[core] = 1'b1;
      core_release_max[core] = 0;
    end
    index = new_layer(5, 4, 2, 1, 4);
    add_tensor(index, -2, 3, -4, 7);
    run_layer(index);
    defaults();

    // Count at acceptance: the last beat of every tile waits in the output
    // register with lb_ready low
    for (int core = 0; core < CORES; core++)
      core_hold_last[core] = 20;
    index = new_layer(4, 3, 1, 2, 2);
    add_tensor(index, -2, 3, -4, 7);
    run_layer(index);
    $display("narrow: %0d releases of a younger slot recorded, %0d slots held at their last beat",
             recorded_releases, held_slots);
    if (recorded_releases == 0 || held_slots == 0)
      fail("narrow", "a protocol-model case was not reached");
  endtask

  // One partner loads the next layer before this cluster, the other
  // after. The held cores keep the layer running with a late release.
  task automatic order_layer(int index, int early, int late, logic [CORES-1:0] held);
    longint committed;
    for (int core = 0; core < CORES; core++) begin
      while (!core_tap_done[core])
        @(negedge clk_core);
    end
    program_layer(index);
    commit_layer(index);
    committed = cycle;
    peer_target[early] = index;
    peer_start_at[early] = cycle;
    wait_loaded();
    if (peer_layer[early] != index)
      fail("layer_order", $sformatf("cluster %0d did not load layer %0d before this cluster", early, index));
    else
      $display("layer_order: cluster %0d loaded layer %0d first, this cluster %0d cycles after the commit",
               early, index, cycle - committed);
    peer_target[late] = index;
    peer_start_at[late] = cycle + 300;
    for (int core = 0; core < CORES; core++)
      core_release_last[core] = held[core] ? 600 : 0;
    start_taps();
  endtask

  task automatic test_layer_order();
    int first;
    int second;
    int third;
    use_clusters(1);
    watchdog = 40000;
    power_on();
    first = new_layer(8, 6, 2, 1, 2);
    add_tensor(first, 0, 3, 0, 7);
    second = new_layer(6, 8, 2, 2, 2);
    add_tensor(second, 0, 3, 0, 7);
    third = new_layer(7, 7, 1, 1, 3);
    add_tensor(third, 0, 3, 0, 7);
    for (int core = 0; core < CORES; core++)
      core_release_last[core] = core < 4 ? 600 : 0;
    program_layer(first);
    commit_layer(first);
    wait_loaded();
    start_partners(first);
    start_taps();

    // South partner first while the north row holds, east partner later
    order_layer(second, int'(clusters.south), int'(clusters.east), 8'b0111_0111);

    // East partner first while all but the east column hold, south later
    order_layer(third, int'(clusters.east), int'(clusters.south), 8'b0000_0000);
    wait_done(third);
    check_status(STATUS_IDLE);
  endtask

  // Random stalls at every port, from a seed
  task automatic random_stalls(int seed);
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random_value());
    for (int core = 0; core < CORES; core++) begin
      core_tap_gap[core] = 15;
      core_lb_mode[core] = LB_RANDOM;
      core_lb_percent[core] = 70;
      core_release_max[core] = 30;
      core_any_order[core] = core % 2 == 1;
      core_spurious[core] = 3;
    end
    noc_tx_mode = TX_RANDOM;
    noc_tx_percent = 65;
    noc_rx_gap = 25;
    noc_credit_delay = random_range(1, 6);
    noc_token_delay = random_range(2, 12);
  endtask

  // Random layers under random stalls: sizes, and four tensors cut from
  // the cores around the cluster at one row and one column boundary
  task automatic test_stalls();
    int index;
    int seed;
    int depth;
    int row_cut;
    int col_cut;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    use_clusters(seed % 4);
    watchdog = 60000;
    power_on();
    random_stalls(seed);
    for (int layer = 0; layer < 3; layer++) begin
      depth = random_range(1, 2);
      index = new_layer(random_range(depth, 9), random_range(depth, 9), depth, random_range(1, 3),
                        random_range(1, 4));
      row_cut = random_range(-1, 3);
      col_cut = random_range(-3, 7);
      if (chance(80))
        add_tensor(index, -2, row_cut - 1, -4, col_cut - 1);
      if (chance(80))
        add_tensor(index, -2, row_cut - 1, col_cut, 7);
      if (chance(80))
        add_tensor(index, row_cut, 3, -4, col_cut - 1);
      if (chance(80))
        add_tensor(index, row_cut, 3, col_cut, 7);
      run_layer(index);
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    core_reset = 1'b1;
    defaults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core clock period %.3f ns", test_name, period_ns);
    case (test_name)
      "workload":     test_workload();
      "halo":         test_halo();
      "drain":        test_drain();
      "latency":      test_latency();
      // Sign-off takes at most twelve runs, so the commit under a core
      // reset follows the core reset test in its run
      "reset_core": begin
        test_reset_core();
        test_reset_commit();
      end
      "reset_fab":    test_reset_fab();
      "reset_commit": test_reset_commit();
      "edges":        test_edges();
      "noc":          test_noc();
      "commit":       test_commit();
      "tags":         test_tags();
      "narrow":       test_narrow();
      "layer_order":  test_layer_order();
      "stalls":       test_stalls();
      default:        fail("bench", $sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
