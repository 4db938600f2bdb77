-- Dependency checker pipeline, cycle by cycle

const
  ID_COUNT: 2;
  KEY_COUNT: 4;
  RECORD_MAX: 2;
  FILTER_BITS: 4;

type
  Id: scalarset(ID_COUNT);
  Key: 0..KEY_COUNT - 1;
  SetIndex: 0..1;
  Way: 0..1;
  Half: 0..1;
  Position: 0..FILTER_BITS - 1;
  Probe: 0..1;
  Stamp: 0..1;
  RecordCount: 0..RECORD_MAX;

  Row: record
    valid: boolean;
    key: Key;
    id: Id;
    stamp: Stamp;
  end;

  -- Lookup in C1: rows and filter bits as read at the C0 edge
  StageC1: record
    valid: boolean;
    key: Key;
    id: Id;
    last: boolean;
    rows: array [Way] of Row;
    bits: array [Half] of array [Probe] of boolean;
  end;

  -- Lookup in C2: what C1 found
  StageC2: record
    valid: boolean;
    id: Id;
    last: boolean;
    writer_valid: boolean;
    writer: Id;
    filter_hit: array [Half] of boolean;
  end;

  -- Write and filter insert made by C1 at the last edge, for the next lookup's bypass
  LastWrite: record
    valid: boolean;
    set: SetIndex;
    way: Way;
    insert: boolean;
    half: Half;
    key: Key;
    writer: Id;
  end;

var
  -- Checker state
  allocated: array [Id] of boolean;
  stamp: array [Id] of Stamp;
  closed: array [Id] of boolean;
  dep: array [Id] of array [Id] of boolean;
  older: array [Id] of array [Id] of boolean;
  table: array [SetIndex] of array [Way] of Row;
  filter: array [Half] of array [Position] of boolean;
  barrier: array [Half] of array [Id] of boolean;
  active: Half;
  c1: StageC1;
  c2: StageC2;
  last_write: LastWrite;
  pick_valid: boolean;
  pick_id: Id;
  offer_valid: boolean;
  offer_id: Id;
  freed_valid: boolean;
  freed_id: Id;

  -- Environment: ingest and the header pool
  open: boolean;
  open_id: Id;
  open_count: RecordCount;
  pending: array [Id] of boolean;

  -- Keys written by each transaction, for the checks
  wrote: array [Id] of array [Key] of boolean;

-- Hash: keys 0 to 2 share set 0, so a third key evicts
function SetOf(k: Key): SetIndex;
begin
  if k = 3 then
    return 1;
  else
    return 0;
  end;
end;

-- Two filter positions per key, so keys 0 and 2 together make keys 1 and 3 hit falsely
function PositionOf(k: Key; p: Probe): Position;
begin
  if p = 0 then
    return k;
  else
    return (k + 1) % FILTER_BITS;
  end;
end;

function Shares(i: Id; j: Id): boolean;
begin
  return exists k: Key do wrote[i][k] & wrote[j][k] end;
end;

-- Closed (last lookup through C2) and not held by header writes
function Waiting(i: Id): boolean;
begin
  return allocated[i] & closed[i] & !pending[i];
end;

-- Free at the take edge. The column and the barrier bits clear at the next edge.
procedure ClearId(i: Id);
begin
  allocated[i] := false;
  closed[i] := false;
  pending[i] := false;
  undefine dep[i];
  undefine older[i];
  for j: Id do
    undefine older[j][i];
  end;
  for k: Key do
    wrote[i][k] := false;
  end;
end;

procedure ClearColumn(i: Id);
begin
  for j: Id do
    if allocated[j] then
      dep[j][i] := false;
    end;
  end;
end;

startstate "reset"
begin
  for i: Id do
    stamp[i] := 0;
    allocated[i] := false;
  end;
  for i: Id do
    ClearId(i);
    ClearColumn(i);
    for h: Half do
      barrier[h][i] := false;
    end;
  end;
  for s: SetIndex do
    for w: Way do
      undefine table[s][w];
      table[s][w].valid := false;
    end;
  end;
  for h: Half do
    for p: Position do
      filter[h][p] := false;
    end;
  end;
  active := 0;
  undefine c1;
  c1.valid := false;
  undefine c2;
  c2.valid := false;
  undefine last_write;
  last_write.valid := false;
  pick_valid := false;
  undefine pick_id;
  open := false;
  undefine open_id;
  open_count := 0;
  offer_valid := false;
  undefine offer_id;
  freed_valid := false;
  undefine freed_id;
end;

-- Free list offers any free ID whose column has cleared
ruleset i: Id do
  rule "offer free ID"
    !offer_valid & !allocated[i] & !(freed_valid & freed_id = i)
  ==>
  begin
    offer_valid := true;
    offer_id := i;
  end;
end;

-- Header pool drains between edges
ruleset i: Id do
  rule "header writes done"
    pending[i]
  ==>
  begin
    pending[i] := false;
  end;
end;

-- One clock cycle. Input 0 is no record, 1 to 4 a record of key 0 to 3, 5 to 8 a last record,
-- 9 to 12 a last record whose header writes are still queued. Take is the sequencer taking the pick.
ruleset input: 0..3 * KEY_COUNT; take: boolean do
  rule "cycle"
    (input > 0 -> (open ? open_count < RECORD_MAX : offer_valid))
    & (input > 0 & open & open_count + 1 = RECORD_MAX -> input > KEY_COUNT)
    & (take -> pick_valid)
  ==>
  var freed: Id;
      lookup: Key;
      last: boolean;
      hold: boolean;
      id: Id;
      rows: array [Way] of Row;
      set: SetIndex;
      hit: boolean;
      hit_way: Way;
      way: Way;
      chosen: boolean;
      evict: boolean;
      evicted: Row;
      bits: array [Half] of array [Probe] of boolean;
      next_c1: StageC1;
      next_c2: StageC2;
      next_write: LastWrite;
      best: Id;
      best_valid: boolean;
      cleared: array [Half] of boolean;
      next_active: Half;
      live: array [Id] of boolean;
      row_live: array [Way] of boolean;
  begin
    if input > 0 then
      lookup := (input - 1) % KEY_COUNT;
      last := input > KEY_COUNT;
      hold := input > 2 * KEY_COUNT;
    end;

    -- Sequencer take frees the presented ID in this cycle
    if take then
      freed := pick_id;
      for o: Id do
        if allocated[o] & o != freed & older[o][freed] & Shares(o, freed) then
          error "pick passes an older transaction that wrote one of its keys";
        end;
      end;
      if !closed[freed] | pending[freed] then
        error "pick of a transaction that is not ready";
      end;
      cover "younger transaction passes an older one held by header writes"
        exists o: Id do allocated[o] & o != freed & older[o][freed] & pending[o] end;
    end;
    for i: Id do
      live[i] := allocated[i] & !(take & i = freed);
    end;

    -- Pick the oldest ready transaction for the next cycle
    best_valid := false;
    for i: Id do
      if live[i] & closed[i] & !pending[i] & !(exists j: Id do live[j] & dep[i][j] end) then
        if !best_valid then
          best := i;
          best_valid := true;
        elsif older[i][best] then
          best := i;
        end;
      end;
    end;

    -- Edge: clear the column of the ID taken at the last edge, below the merge in priority
    if freed_valid then
      ClearColumn(freed_id);
    end;

    -- C2: merge the writer and the filter barriers, masked by the allocated IDs. An ID taken in this
    -- cycle is still allocated, so its bit can be set here and is cleared with its column at the next edge.
    if c2.valid then
      if c2.writer_valid then
        if allocated[c2.writer] & c2.writer != c2.id then
          cover "merge sets a bit on the ID taken in this cycle" take & c2.writer = freed;
          dep[c2.id][c2.writer] := true;
        end;
      end;
      for h: Half do
        if c2.filter_hit[h] then
          for j: Id do
            if barrier[h][j] & allocated[j] & j != c2.id then
              cover "filter hit adds a dependency" !dep[c2.id][j];
              dep[c2.id][j] := true;
            end;
          end;
        end;
      end;
    end;

    -- C1: bypass the previous write, compare keys, choose a way, test the filter
    undefine next_c2;
    next_c2.valid := false;
    undefine next_write;
    next_write.valid := false;
    if c1.valid then
      set := SetOf(c1.key);
      rows := c1.rows;
      if last_write.valid & last_write.set = set then
        cover "table bypass changes a row" rows[last_write.way] != table[set][last_write.way];
        rows[last_write.way] := table[set][last_write.way];
      end;

      hit := false;
      for w: Way do
        row_live[w] := rows[w].valid & allocated[rows[w].id] & stamp[rows[w].id] = rows[w].stamp;
        if rows[w].valid & rows[w].key = c1.key then
          hit := true;
          hit_way := w;
        end;
      end;

      chosen := false;
      if hit then
        way := hit_way;
      else
        for w: Way do
          if !chosen & !row_live[w] then
            chosen := true;
            way := w;
          end;
        end;
        if !chosen then
          if rows[0].id = rows[1].id | older[rows[0].id][rows[1].id] then
            way := 0;
          else
            way := 1;
          end;
        end;
      end;
      evict := !hit & row_live[way];
      cover "live row evicted into the filter" evict;
      cover "writer picked while its dependent is in C1" hit & row_live[way] & take & rows[way].id = freed;
      evicted := rows[way];

      next_c2.valid := true;
      next_c2.id := c1.id;
      next_c2.last := c1.last;
      next_c2.writer_valid := hit & row_live[way];
      if next_c2.writer_valid then
        next_c2.writer := rows[way].id;
      end;

      bits := c1.bits;
      if last_write.valid & last_write.insert then
        for p: Probe do
          if PositionOf(c1.key, p) = PositionOf(last_write.key, 0)
             | PositionOf(c1.key, p) = PositionOf(last_write.key, 1) then
            cover "filter bypass sets a bit" !bits[last_write.half][p];
            bits[last_write.half][p] := true;
          end;
        end;
      end;
      for h: Half do
        next_c2.filter_hit[h] := bits[h][0] & bits[h][1];
      end;

      next_write.valid := true;
      next_write.set := set;
      next_write.way := way;
      next_write.insert := evict;
      if evict then
        next_write.half := active;
        next_write.key := evicted.key;
        next_write.writer := evicted.id;
      end;
    end;

    -- C0: read both ways and the filter positions at this edge
    undefine next_c1;
    next_c1.valid := false;
    if input > 0 then
      if open then
        id := open_id;
      else
        id := offer_id;
      end;
      next_c1.valid := true;
      next_c1.key := lookup;
      next_c1.id := id;
      next_c1.last := last;
      next_c1.rows := table[SetOf(lookup)];
      for h: Half do
        for p: Probe do
          next_c1.bits[h][p] := filter[h][PositionOf(lookup, p)];
        end;
      end;
    end;

    -- Edge: table write and filter insert from C1
    if c1.valid then
      table[set][way].valid := true;
      table[set][way].key := c1.key;
      table[set][way].id := c1.id;
      table[set][way].stamp := stamp[c1.id];
    end;

    for h: Half do
      cleared[h] := forall j: Id do !barrier[h][j] end;
      if cleared[h] then
        for p: Position do
          filter[h][p] := false;
        end;
      end;
    end;
    if next_write.valid & next_write.insert then
      filter[active][PositionOf(evicted.key, 0)] := true;
      filter[active][PositionOf(evicted.key, 1)] := true;
      barrier[active][evicted.id] := true;
    end;

    -- Edge: the ID taken at the last edge leaves both barriers, after any insert
    if freed_valid then
      for h: Half do
        barrier[h][freed_id] := false;
      end;
    end;
    next_active := active;
    if forall p: Position do !filter[1 - active][p] end then
      next_active := 1 - active;
    end;

    -- Edge: closing lookup leaves C2
    if c2.valid & c2.last then
      closed[c2.id] := true;
    end;

    -- Edge: free the taken ID
    if take then
      ClearId(freed);
    end;
    freed_valid := take;
    if take then
      freed_id := freed;
    else
      undefine freed_id;
    end;

    -- Edge: allocate at a first record
    if input > 0 then
      if !open then
        allocated[id] := true;
        stamp[id] := (stamp[id] + 1) % 2;
        for j: Id do
          dep[id][j] := false;
          if allocated[j] & j != id then
            older[j][id] := true;
            older[id][j] := false;
          end;
        end;
        offer_valid := false;
        undefine offer_id;
        open := true;
        open_id := id;
        open_count := 0;
      end;
      wrote[id][lookup] := true;
      open_count := open_count + 1;
      if last then
        pending[id] := hold;
        open := false;
        undefine open_id;
        open_count := 0;
      end;
    end;

    c2 := next_c2;
    c1 := next_c1;
    last_write := next_write;
    active := next_active;
    pick_valid := best_valid;
    if pick_valid then
      pick_id := best;
    else
      undefine pick_id;
    end;
  end;
end;

-- Every dependency bit points to an older live transaction
invariant "dependencies point to older transactions"
  forall i: Id do forall j: Id do
    allocated[i] & allocated[j] & dep[i][j] -> i != j & older[j][i]
  end end;

-- The oldest closed transaction that is not held waits only for older ones that are still open or held
invariant "no deadlock"
  forall m: Id do
    Waiting(m) & (forall i: Id do Waiting(i) & i != m -> older[m][i] end)
    -> forall j: Id do allocated[j] & dep[m][j] -> j != m & older[j][m] & !Waiting(j) end
  end;

invariant "age matrix is a total order"
  forall i: Id do forall j: Id do
    allocated[i] & allocated[j] & i != j -> older[i][j] != older[j][i]
  end end;
