-- Commit protocol, message level

const
  TX_COUNT: 3;
  WRITE_COUNT: 2;
  GROUP_COUNT: 2;
  BYTE_COUNT: 2;
  ROUND_TRIP: 3;

type
  Tx: 1..TX_COUNT;
  TxPointer: 1..TX_COUNT + 1;
  WriteIndex: 0..WRITE_COUNT - 1;
  WriteCount: 1..WRITE_COUNT;
  Group: 0..GROUP_COUNT - 1;
  ByteIndex: 0..BYTE_COUNT - 1;
  Writer: 0..TX_COUNT;
  Ver: 0..1;
  QueueIndex: 0..ROUND_TRIP - 1;
  QueueLength: 0..ROUND_TRIP;

  -- Mask codes: 1 low byte, 2 high byte, 3 both
  MaskCode: 1..3;
  WriteMask: 1..2;

  -- One entry per stage group. Each byte holds the tag of its last writer, 0 before any write.
  Entry: array [ByteIndex] of Writer;

  TxState: enum { TX_WAITING, TX_ACTIVE, TX_ABORTED, TX_COMMITTED, TX_REJECTED };
  BatchRole: enum { BATCH_NONE, BATCH_OPEN, BATCH_CLOSED };
  WriteState: enum { W_IDLE, W_OUT, W_OK, W_REJECTED, W_COPY, W_RESTORED };
  OpKind: enum { OP_WRITE, OP_RESTORE };
  Mode: enum { MODE_RUN, MODE_DRAIN, MODE_RESTORE };

  Transaction: record
    count: WriteCount;
    group: array [WriteIndex] of Group;
    mask: array [WriteIndex] of WriteMask;
    state: TxState;
    batch: BatchRole;
    write: array [WriteIndex] of WriteState;
    undo: array [WriteIndex] of Entry;
  end;

  Op: record
    kind: OpKind;
    group: Group;
    ver: Ver;
    mask: MaskCode;
    data: Entry;
    tx: Tx;
    write: WriteIndex;
    copy: boolean;
  end;

  Response: record
    kind: OpKind;
    ver: Ver;
    ok: boolean;
    data: Entry;
    tx: Tx;
    write: WriteIndex;
  end;

  PendingByte: record
    valid: boolean;
    value: Writer;
  end;

  Stage: record
    version: Ver;
    visible: Entry;
    previous: Entry;
    pending: array [Ver] of array [ByteIndex] of PendingByte;
    newest: Ver;
  end;

  Packet: record
    active: boolean;
    ver: Ver;
    crossed: boolean;
  end;

var
  -- Unit
  tx: array [Tx] of Transaction;
  mode: Mode;
  version: Ver;
  closed_waits: boolean;
  split_wait: boolean;
  next_tx: TxPointer;
  next_write: WriteIndex;
  rollback_tx: Tx;
  outstanding: array [Ver] of QueueLength;

  -- Trunk, return path and version path
  trunk: array [QueueIndex] of Op;
  trunk_length: QueueLength;
  returns: array [QueueIndex] of Response;
  returns_length: QueueLength;
  flip_moving: boolean;
  flip_ahead: QueueLength;

  -- Stage groups and one lookup packet
  stage: array [Group] of Stage;
  packet: Packet;

  -- Committed image for the checks
  reference: array [Group] of Entry;
  flip_image: array [Group] of Entry;
  packet_reference: Entry;
  last_retired: Writer;

function MaskHas(code: MaskCode; b: ByteIndex): boolean;
begin
  return (b = 0 & code != 2) | (b = 1 & code != 1);
end;

-- The open batch writes to the set in force while a closed batch waits
function OpenVer(): Ver;
begin
  if closed_waits then
    return version;
  else
    return 1 - version;
  end;
end;

function TxVer(t: Tx): Ver;
begin
  if tx[t].batch = BATCH_CLOSED then
    return 1 - version;
  else
    return OpenVer();
  end;
end;

function Outstanding(): QueueLength;
begin
  return trunk_length + returns_length;
end;

function HasOpen(): boolean;
begin
  return exists t: Tx do tx[t].batch = BATCH_OPEN end;
end;

function AllDone(): boolean;
begin
  return forall t: Tx do tx[t].state = TX_COMMITTED | tx[t].state = TX_REJECTED end
         & Outstanding() = 0 & !flip_moving;
end;

-- Rule guards
function CanIssue(): boolean;
begin
  return mode = MODE_RUN & !split_wait & next_tx <= TX_COUNT & Outstanding() < ROUND_TRIP;
end;

function CanStageOp(): boolean;
begin
  return trunk_length > 0 & (flip_moving -> flip_ahead > 0);
end;

function CanRespond(): boolean;
begin
  return returns_length > 0;
end;

function CanStartRollback(): boolean;
begin
  return mode = MODE_DRAIN & Outstanding() = 0;
end;

function CanRestore(): boolean;
begin
  return mode = MODE_RESTORE & Outstanding() < ROUND_TRIP;
end;

-- Never flip while a packet of the previous version is in flight (FLIP_GAP)
function CanFlip(): boolean;
begin
  return mode = MODE_RUN & closed_waits & outstanding[1 - version] = 0 & !flip_moving
         & (packet.active -> packet.ver = stage[0].version);
end;

-- The version path is one stage shorter than the write path
function CanStageFlip(): boolean;
begin
  return flip_moving & flip_ahead <= 1;
end;

-- Stage contract
function Latest(g: Group): Entry;
var e: Entry;
begin
  for b: ByteIndex do
    e[b] := stage[g].visible[b];
    if !isundefined(stage[g].newest) then
      if stage[g].pending[1 - stage[g].newest][b].valid then
        e[b] := stage[g].pending[1 - stage[g].newest][b].value;
      end;
      if stage[g].pending[stage[g].newest][b].valid then
        e[b] := stage[g].pending[stage[g].newest][b].value;
      end;
    end;
  end;
  return e;
end;

function SetEmpty(g: Group; v: Ver): boolean;
begin
  return forall b: ByteIndex do !stage[g].pending[v][b].valid end;
end;

procedure ClearSet(g: Group; v: Ver);
begin
  for b: ByteIndex do
    stage[g].pending[v][b].valid := false;
    undefine stage[g].pending[v][b].value;
  end;
end;

procedure Append(g: Group; v: Ver; e: Entry; m: MaskCode);
begin
  for b: ByteIndex do
    if MaskHas(m, b) then
      stage[g].pending[v][b].valid := true;
      stage[g].pending[v][b].value := e[b];
    end;
  end;
  stage[g].newest := v;
end;

procedure PushOp(kind: OpKind; g: Group; v: Ver; m: MaskCode; data: Entry; t: Tx; w: WriteIndex; copy: boolean);
begin
  trunk[trunk_length].kind := kind;
  trunk[trunk_length].group := g;
  trunk[trunk_length].ver := v;
  trunk[trunk_length].mask := m;
  trunk[trunk_length].data := data;
  trunk[trunk_length].tx := t;
  trunk[trunk_length].write := w;
  trunk[trunk_length].copy := copy;
  trunk_length := trunk_length + 1;
  outstanding[v] := outstanding[v] + 1;
end;

procedure PushResponse(kind: OpKind; v: Ver; ok: boolean; data: Entry; t: Tx; w: WriteIndex);
begin
  returns[returns_length].kind := kind;
  returns[returns_length].ver := v;
  returns[returns_length].ok := ok;
  returns[returns_length].data := data;
  returns[returns_length].tx := t;
  returns[returns_length].write := w;
  returns_length := returns_length + 1;
end;

procedure ClearWrites(t: Tx);
begin
  for w: WriteIndex do
    tx[t].write[w] := W_IDLE;
    undefine tx[t].undo[w];
  end;
end;

-- Close the open batch at a transaction boundary once no closed batch waits
procedure TryClose();
begin
  if mode = MODE_RUN & !closed_waits & next_write = 0 & HasOpen() then
    for t: Tx do
      if tx[t].batch = BATCH_OPEN then
        tx[t].batch := BATCH_CLOSED;
      end;
    end;
    closed_waits := true;
    split_wait := false;
  end;
end;

startstate "reset"
begin
  for t: Tx do
    undefine tx[t];
    tx[t].state := TX_WAITING;
    tx[t].batch := BATCH_NONE;
    ClearWrites(t);
  end;
  mode := MODE_RUN;
  version := 0;
  closed_waits := false;
  split_wait := false;
  next_tx := 1;
  next_write := 0;
  undefine rollback_tx;
  for v: Ver do
    outstanding[v] := 0;
  end;

  undefine trunk;
  trunk_length := 0;
  undefine returns;
  returns_length := 0;
  flip_moving := false;
  undefine flip_ahead;

  for g: Group do
    stage[g].version := 0;
    for b: ByteIndex do
      stage[g].visible[b] := 0;
      reference[g][b] := 0;
    end;
    undefine stage[g].previous;
    ClearSet(g, 0);
    ClearSet(g, 1);
    undefine stage[g].newest;
  end;
  undefine packet;
  packet.active := false;

  undefine flip_image;
  undefine packet_reference;
  last_retired := 0;
end;

-- Issue the next write in pick order, choosing a transaction's records at its first pick
ruleset count: WriteCount; g0: Group; m0: WriteMask; g1: Group; m1: WriteMask do
  rule "issue write"
    CanIssue()
    & (next_write = 0 & isundefined(tx[next_tx].count)
       ? (count = 1 -> g1 = 0 & m1 = 1) & (count = 2 -> g0 <= g1)
       : count = 1 & g0 = 0 & m0 = 1 & g1 = 0 & m1 = 1)
  ==>
  var t: Tx;
      w: WriteIndex;
      data: Entry;
  begin
    t := next_tx;
    w := next_write;

    if isundefined(tx[t].count) then
      tx[t].count := count;
      tx[t].group[0] := g0;
      tx[t].mask[0] := m0;
      if count = 2 then
        tx[t].group[1] := g1;
        tx[t].mask[1] := m1;
      end;
    end;

    if w = 0 then
      assert tx[t].state = TX_WAITING "issue of a transaction already in a batch";
      tx[t].state := TX_ACTIVE;
      tx[t].batch := BATCH_OPEN;
    end;

    for b: ByteIndex do
      if MaskHas(tx[t].mask[w], b) then
        data[b] := t;
      else
        data[b] := 0;
      end;
    end;
    tx[t].write[w] := W_OUT;
    PushOp(OP_WRITE, tx[t].group[w], OpenVer(), tx[t].mask[w], data, t, w, false);

    if w + 1 = tx[t].count then
      next_tx := t + 1;
      next_write := 0;
      TryClose();
    else
      next_write := w + 1;
    end;
  end;
end;

-- Stage takes the operation at the head of the trunk
ruleset accept: boolean do
  rule "stage operation"
    CanStageOp() & (trunk[0].kind = OP_RESTORE -> accept)
  ==>
  var op: Op;
      g: Group;
      base: Entry;
      merged: Entry;
  begin
    op := trunk[0];
    g := op.group;
    for i: QueueIndex do
      if i + 1 < trunk_length then
        trunk[i] := trunk[i + 1];
      end;
    end;
    trunk_length := trunk_length - 1;
    undefine trunk[trunk_length];
    if flip_moving then
      flip_ahead := flip_ahead - 1;
    end;

    base := Latest(g);
    if op.kind = OP_WRITE then
      if accept then
        for b: ByteIndex do
          if MaskHas(op.mask, b) then
            merged[b] := op.data[b];
          else
            merged[b] := base[b];
          end;
        end;
        Append(g, op.ver, merged, 3);
      end;
      PushResponse(OP_WRITE, op.ver, accept, base, op.tx, op.write);
    else
      if !op.copy & SetEmpty(g, op.ver) then
        error "RESTORE to a pending set that holds no write";
      end;
      Append(g, op.ver, op.data, 3);
      PushResponse(OP_RESTORE, op.ver, true, base, op.tx, op.write);
    end;
  end;
end;

-- Tracker takes the oldest response
rule "tracker response"
  CanRespond()
==>
var r: Response;
begin
  r := returns[0];
  for i: QueueIndex do
    if i + 1 < returns_length then
      returns[i] := returns[i + 1];
    end;
  end;
  returns_length := returns_length - 1;
  undefine returns[returns_length];
  outstanding[r.ver] := outstanding[r.ver] - 1;

  if r.kind = OP_WRITE then
    if mode = MODE_RESTORE then
      error "WRITE response during the restore walk";
    end;
    if tx[r.tx].write[r.write] != W_OUT then
      error "WRITE response for a write that is not outstanding";
    end;
    if r.ok then
      tx[r.tx].write[r.write] := W_OK;
      tx[r.tx].undo[r.write] := r.data;
    else
      tx[r.tx].write[r.write] := W_REJECTED;
      mode := MODE_DRAIN;
    end;
  elsif !r.ok then
    error "RESTORE rejected";
  end;
end;

-- Find the first rejected write once every response is back
rule "rollback start"
  CanStartRollback()
==>
var found: boolean;
begin
  found := false;
  for t: Tx do
    if !found & tx[t].state = TX_ACTIVE then
      for w: WriteIndex do
        if !found & w < tx[t].count & tx[t].write[w] = W_REJECTED then
          found := true;
          rollback_tx := t;
        end;
      end;
    end;
  end;
  if !found then
    error "drain without a rejected write";
  end;
  mode := MODE_RESTORE;
end;

-- Restore the newest accepted write of the rejected and every later transaction
rule "restore write"
  CanRestore()
==>
var found: boolean;
    t: Tx;
    w: WriteIndex;
begin
  found := false;
  for tt: Tx do
    if tt >= rollback_tx & tx[tt].state = TX_ACTIVE then
      for ww: WriteIndex do
        if ww < tx[tt].count & (tx[tt].write[ww] = W_OK | tx[tt].write[ww] = W_COPY) then
          found := true;
          t := tt;
          w := ww;
        end;
      end;
    end;
  end;

  if found & tx[t].write[w] = W_OK then
    PushOp(OP_RESTORE, tx[t].group[w], TxVer(t), 3, tx[t].undo[w], t, w, false);
    if TxVer(t) != OpenVer() & HasOpen() then
      tx[t].write[w] := W_COPY;
    else
      tx[t].write[w] := W_RESTORED;
      undefine tx[t].undo[w];
    end;
  elsif found then
    -- Write the same undo entry to the open batch's set, because a RESTORE already there still holds this write's bytes
    cover "RESTORE copied into the open batch's set" true;
    PushOp(OP_RESTORE, tx[t].group[w], OpenVer(), 3, tx[t].undo[w], t, w, true);
    tx[t].write[w] := W_RESTORED;
    undefine tx[t].undo[w];
  else
    -- Requeue every later transaction and hold the rejected one for its batch's flip
    for tt: Tx do
      if tt > rollback_tx & tx[tt].state = TX_ACTIVE then
        tx[tt].state := TX_WAITING;
        tx[tt].batch := BATCH_NONE;
        ClearWrites(tt);
      end;
    end;
    tx[rollback_tx].state := TX_ABORTED;
    ClearWrites(rollback_tx);
    split_wait := tx[rollback_tx].batch = BATCH_OPEN;
    cover "rejected transaction in the open batch behind a closed one" split_wait & closed_waits;
    next_tx := rollback_tx + 1;
    next_write := 0;
    undefine rollback_tx;
    mode := MODE_RUN;
    TryClose();
  end;
end;

-- Reissue into the rejected transaction's own batch, the alternative to waiting for it to close
rule "reissue joins the open batch"
  mode = MODE_RUN & split_wait
==>
begin
  split_wait := false;
end;

-- Flip decision: retire the closed batch
rule "flip"
  CanFlip()
==>
begin
  flip_image := reference;
  for t: Tx do
    if tx[t].batch = BATCH_CLOSED then
      if tx[t].state = TX_ACTIVE then
        for w: WriteIndex do
          if w < tx[t].count then
            if tx[t].write[w] != W_OK then
              error "flip with a write of the batch not accepted";
            end;
            for b: ByteIndex do
              if MaskHas(tx[t].mask[w], b) then
                flip_image[tx[t].group[w]][b] := t;
              end;
            end;
          end;
        end;
        tx[t].state := TX_COMMITTED;
      elsif tx[t].state = TX_ABORTED then
        tx[t].state := TX_REJECTED;
      else
        error "closed batch holds a transaction that is not issued";
      end;
      if t <= last_retired then
        error "retirement out of pick order";
      end;
      last_retired := t;
      tx[t].batch := BATCH_NONE;
      ClearWrites(t);
      undefine tx[t].count;
      undefine tx[t].group;
      undefine tx[t].mask;
    end;
  end;

  version := 1 - version;
  closed_waits := false;
  flip_moving := true;
  flip_ahead := trunk_length;
  TryClose();
end;

-- Version change reaches every port in the same cycle
rule "stage flip"
  CanStageFlip()
==>
var v: Ver;
begin
  v := 1 - stage[0].version;
  cover "version change overtakes an operation" flip_ahead = 1;
  cover "packet crosses a version change" packet.active;
  if flip_ahead = 1 & trunk[0].ver = v then
    error "operation issued before the flip arrives after it in its own set";
  end;

  for g: Group do
    if packet.active then
      stage[g].previous := stage[g].visible;
    end;
    for b: ByteIndex do
      if stage[g].pending[v][b].valid then
        stage[g].visible[b] := stage[g].pending[v][b].value;
      end;
    end;
    ClearSet(g, v);
    if SetEmpty(g, 1 - v) then
      undefine stage[g].newest;
    else
      stage[g].newest := 1 - v;
    end;
    stage[g].version := v;
  end;

  if packet.active then
    if packet.crossed then
      error "packet in flight across two flips";
    end;
    packet.crossed := true;
    packet_reference := reference[1];
  end;

  reference := flip_image;
  undefine flip_image;
  flip_moving := false;
  undefine flip_ahead;

  for g: Group do
    if stage[g].visible != reference[g] then
      error "visible image differs from the committed transactions";
    end;
  end;
end;

-- Lookup packet enters at group 0 with the version in force
rule "packet enters group 0"
  !packet.active & !AllDone()
==>
begin
  if stage[0].visible != reference[0] then
    error "lookup in group 0 sees a wrong image";
  end;
  packet.active := true;
  packet.ver := stage[0].version;
  packet.crossed := false;
end;

rule "packet reaches group 1"
  packet.active
==>
var seen: Entry;
    expect: Entry;
begin
  if packet.ver = stage[1].version then
    seen := stage[1].visible;
  else
    seen := stage[1].previous;
  end;
  if packet.crossed then
    expect := packet_reference;
  else
    expect := reference[1];
  end;
  if seen != expect then
    error "lookup sees part of a transaction across the groups";
  end;

  undefine packet;
  packet.active := false;
  undefine packet_reference;
  for g: Group do
    undefine stage[g].previous;
  end;
end;

rule "idle"
  AllDone()
==>
begin
end;

invariant "no rejected byte visible"
  forall g: Group do forall b: ByteIndex do
    stage[g].visible[b] = 0 | tx[stage[g].visible[b]].state = TX_COMMITTED
  end end;

invariant "visible image is the committed image"
  forall g: Group do stage[g].visible = reference[g] end;

invariant "stage versions agree"
  stage[0].version = stage[1].version;

invariant "unit can always move"
  AllDone() | CanIssue() | CanStageOp() | CanRespond() | CanStartRollback()
  | CanRestore() | CanFlip() | CanStageFlip() | packet.active;
