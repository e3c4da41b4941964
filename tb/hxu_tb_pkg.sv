// ----------------------------------------------------------------------
// hxu_tb_pkg.sv    Shared state of the cluster testbench
// ----------------------------------------------------------------------

package hxu_tb_pkg;

  import hxu_pkg::*;
  import hxu_ref_pkg::*;

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  localparam int MAX_LAYERS   = 32;
  localparam int READY_LIMIT  = 3;
  localparam int ERROR_PRINTS = 40;

  longint    cycle = 0;
  int        errors = 0;
  bit        core_reset = 1;
  clusters_t clusters = '0;
  layer_t    layers[MAX_LAYERS] = '{default: '0};
  int        layer_count = 0;
  int        first_layer = 0;
  int        committed_layer = -1;
  int        loaded_layer = -1;

  function automatic void fail(string check, string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d %s: %s", cycle, check, text);
  endfunction

  // Own generator, so that a run does not depend on the simulator's seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_value();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic bit chance(int percent);
    return int'(random_value() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_value() % 32'(high - low + 1));
  endfunction

  // ----------------------------------------------------------------------
  // Core models
  // ----------------------------------------------------------------------

  localparam int LB_READY  = 0;
  localparam int LB_HOLD   = 1;
  localparam int LB_RANDOM = 2;
  localparam int LB_CATCH  = 3;

  localparam int BAD_COL_RANGE = 0;
  localparam int BAD_ROW_RANGE = 1;
  localparam int BAD_GROUP     = 2;
  localparam int BAD_SKIP      = 3;
  localparam int BAD_REPEAT    = 4;
  localparam int BAD_PARITY    = 5;
  localparam int BAD_COL_MAX   = 6;
  localparam int BAD_NEXT_TILE = 7;
  localparam int BAD_SLOTS     = 8;

  int     core_layer[CORES] = '{default: -1};
  bit     core_tap_on[CORES] = '{default: 0};
  int     core_tap_gap[CORES] = '{default: 0};
  int     core_lb_mode[CORES] = '{default: 0};
  int     core_lb_percent[CORES] = '{default: 0};
  int     core_release_min[CORES] = '{default: 0};
  int     core_release_max[CORES] = '{default: 0};
  int     core_release_last[CORES] = '{default: 0};
  bit     core_any_order[CORES] = '{default: 0};
  bit     core_younger_first[CORES] = '{default: 0};
  int     core_hold_last[CORES] = '{default: 0};
  int     core_spurious[CORES] = '{default: 0};
  int     core_bad_count[CORES] = '{default: 0};
  int     core_bad_beat[CORES][BAD_SLOTS] = '{default: '{default: 0}};
  int     core_bad_kind[CORES][BAD_SLOTS] = '{default: '{default: 0}};
  bit     core_probe[CORES] = '{default: 0};
  longint core_probe_cycle[CORES] = '{default: 0};
  bit     core_tap_done[CORES] = '{default: 0};
  bit     core_done[CORES] = '{default: 0};
  longint core_tap_beats[CORES] = '{default: 0};
  longint core_lb_beats[CORES] = '{default: 0};
  int     recorded_releases = 0;
  int     held_slots = 0;
  longint first_tap_cycle = 0;
  longint last_lb_cycle = 0;

  // ----------------------------------------------------------------------
  // NoC peer model
  // ----------------------------------------------------------------------

  localparam int TX_OPEN   = 0;
  localparam int TX_HOLD   = 1;
  localparam int TX_RANDOM = 2;

  int               noc_tx_mode = 0;
  int               noc_tx_percent = 0;
  int               noc_rx_gap = 0;
  int               noc_credit_delay = 0;
  int               noc_token_delay = 0;
  bit               noc_up_hold = 0;
  int               peer_target[4] = '{default: -1};
  longint           peer_start_at[4] = '{default: 0};
  int               peer_layer[4] = '{default: -1};
  bit               peer_idle[4] = '{default: 0};
  bit               noc_stale_request = 0;
  logic [NOC_W-1:0] noc_stale_beat = '0;
  longint           noc_stale_cycle = 0;
  longint           noc_flits = 0;
  longint           noc_checked = 0;
  longint           noc_last_flit = 0;
  int               ready_messages[LINKS] = '{default: 0};
  int               noc_input[LINKS] = '{default: 0};
  bit               noc_order_on = 0;
  longint           noc_order_checked = 0;
  longint           noc_credit_stops = 0;

  // Tile tokens owed to partners, by the cycle of their release
  localparam int TOKEN_RING = 4;

  longint token_release[LINKS][TOKEN_RING] = '{default: '{default: 0}};
  int     token_head[LINKS] = '{default: 0};
  int     token_tail[LINKS] = '{default: 0};
  longint token_refused = -1;
  int     token_timed = 0;
  int     token_untimed = 0;
  int     token_worst = -1;

  function automatic bit peer_exists(int cluster);
    return cluster != int'(clusters.own)
           && (cluster == int'(clusters.north) || cluster == int'(clusters.south)
               || cluster == int'(clusters.west) || cluster == int'(clusters.east));
  endfunction

  // ----------------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------------

  localparam int SOURCES = 6 * 12;

  function automatic int source_index(int row, int col);
    return (row + 2) * 12 + (col + 4);
  endfunction

  int     source_beats[SOURCES] = '{default: 0};
  longint source_last[SOURCES] = '{default: 0};

  bit     latency_on = 0;
  longint tap_cycle[longint];
  int     latency_side = 0;
  int     latency_corner = 0;
  int     noc_latency[LINKS] = '{default: -1};
  int     ready_delay = -1;

  function automatic longint latency_key(int row0, int col0, int tile, int group, int row, int col);
    return longint'({8'(row0 + 64), 8'(col0 + 64), 16'(tile), 8'(group), 8'(row), 8'(col)});
  endfunction

  function automatic void clear_sources();
    for (int i = 0; i < SOURCES; i++) begin
      source_beats[i] = 0;
      source_last[i] = 0;
    end
    noc_flits = 0;
    noc_last_flit = 0;
  endfunction

  // ----------------------------------------------------------------------
  // AHB-Lite transfers
  // ----------------------------------------------------------------------

  // A busy transfer is driven with HTRANS = BUSY and must have no effect
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          busy;
  } transfer_t;

  typedef struct {
    bit          error;
    logic [31:0] data;
    int          waits;
  } response_t;

endpackage
