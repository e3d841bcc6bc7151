-- Bank pipeline of the dedupe, cycle by cycle, from issue (D1) to the written stage (D7)

const
  LANES: 2;
  KEYS: 4;
  ROWS: 3;
  VICTIMS: 1;
  RETRY_DEPTH: 3;
  QUEUE_DEPTH: 2;
  KEYS_PER_LANE: 3;
  STALL_LIMIT: 24;
  -- A key can be listed after keys of its own lane that issued up to this many cycles after it
  RETRY_SLACK: 6;
  AGE_MAX: 7;

  -- Zero checks the design. A nonzero value takes out one reservation or forwarding path, or (4) the lanes'
  -- wait for a retry between its issue and its decision.
  MUTATION: 0;

type
  lane_t: 0..LANES-1;
  key_t: 0..KEYS-1;
  arrival_t: 0..KEYS;
  row_t: 0..ROWS-1;
  age_t: 0..AGE_MAX;

  entry_t: record
    valid: boolean;
    current: boolean;
    key: key_t;
  end;

  -- lane and age (cycles since the key's first issue, saturating) serve the lane order check only
  lookup_t: record
    valid: boolean;
    retried: boolean;
    key: key_t;
    row: row_t;
    data: entry_t;
    lane: lane_t;
    age: age_t;
  end;

  write_t: record
    valid: boolean;
    row: row_t;
    entry: entry_t;
  end;

  retry_t: record
    key: key_t;
    row: row_t;
    lane: lane_t;
    age: age_t;
  end;

var
  queue: array [lane_t] of array [0..QUEUE_DEPTH-1] of key_t;
  queue_count: array [lane_t] of 0..QUEUE_DEPTH;
  keys_left: array [lane_t] of 0..KEYS_PER_LANE;
  leader_next: lane_t;

  d2: lookup_t;
  d3: lookup_t;
  d4: lookup_t;
  d5: lookup_t;
  d6: write_t;
  d7: write_t;

  rows: array [row_t] of entry_t;
  victim: array [0..VICTIMS-1] of key_t;
  victim_count: 0..VICTIMS;
  retry: array [0..RETRY_DEPTH-1] of retry_t;
  retry_count: 0..RETRY_DEPTH;

  -- checks only
  sent: array [key_t] of boolean;
  listed: array [key_t] of 0..1;
  stall_cycles: 0..STALL_LIMIT;


-- Keys 0 to 2 share row 0, key 3 has row 1.
function home_row(k: key_t): row_t;
begin
  if k = 3 then
    return 1;
  end;
  return 0;
end;

-- Three rows and one victim entry hold all four keys, so a probe always ends at its key or a free row. The list's cap,
-- and the RTL's shorter probe once the list is full, are not modelled here.
function next_row(r: row_t): row_t;
begin
  return (r + 1) % ROWS;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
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

procedure list_key(k: key_t);
begin
  assert listed[k] = 0 "a key is inserted twice in one tile";
  listed[k] := 1;
end;

function in_victim(k: key_t): boolean;
begin
  for v: 0..VICTIMS-1 do
    if v < victim_count then
      if victim[v] = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function work_left(): boolean;
begin
  return retry_count > 0 | exists i: lane_t do queue_count[i] > 0 | keys_left[i] > 0 end;
end;

function pipeline_busy(): boolean;
begin
  return d2.valid | d3.valid | d4.valid | d5.valid | d6.valid | d7.valid;
end;

-- A retry from its issue to its decision
function retry_in_flight(): boolean;
begin
  return (d2.valid & d2.retried) | (d3.valid & d3.retried) | (d4.valid & d4.retried) | (d5.valid & d5.retried);
end;

-- Lane order (interface, Tile lists): a lane issues no key while a lookup of that lane that first issued more than
-- RETRY_SLACK cycles ago is still undecided, so a key is listed after no key of its lane that issued later than that.
procedure check_lane_order(i: lane_t);
begin
  for j: 0..RETRY_DEPTH-1 do
    if j < retry_count then
      assert !(retry[j].lane = i & retry[j].age > RETRY_SLACK) "a lane issues while an earlier key of its lane is retried";
    end;
  end;
  assert !(d2.valid & d2.lane = i & d2.age > RETRY_SLACK) "a lane issues while an earlier key of its lane is retried";
  assert !(d3.valid & d3.lane = i & d3.age > RETRY_SLACK) "a lane issues while an earlier key of its lane is retried";
  assert !(d4.valid & d4.lane = i & d4.age > RETRY_SLACK) "a lane issues while an earlier key of its lane is retried";
  assert !(d5.valid & d5.lane = i & d5.age > RETRY_SLACK) "a lane issues while an earlier key of its lane is retried";
end;

procedure age_lookup(var l: lookup_t);
begin
  if l.valid & l.age < AGE_MAX then
    l.age := l.age + 1;
  end;
end;


ruleset a0: arrival_t; a1: arrival_t do
  rule "one core clock cycle"
    (a0 = KEYS | (keys_left[0] > 0 & queue_count[0] < QUEUE_DEPTH)) &
    (a1 = KEYS | (keys_left[1] > 0 & queue_count[1] < QUEUE_DEPTH))
  ==>
  var
    issue: lookup_t;
    decision: write_t;
    entry: entry_t;
    issued_key: key_t;
    issued_any: boolean;
    lane: lane_t;
    reserved: boolean;
    next_leader: lane_t;
    old_victims: 0..VICTIMS;
  begin
    old_victims := victim_count;
    -- D1 issue: a pending retry goes alone, else the lane heads in round-robin order; the lanes also wait while a
    -- retry is between its issue and its decision
    clear_lookup(issue);
    issued_any := false;
    next_leader := leader_next;
    reserved := d4.valid & MUTATION != 1;
    if retry_count > 0 then
      if !reserved then
        issue.valid := true;
        issue.retried := true;
        issue.key := retry[0].key;
        issue.row := retry[0].row;
        issue.lane := retry[0].lane;
        issue.age := retry[0].age;
        for j: 0..RETRY_DEPTH-1 do
          if j + 1 < retry_count then
            retry[j] := retry[j + 1];
          end;
        end;
        retry_count := retry_count - 1;
        undefine retry[retry_count];
      end;
    elsif !(retry_in_flight() & MUTATION != 4) then
      for n: 0..LANES-1 do
        lane := (leader_next + n) % LANES;
        if queue_count[lane] > 0 then
          if issued_any & queue[lane][0] = issued_key then
            pop_queue(lane);
          elsif !issued_any & !reserved then
            check_lane_order(lane);
            issue.valid := true;
            issue.retried := false;
            issue.key := queue[lane][0];
            issue.row := home_row(queue[lane][0]);
            issue.lane := lane;
            issue.age := 0;
            issued_key := queue[lane][0];
            issued_any := true;
            next_leader := (lane + 1) % LANES;
            pop_queue(lane);
          end;
        end;
      end;
    end;

    -- D5 compare, forwarding from the write stage first, then the written stage
    clear_write(decision);
    if d5.valid then
      entry := d5.data;
      if MUTATION = 3 then
        if d7.valid & d7.row = d5.row then
          entry := d7.entry;
        elsif d6.valid & d6.row = d5.row then
          entry := d6.entry;
        end;
      else
        if d6.valid & d6.row = d5.row then
          entry := d6.entry;
        elsif d7.valid & d7.row = d5.row & MUTATION != 2 then
          entry := d7.entry;
        end;
      end;

      if (entry.valid & entry.current & entry.key = d5.key) | in_victim(d5.key) then
        -- hit
      elsif !(entry.valid & entry.current) then
        decision.valid := true;
        decision.row := d5.row;
        decision.entry.valid := true;
        decision.entry.current := true;
        decision.entry.key := d5.key;
        list_key(d5.key);
      elsif victim_count < VICTIMS then
        victim[victim_count] := d5.key;
        victim_count := victim_count + 1;
        list_key(d5.key);
      else
        if retry_count = RETRY_DEPTH then
          error "retry queue overflow";
        end;
        retry[retry_count].key := d5.key;
        retry[retry_count].row := next_row(d5.row);
        retry[retry_count].lane := d5.lane;
        retry[retry_count].age := d5.age;
        retry_count := retry_count + 1;
      end;
    end;

    -- Macro: read for D3 and write for D6 at the end of the cycle
    if d3.valid & d6.valid then
      error "a read shares a cycle with a write";
    end;
    if d3.valid then
      d3.data := rows[d3.row];
    end;
    if d6.valid then
      rows[d6.row] := d6.entry;
    end;

    -- Stage registers
    d7 := d6;
    d6 := decision;
    d5 := d4;
    d4 := d3;
    d3 := d2;
    d2 := issue;
    leader_next := next_leader;
    age_lookup(d2);
    age_lookup(d3);
    age_lookup(d4);
    age_lookup(d5);
    for j: 0..RETRY_DEPTH-1 do
      if j < retry_count & retry[j].age < AGE_MAX then
        retry[j].age := retry[j].age + 1;
      end;
    end;

    -- Lane arrivals behind the issued heads
    if a0 != KEYS then
      queue[0][queue_count[0]] := a0;
      queue_count[0] := queue_count[0] + 1;
      keys_left[0] := keys_left[0] - 1;
      sent[a0] := true;
    end;
    if a1 != KEYS then
      queue[1][queue_count[1]] := a1;
      queue_count[1] := queue_count[1] + 1;
      keys_left[1] := keys_left[1] - 1;
      sent[a1] := true;
    end;

    -- Progress: a lane head leaves its queue or a key is listed within the stall limit
    if !(retry_count > 0 | pipeline_busy() | exists i: lane_t do queue_count[i] > 0 end) | issued_any | decision.valid | victim_count != old_victims then
      stall_cycles := 0;
    elsif stall_cycles = STALL_LIMIT then
      error "no progress: lookups retry without end";
    else
      stall_cycles := stall_cycles + 1;
    end;
  end;
end;


invariant "no key is lost once every lookup has finished"
  (work_left() | pipeline_busy()) | (forall k: key_t do sent[k] -> listed[k] = 1 end);

invariant "only sent keys are listed"
  forall k: key_t do listed[k] = 1 -> sent[k] end;


ruleset old_row0: boolean; old_row1: boolean do
  startstate "rows empty or holding an older tile"
  begin
    for i: lane_t do
      undefine queue[i];
      queue_count[i] := 0;
      keys_left[i] := KEYS_PER_LANE;
    end;
    leader_next := 0;
    clear_lookup(d2);
    clear_lookup(d3);
    clear_lookup(d4);
    clear_lookup(d5);
    clear_write(d6);
    clear_write(d7);
    for r: row_t do
      rows[r].valid := false;
      rows[r].current := false;
      rows[r].key := 0;
    end;
    if old_row0 then
      rows[0].valid := true;
      rows[0].current := false;
      rows[0].key := 0;
    end;
    if old_row1 then
      rows[1].valid := true;
      rows[1].current := false;
      rows[1].key := 3;
    end;
    undefine victim;
    victim_count := 0;
    undefine retry;
    retry_count := 0;
    for k: key_t do
      sent[k] := false;
      listed[k] := 0;
    end;
    stall_cycles := 0;
  end;
end;

cover "a retry is pending" retry_count > 0;
cover "two retries are pending" retry_count > 1;
cover "a lookup finds its row in the write stage" d5.valid & d6.valid & d6.row = d5.row;
cover "a lookup finds its row in the written stage" d5.valid & d7.valid & d7.row = d5.row & !(d6.valid & d6.row = d5.row);
