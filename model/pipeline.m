-- Filter pipeline model

const
  CLUSTERS: 2;
  CORES: 2;
  LINES: 3;
  GLOBAL_WAYS: 2;
  CLUSTER_WAYS: 1;
  TRACKER_ENTRIES: 3;
  SNOOP_DEPTH: 3;
  REQUEST_WORDS: 2;
  REQUESTS_IN_FLIGHT: 2;

  -- Most ways damaged at once. make model runs a second copy with two lines
  -- and two damaged ways, because damage at three lines runs past its limit.
  DAMAGED_WAYS: 0;

type
  Cluster: scalarset(CLUSTERS);
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  Entry: scalarset(TRACKER_ENTRIES);
  GlobalWay: 0..GLOBAL_WAYS-1;
  ClusterWay: 0..CLUSTER_WAYS-1;
  GlobalSlot: -1..GLOBAL_WAYS-1;
  ClusterSlot: -1..CLUSTER_WAYS-1;
  Stage: 2..7;

  CopyState: enum { NONE, SHARED, UNIQUE };
  Opcode: enum { RD_S, RD_U, EVICT };
  SnoopKind: enum { INV, CMP };
  EntryKind: enum { CLUSTER_VICTIM, GLOBAL_VICTIM, WAIT_CMP };

  CoreMask: array[Core] of boolean;
  ClusterMask: array[Cluster] of boolean;

  -- counted is the model's own count of the request's error reports
  Request: record
    valid: boolean;
    issued: boolean;
    waiting: boolean;
    reported: boolean;
    counted: boolean;
    core: Core;
    opcode: Opcode;
    line: Line;
  end;

  Outstanding: record
    valid: boolean;
    opcode: Opcode;
    line: Line;
  end;

  Snoop: record
    kind: SnoopKind;
    line: Line;
    cores: CoreMask;
    entry: Entry;
    core: Core;
    unique: boolean;
  end;

  ClusterEntry: record
    state: CopyState;
    line: Line;
    cores: CoreMask;
  end;

  GlobalEntry: record
    valid: boolean;
    line: Line;
    clusters: ClusterMask;
  end;

  -- globalWay is the global way of the entry's line, clusterWay the requester's way of WAIT_CMP
  TrackerEntry: record
    valid: boolean;
    kind: EntryKind;
    line: Line;
    cluster: Cluster;
    core: Core;
    unique: boolean;
    acks: ClusterMask;
    done: boolean;
    issued: boolean;
    globalWay: GlobalSlot;
    clusterWay: ClusterSlot;
  end;

  -- A request operation names its cluster, a completion its tracker entry
  Operation: record
    valid: boolean;
    completion: boolean;
    cluster: Cluster;
    entry: Entry;
    kill: boolean;
    reported: boolean;
    globalMask: array[GlobalWay] of boolean;
    clusterMask: array[ClusterWay] of boolean;
  end;

var
  held: array[Cluster] of array[Core] of array[Line] of CopyState;
  request: array[Cluster] of Request;
  outstanding: array[Cluster] of array[Core] of Outstanding;
  snoopCount: array[Cluster] of 0..SNOOP_DEPTH;
  snoopQueue: array[Cluster] of array[0..SNOOP_DEPTH-1] of Snoop;
  clusterFilter: array[Cluster] of array[ClusterWay] of ClusterEntry;
  globalFilter: array[GlobalWay] of GlobalEntry;
  globalDamaged: array[GlobalWay] of boolean;
  clusterDamaged: array[Cluster] of array[ClusterWay] of boolean;
  tracker: array[Entry] of TrackerEntry;
  pipe: array[Stage] of Operation;
  slot: boolean;

-- Filter and tracker lookups

function findGlobal(l: Line): GlobalSlot;
begin
  for g: GlobalWay do
    if globalFilter[g].valid then
      if globalFilter[g].line = l then
        return g;
      endif;
    endif;
  endfor;
  return -1;
end;

function freeGlobalWay(): GlobalSlot;
begin
  for g: GlobalWay do
    if !globalFilter[g].valid & !globalDamaged[g] then
      return g;
    endif;
  endfor;
  return -1;
end;

function findCluster(c: Cluster; l: Line): ClusterSlot;
begin
  for w: ClusterWay do
    if clusterFilter[c][w].state != NONE then
      if clusterFilter[c][w].line = l then
        return w;
      endif;
    endif;
  endfor;
  return -1;
end;

function freeClusterWay(c: Cluster): ClusterSlot;
begin
  for w: ClusterWay do
    if clusterFilter[c][w].state = NONE & !clusterDamaged[c][w] then
      return w;
    endif;
  endfor;
  return -1;
end;

function noCores(m: CoreMask): boolean;
begin
  for k: Core do
    if m[k] then
      return false;
    endif;
  endfor;
  return true;
end;

function noClusters(m: ClusterMask): boolean;
begin
  for c: Cluster do
    if m[c] then
      return false;
    endif;
  endfor;
  return true;
end;

function freeEntries(): 0..TRACKER_ENTRIES;
var n: 0..TRACKER_ENTRIES;
begin
  n := 0;
  for t: Entry do
    if !tracker[t].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Two requests in flight in all keep the state space within the run time
function requestRoom(): boolean;
var n: 0..CLUSTERS*CORES;
begin
  n := 0;
  for c: Cluster do
    for k: Core do
      if outstanding[c][k].valid then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n < REQUESTS_IN_FLIGHT;
end;

function idle(c: Cluster): boolean;
begin
  if request[c].valid then
    return false;
  endif;
  for k: Core do
    if outstanding[c][k].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- Uncorrectable words

function damagedWays(): 0..GLOBAL_WAYS+CLUSTERS*CLUSTER_WAYS;
var n: 0..GLOBAL_WAYS+CLUSTERS*CLUSTER_WAYS;
begin
  n := 0;
  for g: GlobalWay do
    if globalDamaged[g] then
      n := n + 1;
    endif;
  endfor;
  for c: Cluster do
    for w: ClusterWay do
      if clusterDamaged[c][w] then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- All ways are in the one set of the model
function setDamaged(): boolean;
begin
  return damagedWays() > 0;
end;

-- A level that must take the request's line, with every way damaged and none
-- held in the try's view. A damaged way is never free or valid, and the model
-- has no disabled ways, so this is a level with no eligible way, none held
-- and at least one damaged.
function damagedLevel(c: Cluster; op: Operation): boolean;
var all: boolean;
begin
  if findGlobal(request[c].line) = -1 then
    all := true;
    for g: GlobalWay do
      if op.globalMask[g] | !globalDamaged[g] then
        all := false;
      endif;
    endfor;
    if all then
      return true;
    endif;
  endif;
  if findCluster(c, request[c].line) = -1 then
    all := true;
    for w: ClusterWay do
      if op.clusterMask[w] | !clusterDamaged[c][w] then
        all := false;
      endif;
    endfor;
    if all then
      return true;
    endif;
  endif;
  return false;
end;

-- P1 checks

-- Every entry is live from the edge that closes its allocating P6, so the set
-- compare over P2 to P6 also covers the allocation that P5 registers.
function lineMatch(l: Line): boolean;
begin
  for t: Entry do
    if tracker[t].valid then
      if tracker[t].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;


function setBusy(): boolean;
begin
  for s: 2..6 do
    if pipe[s].valid & !pipe[s].kill then
      return true;
    endif;
  endfor;
  return false;
end;

function allocatingInFlight(): 0..5;
var n: 0..5;
begin
  n := 0;
  for s: 2..5 do
    if pipe[s].valid & !pipe[s].kill & !pipe[s].completion then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Snoop-out words reserved at issue and not yet written
function reserved(c: Cluster): 0..8;
var n: 0..8;
begin
  n := 0;
  for s: 2..6 do
    if pipe[s].valid & !pipe[s].kill then
      if !pipe[s].completion then
        n := n + REQUEST_WORDS;
      elsif tracker[pipe[s].entry].kind = WAIT_CMP & tracker[pipe[s].entry].cluster = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function snoopSpace(c: Cluster; words: 0..2): boolean;
begin
  return snoopCount[c] + reserved(c) + words <= SNOOP_DEPTH;
end;

-- Message sends

procedure sendInvalidate(c: Cluster; l: Line; cores: CoreMask; t: Entry);
var s: Snoop;
begin
  assert snoopCount[c] < SNOOP_DEPTH "snoop-out queue overflow";
  for u: Entry do
    if tracker[u].valid then
      if tracker[u].kind = WAIT_CMP & tracker[u].line = l & tracker[u].cluster = c & u != t then
        error "INV overtakes a waiting CMP to the same cluster";
      endif;
    endif;
  endfor;
  undefine s;
  s.kind := INV;
  s.line := l;
  s.cores := cores;
  s.entry := t;
  snoopQueue[c][snoopCount[c]] := s;
  snoopCount[c] := snoopCount[c] + 1;
end;

procedure sendComplete(c: Cluster; k: Core; l: Line; unique: boolean);
var s: Snoop;
begin
  assert snoopCount[c] < SNOOP_DEPTH "snoop-out queue overflow";
  undefine s;
  s.kind := CMP;
  s.line := l;
  s.core := k;
  s.unique := unique;
  snoopQueue[c][snoopCount[c]] := s;
  snoopCount[c] := snoopCount[c] + 1;
end;

procedure popSnoop(c: Cluster);
begin
  for i: 0..SNOOP_DEPTH-2 do
    snoopQueue[c][i] := snoopQueue[c][i+1];
  endfor;
  undefine snoopQueue[c][SNOOP_DEPTH-1];
  snoopCount[c] := snoopCount[c] - 1;
end;

-- Tracker entries

function allocate(kind: EntryKind; l: Line): Entry;
begin
  for t: Entry do
    if !tracker[t].valid then
      undefine tracker[t];
      tracker[t].valid := true;
      tracker[t].kind := kind;
      tracker[t].line := l;
      tracker[t].done := false;
      tracker[t].issued := false;
      tracker[t].globalWay := -1;
      tracker[t].clusterWay := -1;
      for d: Cluster do
        tracker[t].acks[d] := false;
      endfor;
      return t;
    endif;
  endfor;
  error "allocation found the tracker full";
end;

procedure release(t: Entry);
begin
  undefine tracker[t];
  tracker[t].valid := false;
  tracker[t].done := false;
  tracker[t].issued := false;
end;

procedure wakeRequests();
begin
  for c: Cluster do
    if request[c].valid then
      request[c].waiting := false;
    endif;
  endfor;
end;

procedure entryFreed(t: Entry);
begin
  release(t);
  wakeRequests();
end;

procedure freeRequest(c: Cluster);
begin
  undefine request[c];
  request[c].valid := false;
  request[c].issued := false;
  request[c].waiting := false;
  request[c].reported := false;
  request[c].counted := false;
end;

procedure countError(c: Cluster);
begin
  if request[c].counted then
    error "request counted twice";
  endif;
  request[c].counted := true;
end;

procedure clearClusterEntry(c: Cluster; w: ClusterWay);
begin
  undefine clusterFilter[c][w];
  clusterFilter[c][w].state := NONE;
end;

procedure clearGlobalEntry(g: GlobalWay);
begin
  undefine globalFilter[g];
  globalFilter[g].valid := false;
end;

-- P5 decision and P6 write-back of a request

procedure evictGlobal(g: GlobalWay);
var
  t: Entry;
  w: ClusterSlot;
  v: Line;
begin
  v := globalFilter[g].line;
  t := allocate(GLOBAL_VICTIM, v);
  for d: Cluster do
    if globalFilter[g].clusters[d] then
      w := findCluster(d, v);
      if w = -1 then
        error "global victim with a bit that no cluster entry backs";
      endif;
      sendInvalidate(d, v, clusterFilter[d][w].cores, t);
      tracker[t].acks[d] := true;
      clearClusterEntry(d, w);
    endif;
  endfor;
  clearGlobalEntry(g);
end;

procedure evictCluster(c: Cluster; w: ClusterWay);
var
  t: Entry;
  v: Line;
begin
  v := clusterFilter[c][w].line;
  t := allocate(CLUSTER_VICTIM, v);
  tracker[t].cluster := c;
  tracker[t].acks[c] := true;
  tracker[t].globalWay := findGlobal(v);
  sendInvalidate(c, v, clusterFilter[c][w].cores, t);
  clearClusterEntry(c, w);
end;

procedure writeEvict(c: Cluster);
var
  w: ClusterSlot;
  g: GlobalSlot;
  r: Request;
begin
  r := request[c];
  w := findCluster(c, r.line);
  if w != -1 then
    if clusterFilter[c][w].cores[r.core] then
      clusterFilter[c][w].cores[r.core] := false;
      if noCores(clusterFilter[c][w].cores) then
        clearClusterEntry(c, w);
        g := findGlobal(r.line);
        if g = -1 then
          error "cluster entry without a global entry";
        endif;
        globalFilter[g].clusters[c] := false;
        if noClusters(globalFilter[g].clusters) then
          clearGlobalEntry(g);
        endif;
      endif;
    endif;
  endif;
  sendComplete(c, r.core, r.line, false);
end;

-- Returns false when no way is eligible, so the operation retries
function chooseWays(c: Cluster; op: Operation; var gway: GlobalSlot; var cway: ClusterSlot): boolean;
var
  r: Request;
  victimLine: Line;
  freed: boolean;
begin
  r := request[c];
  gway := -1;
  cway := -1;
  freed := false;
  if findGlobal(r.line) = -1 & freeGlobalWay() = -1 then
    for g: GlobalWay do
      if gway = -1 & !op.globalMask[g] & !globalDamaged[g] then
        gway := g;
      endif;
    endfor;
    if gway = -1 then
      return false;
    endif;
    freed := findCluster(c, globalFilter[gway].line) != -1;
  endif;
  if findCluster(c, r.line) = -1 & freeClusterWay(c) = -1 & !freed then
    for w: ClusterWay do
      if cway = -1 & !op.clusterMask[w] & !clusterDamaged[c][w] then
        cway := w;
      endif;
    endfor;
    if cway = -1 then
      return false;
    endif;
  endif;
  return true;
end;

-- Returns false when the operation retries
function writeRead(c: Cluster; op: Operation): boolean;
var
  r: Request;
  g: GlobalSlot;
  w: ClusterSlot;
  gway: GlobalSlot;
  cway: ClusterSlot;
  t: Entry;
  waiting: boolean;
  cores: CoreMask;
begin
  r := request[c];
  if !chooseWays(c, op, gway, cway) then
    return false;
  endif;

  -- global entry
  g := findGlobal(r.line);
  if g = -1 then
    g := freeGlobalWay();
    if g = -1 then
      evictGlobal(gway);
      g := gway;
    endif;
    globalFilter[g].valid := true;
    globalFilter[g].line := r.line;
    for d: Cluster do
      globalFilter[g].clusters[d] := false;
    endfor;
  endif;

  -- other holders
  waiting := false;
  for d: Cluster do
    w := findCluster(d, r.line);
    if w != -1 then
      for k: Core do
        cores[k] := clusterFilter[d][w].cores[k] & !(d = c & k = r.core)
                    & (r.opcode = RD_U | clusterFilter[d][w].state = UNIQUE);
      endfor;
      if !noCores(cores) then
        if !waiting then
          t := allocate(WAIT_CMP, r.line);
          tracker[t].cluster := c;
          tracker[t].core := r.core;
          tracker[t].unique := r.opcode = RD_U;
          tracker[t].globalWay := g;
          waiting := true;
        endif;
        sendInvalidate(d, r.line, cores, t);
        tracker[t].acks[d] := true;
        for k: Core do
          if cores[k] then
            clusterFilter[d][w].cores[k] := false;
          endif;
        endfor;
        if noCores(clusterFilter[d][w].cores) then
          clearClusterEntry(d, w);
          globalFilter[g].clusters[d] := false;
        endif;
      endif;
    endif;
  endfor;

  -- requester's cluster entry
  w := findCluster(c, r.line);
  if w = -1 then
    w := freeClusterWay(c);
    if w = -1 then
      evictCluster(c, cway);
      w := cway;
    endif;
    clusterFilter[c][w].line := r.line;
    for k: Core do
      clusterFilter[c][w].cores[k] := false;
    endfor;
  endif;
  clusterFilter[c][w].cores[r.core] := true;
  clusterFilter[c][w].state := (r.opcode = RD_U) ? UNIQUE : SHARED;
  globalFilter[g].clusters[c] := true;

  if waiting then
    tracker[t].clusterWay := w;
  else
    sendComplete(c, r.core, r.line, r.opcode = RD_U);
  endif;
  return true;
end;

procedure writeCompletion(t: Entry);
var g: GlobalSlot;
begin
  if tracker[t].kind = CLUSTER_VICTIM then
    g := tracker[t].globalWay;
    if g = -1 then
      error "cluster victim without a global way";
    endif;
    if !globalFilter[g].valid then
      error "completion finds its global entry gone";
    endif;
    if globalFilter[g].line != tracker[t].line then
      error "completion finds its global way holding another line";
    endif;
    if findCluster(tracker[t].cluster, tracker[t].line) != -1 then
      error "completion clears the bit of a live cluster entry";
    endif;
    globalFilter[g].clusters[tracker[t].cluster] := false;
    if noClusters(globalFilter[g].clusters) then
      clearGlobalEntry(g);
    endif;
  else
    sendComplete(tracker[t].cluster, tracker[t].core, tracker[t].line, tracker[t].unique);
  endif;
  entryFreed(t);
end;

-- One clock edge

procedure writeBack(op: Operation);
var
  c: Cluster;
  done: boolean;
begin
  if op.completion then
    writeCompletion(op.entry);
  else
    c := op.cluster;
    if request[c].opcode = EVICT then
      writeEvict(c);
      done := true;
    else
      done := writeRead(c, op);
    endif;

    -- report an uncorrectable word once per request
    if done then
      if setDamaged() & !op.reported then
        countError(c);
      endif;
      freeRequest(c);
    else
      if damagedLevel(c, op) & !op.reported then
        countError(c);
        request[c].reported := true;
      endif;
      request[c].issued := false;
      request[c].waiting := true;
    endif;
  endif;
end;

procedure issue(var op: Operation);
var
  l: Line;
  allocating: 0..5;
begin
  -- P1 compares, registered into the ingress stall
  if op.completion then
    l := tracker[op.entry].line;
    -- Skip the tracker compare for a completion.  Cluster victims of one line
    -- in two clusters hold two entries, and their completions would block
    -- each other.
    op.kill := setBusy() | !snoopSpace(tracker[op.entry].cluster, 1);
  else
    l := request[op.cluster].line;
    op.reported := request[op.cluster].reported;
    allocating := allocatingInFlight() + 1;
    op.kill := lineMatch(l) | setBusy()
               | freeEntries() < 2 * allocating;
    for d: Cluster do
      if !snoopSpace(d, REQUEST_WORDS) then
        op.kill := true;
      endif;
    endfor;
  endif;

  -- P1 set match, masking the ways that live entries keep
  for g: GlobalWay do
    op.globalMask[g] := false;
  endfor;
  for w: ClusterWay do
    op.clusterMask[w] := false;
  endfor;
  for t: Entry do
    if tracker[t].valid then
      if tracker[t].globalWay != -1 then
        op.globalMask[tracker[t].globalWay] := true;
      endif;
      if !op.completion & tracker[t].clusterWay != -1 then
        if tracker[t].cluster = op.cluster then
          op.clusterMask[tracker[t].clusterWay] := true;
        endif;
      endif;
    endif;
  endfor;
  if op.completion then
    undefine op.reported;
    undefine op.globalMask;
    undefine op.clusterMask;
  endif;
end;

procedure clockEdge(var op: Operation);
begin
  -- P6 write-back, modelled one edge before the macro samples it
  if pipe[6].valid & !pipe[6].kill then
    writeBack(pipe[6]);
  endif;

  -- P2 registered stall drops the operation, and its source retries
  if pipe[2].valid & pipe[2].kill then
    if pipe[2].completion then
      tracker[pipe[2].entry].issued := false;
    else
      request[pipe[2].cluster].issued := false;
    endif;
    undefine pipe[2];
    pipe[2].valid := false;
  endif;

  -- read of a live operation at the end of P2
  if pipe[2].valid then
    for s: 3..7 do
      if pipe[s].valid & !pipe[s].kill then
        error "P2 reads a set that a later stage has yet to write";
      endif;
    endfor;
  endif;

  -- advance
  for i: 0..4 do
    pipe[7-i] := pipe[6-i];
  endfor;
  pipe[2] := op;
  slot := !slot;
end;

-- Clock rules, one per arbiter choice

rule "clock, no issue"
  !slot
  | (forall c: Cluster do !request[c].valid | request[c].issued | request[c].waiting endforall
     & forall t: Entry do !tracker[t].valid | !tracker[t].done | tracker[t].issued endforall)
==>
var op: Operation;
begin
  undefine op;
  op.valid := false;
  clockEdge(op);
end;

ruleset c: Cluster do
  rule "clock, issue request"
    slot & request[c].valid & !request[c].issued & !request[c].waiting
  ==>
  var op: Operation;
  begin
    undefine op;
    op.valid := true;
    op.completion := false;
    op.cluster := c;
    issue(op);
    request[c].issued := true;
    clockEdge(op);
  end;
endruleset;

ruleset t: Entry do
  rule "clock, issue completion"
    slot & tracker[t].valid & tracker[t].done & !tracker[t].issued
  ==>
  var op: Operation;
  begin
    undefine op;
    op.valid := true;
    op.completion := true;
    op.entry := t;
    issue(op);
    tracker[t].issued := true;
    clockEdge(op);
  end;
endruleset;

-- Cores and clusters

ruleset c: Cluster; k: Core; l: Line do
  rule "core reads shared"
    !request[c].valid & !outstanding[c][k].valid & requestRoom()
    & held[c][k][l] = NONE
  ==>
  begin
    request[c].valid := true;
    request[c].issued := false;
    request[c].core := k;
    request[c].opcode := RD_S;
    request[c].line := l;
    outstanding[c][k].valid := true;
    outstanding[c][k].opcode := RD_S;
    outstanding[c][k].line := l;
  end;

  rule "core reads unique"
    !request[c].valid & !outstanding[c][k].valid & requestRoom()
    & held[c][k][l] != UNIQUE
  ==>
  begin
    request[c].valid := true;
    request[c].issued := false;
    request[c].core := k;
    request[c].opcode := RD_U;
    request[c].line := l;
    outstanding[c][k].valid := true;
    outstanding[c][k].opcode := RD_U;
    outstanding[c][k].line := l;
  end;

  rule "core drops line"
    !request[c].valid & !outstanding[c][k].valid & requestRoom()
    & held[c][k][l] != NONE
  ==>
  begin
    held[c][k][l] := NONE;
    request[c].valid := true;
    request[c].issued := false;
    request[c].core := k;
    request[c].opcode := EVICT;
    request[c].line := l;
    outstanding[c][k].valid := true;
    outstanding[c][k].opcode := EVICT;
    outstanding[c][k].line := l;
  end;
endruleset;

-- An acknowledge reaches the slice in the step in which its INV is taken
procedure takeAck(c: Cluster; t: Entry);
begin
  if !tracker[t].valid then
    error "ack for a free tracker entry";
  endif;
  if !tracker[t].acks[c] then
    error "ack that the tracker entry does not expect";
  endif;
  tracker[t].acks[c] := false;
  if noClusters(tracker[t].acks) then
    if tracker[t].kind = GLOBAL_VICTIM then
      entryFreed(t);
    else
      tracker[t].done := true;
    endif;
  endif;
end;

ruleset c: Cluster do
  rule "cluster takes snoop-out word"
    snoopCount[c] > 0
  ==>
  var s: Snoop;
  begin
    s := snoopQueue[c][0];
    popSnoop(c);
    if s.kind = CMP then
      if !outstanding[c][s.core].valid | outstanding[c][s.core].line != s.line then
        error "CMP without a matching request";
      endif;
      switch outstanding[c][s.core].opcode
      case RD_S:
        if s.unique | held[c][s.core][s.line] != NONE then
          error "unexpected CMP for RD_S";
        endif;
        held[c][s.core][s.line] := SHARED;
      case RD_U:
        if !s.unique then
          error "unexpected CMP for RD_U";
        endif;
        held[c][s.core][s.line] := UNIQUE;
      case EVICT:
        if s.unique | held[c][s.core][s.line] != NONE then
          error "unexpected CMP for EVICT";
        endif;
      endswitch;
      undefine outstanding[c][s.core];
      outstanding[c][s.core].valid := false;
    else
      for k: Core do
        if s.cores[k] then
          if held[c][k][s.line] = NONE
             & !(outstanding[c][k].valid & outstanding[c][k].opcode = EVICT
                 & outstanding[c][k].line = s.line) then
            error "INV to a core that neither holds nor dropped the line";
          endif;
          held[c][k][s.line] := NONE;
        endif;
      endfor;
      takeAck(c, s.entry);
    endif;
  end;
endruleset;

-- Damage and its clear by software

-- A word turns uncorrectable only in a free way. Under a live entry it would
-- lose copies that the filter tracks, which the error bit reports and no
-- invariant of the model can hold across.
ruleset g: GlobalWay do
  rule "global word turns uncorrectable"
    damagedWays() < DAMAGED_WAYS & !globalDamaged[g] & !globalFilter[g].valid
  ==>
  begin
    globalDamaged[g] := true;
  end;

  rule "software clears damaged global way"
    globalDamaged[g]
  ==>
  begin
    globalDamaged[g] := false;
    wakeRequests();
  end;
endruleset;

ruleset c: Cluster; w: ClusterWay do
  rule "cluster word turns uncorrectable"
    damagedWays() < DAMAGED_WAYS & !clusterDamaged[c][w] & clusterFilter[c][w].state = NONE
  ==>
  begin
    clusterDamaged[c][w] := true;
  end;

  rule "software clears damaged cluster way"
    clusterDamaged[c][w]
  ==>
  begin
    clusterDamaged[c][w] := false;
    wakeRequests();
  end;
endruleset;

startstate
begin
  for c: Cluster do
    for k: Core do
      for l: Line do
        held[c][k][l] := NONE;
      endfor;
    endfor;
    freeRequest(c);
    for k: Core do
      undefine outstanding[c][k];
      outstanding[c][k].valid := false;
    endfor;
    snoopCount[c] := 0;
    undefine snoopQueue[c];
    for w: ClusterWay do
      clearClusterEntry(c, w);
      clusterDamaged[c][w] := false;
    endfor;
  endfor;
  for g: GlobalWay do
    clearGlobalEntry(g);
    globalDamaged[g] := false;
  endfor;
  for t: Entry do
    release(t);
  endfor;
  for s: Stage do
    undefine pipe[s];
    pipe[s].valid := false;
  endfor;
  slot := true;
end;

-- Properties

function singleWriter(): boolean;
begin
  for l: Line do
    for c: Cluster do
      for k: Core do
        if held[c][k][l] = UNIQUE then
          for d: Cluster do
            for j: Core do
              if held[d][j][l] != NONE & !(d = c & j = k) then
                return false;
              endif;
            endfor;
          endfor;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

-- A copy is in both filter levels, or a live entry is still invalidating it
function copiesIncluded(): boolean;
var
  w: ClusterSlot;
  g: GlobalSlot;
  covered: boolean;
begin
  for c: Cluster do
    for l: Line do
      w := findCluster(c, l);
      g := findGlobal(l);
      for k: Core do
        if held[c][k][l] != NONE then
          covered := w != -1 & g != -1;
          if covered then
            covered := clusterFilter[c][w].cores[k] & globalFilter[g].clusters[c];
          endif;
          if !covered then
            for t: Entry do
              if tracker[t].valid then
                if tracker[t].line = l & tracker[t].acks[c] then
                  covered := true;
                endif;
              endif;
            endfor;
          endif;
          if !covered then
            return false;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

function entriesIncluded(): boolean;
var g: GlobalSlot;
begin
  for c: Cluster do
    for w: ClusterWay do
      if clusterFilter[c][w].state != NONE then
        if noCores(clusterFilter[c][w].cores) then
          return false;
        endif;
        g := findGlobal(clusterFilter[c][w].line);
        if g = -1 then
          return false;
        endif;
        if !globalFilter[g].clusters[c] then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function staleBitsTracked(): boolean;
var found: boolean;
begin
  for g: GlobalWay do
    if globalFilter[g].valid then
      for c: Cluster do
        if globalFilter[g].clusters[c] & findCluster(c, globalFilter[g].line) = -1 then
          found := false;
          for t: Entry do
            if tracker[t].valid then
              if tracker[t].kind = CLUSTER_VICTIM & tracker[t].line = globalFilter[g].line
                 & tracker[t].cluster = c then
                found := true;
              endif;
            endif;
          endfor;
          if !found then
            return false;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function drained(): boolean;
begin
  for t: Entry do
    if tracker[t].valid then
      return false;
    endif;
  endfor;
  for c: Cluster do
    if !idle(c) | snoopCount[c] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function flagsCarried(): boolean;
begin
  for s: 2..6 do
    if pipe[s].valid & !pipe[s].kill & !pipe[s].completion then
      if pipe[s].reported != request[pipe[s].cluster].reported then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- A request that waits over damaged ways has reported, unless a live entry
-- will wake it for a try that reports. A way can turn uncorrectable while the
-- request waits for a held way of its other level, and that does not wake it.
function damagedWaitsReported(): boolean;
var none: Operation;
begin
  undefine none;
  for g: GlobalWay do
    none.globalMask[g] := false;
  endfor;
  for w: ClusterWay do
    none.clusterMask[w] := false;
  endfor;
  for c: Cluster do
    if request[c].valid & request[c].waiting & !request[c].counted then
      if damagedLevel(c, none) & freeEntries() = TRACKER_ENTRIES then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "single writer" singleWriter();
invariant "inclusion of every copy" copiesIncluded();
invariant "inclusion of cluster entries" entriesIncluded();
invariant "stale global bit only under a cluster victim" staleBitsTracked();
invariant "operation carries the reported flag of its request" flagsCarried();
invariant "request waiting over damaged ways has reported or will retry" damagedWaitsReported();
liveness "slice can always drain" drained();
