-- Tile protocol of the dedupe: two lanes, their key queues, the list halves and the drain

const
  LANES: 2;
  TILES: 3;
  KEYS_PER_TILE: 2;
  LIST_CAP: 2;
  SLACK: 2;
  QUEUE_DEPTH: 2;
  FLIGHT_DEPTH: 1;
  APPEND_DEPTH: 2;
  COUNT_MOD: 2;
  EPOCHS: 2;
  PRESETS: 1;

  -- Zero checks the design. A nonzero value takes out one rule of the protocol, so that
  -- make can show that the checks catch it.
  MUTATION: 0;

type
  lane_t: 0..LANES-1;
  key_t: scalarset(3);
  half_t: 0..1;
  seq_t: 0..TILES-1;
  count_t: 0..COUNT_MOD-1;
  epoch_t: 0..EPOCHS-1;
  pos_t: 0..KEYS_PER_TILE-1;
  list_index_t: 0..LIST_CAP-1;
  half_state_t: enum { FREE, FILLING, CLOSED };

  beat_t: record
    marker: boolean;
    key: key_t;
  end;

var
  -- lanes
  lane_tile: array [lane_t] of 0..TILES;
  lane_pos: array [lane_t] of 0..KEYS_PER_TILE;
  ready_copy: array [lane_t] of boolean;
  sent_since_sync: array [lane_t] of 0..SLACK;
  sent: array [lane_t] of array [seq_t] of array [pos_t] of key_t;
  sent_count: array [lane_t] of array [seq_t] of 0..KEYS_PER_TILE;

  -- lane queues in the dedupe
  queue: array [lane_t] of array [0..QUEUE_DEPTH-1] of beat_t;
  queue_count: array [lane_t] of 0..QUEUE_DEPTH;
  markers_ahead: array [lane_t] of 0..TILES;
  marker_issued: array [lane_t] of boolean;

  -- lookups in flight, bank and append queue
  flight: array [0..FLIGHT_DEPTH-1] of key_t;
  flight_count: 0..FLIGHT_DEPTH;
  bank_valid: array [key_t] of boolean;
  bank_epoch: array [key_t] of epoch_t;
  sightings: 0..LIST_CAP;
  dropped: 0..LANES*KEYS_PER_TILE;
  append: array [0..APPEND_DEPTH-1] of key_t;
  append_count: 0..APPEND_DEPTH;

  -- tile state
  tile_open: boolean;
  tile_seq: 0..TILES;
  tile_count: count_t;
  clearing: boolean;
  preset_pending: boolean;
  preset_value: count_t;
  presets_left: 0..PRESETS;

  -- list halves
  fill_half: half_t;
  drain_half: half_t;
  half_state: array [half_t] of half_state_t;
  half_list: array [half_t] of array [list_index_t] of key_t;
  half_count: array [half_t] of 0..LIST_CAP;
  half_dropped: array [half_t] of 0..LANES*KEYS_PER_TILE;
  half_tile: array [half_t] of count_t;
  half_seq: array [half_t] of seq_t;

  -- top side of the drain port
  offer_seen: boolean;
  offer_half: half_t;
  top_busy: boolean;
  top_half: half_t;
  top_expect: half_t;
  done_pending: boolean;
  done_half: half_t;


-- Functions

-- Lane 0 sends two keys in the first tile, every other tile and lane one, to keep the state
-- space small.
function keys_allowed(i: lane_t; t: seq_t): 0..KEYS_PER_TILE;
begin
  if i = 0 & t = 0 then
    return KEYS_PER_TILE;
  end;
  return 1;
end;

function epoch(): epoch_t;
begin
  return tile_count % EPOCHS;
end;

function key_ready(i: lane_t): boolean;
begin
  return QUEUE_DEPTH - queue_count[i] >= SLACK & markers_ahead[i] = 0;
end;

function drain_valid(): boolean;
begin
  return half_state[drain_half] = CLOSED;
end;

function can_open(): boolean;
begin
  if tile_open | clearing | preset_pending | tile_seq = TILES then
    return false;
  end;
  if MUTATION = 2 then
    return true;
  end;
  return half_state[fill_half] = FREE;
end;

procedure deliver(i: lane_t; marker: boolean; k: key_t);
begin
  if queue_count[i] = QUEUE_DEPTH then
    error "a key beat arrives at a full lane queue";
  end;
  queue[i][queue_count[i]].marker := marker;
  if !marker then
    queue[i][queue_count[i]].key := k;
  end;
  queue_count[i] := queue_count[i] + 1;
  if marker then
    markers_ahead[i] := markers_ahead[i] + 1;
  end;
end;

procedure pop_queue(i: lane_t);
begin
  for j: 0..QUEUE_DEPTH-1 do
    if j + 1 < queue_count[i] then
      queue[i][j] := queue[i][j + 1];
    end;
  end;
  queue_count[i] := queue_count[i] - 1;
  undefine queue[i][queue_count[i]];
end;

procedure open_tile();
begin
  tile_open := true;
  half_state[fill_half] := FILLING;
  half_count[fill_half] := 0;
  half_tile[fill_half] := tile_count;
  half_seq[fill_half] := tile_seq;
  sightings := 0;
  dropped := 0;
end;

function sent_in_tile(s: seq_t; k: key_t): boolean;
begin
  for i: lane_t do
    for p: pos_t do
      if p < sent_count[i][s] then
        if sent[i][s][p] = k then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function listed_at(h: half_t; k: key_t): 0..LIST_CAP;
begin
  for q: list_index_t do
    if q < half_count[h] then
      if half_list[h][q] = k then
        return q;
      end;
    end;
  end;
  return LIST_CAP;
end;

-- A key at position q is in order when one lane sighted it after keys that are all listed
-- before q or not listed at all.
function in_lane_order(h: half_t; q: list_index_t): boolean;
var
  s: seq_t;
  earlier_ok: boolean;
  first: boolean;
begin
  s := half_seq[h];
  for i: lane_t do
    earlier_ok := true;
    first := true;
    for p: pos_t do
      if p < sent_count[i][s] & first then
        if sent[i][s][p] = half_list[h][q] then
          if earlier_ok then
            return true;
          end;
          first := false;
        else
          if listed_at(h, sent[i][s][p]) > q & listed_at(h, sent[i][s][p]) < LIST_CAP then
            earlier_ok := false;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure check_list(h: half_t);
var
  s: seq_t;
  distinct: 0..LANES*KEYS_PER_TILE;
begin
  s := half_seq[h];
  distinct := 0;
  for k: key_t do
    if sent_in_tile(s, k) then
      distinct := distinct + 1;
    end;
  end;
  for q: list_index_t do
    if q < half_count[h] then
      assert sent_in_tile(s, half_list[h][q]) "a listed key was not sent in this tile";
      assert listed_at(h, half_list[h][q]) = q "a key is listed twice";
      assert in_lane_order(h, q) "a key is listed out of its lane's order";
    end;
  end;
  assert half_count[h] + half_dropped[h] = distinct "a key below the cap is lost or counted twice";
  assert half_dropped[h] = 0 | half_count[h] = LIST_CAP "a key is dropped below the cap";
end;


-- Lanes

ruleset i: lane_t; k: key_t do
  rule "lane sends a key"
    lane_tile[i] < TILES & lane_pos[i] < keys_allowed(i, lane_tile[i]) & ready_copy[i] & sent_since_sync[i] < SLACK
  ==>
  begin
    sent[i][lane_tile[i]][lane_pos[i]] := k;
    lane_pos[i] := lane_pos[i] + 1;
    sent_since_sync[i] := sent_since_sync[i] + 1;
    deliver(i, false, k);
  end;
end;

ruleset i: lane_t do
  rule "lane sends its tile marker"
    lane_tile[i] < TILES & ready_copy[i] & sent_since_sync[i] < SLACK
  ==>
  var
    no_key: key_t;
  begin
    undefine no_key;
    sent_count[i][lane_tile[i]] := lane_pos[i];
    lane_tile[i] := lane_tile[i] + 1;
    lane_pos[i] := 0;
    sent_since_sync[i] := sent_since_sync[i] + 1;
    deliver(i, true, no_key);
  end;

  rule "lane registers key_ready"
    lane_tile[i] < TILES & (ready_copy[i] != key_ready(i) | sent_since_sync[i] != 0)
  ==>
  begin
    ready_copy[i] := key_ready(i);
    sent_since_sync[i] := 0;
  end;
end;


-- Dedupe issue, decision and append

ruleset i: lane_t do
  rule "issue the head of a lane queue"
    queue_count[i] > 0 & !marker_issued[i] & (tile_open | can_open()) &
    (queue[i][0].marker | (flight_count < FLIGHT_DEPTH & APPEND_DEPTH - append_count >= FLIGHT_DEPTH))
  ==>
  begin
    if !tile_open then
      open_tile();
    end;
    if queue[i][0].marker then
      marker_issued[i] := true;
    else
      flight[flight_count] := queue[i][0].key;
      flight_count := flight_count + 1;
    end;
    pop_queue(i);
  end;
end;

rule "decide the oldest lookup"
  flight_count > 0
==>
var
  k: key_t;
begin
  k := flight[0];
  for j: 0..FLIGHT_DEPTH-1 do
    if j + 1 < flight_count then
      flight[j] := flight[j + 1];
    end;
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];

  if !(bank_valid[k] & bank_epoch[k] = epoch()) then
    bank_valid[k] := true;
    bank_epoch[k] := epoch();
    if sightings < LIST_CAP then
      if append_count = APPEND_DEPTH then
        error "append queue overflow";
      end;
      append[append_count] := k;
      append_count := append_count + 1;
      sightings := sightings + 1;
    else
      dropped := dropped + 1;
    end;
  end;
end;

rule "append one entry to the list half"
  append_count > 0
==>
begin
  assert tile_open & half_state[fill_half] = FILLING "append to a half that the open tile does not own";
  half_list[fill_half][half_count[fill_half]] := append[0];
  half_count[fill_half] := half_count[fill_half] + 1;
  for j: 0..APPEND_DEPTH-1 do
    if j + 1 < append_count then
      append[j] := append[j + 1];
    end;
  end;
  append_count := append_count - 1;
  undefine append[append_count];
end;

rule "close the tile"
  tile_open & (forall i: lane_t do marker_issued[i] end) & flight_count = 0 &
  (append_count = 0 | MUTATION = 1)
==>
begin
  half_state[fill_half] := CLOSED;
  half_dropped[fill_half] := dropped;
  fill_half := 1 - fill_half;
  tile_open := false;
  tile_seq := tile_seq + 1;
  tile_count := (tile_count + 1) % COUNT_MOD;
  if epoch() = 0 then
    clearing := true;
  end;
  for i: lane_t do
    marker_issued[i] := false;
    markers_ahead[i] := markers_ahead[i] - 1;
  end;
  sightings := 0;
  dropped := 0;
end;

rule "bank clear ends"
  clearing
==>
begin
  for k: key_t do
    bank_valid[k] := false;
    undefine bank_epoch[k];
  end;
  clearing := false;
end;

rule "apply the tile-count preset"
  preset_pending & !tile_open &
  ((half_state[0] = FREE & half_state[1] = FREE) | MUTATION = 5)
==>
begin
  tile_count := preset_value;
  if MUTATION != 3 then
    clearing := true;
  end;
  preset_pending := false;
  undefine preset_value;
end;


-- Top: preset and drain

ruleset v: count_t do
  rule "top writes the tile-count preset"
    presets_left > 0
  ==>
  begin
    preset_pending := true;
    preset_value := v;
    presets_left := presets_left - 1;
  end;
end;

rule "top registers drain_valid and drain_half"
  offer_seen != drain_valid() | (drain_valid() & offer_half != drain_half)
==>
begin
  offer_seen := drain_valid();
  if drain_valid() then
    offer_half := drain_half;
  else
    undefine offer_half;
  end;
end;

rule "top takes a list"
  !top_busy & offer_seen & (offer_half = top_expect | MUTATION = 6)
==>
begin
  top_busy := true;
  top_half := offer_half;
  top_expect := 1 - offer_half;
end;

rule "top writes the list and sends drain_done"
  top_busy & !done_pending
==>
begin
  assert half_state[top_half] = CLOSED "drained a half that is not closed";
  check_list(top_half);
  done_pending := true;
  done_half := top_half;
  top_busy := false;
  undefine top_half;
end;

rule "top discards the list and sends drain_done"
  top_busy & !done_pending
==>
begin
  done_pending := true;
  done_half := top_half;
  top_busy := false;
  undefine top_half;
end;

rule "dedupe takes drain_done"
  done_pending
==>
var
  s: seq_t;
begin
  if half_state[done_half] != CLOSED | done_half != drain_half then
    error "drain_done for a half that is not the one offered";
  end;
  s := half_seq[done_half];
  half_state[done_half] := FREE;
  undefine half_list[done_half];
  undefine half_count[done_half];
  undefine half_dropped[done_half];
  undefine half_tile[done_half];
  undefine half_seq[done_half];
  for i: lane_t do
    undefine sent[i][s];
    undefine sent_count[i][s];
  end;
  drain_half := 1 - drain_half;
  done_pending := false;
  undefine done_half;
end;

rule "every tile listed and drained"
  (forall i: lane_t do lane_tile[i] = TILES & queue_count[i] = 0 end) & tile_seq = TILES &
  half_state[0] = FREE & half_state[1] = FREE & !done_pending & !top_busy & !clearing & !preset_pending
==>
begin
end;


-- Ownership

invariant "the filling half is never offered to the drain"
  tile_open -> (half_state[fill_half] = FILLING & !(drain_valid() & drain_half = fill_half));

invariant "one half fills at a time"
  !(half_state[0] = FILLING & half_state[1] = FILLING);

invariant "the top reads only a closed half"
  top_busy -> half_state[top_half] = CLOSED;

invariant "no lookup issues during a bank clear"
  clearing -> !tile_open;


startstate
begin
  for i: lane_t do
    lane_tile[i] := 0;
    lane_pos[i] := 0;
    ready_copy[i] := false;
    sent_since_sync[i] := 0;
    undefine sent[i];
    undefine sent_count[i];
    undefine queue[i];
    queue_count[i] := 0;
    markers_ahead[i] := 0;
    marker_issued[i] := false;
  end;
  undefine flight;
  flight_count := 0;
  for k: key_t do
    bank_valid[k] := false;
    undefine bank_epoch[k];
  end;
  sightings := 0;
  dropped := 0;
  undefine append;
  append_count := 0;
  tile_open := false;
  tile_seq := 0;
  tile_count := 0;
  clearing := true;
  preset_pending := false;
  undefine preset_value;
  presets_left := PRESETS;
  fill_half := 0;
  drain_half := 0;
  for h: half_t do
    half_state[h] := FREE;
    undefine half_list[h];
    undefine half_count[h];
    undefine half_dropped[h];
    undefine half_tile[h];
    undefine half_seq[h];
  end;
  offer_seen := false;
  undefine offer_half;
  top_busy := false;
  undefine top_half;
  top_expect := 0;
  done_pending := false;
  undefine done_half;
end;

cover "a key beyond the cap is dropped" dropped > 0;
cover "both halves wait for the drain" half_state[0] = CLOSED & half_state[1] = CLOSED;
cover "a lane queue holds beats of the next tile" exists i: lane_t do marker_issued[i] & queue_count[i] > 0 end;
cover "a preset waits for the drain" preset_pending & !tile_open & (half_state[0] = CLOSED | half_state[1] = CLOSED);
