-- ----------------------------------------------------------------------
-- pipeline.m    Merge and readiness, cycle by cycle
-- ----------------------------------------------------------------------

-- One partition with a 1 x 1 tile of depth 1 and one channel group, so
-- every region holds one beat. The north side is a tensor edge in every
-- start state, and the south link carries flits flagged for both sides.

const
  TILES           : 3;
  MAX_INBOUND     : 2;
  SOURCES         : 5;
  PAD             : 4;
  MAX_STREAM      : 3;
  MAX_PAD         : 5;

  -- Rules under check
  COUNT_AT_ACCEPT : true;
  HOLD_YOUNGER    : true;

type
  link_t      : enum { LINK_N, LINK_S, LINK_W, LINK_E };
  region_t    : enum { R_NW, R_N, R_NE, R_W, R_E, R_SW, R_S, R_SE };
  kind_t      : enum { BAND, FROM_NORTH, FROM_SOUTH };
  source_t    : 0..SOURCES - 1;
  parity_t    : 0..1;
  tile_t      : 0..TILES - 1;
  slot_tile_t : 0..TILES;
  entry_t     : 0..MAX_INBOUND - 1;
  fill_t      : 0..MAX_INBOUND;
  stream_t    : 0..MAX_STREAM - 1;
  position_t  : 0..TILES * MAX_STREAM;
  pad_index_t : 0..MAX_PAD - 1;
  owed_t      : 0..2;

  flit_t : record
    tile   : tile_t;
    kind   : kind_t;
    merged : boolean;
    copied : boolean;
  end;

  beat_t : record
    tile   : tile_t;
    region : region_t;
  end;

  -- Sender of one link, as seen through its credit and token pulses
  sender_t : record
    position   : position_t;
    credit     : fill_t;
    open       : array [parity_t] of boolean;
    next_token : parity_t;
  end;

  receiver_t : record
    input_valid  : boolean;
    input        : flit_t;
    fill         : fill_t;
    entry        : array [entry_t] of flit_t;
    grant        : fill_t;
    credit_pulse : boolean;
  end;

  slot_t : record
    tile  : slot_tile_t;
    count : array [region_t] of 0..1;
    valid : boolean;
    held  : boolean;
  end;

var
  -- Configuration, fixed by the start state
  edge_north    : boolean;
  edge_west     : boolean;
  edge_east     : boolean;
  inbound_depth : 1..MAX_INBOUND;
  pad_total     : 0..MAX_PAD;

  sender   : array [link_t] of sender_t;
  receiver : array [link_t] of receiver_t;

  -- Merge
  pointer       : source_t;
  select_valid  : boolean;
  select_beat   : beat_t;
  output_valid  : boolean;
  output_beat   : beat_t;

  -- Padding generator and tap
  tap_tiles : slot_tile_t;
  pad_tile  : slot_tile_t;
  pad_index : pad_index_t;

  -- Readiness and token return
  slot        : array [parity_t] of slot_t;
  owed        : owed_t;
  owed_parity : array [0..1] of parity_t;
  token_pulse : boolean;
  token_ghost : parity_t;

  -- Beats accepted per tile, for the checks only
  accepted : array [tile_t] of 0..8;
  rest     : boolean;

-- ----------------------------------------------------------------------
-- Geometry
-- ----------------------------------------------------------------------

function link_live(l : link_t) : boolean;
begin
  switch l
  case LINK_N: return !edge_north;
  case LINK_S: return true;
  case LINK_W: return !edge_west;
  case LINK_E: return !edge_east;
  end;
  return false;
end;

function stream_length(l : link_t) : position_t;
begin
  if !link_live(l) then
    return 0;
  end;
  if l = LINK_N | l = LINK_S then
    return 1;
  end;
  return edge_north ? 2 : 3;
end;

-- Side links send the band, then the corner from north, then from south
function stream_kind(l : link_t; index : stream_t) : kind_t;
begin
  if index = 0 then
    return BAND;
  end;
  if index = 1 & !edge_north then
    return FROM_NORTH;
  end;
  return FROM_SOUTH;
end;

function region_of(l : link_t; kind : kind_t) : region_t;
begin
  switch l
  case LINK_N: return R_N;
  case LINK_S: return R_S;
  case LINK_W:
    switch kind
    case BAND:       return R_W;
    case FROM_NORTH: return R_NW;
    case FROM_SOUTH: return R_SW;
    end;
  case LINK_E:
    switch kind
    case BAND:       return R_E;
    case FROM_NORTH: return R_NE;
    case FROM_SOUTH: return R_SE;
    end;
  end;
  return R_N;
end;

function padded(r : region_t) : boolean;
begin
  switch r
  case R_NW: return edge_north | edge_west;
  case R_N:  return edge_north;
  case R_NE: return edge_north | edge_east;
  case R_W:  return edge_west;
  case R_E:  return edge_east;
  case R_SW: return edge_west;
  case R_S:  return false;
  case R_SE: return edge_east;
  end;
  return false;
end;

function pad_beats() : 0..MAX_PAD;
var beats : 0..MAX_PAD;
begin
  beats := 0;
  for r : region_t do
    if padded(r) then
      beats := beats + 1;
    end;
  end;
  return beats;
end;

-- Padded regions in raster order of the extended tile
function pad_region(index : pad_index_t) : region_t;
var seen : 0..MAX_PAD;
begin
  seen := 0;
  for r : region_t do
    if padded(r) then
      if seen = index then
        return r;
      end;
      seen := seen + 1;
    end;
  end;
  return R_N;
end;

function needs_copy(l : link_t) : boolean;
begin
  return (l = LINK_N | l = LINK_S) & (!edge_west | !edge_east);
end;

-- ----------------------------------------------------------------------
-- Heads and sources
-- ----------------------------------------------------------------------

-- The input register is the head while the buffer is empty
function head(l : link_t) : flit_t;
begin
  if receiver[l].fill > 0 then
    return receiver[l].entry[0];
  end;
  return receiver[l].input;
end;

function head_valid(l : link_t) : boolean;
begin
  return link_live(l) & (receiver[l].fill > 0 | receiver[l].input_valid);
end;

function pad_ready() : boolean;
begin
  return pad_tile < TILES & tap_tiles > pad_tile & slot[pad_tile % 2].tile = pad_tile
         & pad_total > 0;
end;

function link_of(s : source_t) : link_t;
begin
  switch s
  case 0: return LINK_N;
  case 1: return LINK_S;
  case 2: return LINK_W;
  end;
  return LINK_E;
end;

function head_merged(l : link_t) : boolean;
begin
  if receiver[l].fill > 0 then
    return receiver[l].entry[0].merged;
  end;
  return receiver[l].input.merged;
end;

function head_copied(l : link_t) : boolean;
begin
  if receiver[l].fill > 0 then
    return receiver[l].entry[0].copied;
  end;
  return receiver[l].input.copied;
end;

function eligible(s : source_t) : boolean;
begin
  if s = PAD then
    return pad_ready();
  end;
  return head_valid(link_of(s)) & !head_merged(link_of(s));
end;

function complete(p : parity_t) : boolean;
begin
  for r : region_t do
    if slot[p].count[r] = 0 then
      return false;
    end;
  end;
  return true;
end;

function sender_can_send(l : link_t) : boolean;
var tile : tile_t;
begin
  if !link_live(l) | sender[l].position = TILES * stream_length(l) then
    return false;
  end;
  tile := sender[l].position / stream_length(l);
  return sender[l].credit > 0 & sender[l].open[tile % 2];
end;

function finished() : boolean;
begin
  return slot[0].tile = TILES & slot[1].tile = TILES;
end;

-- ----------------------------------------------------------------------
-- Readiness steps
-- ----------------------------------------------------------------------

procedure count_beat(b : beat_t);
var p : parity_t;
begin
  p := b.tile % 2;
  if slot[p].tile != b.tile | slot[p].valid | slot[p].held then
    error "beat counted into a slot that is not for its tile";
  end;
  if slot[p].count[b.region] = 1 then
    error "region counted twice";
  end;
  slot[p].count[b.region] := 1;
end;

procedure owe_token(p : parity_t);
begin
  if owed = 2 then
    error "third token owed";
  end;
  owed_parity[owed] := p;
  owed := owed + 1;
end;

procedure free_slot(p : parity_t);
begin
  owe_token(p);
  if slot[p].tile + 2 >= TILES then
    slot[p].tile := TILES;
  else
    slot[p].tile := slot[p].tile + 2;
  end;
  for r : region_t do
    slot[p].count[r] := 0;
  end;
  slot[p].valid := false;
  slot[p].held := false;
end;

-- ----------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------

ruleset west : boolean; entries : 1..MAX_INBOUND do
  startstate "configuration"
  begin
    edge_north := true;
    edge_west := west;
    edge_east := false;
    inbound_depth := entries;
    pad_total := pad_beats();

    for l : link_t do
      undefine sender[l];
      undefine receiver[l];
      if link_live(l) then
        sender[l].position := 0;
        sender[l].credit := 0;
        sender[l].open[0] := false;
        sender[l].open[1] := false;
        sender[l].next_token := 0;
        receiver[l].input_valid := false;
        receiver[l].fill := 0;
        receiver[l].grant := inbound_depth;
        receiver[l].credit_pulse := false;
      end;
    end;

    pointer := 0;
    select_valid := false;
    undefine select_beat;
    output_valid := false;
    undefine output_beat;

    tap_tiles := 0;
    pad_tile := 0;
    pad_index := 0;

    for p : parity_t do
      slot[p].tile := p;
      for r : region_t do
        slot[p].count[r] := 0;
      end;
      slot[p].valid := false;
      slot[p].held := false;
    end;

    -- Two tokens are owed after reset, parity 0 first
    owed := 2;
    owed_parity[0] := 0;
    owed_parity[1] := 1;
    token_pulse := false;
    undefine token_ghost;

    for t : tile_t do
      accepted[t] := 0;
    end;
    rest := false;
  end;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- Inputs of the cycle: a flit offered on each live link, lb_ready, a
-- release of either slot, the first tap beat of the next tile, and the
-- side copies of the south head
ruleset send_s : boolean; send_w : boolean; send_e : boolean;
        ready : boolean; release_0 : boolean; release_1 : boolean;
        tap : boolean; copy : boolean do
  rule "clock"
    (!ready | output_valid)
    & (!release_0 | slot[0].valid)
    & (!release_1 | slot[1].valid)
    & (!tap | tap_tiles < TILES)
    & (!send_s | sender_can_send(LINK_S))
    & (!send_w | sender_can_send(LINK_W))
    & (!send_e | sender_can_send(LINK_E))
    & (!copy | head_valid(LINK_S) & needs_copy(LINK_S) & !head_copied(LINK_S))
  ==>
  var send    : array [link_t] of boolean;
  var release : array [parity_t] of boolean;
  var accept, output_free, select_free, picked, freed, bypass : boolean;
  var chosen  : source_t;
  var s       : source_t;
  var l       : link_t;
  var f       : flit_t;
  var older, younger : parity_t;
  var rise    : array [parity_t] of boolean;
  var missed  : array [parity_t] of boolean;
  begin
    send[LINK_N] := false;
    send[LINK_S] := send_s;
    send[LINK_W] := send_w;
    send[LINK_E] := send_e;
    release[0] := release_0;
    release[1] := release_1;

    -- Ready compare of the counters before this edge
    for p : parity_t do
      rise[p] := slot[p].tile < TILES & !slot[p].valid & !slot[p].held & complete(p);
      missed[p] := slot[p].tile < TILES & !slot[p].valid & !slot[p].held
                   & accepted[slot[p].tile] = 8;
    end;

    -- Line-buffer output register
    accept := output_valid & ready;
    if accept then
      if COUNT_AT_ACCEPT then
        count_beat(output_beat);
      end;
      accepted[output_beat.tile] := accepted[output_beat.tile] + 1;
    end;
    output_free := !output_valid | accept;

    -- Merge select register
    if output_free then
      output_valid := select_valid;
      output_beat := select_beat;
      if select_valid & !COUNT_AT_ACCEPT then
        count_beat(select_beat);
      end;
      if !select_valid then
        undefine output_beat;
      end;
    end;
    select_free := !select_valid | output_free;

    -- Round robin over the four heads and the padding generator
    picked := false;
    chosen := 0;
    if select_free then
      for i : source_t do
        s := (pointer + i) % SOURCES;
        if !picked & eligible(s) then
          picked := true;
          chosen := s;
        end;
      end;
    end;
    if picked then
      pointer := (chosen + 1) % SOURCES;
      select_valid := true;
      if chosen = PAD then
        select_beat.tile := pad_tile;
        select_beat.region := pad_region(pad_index);
        if pad_index + 1 = pad_total then
          pad_index := 0;
          pad_tile := pad_tile + 1;
        else
          pad_index := pad_index + 1;
        end;
      else
        l := link_of(chosen);
        f := head(l);
        select_beat.tile := f.tile;
        select_beat.region := region_of(l, f.kind);
        if receiver[l].fill > 0 then
          receiver[l].entry[0].merged := true;
        else
          receiver[l].input.merged := true;
        end;
      end;
    elsif select_free then
      select_valid := false;
      undefine select_beat;
    end;

    -- Side copies of the south head
    if copy then
      if receiver[LINK_S].fill > 0 then
        receiver[LINK_S].entry[0].copied := true;
      else
        receiver[LINK_S].input.copied := true;
      end;
    end;

    -- Inbound buffers, credits and the next input register
    for k : link_t do
      if link_live(k) then
        alias rx : receiver[k] do
          freed := head_valid(k) & head_merged(k) & (head_copied(k) | !needs_copy(k));
          bypass := rx.fill = 0;
          if freed & !bypass then
            for e : entry_t do
              if e + 1 < rx.fill then
                rx.entry[e] := rx.entry[e + 1];
              end;
            end;
            rx.fill := rx.fill - 1;
            undefine rx.entry[rx.fill];
          elsif freed then
            rx.input_valid := false;
          end;
          if rx.input_valid & !(freed & bypass) then
            if rx.fill = inbound_depth then
              error "flit arrives with no free inbound entry";
            end;
            rx.entry[rx.fill] := rx.input;
            rx.fill := rx.fill + 1;
          end;

          -- Sender: takes last cycle's pulses, may launch a flit
          alias tx : sender[k] do
            if rx.credit_pulse then
              tx.credit := tx.credit + 1;
            end;
            if token_pulse then
              if token_ghost != tx.next_token then
                error "token out of parity order";
              end;
              if tx.open[tx.next_token] then
                error "token for a parity that is already open";
              end;
              tx.open[tx.next_token] := true;
              tx.next_token := 1 - tx.next_token;
            end;
            if send[k] then
              f.tile := tx.position / stream_length(k);
              f.kind := stream_kind(k, tx.position % stream_length(k));
              f.merged := false;
              f.copied := false;
              if slot[f.tile % 2].tile != f.tile then
                error "flit of a tile whose slot is not open";
              end;
              rx.input := f;
              rx.input_valid := true;
              tx.credit := tx.credit - 1;
              tx.position := tx.position + 1;
              if tx.position % stream_length(k) = 0 then
                tx.open[f.tile % 2] := false;
              end;
            else
              rx.input_valid := false;
              undefine rx.input;
            end;
          end;

          -- Credit pulse: a freed head, or the grant after reset
          if freed then
            rx.credit_pulse := true;
          elsif rx.grant > 0 then
            rx.credit_pulse := true;
            rx.grant := rx.grant - 1;
          else
            rx.credit_pulse := false;
          end;
        end;
      end;
    end;

    -- Tap
    if tap then
      tap_tiles := tap_tiles + 1;
    end;

    -- Token pulse, one a cycle on every live link
    if owed > 0 then
      token_pulse := true;
      token_ghost := owed_parity[0];
      if owed = 2 then
        owed_parity[0] := owed_parity[1];
      else
        undefine owed_parity[0];
      end;
      undefine owed_parity[1];
      owed := owed - 1;
    else
      token_pulse := false;
      undefine token_ghost;
    end;

    -- Releases, oldest first
    if slot[0].tile < slot[1].tile then
      older := 0;
    else
      older := 1;
    end;
    younger := 1 - older;
    if release[older] then
      free_slot(older);
      if slot[younger].held then
        free_slot(younger);
      end;
    end;
    if release[younger] then
      if HOLD_YOUNGER & !release[older] & slot[older].tile < TILES then
        slot[younger].valid := false;
        slot[younger].held := true;
      else
        free_slot(younger);
      end;
    end;

    -- rdy_valid
    for p : parity_t do
      if rise[p] then
        if accepted[slot[p].tile] != 8 then
          error "rdy_valid rises before every beat is accepted";
        end;
        slot[p].valid := true;
      elsif missed[p] then
        error "rdy_valid missed";
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "counters match the accepted beats"
  COUNT_AT_ACCEPT ->
    forall p : parity_t do
      slot[p].tile < TILES ->
        accepted[slot[p].tile]
        = slot[p].count[R_NW] + slot[p].count[R_N] + slot[p].count[R_NE]
          + slot[p].count[R_W] + slot[p].count[R_E]
          + slot[p].count[R_SW] + slot[p].count[R_S] + slot[p].count[R_SE]
    end;

invariant "credits are conserved"
  forall l : link_t do
    link_live(l) ->
      sender[l].credit + (receiver[l].credit_pulse ? 1 : 0) + receiver[l].grant
      + receiver[l].fill + (receiver[l].input_valid ? 1 : 0) = inbound_depth
  end;

-- Toggles at the end, so the stutter check flags only a deadlock before it
rule "finished"
  finished()
==>
begin
  rest := !rest;
end;
