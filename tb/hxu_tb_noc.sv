// ----------------------------------------------------------------------
// hxu_tb_noc.sv    NoC model of the partner clusters
// ----------------------------------------------------------------------

module hxu_tb_noc
  import hxu_pkg::*;
  import hxu_ref_pkg::*;
  import hxu_tb_pkg::*;
(
  input  logic             clk_core,
  input  logic             noc_tx_valid,
  output logic             noc_tx_ready,
  input  logic [NOC_W-1:0] noc_tx_data,
  output logic             noc_rx_valid,
  input  logic             noc_rx_ready,
  output logic [NOC_W-1:0] noc_rx_data
);

  // Queues are kept as rings and keyed arrays, one per link. A queue
  // that is an element of an array loses its contents in Verilator 5.046
  // when it is pushed or popped through a variable index.
  localparam int CREDIT_RING = 16;

  // Flits still to come on every live link, beyond the corner copies
  // that a held partner keeps back, for the link order to be checked
  localparam int ORDER_MARGIN = 12;

  // The first flits after noc_tx opens were chosen while it was held
  localparam int ORDER_SETTLE = LINKS;

  // The link output register at the partition pin holds a band flit four
  // cycles after its tap beat is accepted
  localparam int TAP_TO_PIN = 4;

  // A tile token is on the NoC this many cycles after its release at most
  localparam int TOKEN_BOUND = 32;

  localparam int UP_IDLE    = 0;
  localparam int UP_WAITING = 1;
  localparam int UP_SENDING = 2;

  // Flits that this cluster sends, received by the partner
  int     down_layer[LINKS] = '{default: 0};
  int     down_tile[LINKS][2] = '{default: '{default: 0}};
  int     down_count[LINKS][2] = '{default: '{default: 0}};
  bit     down_complete[LINKS][2] = '{default: '{default: 0}};
  longint down_complete_at[LINKS][2] = '{default: '{default: 0}};
  int     down_release_tile[LINKS] = '{default: 0};
  bit     down_open[LINKS][2] = '{default: '{default: 0}};
  bit     down_restart[LINKS] = '{default: 0};
  int     down_granted[LINKS] = '{default: 0};
  int     down_flits[LINKS] = '{default: 0};
  int     down_credits_owed[LINKS] = '{default: 0};
  int     down_credit_head[LINKS] = '{default: 0};
  int     down_credit_tail[LINKS] = '{default: 0};
  longint down_credit_due[LINKS][CREDIT_RING] = '{default: '{default: 0}};
  int     down_tokens[LINKS] = '{default: 0};
  int     down_token_parity[LINKS] = '{default: 0};
  bit     down_seen[longint];

  // Flits that the partner sends to this cluster
  bit          link_started[LINKS] = '{default: 0};
  bit          up_restart_owed[LINKS] = '{default: 0};
  bit          up_ready_owed[LINKS] = '{default: 0};
  int          up_state[LINKS] = '{default: 0};
  int          up_layer[LINKS] = '{default: 0};
  int          up_tile[LINKS] = '{default: 0};
  bit          up_open[LINKS][2] = '{default: '{default: 0}};
  int          up_pointer[LINKS] = '{default: 0};
  int          up_credits[LINKS] = '{default: 0};
  int          up_ready_waiting[LINKS] = '{default: 0};
  int          up_head[LINKS] = '{default: 0};
  int          up_tail[LINKS] = '{default: 0};
  logic [FLIT_W-1:0] up_flits[longint];

  int order_last = -1;
  int order_seen = 0;
  int rotate_cluster = 0;
  int rotate_link[4] = '{default: 0};
  bit rx_stale = 0;
  bit in_reset = 0;
  bit tx_waiting = 0;
  logic [NOC_W-1:0] tx_waiting_data = '0;

  initial begin
    noc_tx_ready = 1'b0;
    noc_rx_valid = 1'b0;
    noc_rx_data = '0;
  end

  // Opposite side: N and S, W and E
  function automatic int toward_cluster(int link);
    return hxu_ref::link_side(link) ^ 1;
  endfunction

  task automatic clear_all();
    for (int link = 0; link < LINKS; link++) begin
      down_layer[link] = -1;
      down_release_tile[link] = 0;
      down_restart[link] = 1'b0;
      down_granted[link] = 0;
      down_flits[link] = 0;
      down_credits_owed[link] = 0;
      down_credit_head[link] = 0;
      down_credit_tail[link] = 0;
      down_tokens[link] = 0;
      down_token_parity[link] = 0;
      link_started[link] = 1'b0;
      up_restart_owed[link] = 1'b1;
      up_ready_owed[link] = 1'b0;
      up_state[link] = UP_IDLE;
      up_layer[link] = -1;
      up_tile[link] = 0;
      up_pointer[link] = 0;
      up_credits[link] = 0;
      up_ready_waiting[link] = 0;
      up_head[link] = 0;
      up_tail[link] = 0;
      ready_messages[link] = 0;
      token_head[link] = 0;
      token_tail[link] = 0;
      for (int slot = 0; slot < 2; slot++) begin
        down_tile[link][slot] = slot;
        down_count[link][slot] = 0;
        down_complete[link][slot] = 1'b0;
        down_open[link][slot] = 1'b1;
        up_open[link][slot] = 1'b1;
      end
    end
    down_seen.delete();
    up_flits.delete();
    for (int cluster = 0; cluster < 4; cluster++) begin
      peer_layer[cluster] = -1;
      peer_target[cluster] = -1;
      rotate_link[cluster] = 0;
    end
    rx_stale = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Partner layers
  // ----------------------------------------------------------------------

  function automatic bit cluster_idle(int cluster);
    bit idle;
    idle = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      if (int'(hxu_ref::partner_cluster(clusters, link)) == cluster) begin
        if (down_layer[link] >= 0 && down_release_tile[link] < int'(layers[down_layer[link]].tiles))
          idle = 1'b0;
        if (down_tokens[link] != 0 || down_credit_head[link] != down_credit_tail[link] || down_credits_owed[link] != 0)
          idle = 1'b0;
        if (up_state[link] != UP_IDLE)
          idle = 1'b0;
        if (link_started[link] && !(up_open[link][0] && up_open[link][1] && up_credits[link] == E2E_CREDITS))
          idle = 1'b0;
      end
    end
    return idle;
  endfunction

  task automatic start_partners();
    int target;
    for (int cluster = 0; cluster < 4; cluster++) begin
      target = peer_target[cluster];
      if (peer_exists(cluster) && target > peer_layer[cluster] && cycle >= peer_start_at[cluster]
          && cluster_idle(cluster)) begin
        peer_layer[cluster] = target;
        for (int link = 0; link < LINKS; link++) begin
          if (int'(hxu_ref::partner_cluster(clusters, link)) == cluster) begin
            if (hxu_ref::link_live(layers[target], link)) begin
              down_layer[link] = target;
              down_release_tile[link] = 0;
              down_token_parity[link] = 0;
              for (int slot = 0; slot < 2; slot++) begin
                down_tile[link][slot] = slot;
                down_count[link][slot] = 0;
                down_complete[link][slot] = 1'b0;
              end
              // Starting tokens are given by each cluster's own aggregator
              if (!link_started[link]) begin
                link_started[link] = 1'b1;
                down_credits_owed[link] += E2E_CREDITS;
              end
              up_ready_owed[link] = 1'b1;
              up_state[link] = UP_WAITING;
              up_layer[link] = target;
              up_tile[link] = 0;
              up_pointer[link] = 0;
            end else begin
              down_layer[link] = -1;
              up_state[link] = UP_IDLE;
            end
          end
        end
      end
    end
  endtask

  // Tokens for released tiles in tile order, credits for consumed flits
  task automatic return_credits();
    int tile;
    int slot;
    for (int link = 0; link < LINKS; link++) begin
      while (down_credit_head[link] != down_credit_tail[link]
             && down_credit_due[link][down_credit_head[link] % CREDIT_RING] <= cycle) begin
        down_credit_head[link]++;
        down_credits_owed[link]++;
      end
      if (down_layer[link] >= 0) begin
        tile = down_release_tile[link];
        slot = tile % 2;
        if (tile < int'(layers[down_layer[link]].tiles) && down_complete[link][slot] && down_tile[link][slot] == tile
            && cycle >= down_complete_at[link][slot] + noc_token_delay) begin
          down_tokens[link]++;
          down_complete[link][slot] = 1'b0;
          down_tile[link][slot] += 2;
          down_count[link][slot] = 0;
          down_release_tile[link]++;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Beats to this cluster
  // ----------------------------------------------------------------------

  function automatic bit flit_ready(int link);
    return up_state[link] == UP_SENDING && !noc_up_hold && up_head[link] != up_tail[link]
           && up_open[link][up_tile[link] % 2] && up_credits[link] > 0;
  endfunction

  function automatic bit returns_owed(int link);
    return up_ready_owed[link] || down_tokens[link] != 0 || down_credits_owed[link] != 0;
  endfunction

  function automatic void load_tile(int link);
    flit_queue_t stream;
    stream = hxu_ref::link_stream(layers[up_layer[link]], up_tile[link], hxu_ref::partner_row(link),
                                  hxu_ref::partner_col(link), toward_cluster(link));
    foreach (stream[i]) begin
      up_flits[longint'(link) * 65536 + longint'(up_tail[link] % 65536)] = stream[i];
      up_tail[link]++;
    end
  endfunction

  task automatic begin_sending();
    for (int link = 0; link < LINKS; link++) begin
      if (up_state[link] == UP_WAITING && !up_ready_owed[link] && up_ready_waiting[link] > 0
          && loaded_layer >= up_layer[link]) begin
        up_ready_waiting[link]--;
        up_state[link] = UP_SENDING;
        up_tile[link] = 0;
        load_tile(link);
      end
    end
  endtask

  function automatic bit build_beat(output logic [NOC_W-1:0] beat);
    logic [FLIT_W-1:0] flit;
    int  cluster;
    int  link;
    int  sender;
    int  count;
    bit  work;
    beat = '0;
    for (int step = 0; step < 4; step++) begin
      cluster = (rotate_cluster + step) % 4;
      work = 1'b0;
      if (peer_exists(cluster)) begin
        for (link = 0; link < LINKS; link++) begin
          if (int'(hxu_ref::partner_cluster(clusters, link)) == cluster && link_started[link]
              && (returns_owed(link) || flit_ready(link)))
            work = 1'b1;
        end
      end
      if (work) begin
        rotate_cluster = (cluster + 1) % 4;
        beat[NOC_DEST +: CLUSTER_W] = clusters.own;
        beat[NOC_SOURCE +: CLUSTER_W] = 2'(cluster);

        // Returns, indexed by the partner's own link number
        for (link = 0; link < LINKS; link++) begin
          if (int'(hxu_ref::partner_cluster(clusters, link)) == cluster && link_started[link]
              && returns_owed(link)) begin
            sender = hxu_ref::partner_link(link);
            if (up_restart_owed[link]) begin
              beat[NOC_RESTART + sender] = 1'b1;
              up_restart_owed[link] = 1'b0;
            end
            if (up_ready_owed[link]) begin
              beat[NOC_READY + sender] = 1'b1;
              up_ready_owed[link] = 1'b0;
            end
            count = 0;
            while (count < 2 && down_tokens[link] != 0) begin
              down_open[link][down_token_parity[link]] = 1'b1;
              down_token_parity[link] ^= 1;
              down_tokens[link]--;
              count++;
            end
            beat[NOC_TOKENS + TOKEN_W * sender +: TOKEN_W] = 2'(count);
            count = down_credits_owed[link] > 7 ? 7 : down_credits_owed[link];
            down_credits_owed[link] -= count;
            down_granted[link] += count;
            beat[NOC_CREDITS + CREDIT_W * sender +: CREDIT_W] = 3'(count);
          end
        end

        // One flit
        for (int offset = 0; offset < LINKS; offset++) begin
          link = (rotate_link[cluster] + offset) % LINKS;
          if (!beat[NOC_VALID] && int'(hxu_ref::partner_cluster(clusters, link)) == cluster && link_started[link]
              && flit_ready(link)) begin
            rotate_link[cluster] = (link + 1) % LINKS;
            if (up_restart_owed[link]) begin
              beat[NOC_RESTART + hxu_ref::partner_link(link)] = 1'b1;
              up_restart_owed[link] = 1'b0;
            end
            flit = up_flits[longint'(link) * 65536 + longint'(up_head[link] % 65536)];
            up_flits.delete(longint'(link) * 65536 + longint'(up_head[link] % 65536));
            up_head[link]++;
            beat[FLIT_W-1:0] = flit;
            beat[NOC_LINK +: LINK_W] = 4'(hxu_ref::partner_link(link));
            beat[NOC_VALID] = 1'b1;
            noc_input[link]++;
            up_credits[link]--;
            if (up_head[link] == up_tail[link]) begin
              up_open[link][up_tile[link] % 2] = 1'b0;
              up_tile[link]++;
              if (up_tile[link] < int'(layers[up_layer[link]].tiles))
                load_tile(link);
              else
                up_state[link] = UP_IDLE;
            end
          end
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------
  // Beats from this cluster
  // ----------------------------------------------------------------------

  // A link sends returns once it has been live at a load since reset
  function automatic bit link_allowed(int link);
    for (int index = first_layer; index <= committed_layer; index++) begin
      if (index >= 0 && hxu_ref::link_live(layers[index], link))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int live_layers(int link, int last);
    int count;
    count = 0;
    for (int index = first_layer; index <= last; index++) begin
      if (index >= 0 && hxu_ref::link_live(layers[index], link))
        count++;
    end
    return count;
  endfunction

  // Partition pin to NoC port of a band flit, the fewest cycles seen on
  // each link, which is the figure without contention
  function automatic void note_latency(int link, layer_t layer, int tile, int row0, int col0, int side,
                                       logic [FLIT_W-1:0] flit);
    int     index;
    int     pos;
    int     row;
    int     col;
    int     cycles;
    longint stamp;
    index = int'(flit[FLIT_DEPTH]);
    pos = int'(flit[FLIT_POS +: POS_W]);
    if (side == SIDE_N || side == SIDE_S) begin
      row = side == SIDE_N ? index : int'(layer.height) - int'(layer.depth) + index;
      col = pos;
    end else begin
      row = pos;
      col = side == SIDE_W ? index : int'(layer.width) - int'(layer.depth) + index;
    end
    stamp = latency_key(row0, col0, tile, int'(flit[FLIT_GROUP +: GROUP_W]), row, col);
    if (!tap_cycle.exists(stamp))
      return;
    cycles = int'(cycle - tap_cycle[stamp]) - TAP_TO_PIN;
    if (noc_latency[link] < 0 || cycles < noc_latency[link])
      noc_latency[link] = cycles;
  endfunction

  // Release to NoC port of the oldest tokens owed on a link. A token is
  // timed only if no beat was refused at noc_tx since its release, because
  // the bound holds while the NoC accepts every beat.
  function automatic void time_tokens(int link, int tokens);
    longint released;
    int     cycles;
    string  name;
    name = $sformatf("noc link %0d", link);
    for (int count = 0; count < tokens; count++) begin
      if (token_head[link] == token_tail[link]) begin
        fail(name, "tile token with no release owing it");
        return;
      end
      released = token_release[link][token_head[link] % TOKEN_RING];
      token_head[link]++;
      cycles = int'(cycle - released);
      if (token_refused >= released) begin
        token_untimed++;
      end else begin
        token_timed++;
        if (cycles > token_worst)
          token_worst = cycles;
        if (cycles > TOKEN_BOUND)
          fail(name, $sformatf("tile token on the NoC %0d cycles after the release at cycle %0d, bound %0d", cycles,
                               released, TOKEN_BOUND));
      end
    end
  endfunction

  task automatic take_flit(int link, logic [FLIT_W-1:0] flit);
    logic [DATA_W-1:0] expected;
    layer_t layer;
    int     row0;
    int     col0;
    int     side;
    int     slot;
    int     tile;
    int     source_row;
    int     source_col;
    int     index;
    longint key;
    string  name;
    name = $sformatf("noc link %0d", link);
    row0 = hxu_ref::core_row(hxu_ref::link_core(link));
    col0 = hxu_ref::core_col(hxu_ref::link_core(link));
    side = hxu_ref::link_side(link);
    slot = int'(flit[FLIT_PARITY]);
    down_flits[link]++;
    noc_flits++;
    noc_checked++;
    noc_last_flit = cycle;
    down_credit_due[link][down_credit_tail[link] % CREDIT_RING] = cycle + noc_credit_delay;
    down_credit_tail[link]++;
    if (down_flits[link] > down_granted[link])
      fail(name, $sformatf("flit %0d sent with %0d end-to-end credits granted", down_flits[link], down_granted[link]));
    if (down_flits[link] == down_granted[link])
      noc_credit_stops++;
    if (down_layer[link] < 0) begin
      fail(name, "flit while the partner runs no layer on this link");
      return;
    end
    layer = layers[down_layer[link]];
    if (flit[63:56] != layer.number || up_ready_owed[link]) begin
      fail(name, $sformatf("flit of layer %0d before the partner's layer-ready for it", flit[63:56]));
      return;
    end
    if (!down_open[link][slot])
      fail(name, $sformatf("flit of parity %0d without a token from the partner", slot));
    tile = down_tile[link][slot];
    if (tile >= int'(layer.tiles)) begin
      fail(name, $sformatf("flit of parity %0d after the layer's last tile", slot));
      return;
    end
    if (!hxu_ref::flit_expected(layer, tile, row0, col0, side, flit, expected, source_row, source_col)) begin
      fail(name, $sformatf("header %h names no flit of tile %0d", flit[FLIT_W-1:DATA_W], tile));
      return;
    end
    if (flit[DATA_W-1:0] !== expected) begin
      fail(name, $sformatf("flit %h of tile %0d carries %h, expected %h", flit[FLIT_W-1:DATA_W], tile,
                           flit[DATA_W-1:0], expected));
      return;
    end
    key = longint'({8'(link), 8'(down_layer[link]), 16'(tile), flit[FLIT_W-1:DATA_W]});
    if (down_seen.exists(key)) begin
      fail(name, $sformatf("flit %h of tile %0d arrived twice", flit[FLIT_W-1:DATA_W], tile));
      return;
    end
    down_seen[key] = 1'b1;
    if (latency_on && (side == SIDE_N || side == SIDE_S || !flit[FLIT_MARK]))
      note_latency(link, layer, tile, row0, col0, side, flit);
    index = source_index(source_row, source_col);
    source_beats[index]++;
    source_last[index] = cycle;
    down_count[link][slot]++;
    if (down_count[link][slot] == hxu_ref::link_flits(layer, row0, col0, side)) begin
      down_complete[link][slot] = 1'b1;
      down_complete_at[link][slot] = cycle;
      down_open[link][slot] = 1'b0;
    end
  endtask

  // Round robin over link numbers: while every live link of the first
  // tile has flits waiting, each flit comes from the next live link
  function automatic bit order_window();
    layer_t layer;
    int     core;
    int     live;
    live = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (down_layer[link] >= 0) begin
        layer = layers[down_layer[link]];
        core = hxu_ref::link_core(link);
        if (down_release_tile[link] != 0
            || hxu_ref::link_flits(layer, hxu_ref::core_row(core), hxu_ref::core_col(core),
                                   hxu_ref::link_side(link)) - down_count[link][0] < ORDER_MARGIN)
          return 1'b0;
        live++;
      end
    end
    return live > 1;
  endfunction

  function automatic void check_order(int link);
    int expected;
    if (!noc_order_on) begin
      order_last = -1;
      order_seen = 0;
      return;
    end
    order_seen++;
    if (order_seen > ORDER_SETTLE && order_window()) begin
      expected = order_last;
      for (int step = 0; step < LINKS; step++) begin
        expected = (expected + 1) % LINKS;
        if (down_layer[expected] >= 0)
          break;
      end
      noc_order_checked++;
      if (link != expected)
        fail("noc order", $sformatf("flit of link %0d after link %0d, expected link %0d", link, order_last,
                                    expected));
    end
    order_last = link;
  endfunction

  task automatic take_beat(logic [NOC_W-1:0] beat);
    int    dest;
    bit    ready;
    bit    restart;
    int    tokens;
    int    credits;
    bit    flit;
    string name;
    dest = int'(beat[NOC_DEST +: CLUSTER_W]);
    if (beat[NOC_VALID] && int'(beat[NOC_LINK +: LINK_W]) < LINKS)
      check_order(int'(beat[NOC_LINK +: LINK_W]));
    if (beat[NOC_W-1:NOC_CREDITS + CREDIT_W * LINKS] != '0)
      fail("noc", $sformatf("beat with nonzero spare bits %h", beat[NOC_W-1:NOC_CREDITS + CREDIT_W * LINKS]));
    if (beat[NOC_SOURCE +: CLUSTER_W] != clusters.own)
      fail("noc", $sformatf("beat names source cluster %0d", beat[NOC_SOURCE +: CLUSTER_W]));
    if (!peer_exists(dest)) begin
      fail("noc", $sformatf("beat to cluster %0d, which is no partner", dest));
      return;
    end
    if (beat[NOC_VALID] && int'(beat[NOC_LINK +: LINK_W]) >= LINKS)
      fail("noc", $sformatf("flit on link number %0d", beat[NOC_LINK +: LINK_W]));
    for (int link = 0; link < LINKS; link++) begin
      name = $sformatf("noc link %0d", link);
      ready = beat[NOC_READY + link];
      restart = beat[NOC_RESTART + link];
      tokens = int'(beat[NOC_TOKENS + TOKEN_W * link +: TOKEN_W]);
      credits = int'(beat[NOC_CREDITS + CREDIT_W * link +: CREDIT_W]);
      flit = beat[NOC_VALID] && int'(beat[NOC_LINK +: LINK_W]) == link;
      if (ready || restart || tokens != 0 || credits != 0 || flit) begin
        if (int'(hxu_ref::partner_cluster(clusters, link)) != dest) begin
          fail(name, $sformatf("fields in a beat to cluster %0d, the link's partner is %0d", dest,
                               hxu_ref::partner_cluster(clusters, link)));
        end else if (!link_allowed(link)) begin
          fail(name, "fields before the link was live at a load since reset");
        end else begin
          if (restart) begin
            if (down_restart[link])
              fail(name, "restart bit after the first message since reset");
            down_restart[link] = 1'b1;
          end else if (!down_restart[link]) begin
            fail(name, "first message since reset without its restart bit");
            down_restart[link] = 1'b1;
          end
          if (ready) begin
            ready_messages[link]++;
            up_ready_waiting[link]++;
            if (ready_messages[link] > live_layers(link, committed_layer))
              fail(name, $sformatf("layer-ready message %0d with %0d layers committed on the link",
                                   ready_messages[link], live_layers(link, committed_layer)));
          end
          if (tokens == 3)
            fail(name, "three tokens in one beat");
          for (int count = 0; count < tokens; count++) begin
            if (up_open[link][up_pointer[link]])
              fail(name, $sformatf("token for parity %0d, whose slot the partner holds already", up_pointer[link]));
            up_open[link][up_pointer[link]] = 1'b1;
            up_pointer[link] ^= 1;
          end
          if (tokens != 0)
            time_tokens(link, tokens);
          up_credits[link] += credits;
          if (up_credits[link] > E2E_CREDITS)
            fail(name, $sformatf("%0d end-to-end credits granted to the partner", up_credits[link]));
          if (flit)
            take_flit(link, beat[FLIT_W-1:0]);
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (core_reset) begin
      if (!in_reset)
        clear_all();
      in_reset = 1'b1;
      if (noc_rx_valid && noc_rx_ready && rx_stale) begin
        rx_stale = 1'b0;
        noc_stale_cycle = cycle;
      end
      if (noc_stale_request && !rx_stale) begin
        noc_stale_request = 1'b0;
        rx_stale = 1'b1;
        noc_rx_data <= noc_stale_beat;
        noc_rx_valid <= 1'b1;
      end else if (!rx_stale) begin
        noc_rx_valid <= 1'b0;
      end
      noc_tx_ready <= 1'b1;
      tx_waiting = 1'b0;
    end else begin
      logic [NOC_W-1:0] beat;
      in_reset = 1'b0;

      // A beat once shown stays, unchanged, until it is taken
      if (tx_waiting && (!noc_tx_valid || noc_tx_data !== tx_waiting_data))
        fail("noc", "outbound beat withdrawn or changed before it was taken");
      tx_waiting = noc_tx_valid && !noc_tx_ready;
      tx_waiting_data = noc_tx_data;
      if (tx_waiting)
        token_refused = cycle;
      if (noc_tx_valid && noc_tx_ready)
        take_beat(noc_tx_data);

      start_partners();
      return_credits();
      begin_sending();

      if (noc_rx_valid && noc_rx_ready && rx_stale) begin
        rx_stale = 1'b0;
        noc_stale_cycle = cycle;
      end
      if (!noc_rx_valid || noc_rx_ready) begin
        if (noc_stale_request) begin
          noc_stale_request = 1'b0;
          rx_stale = 1'b1;
          noc_rx_data <= noc_stale_beat;
          noc_rx_valid <= 1'b1;
        end else if (!chance(noc_rx_gap) && build_beat(beat)) begin
          noc_rx_data <= beat;
          noc_rx_valid <= 1'b1;
        end else begin
          noc_rx_valid <= 1'b0;
        end
      end

      case (noc_tx_mode)
        TX_HOLD:   noc_tx_ready <= 1'b0;
        TX_RANDOM: noc_tx_ready <= chance(noc_tx_percent);
        default:   noc_tx_ready <= 1'b1;
      endcase

      for (int cluster = 0; cluster < 4; cluster++)
        peer_idle[cluster] = cluster_idle(cluster);
    end
  end

endmodule
