// ----------------------------------------------------------------------
// hxu_tb_core.sv    Core model: tap sender and line-buffer receiver
// ----------------------------------------------------------------------

module hxu_tb_core
  import hxu_pkg::*;
  import hxu_ref_pkg::*;
  import hxu_tb_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic               clk_core,
  output logic               tap_valid,
  input  logic               tap_ready,
  output logic [DATA_W-1:0]  tap_data,
  output logic [TAG_W-1:0]   tap_tag,
  input  logic               lb_valid,
  output logic               lb_ready,
  input  logic [DATA_W-1:0]  lb_data,
  input  logic [LBTAG_W-1:0] lb_tag,
  input  logic [1:0]         rdy_valid,
  output logic [1:0]         rdy_release
);

  localparam int ROW = CORE / 4;
  localparam int COL = CORE % 4;

  string  name;

  int     layer_index = -1;
  layer_t layer = '0;
  int     slot_size = 0;

  // Tap stream
  bit     tap_started = 0;
  bit     tap_active = 0;
  bit     tap_wrong = 0;
  int     tap_tile = 0;
  int     tap_group = 0;
  int     tap_row = 0;
  int     tap_col = 0;
  int     tap_count = 0;
  int     bad_next = 0;
  logic [TAG_W-1:0] last_tag = '0;

  // Line-buffer slots
  int     slot_tile[2] = '{default: 0};
  int     slot_beats[2] = '{default: 0};
  bit     slot_complete[2] = '{default: 0};
  longint slot_complete_cycle[2] = '{default: 0};
  bit     slot_rise[2] = '{default: 0};
  bit     slot_late[2] = '{default: 0};
  longint slot_grace[2] = '{default: 0};
  longint slot_release_at[2] = '{default: 0};
  bit     slot_recorded[2] = '{default: 0};
  longint slot_recorded_at[2] = '{default: 0};
  bit     slot_held[2] = '{default: 0};
  int     hold_left = 0;
  int     slot_last_pad[2] = '{default: 0};
  bit     release_spurious = 0;
  bit     lb_waiting = 0;
  logic   lb_ready_q = 1'b0;
  bit     lb_catch = 0;
  logic [DATA_W-1:0]  lb_waiting_data = '0;
  logic [LBTAG_W-1:0] lb_waiting_tag = '0;
  bit     seen_even[int];
  bit     seen_odd[int];

  initial begin
    name = $sformatf("core%0d", CORE);
    tap_valid = 1'b0;
    tap_data = '0;
    tap_tag = '0;
    rdy_release = 2'b00;
  end

  // A catching core refuses a beat in the cycle that it first appears,
  // after a cycle with lb_ready high, so the beat waits in the held
  // register alone
  assign lb_ready = lb_ready_q & ~(lb_catch & lb_valid);

  function automatic logic [TAG_W-1:0] make_tag(int tile, int group, int row, int col);
    return {1'(tile), 6'(group), 6'(row), 6'(col)};
  endfunction

  function automatic bit in_band(int row, int col);
    int depth;
    depth = int'(layer.depth);
    return row < depth || row >= int'(layer.height) - depth || col < depth || col >= int'(layer.width) - depth;
  endfunction

  // Position after (tile, group, row, col) in tap order
  task automatic advance(inout int tile, inout int group, inout int row, inout int col);
    col++;
    if (col == int'(layer.width)) begin
      col = 0;
      row++;
      if (row == int'(layer.height)) begin
        row = 0;
        group++;
        if (group == int'(layer.groups)) begin
          group = 0;
          tile++;
        end
      end
    end
  endtask

  // Wrong beat of a given kind, which the tap must drop
  task automatic show_wrong(int kind);
    int tile;
    int group;
    int row;
    int col;
    tile = tap_tile;
    group = tap_group;
    row = tap_row;
    col = tap_col;
    if (kind == BAD_REPEAT && tap_count == 0)
      kind = BAD_SKIP;
    if (kind == BAD_GROUP && int'(layer.groups) == 64)
      kind = BAD_COL_MAX;
    case (kind)
      BAD_COL_RANGE: col = int'(layer.width);
      BAD_ROW_RANGE: row = int'(layer.height);
      BAD_GROUP:     group = int'(layer.groups);
      BAD_SKIP:      advance(tile, group, row, col);
      BAD_PARITY:    tile = tile + 1;
      BAD_COL_MAX:   col = 63;
      BAD_NEXT_TILE: begin
        tile = tile + 1;
        group = 0;
        row = 0;
        col = 0;
      end
      default: ;
    endcase
    if (kind == BAD_REPEAT)
      tap_tag <= last_tag;
    else
      tap_tag <= make_tag(tile, group, row, col);
    tap_data <= ~hxu_ref::pixel_data(layer, tap_tile, ROW, COL, tap_group, tap_row, tap_col);
    tap_valid <= 1'b1;
    tap_wrong = 1'b1;
  endtask

  task automatic start_layer();
    layer_index = core_layer[CORE];
    tap_started = 1'b0;
    tap_active = 1'b0;
    tap_wrong = 1'b0;
    tap_tile = 0;
    tap_group = 0;
    tap_row = 0;
    tap_col = 0;
    tap_count = 0;
    bad_next = 0;

    // A pulse still driven from the previous layer can only be one that
    // the design ignores, because the load needs both slots free
    release_spurious = rdy_release != 2'b00;
    seen_even.delete();
    seen_odd.delete();
    for (int slot = 0; slot < 2; slot++) begin
      slot_tile[slot] = slot;
      slot_beats[slot] = 0;
      slot_complete[slot] = 1'b0;
      slot_rise[slot] = 1'b0;
      slot_late[slot] = 1'b0;
      slot_grace[slot] = 0;
      slot_release_at[slot] = -1;
      slot_recorded[slot] = 1'b0;
      slot_held[slot] = 1'b0;
      slot_last_pad[slot] = -1;
    end
    hold_left = 0;
    core_tap_done[CORE] = 1'b0;
    core_done[CORE] = 1'b0;
    if (layer_index >= 0) begin
      layer = layers[layer_index];
      slot_size = hxu_ref::halo_beats(layer);
    end
  endtask

  // ----------------------------------------------------------------------
  // Line-buffer beat check
  // ----------------------------------------------------------------------

  task automatic take_beat();
    logic [DATA_W-1:0] expected;
    bit   pad;
    int   source_row;
    int   source_col;
    int   pixel_row;
    int   pixel_col;
    int   slot;
    int   tile;
    int   key;
    int   index;
    bit   repeated;
    longint stamp;
    slot = int'(lb_tag[LBTAG_W-2]);
    tile = slot_tile[slot];
    key = int'(lb_tag[17:0]);
    core_lb_beats[CORE]++;
    last_lb_cycle = cycle;
    if (layer_index < 0) begin
      fail(name, $sformatf("line-buffer beat %h with no layer running", lb_tag));
      return;
    end
    if (tile >= int'(layer.tiles)) begin
      fail(name, $sformatf("line-buffer beat %h for slot %0d after the layer's last tile (layer %0d, tile %0d)",
                           lb_tag, slot, lb_data[63:56], lb_data[39:24]));
      return;
    end
    if (!hxu_ref::lb_expected(layer, CORE, tile, lb_tag, expected, pad, source_row, source_col, pixel_row,
                              pixel_col)) begin
      fail(name, $sformatf("line-buffer tag %h names no halo position of tile %0d", lb_tag, tile));
      return;
    end
    if (lb_tag[LBTAG_PAD] != pad) begin
      fail(name, $sformatf("line-buffer tag %h has pad %0d, expected %0d", lb_tag, lb_tag[LBTAG_PAD], pad));
      return;
    end
    if (lb_data !== expected) begin
      fail(name, $sformatf("line-buffer beat %h of tile %0d carries %h, expected %h", lb_tag, tile, lb_data,
                           expected));
      return;
    end
    repeated = slot ? seen_odd.exists(key) : seen_even.exists(key);
    if (repeated) begin
      fail(name, $sformatf("line-buffer beat %h of tile %0d arrived twice", lb_tag, tile));
      return;
    end
    if (pad) begin
      if (key <= slot_last_pad[slot])
        fail(name, $sformatf("padding beat %h after %h, out of group, row and column order", lb_tag,
                             18'(slot_last_pad[slot])));
      slot_last_pad[slot] = key;
    end
    if (slot)
      seen_odd[key] = 1'b1;
    else
      seen_even[key] = 1'b1;
    slot_beats[slot]++;
    if (slot_beats[slot] == slot_size) begin
      slot_complete[slot] = 1'b1;
      slot_complete_cycle[slot] = cycle;
    end

    // Source accounting and latency
    if (!pad) begin
      index = source_index(source_row, source_col);
      source_beats[index]++;
      source_last[index] = cycle;
      if (latency_on) begin
        stamp = latency_key(source_row, source_col, tile, int'(lb_tag[17:12]), pixel_row, pixel_col);
        if (tap_cycle.exists(stamp)) begin
          if (source_row != ROW && source_col != COL) begin
            if (int'(cycle - tap_cycle[stamp]) > latency_corner)
              latency_corner = int'(cycle - tap_cycle[stamp]);
          end else if (int'(cycle - tap_cycle[stamp]) > latency_side) begin
            latency_side = int'(cycle - tap_cycle[stamp]);
          end
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Readiness and release
  // ----------------------------------------------------------------------

  task automatic check_ready();
    int delay;
    for (int slot = 0; slot < 2; slot++) begin
      if (rdy_valid[slot]) begin
        if (slot_complete[slot] || slot_recorded[slot]) begin
          if (!slot_rise[slot]) begin
            slot_rise[slot] = 1'b1;
            delay = int'(cycle - slot_complete_cycle[slot]);
            if (ready_delay < 0) begin
              ready_delay = delay;
              if (delay < 1 || delay > READY_LIMIT)
                fail(name, $sformatf("rdy_valid[%0d] rose %0d cycles after its last beat", slot, delay));
            end else if (delay != ready_delay) begin
              fail(name, $sformatf("rdy_valid[%0d] rose %0d cycles after its last beat, other slots %0d",
                                   slot, delay, ready_delay));
            end
          end
        end else if (cycle > slot_grace[slot]) begin
          fail(name, $sformatf("rdy_valid[%0d] high with %0d of %0d beats of tile %0d", slot,
                               slot_beats[slot], slot_size, slot_tile[slot]));
        end
      end else if (slot_recorded[slot]) begin
        fail(name, $sformatf("rdy_valid[%0d] fell before the older slot was released", slot));
      end else if (slot_complete[slot] && !slot_rise[slot] && !slot_late[slot]
                   && cycle > slot_complete_cycle[slot] + READY_LIMIT) begin
        slot_late[slot] = 1'b1;
        fail(name, $sformatf("rdy_valid[%0d] still low %0d cycles after tile %0d was complete", slot,
                             READY_LIMIT, slot_tile[slot]));
      end
    end
  endtask

  task automatic free_slot(int slot);
    slot_tile[slot] += 2;
    slot_beats[slot] = 0;
    slot_complete[slot] = 1'b0;
    slot_rise[slot] = 1'b0;
    slot_late[slot] = 1'b0;
    slot_grace[slot] = cycle + READY_LIMIT;
    slot_release_at[slot] = -1;
    slot_recorded[slot] = 1'b0;
    slot_held[slot] = 1'b0;
    slot_last_pad[slot] = -1;
    if (slot)
      seen_odd.delete();
    else
      seen_even.delete();
  endtask

  // Tokens owed on this core's live cluster-edge links
  function automatic void owe_tokens();
    for (int link = 0; link < LINKS; link++) begin
      if (hxu_ref::link_core(link) == CORE && hxu_ref::link_live(layer, link)) begin
        if (token_tail[link] - token_head[link] == TOKEN_RING) begin
          fail(name, $sformatf("more than %0d tile tokens owed on link %0d", TOKEN_RING, link));
        end else begin
          token_release[link][token_tail[link] % TOKEN_RING] = cycle;
          token_tail[link]++;
        end
      end
    end
  endfunction

  // A release of the younger tile is recorded and takes effect with the
  // release of the older one
  task automatic drive_release();
    int chosen;
    int other;
    int delay;

    // Release sampled at this edge
    for (int slot = 0; slot < 2; slot++) begin
      other = 1 - slot;
      if (rdy_release[slot] && !release_spurious) begin
        if (slot_tile[other] < slot_tile[slot] && slot_tile[other] < int'(layer.tiles)) begin
          slot_recorded[slot] = 1'b1;
          slot_recorded_at[slot] = cycle;
          recorded_releases++;
        end else begin
          free_slot(slot);
          owe_tokens();
          if (slot_recorded[other]) begin
            free_slot(other);
            owe_tokens();
          end
        end
      end
    end
    release_spurious = 1'b0;

    // Schedule releases of valid slots
    for (int slot = 0; slot < 2; slot++) begin
      if (rdy_valid[slot] && slot_rise[slot] && slot_release_at[slot] < 0 && !rdy_release[slot]) begin
        delay = random_range(core_release_min[CORE], core_release_max[CORE]);
        if (slot_tile[slot] == int'(layer.tiles) - 1)
          delay += core_release_last[CORE];
        slot_release_at[slot] = cycle + delay;
      end
    end

    // One pulse at a time, the older slot first unless told otherwise. A
    // core that releases the younger slot first holds the older one until
    // the younger release has been recorded for a while.
    chosen = -1;
    for (int slot = 0; slot < 2; slot++) begin
      other = 1 - slot;
      if (chosen < 0 && slot_release_at[slot] >= 0 && cycle >= slot_release_at[slot] && !slot_recorded[slot]
          && !rdy_release[slot]) begin
        if (core_younger_first[CORE]) begin
          if (slot_tile[slot] > slot_tile[other] || slot_tile[other] >= int'(layer.tiles)
              || (slot_recorded[other] && cycle >= slot_recorded_at[other] + 10))
            chosen = slot;
        end else if (core_any_order[CORE] || slot_tile[slot] < slot_tile[other]) begin
          chosen = slot;
        end
      end
    end
    if (chosen >= 0) begin
      rdy_release <= 2'(1 << chosen);
    end else if (core_spurious[CORE] > 0 && chance(core_spurious[CORE])) begin
      chosen = int'(random_value() % 2);
      if (!rdy_valid[chosen] && !slot_complete[chosen] && slot_beats[chosen] + 4 < slot_size) begin
        rdy_release <= 2'(1 << chosen);
        release_spurious = 1'b1;
      end else begin
        rdy_release <= 2'b00;
      end
    end else begin
      rdy_release <= 2'b00;
    end
  endtask

  // ----------------------------------------------------------------------
  // Tap
  // ----------------------------------------------------------------------

  task automatic drive_tap();
    // Beat accepted at this edge
    if (tap_valid && tap_ready) begin
      if (core_probe[CORE]) begin
        core_probe[CORE] = 1'b0;
        core_probe_cycle[CORE] = cycle;
      end else if (tap_wrong) begin
        tap_wrong = 1'b0;
      end else begin
        if (latency_on && in_band(tap_row, tap_col))
          tap_cycle[latency_key(ROW, COL, tap_tile, tap_group, tap_row, tap_col)] = cycle;
        if (first_tap_cycle < 0)
          first_tap_cycle = cycle;
        core_tap_beats[CORE]++;
        last_tag = tap_tag;
        tap_count++;
        advance(tap_tile, tap_group, tap_row, tap_col);
        if (tap_tile == int'(layer.tiles)) begin
          tap_active = 1'b0;
          core_tap_done[CORE] = 1'b1;
        end
      end
    end

    // Next beat
    if (!tap_valid || tap_ready) begin
      if (core_probe[CORE]) begin
        tap_tag <= '0;
        tap_data <= {DATA_W{1'b1}};
        tap_valid <= 1'b1;
      end else if (tap_active && !chance(core_tap_gap[CORE])) begin
        if (bad_next < core_bad_count[CORE] && core_bad_beat[CORE][bad_next] == tap_count) begin
          show_wrong(core_bad_kind[CORE][bad_next]);
          bad_next++;
        end else begin
          tap_tag <= make_tag(tap_tile, tap_group, tap_row, tap_col);
          tap_data <= hxu_ref::pixel_data(layer, tap_tile, ROW, COL, tap_group, tap_row, tap_col);
          tap_valid <= 1'b1;
        end
      end else begin
        tap_valid <= 1'b0;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (core_reset) begin
      if (layer_index >= 0 || core_layer[CORE] >= 0) begin
        core_layer[CORE] = -1;
        start_layer();
      end
      tap_wrong = 1'b0;
      if (tap_valid && tap_ready && core_probe[CORE]) begin
        core_probe[CORE] = 1'b0;
        core_probe_cycle[CORE] = cycle;
      end
      if (core_probe[CORE]) begin
        tap_tag <= '0;
        tap_data <= {DATA_W{1'b1}};
        tap_valid <= 1'b1;
      end else begin
        tap_valid <= 1'b0;
      end
      lb_ready_q <= 1'b1;
      lb_catch <= 1'b0;
      lb_waiting = 1'b0;
      rdy_release <= 2'b00;
    end else begin
      if (core_layer[CORE] != layer_index)
        start_layer();
      if (layer_index >= 0 && !tap_started && core_tap_on[CORE]) begin
        tap_started = 1'b1;
        tap_active = 1'b1;
      end

      // A beat once shown stays, unchanged, until it is taken
      if (lb_waiting && (!lb_valid || lb_data !== lb_waiting_data || lb_tag !== lb_waiting_tag))
        fail(name, $sformatf("line-buffer beat %h withdrawn or changed before it was taken", lb_waiting_tag));
      lb_waiting = lb_valid && !lb_ready;
      lb_waiting_data = lb_data;
      lb_waiting_tag = lb_tag;
      if (lb_valid && lb_ready)
        take_beat();
      if (layer_index >= 0) begin
        check_ready();
        drive_release();
      end else if (rdy_valid != 2'b00) begin
        fail(name, $sformatf("rdy_valid %b with no layer running", rdy_valid));
      end
      drive_tap();

      // With one beat of a slot left, lb_ready falls for a while, so that
      // the last beat waits in the output register
      for (int slot = 0; slot < 2; slot++) begin
        if (core_hold_last[CORE] > 0 && layer_index >= 0 && slot_beats[slot] == slot_size - 1
            && !slot_held[slot]) begin
          slot_held[slot] = 1'b1;
          hold_left = core_hold_last[CORE];
          held_slots++;
        end
      end
      if (hold_left > 0) begin
        hold_left--;
        lb_ready_q <= 1'b0;
      end else begin
        case (core_lb_mode[CORE])
          LB_HOLD:   lb_ready_q <= 1'b0;
          LB_RANDOM: lb_ready_q <= chance(core_lb_percent[CORE]);
          default:   lb_ready_q <= 1'b1;
        endcase
      end
      lb_catch <= core_lb_mode[CORE] == LB_CATCH;

      core_done[CORE] = layer_index >= 0 && core_tap_done[CORE]
                        && slot_tile[0] >= int'(layer.tiles) && slot_tile[1] >= int'(layer.tiles);
    end
  end

endmodule
