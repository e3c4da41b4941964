-- ----------------------------------------------------------------------
-- message.m    Link protocol message model
-- ----------------------------------------------------------------------

-- Cores in the tensor frame: X, its north neighbour N and its west
-- neighbour W, with the receive side of its east neighbour E. N's south
-- band reaches X on X's north link, and X copies the flagged flits to W
-- and E as corners from north.

const
  TILES        : 3;
  MAX_WIDTH    : 3;
  MAX_HEIGHT   : 2;
  MAX_HALO     : 2;
  MAX_BAND     : 6;
  MAX_PIXELS   : 6;
  MAX_SHARE    : 12;
  MAX_INBOUND  : 2;

  -- Rules under check
  HOLD_YOUNGER : true;
  SOURCE_SHARE : true;

type
  core_t      : enum { CORE_X, CORE_W, CORE_E };
  link_t      : enum { NX, XW, XE };
  source_t    : enum { BAND, COPY };
  kind_t      : enum { EDGE, CORNER };
  parity_t    : 0..1;
  region_t    : 0..1;
  tile_t      : 0..TILES - 1;
  slot_tile_t : 0..TILES;
  index_t     : 0..MAX_BAND - 1;
  address_t   : -1..MAX_BAND - 1;
  position_t  : 0..TILES * MAX_BAND;
  tap_t       : 0..TILES * MAX_PIXELS;
  pixel_t     : 0..MAX_PIXELS - 1;
  entry_t     : 0..MAX_INBOUND - 1;
  fill_t      : 0..MAX_INBOUND;
  count_t     : 0..MAX_BAND;
  share_t     : 0..MAX_SHARE;

  flit_t : record
    tile        : tile_t;
    index       : index_t;
    kind        : kind_t;
    west        : boolean;
    east        : boolean;
    merged      : boolean;
    copied_west : boolean;
    copied_east : boolean;
  end;

  link_state_t : record
    fill          : fill_t;
    entry         : array [entry_t] of flit_t;
    credit        : fill_t;
    credit_return : fill_t;
    token_return  : 0..2;
    open          : array [parity_t] of boolean;
    next_token    : parity_t;
    sent          : array [source_t] of array [parity_t] of share_t;
  end;

  slot_t : record
    tile  : slot_tile_t;
    count : array [region_t] of count_t;
    valid : boolean;
    held  : boolean;
  end;

var
  -- Configuration, fixed by the start state
  width         : 1..MAX_WIDTH;
  height        : 1..MAX_HEIGHT;
  halo          : 1..MAX_HALO;
  inbound_depth : 1..MAX_INBOUND;
  edge_west     : boolean;
  edge_north    : boolean;
  edge_east     : boolean;

  -- Tap and edge-buffer readers
  read_n : position_t;
  tap_x  : tap_t;
  read_x : array [link_t] of position_t;

  link : array [link_t] of link_state_t;
  slot : array [core_t] of array [parity_t] of slot_t;

-- ----------------------------------------------------------------------
-- Geometry
-- ----------------------------------------------------------------------

function link_live(l : link_t) : boolean;
begin
  switch l
  case NX: return !edge_north;
  case XW: return !edge_west;
  case XE: return !edge_east;
  end;
  return false;
end;

function receiver(l : link_t) : core_t;
begin
  switch l
  case NX: return CORE_X;
  case XW: return CORE_W;
  case XE: return CORE_E;
  end;
  return CORE_X;
end;

function inbound(c : core_t) : link_t;
begin
  switch c
  case CORE_X: return NX;
  case CORE_W: return XW;
  case CORE_E: return XE;
  end;
  return NX;
end;

function band_share(l : link_t) : share_t;
begin
  if !link_live(l) then
    return 0;
  end;
  if l = NX then
    return halo * width;
  end;
  return halo * height;
end;

function copy_share(l : link_t) : share_t;
begin
  if l != NX & link_live(l) & !edge_north then
    return halo * halo;
  end;
  return 0;
end;

function share(l : link_t; s : source_t) : share_t;
begin
  if s = BAND then
    return band_share(l);
  end;
  return copy_share(l);
end;

-- Region 0 is the edge and region 1 the corner from north
function need(c : core_t; r : region_t) : count_t;
begin
  if r = 0 then
    return band_share(inbound(c));
  end;
  return copy_share(inbound(c));
end;

function core_active(c : core_t) : boolean;
begin
  return link_live(inbound(c));
end;

function pixels() : tap_t;
begin
  return width * height;
end;

-- Address of a pixel of X's tile in the band sent on l, or -1
function x_address(l : link_t; pixel : pixel_t) : address_t;
var row : 0..MAX_HEIGHT - 1;
var col : 0..MAX_WIDTH - 1;
begin
  row := pixel / width;
  col := pixel % width;
  if !link_live(l) then
    return -1;
  end;
  if l = XW & col < halo then
    return row * halo + col;
  end;
  if l = XE & col >= width - halo then
    return row * halo + col - (width - halo);
  end;
  return -1;
end;

function x_written(l : link_t) : position_t;
var written : position_t;
var pixel : tap_t;
begin
  written := (tap_x / pixels()) * band_share(l);
  pixel := tap_x % pixels();
  for q : pixel_t do
    if q < pixel & x_address(l, q) >= 0 then
      written := written + 1;
    end;
  end;
  return written;
end;

-- The tap stalls while the entry it must write still holds a valid beat
function x_tap_free(l : link_t) : boolean;
begin
  if x_address(l, tap_x % pixels()) < 0 then
    return true;
  end;
  return x_written(l) - read_x[l] < band_share(l);
end;

-- ----------------------------------------------------------------------
-- Sender and receiver steps
-- ----------------------------------------------------------------------

-- Each source stops at its own share of the tile. Otherwise a source that
-- runs ahead sends tile t + 2 under the open bit still set for tile t.
function can_send(l : link_t; s : source_t; tile : tile_t) : boolean;
var parity : parity_t;
begin
  parity := tile % 2;
  if link[l].credit = 0 | !link[l].open[parity] then
    return false;
  end;
  return !SOURCE_SHARE | link[l].sent[s][parity] < share(l, s);
end;

procedure send(l : link_t; s : source_t; f : flit_t);
var parity : parity_t;
begin
  parity := f.tile % 2;
  alias ln : link[l] do

    -- Arrival
    if ln.fill = inbound_depth then
      error "flit arrives with no free inbound entry";
    end;
    if slot[receiver(l)][parity].tile != f.tile then
      error "flit of a tile whose slot is not open";
    end;
    ln.entry[ln.fill] := f;
    ln.fill := ln.fill + 1;

    -- Sender count
    ln.credit := ln.credit - 1;
    ln.sent[s][parity] := ln.sent[s][parity] + 1;
    if ln.sent[BAND][parity] + ln.sent[COPY][parity] = band_share(l) + copy_share(l) then
      ln.open[parity] := false;
      ln.sent[BAND][parity] := 0;
      ln.sent[COPY][parity] := 0;
    end;
  end;
end;

procedure pop(l : link_t);
begin
  alias ln : link[l] do
    for e : entry_t do
      if e + 1 < ln.fill then
        ln.entry[e] := ln.entry[e + 1];
      end;
    end;
    ln.fill := ln.fill - 1;
    undefine ln.entry[ln.fill];
    ln.credit_return := ln.credit_return + 1;
  end;
end;

procedure count_beat(c : core_t; r : region_t; f : flit_t);
var parity : parity_t;
begin
  parity := f.tile % 2;
  alias s : slot[c][parity] do
    if s.tile != f.tile | s.valid | s.held then
      error "beat counted into a slot that is not for its tile";
    end;
    if s.count[r] != f.index then
      error "beat out of order or repeated";
    end;
    s.count[r] := s.count[r] + 1;
    if s.count[0] = need(c, 0) & s.count[1] = need(c, 1) then
      s.valid := true;
    end;
  end;
end;

procedure free_north_head();
begin
  alias head : link[NX].entry[0] do
    if head.merged & (!head.west | head.copied_west) & (!head.east | head.copied_east) then
      pop(NX);
    end;
  end;
end;

procedure release(c : core_t; p : parity_t);
begin
  alias ln : link[inbound(c)] do
    if ln.token_return = 2 then
      error "third token in flight";
    end;
    ln.token_return := ln.token_return + 1;
  end;
  alias s : slot[c][p] do
    if s.tile + 2 >= TILES then
      s.tile := TILES;
    else
      s.tile := s.tile + 2;
    end;
    s.count[0] := 0;
    s.count[1] := 0;
    s.valid := false;
    s.held := false;
  end;
end;

function quiescent() : boolean;
begin
  for l : link_t do
    if link_live(l) then
      if link[l].fill != 0 | link[l].credit_return != 0 | link[l].token_return != 0 then
        return false;
      end;
    end;
  end;
  for c : core_t do
    if core_active(c) then
      if slot[c][0].tile != TILES | slot[c][1].tile != TILES then
        return false;
      end;
    end;
  end;
  return tap_x = TILES * pixels();
end;

-- ----------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------

-- Case  Tile   Depth  Entries
--  0    2 x 1  1      1
--  1    2 x 1  1      2
--  2    2 x 2  2      1
--  3    3 x 2  2      1
ruleset size : 0..3; west : boolean; north : boolean; east : boolean do
  startstate "configuration"
  begin
    switch size
    case 0, 1:
      width := 2;
      height := 1;
      halo := 1;
    case 2:
      width := 2;
      height := 2;
      halo := 2;
    case 3:
      width := 3;
      height := 2;
      halo := 2;
    end;
    if size = 1 then
      inbound_depth := 2;
    else
      inbound_depth := 1;
    end;
    edge_west := west;
    edge_north := north;
    edge_east := east;

    read_n := 0;
    tap_x := 0;
    for l : link_t do
      read_x[l] := 0;
    end;
    undefine read_x[NX];

    -- Each receiver grants its credits and two tokens after reset
    for l : link_t do
      undefine link[l];
      if link_live(l) then
        link[l].fill := 0;
        link[l].credit := 0;
        link[l].credit_return := inbound_depth;
        link[l].token_return := 2;
        link[l].open[0] := false;
        link[l].open[1] := false;
        link[l].next_token := 0;
        for s : source_t do
          for p : parity_t do
            link[l].sent[s][p] := 0;
          end;
        end;
      end;
    end;

    for c : core_t do
      for p : parity_t do
        undefine slot[c][p];
        if core_active(c) then
          slot[c][p].tile := p;
          slot[c][p].count[0] := 0;
          slot[c][p].count[1] := 0;
          slot[c][p].valid := false;
          slot[c][p].held := false;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Tap and edge-buffer readers
-- ----------------------------------------------------------------------

rule "N sends a south band flit"
  link_live(NX) & read_n < TILES * band_share(NX)
  & can_send(NX, BAND, read_n / band_share(NX))
==>
var f : flit_t;
var col : 0..MAX_WIDTH - 1;
begin
  undefine f;
  f.tile := read_n / band_share(NX);
  f.index := read_n % band_share(NX);
  f.kind := EDGE;
  col := f.index % width;
  f.west := col < halo & !edge_west;
  f.east := col >= width - halo & !edge_east;
  f.merged := false;
  f.copied_west := false;
  f.copied_east := false;
  send(NX, BAND, f);
  read_n := read_n + 1;
end;

rule "X taps a beat"
  tap_x < TILES * pixels() & x_tap_free(XW) & x_tap_free(XE)
==>
begin
  tap_x := tap_x + 1;
end;

ruleset l : link_t do
  rule "X sends a band flit"
    l != NX & link_live(l) & read_x[l] < x_written(l)
    & can_send(l, BAND, read_x[l] / band_share(l))
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.tile := read_x[l] / band_share(l);
    f.index := read_x[l] % band_share(l);
    f.kind := EDGE;
    send(l, BAND, f);
    read_x[l] := read_x[l] + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Forwarding and merge
-- ----------------------------------------------------------------------

rule "X copies the north head west"
  link_live(NX) & link[NX].fill > 0
  & link[NX].entry[0].west & !link[NX].entry[0].copied_west
  & can_send(XW, COPY, link[NX].entry[0].tile)
==>
var f : flit_t;
begin
  alias head : link[NX].entry[0] do
    undefine f;
    f.tile := head.tile;
    f.index := (head.index / width) * halo + head.index % width;
    f.kind := CORNER;
    send(XW, COPY, f);
    head.copied_west := true;
  end;
  free_north_head();
end;

rule "X copies the north head east"
  link_live(NX) & link[NX].fill > 0
  & link[NX].entry[0].east & !link[NX].entry[0].copied_east
  & can_send(XE, COPY, link[NX].entry[0].tile)
==>
var f : flit_t;
begin
  alias head : link[NX].entry[0] do
    undefine f;
    f.tile := head.tile;
    f.index := (head.index / width) * halo + head.index % width - (width - halo);
    f.kind := CORNER;
    send(XE, COPY, f);
    head.copied_east := true;
  end;
  free_north_head();
end;

rule "X merges the north head"
  link_live(NX) & link[NX].fill > 0 & !link[NX].entry[0].merged
==>
begin
  count_beat(CORE_X, 0, link[NX].entry[0]);
  link[NX].entry[0].merged := true;
  free_north_head();
end;

ruleset l : link_t do
  rule "merge a side head"
    l != NX & link_live(l) & link[l].fill > 0
  ==>
  begin
    if link[l].entry[0].kind = EDGE then
      count_beat(receiver(l), 0, link[l].entry[0]);
    else
      count_beat(receiver(l), 1, link[l].entry[0]);
    end;
    pop(l);
  end;
end;

-- ----------------------------------------------------------------------
-- Credit and token pulses
-- ----------------------------------------------------------------------

ruleset l : link_t do
  rule "credit arrives"
    link_live(l) & link[l].credit_return > 0
  ==>
  begin
    link[l].credit_return := link[l].credit_return - 1;
    if link[l].credit = inbound_depth then
      error "credit beyond the inbound depth";
    end;
    link[l].credit := link[l].credit + 1;
  end;

  rule "token arrives"
    link_live(l) & link[l].token_return > 0
  ==>
  var parity : parity_t;
  begin
    link[l].token_return := link[l].token_return - 1;
    parity := link[l].next_token;
    if link[l].open[parity] then
      error "token for a parity that is already open";
    end;
    link[l].open[parity] := true;
    link[l].next_token := 1 - parity;
  end;
end;

-- ----------------------------------------------------------------------
-- Release
-- ----------------------------------------------------------------------

-- The younger slot released first is held, so tokens leave in parity order
ruleset c : core_t; p : parity_t do
  rule "core releases a slot"
    core_active(c) & slot[c][p].valid
  ==>
  var q : parity_t;
  begin
    q := 1 - p;
    if HOLD_YOUNGER & slot[c][q].tile < slot[c][p].tile then
      slot[c][p].valid := false;
      slot[c][p].held := true;
    else
      release(c, p);
      if slot[c][q].held then
        release(c, q);
      end;
    end;
  end;
end;

-- Enabled only at the end, so a stuck state anywhere else is a deadlock
rule "idle"
  quiescent()
==>
begin
end;

-- ----------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------

invariant "credits are conserved"
  forall l : link_t do
    link_live(l) -> link[l].credit + link[l].credit_return + link[l].fill = inbound_depth
  end;

invariant "at most two tokens per link"
  forall l : link_t do
    link_live(l) ->
      link[l].token_return
      + (link[l].open[0] ? 1 : 0)
      + (link[l].open[1] ? 1 : 0) <= 2
  end;

invariant "a slot holds one tile"
  forall c : core_t do
    core_active(c) -> slot[c][0].tile != slot[c][1].tile | slot[c][0].tile = TILES
  end;

invariant "idle at the end"
  quiescent() ->
    forall l : link_t do
      link_live(l) -> link[l].credit = inbound_depth & link[l].open[0] & link[l].open[1]
    end;
