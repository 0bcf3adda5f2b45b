-- Snoop filter message model

const
  CLUSTERS: 2;
  CORES: 2;
  LINES: 3;
  GLOBAL_WAYS: 2;
  CLUSTER_WAYS: 1;
  TRACKER_ENTRIES: 4;
  SNOOP_DEPTH: 4;

  -- Set to let one core send an EVICT while another core of its cluster has
  -- a read in flight. make model leaves it clear to stay within its time limit.
  EVICT_BESIDE_READ: false;

  -- Set to let a cluster hold back a CMP while its own EVICT waits in the
  -- request register. The interface forbids this, and with EVICT_BESIDE_READ
  -- also set the model deadlocks.
  WITHHOLD_CMP: false;

type
  Cluster: scalarset(CLUSTERS);
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  Entry: scalarset(TRACKER_ENTRIES);
  GlobalWay: 0..GLOBAL_WAYS-1;
  ClusterWay: 0..CLUSTER_WAYS-1;
  GlobalSlot: -1..GLOBAL_WAYS-1;
  ClusterSlot: -1..CLUSTER_WAYS-1;

  CopyState: enum { NONE, SHARED, UNIQUE };
  Opcode: enum { RD_S, RD_U, EVICT };
  SnoopKind: enum { INV, CMP };
  EntryKind: enum { CLUSTER_VICTIM, GLOBAL_VICTIM, WAIT_CMP, REMOTE_SNOOP };
  RemoteState: enum { REMOTE_IDLE, RSNP_SENT, RSNP_SERVING, RSNP_RSP_SENT };

  CoreMask: array[Core] of boolean;
  ClusterMask: array[Cluster] of boolean;

  Request: record
    core: Core;
    opcode: Opcode;
    line: Line;
  end;

  -- INV uses cores and entry, CMP uses core and unique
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

  -- cluster and core name the requester of WAIT_CMP and the owner of CLUSTER_VICTIM
  TrackerEntry: record
    valid: boolean;
    kind: EntryKind;
    line: Line;
    cluster: Cluster;
    core: Core;
    unique: boolean;
    acks: ClusterMask;
    done: boolean;
  end;

  Outstanding: record
    valid: boolean;
    opcode: Opcode;
    line: Line;
  end;

var
  held: array[Cluster] of array[Core] of array[Line] of CopyState;
  outstanding: array[Cluster] of array[Core] of Outstanding;
  requestValid: array[Cluster] of boolean;
  request: array[Cluster] of Request;
  snoopCount: array[Cluster] of 0..SNOOP_DEPTH;
  snoopQueue: array[Cluster] of array[0..SNOOP_DEPTH-1] of Snoop;
  clusterFilter: array[Cluster] of array[ClusterWay] of ClusterEntry;
  globalFilter: array[GlobalWay] of GlobalEntry;
  tracker: array[Entry] of TrackerEntry;
  remoteState: RemoteState;
  remoteLine: Line;

-- Filter and tracker lookups

function lineTracked(l: Line): boolean;
begin
  for t: Entry do
    if tracker[t].valid & tracker[t].line = l then
      return true;
    endif;
  endfor;
  return false;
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

function findGlobal(l: Line): GlobalSlot;
begin
  for g: GlobalWay do
    if globalFilter[g].valid & globalFilter[g].line = l then
      return g;
    endif;
  endfor;
  return -1;
end;

function freeGlobalWay(): GlobalSlot;
begin
  for g: GlobalWay do
    if !globalFilter[g].valid then
      return g;
    endif;
  endfor;
  return -1;
end;

function findCluster(c: Cluster; l: Line): ClusterSlot;
begin
  for w: ClusterWay do
    if clusterFilter[c][w].state != NONE & clusterFilter[c][w].line = l then
      return w;
    endif;
  endfor;
  return -1;
end;

function freeClusterWay(c: Cluster): ClusterSlot;
begin
  for w: ClusterWay do
    if clusterFilter[c][w].state = NONE then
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

-- True when the global victim (if any) frees a way in cluster c
function victimFreesCluster(c: Cluster; victim: GlobalSlot): boolean;
begin
  if victim = -1 then
    return false;
  endif;
  return findCluster(c, globalFilter[victim].line) != -1;
end;

-- Tracker entries an operation allocates, or -1 when it has to retry
function entriesNeeded(c: Cluster; gway: GlobalWay; cway: ClusterWay): -1..3;
var
  r: Request;
  n: 0..3;
  g: GlobalSlot;
  victim: GlobalSlot;
  w: ClusterSlot;
  others: boolean;
begin
  r := request[c];
  if lineTracked(r.line) then
    return -1;
  endif;
  if r.opcode = EVICT then
    if gway != 0 | cway != 0 then
      return -1;
    endif;
    return 0;
  endif;

  -- global level
  n := 0;
  victim := -1;
  g := findGlobal(r.line);
  if g = -1 & freeGlobalWay() = -1 then
    if lineTracked(globalFilter[gway].line) then
      return -1;
    endif;
    victim := gway;
    n := n + 1;
  elsif gway != 0 then
    return -1;
  endif;

  -- cluster level
  w := findCluster(c, r.line);
  if w = -1 & freeClusterWay(c) = -1 & !victimFreesCluster(c, victim) then
    if lineTracked(clusterFilter[c][cway].line) then
      return -1;
    endif;
    n := n + 1;
  elsif cway != 0 then
    return -1;
  endif;

  -- other holders to invalidate first
  others := false;
  if g != -1 then
    for d: Cluster do
      w := findCluster(d, r.line);
      if w != -1 then
        for k: Core do
          if clusterFilter[d][w].cores[k] & !(d = c & k = r.core) then
            if r.opcode = RD_U | clusterFilter[d][w].state = UNIQUE then
              others := true;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;
  if others then
    n := n + 1;
  endif;
  return n;
end;

-- One read in flight per cluster keeps the state space within the run time
function noOutstanding(c: Cluster): boolean;
begin
  for k: Core do
    if outstanding[c][k].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- An EVICT beside another core's read lets a CMP wait ahead of it
function evictRoom(c: Cluster; k: Core): boolean;
begin
  if !EVICT_BESIDE_READ then
    return noOutstanding(c);
  endif;
  for j: Core do
    if outstanding[c][j].valid & (j = k | outstanding[c][j].opcode = EVICT) then
      return false;
    endif;
  endfor;
  return true;
end;

function canServe(c: Cluster; gway: GlobalWay; cway: ClusterWay): boolean;
var n: -1..3;
begin
  n := entriesNeeded(c, gway, cway);
  return n >= 0 & n <= freeEntries();
end;

-- Message sends

procedure sendInvalidate(c: Cluster; l: Line; cores: CoreMask; t: Entry);
var s: Snoop;
begin
  assert snoopCount[c] < SNOOP_DEPTH "snoop-out queue overflow";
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

function allocate(kind: EntryKind; l: Line): Entry;
begin
  for t: Entry do
    if !tracker[t].valid then
      undefine tracker[t];
      tracker[t].valid := true;
      tracker[t].kind := kind;
      tracker[t].line := l;
      tracker[t].done := false;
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

procedure popSnoop(c: Cluster);
begin
  for i: 0..SNOOP_DEPTH-2 do
    snoopQueue[c][i] := snoopQueue[c][i+1];
  endfor;
  undefine snoopQueue[c][SNOOP_DEPTH-1];
  snoopCount[c] := snoopCount[c] - 1;
end;

-- Global victim: every holding cluster loses its entry at once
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
      assert w != -1 "global bit without a cluster entry";
      sendInvalidate(d, v, clusterFilter[d][w].cores, t);
      tracker[t].acks[d] := true;
      clearClusterEntry(d, w);
    endif;
  endfor;
  clearGlobalEntry(g);
end;

-- Cluster victim: the global bit stays until the completion operation
procedure evictCluster(c: Cluster; w: ClusterWay);
var t: Entry;
begin
  t := allocate(CLUSTER_VICTIM, clusterFilter[c][w].line);
  tracker[t].cluster := c;
  tracker[t].acks[c] := true;
  sendInvalidate(c, clusterFilter[c][w].line, clusterFilter[c][w].cores, t);
  clearClusterEntry(c, w);
end;

-- Slice operations

procedure serveEvict(c: Cluster; r: Request);
var
  w: ClusterSlot;
  g: GlobalSlot;
begin
  w := findCluster(c, r.line);
  if w != -1 then
    if clusterFilter[c][w].cores[r.core] then
      clusterFilter[c][w].cores[r.core] := false;
      if noCores(clusterFilter[c][w].cores) then
        clearClusterEntry(c, w);
        g := findGlobal(r.line);
        assert g != -1 "cluster entry without a global entry";
        globalFilter[g].clusters[c] := false;
        if noClusters(globalFilter[g].clusters) then
          clearGlobalEntry(g);
        endif;
      endif;
    endif;
  endif;
  sendComplete(c, r.core, r.line, false);
end;

procedure serveRead(c: Cluster; r: Request; gway: GlobalWay; cway: ClusterWay);
var
  g: GlobalSlot;
  w: ClusterSlot;
  t: Entry;
  waiting: boolean;
  cores: CoreMask;
begin
  -- global entry, with a victim when the set is full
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

  -- invalidate other holders and remove them from the filter now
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
        elsif clusterFilter[d][w].state = UNIQUE then
          error "unique entry with more than one core";
        endif;
      endif;
    endif;
  endfor;

  -- requester's cluster entry, with a victim when the way is taken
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

  if !waiting then
    sendComplete(c, r.core, r.line, r.opcode = RD_U);
  endif;
end;

-- Cores issue requests

ruleset c: Cluster; k: Core; l: Line do
  rule "core reads shared"
    !requestValid[c] & held[c][k][l] = NONE & noOutstanding(c)
  ==>
  begin
    outstanding[c][k].valid := true;
    outstanding[c][k].opcode := RD_S;
    outstanding[c][k].line := l;
    request[c].core := k;
    request[c].opcode := RD_S;
    request[c].line := l;
    requestValid[c] := true;
  end;

  rule "core reads unique"
    !requestValid[c] & held[c][k][l] != UNIQUE & noOutstanding(c)
  ==>
  begin
    outstanding[c][k].valid := true;
    outstanding[c][k].opcode := RD_U;
    outstanding[c][k].line := l;
    request[c].core := k;
    request[c].opcode := RD_U;
    request[c].line := l;
    requestValid[c] := true;
  end;

  rule "core drops line"
    !requestValid[c] & held[c][k][l] != NONE & evictRoom(c, k)
  ==>
  begin
    held[c][k][l] := NONE;
    outstanding[c][k].valid := true;
    outstanding[c][k].opcode := EVICT;
    outstanding[c][k].line := l;
    request[c].core := k;
    request[c].opcode := EVICT;
    request[c].line := l;
    requestValid[c] := true;
  end;
endruleset;

-- Slice serves a cluster request

ruleset c: Cluster; gway: GlobalWay; cway: ClusterWay do
  rule "slice serves request"
    requestValid[c] & canServe(c, gway, cway)
  ==>
  var r: Request;
  begin
    r := request[c];
    undefine request[c];
    requestValid[c] := false;
    if r.opcode = EVICT then
      serveEvict(c, r);
    else
      serveRead(c, r, gway, cway);
    endif;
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
    switch tracker[t].kind
    case GLOBAL_VICTIM:
      release(t);
    case REMOTE_SNOOP:
      for d: Cluster do
        for k: Core do
          if held[d][k][tracker[t].line] != NONE then
            error "RSNP_RSP sent while a core holds the line";
          endif;
        endfor;
      endfor;
      remoteState := RSNP_RSP_SENT;
      release(t);
    else
      tracker[t].done := true;
    endswitch;
  endif;
end;

-- Cluster takes the head snoop-out word

ruleset c: Cluster do
  rule "cluster takes snoop-out word"
    snoopCount[c] > 0
    & !(WITHHOLD_CMP & snoopQueue[c][0].kind = CMP & requestValid[c] & request[c].opcode = EVICT)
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

-- Completion operation of an entry whose acks are back

ruleset t: Entry do
  rule "slice runs completion"
    tracker[t].valid & tracker[t].done
  ==>
  var
    g: GlobalSlot;
  begin
    if tracker[t].kind = CLUSTER_VICTIM then
      assert findCluster(tracker[t].cluster, tracker[t].line) = -1 "victim line back in its cluster";
      g := findGlobal(tracker[t].line);
      assert g != -1 "cluster victim without a global entry";
      globalFilter[g].clusters[tracker[t].cluster] := false;
      if noClusters(globalFilter[g].clusters) then
        clearGlobalEntry(g);
      endif;
    else
      sendComplete(tracker[t].cluster, tracker[t].core, tracker[t].line, tracker[t].unique);
    endif;
    release(t);
  end;
endruleset;

-- Remote chiplet

ruleset l: Line do
  rule "remote sends RSNP"
    remoteState = REMOTE_IDLE
  ==>
  begin
    remoteState := RSNP_SENT;
    remoteLine := l;
  end;
endruleset;

rule "slice serves RSNP"
  remoteState = RSNP_SENT & !lineTracked(remoteLine) & freeEntries() >= 1
==>
var
  g: GlobalSlot;
  w: ClusterSlot;
  t: Entry;
begin
  g := findGlobal(remoteLine);
  if g = -1 then
    for d: Cluster do
      for k: Core do
        if held[d][k][remoteLine] != NONE then
          error "RSNP_RSP sent while a core holds the line";
        endif;
      endfor;
    endfor;
    remoteState := RSNP_RSP_SENT;
  else
    t := allocate(REMOTE_SNOOP, remoteLine);
    for d: Cluster do
      if globalFilter[g].clusters[d] then
        w := findCluster(d, remoteLine);
        assert w != -1 "global bit without a cluster entry";
        sendInvalidate(d, remoteLine, clusterFilter[d][w].cores, t);
        tracker[t].acks[d] := true;
        clearClusterEntry(d, w);
      endif;
    endfor;
    clearGlobalEntry(g);
    remoteState := RSNP_SERVING;
  end;
end;

rule "remote takes RSNP_RSP"
  remoteState = RSNP_RSP_SENT
==>
begin
  remoteState := REMOTE_IDLE;
  undefine remoteLine;
end;

-- Reset

startstate
begin
  for c: Cluster do
    for k: Core do
      for l: Line do
        held[c][k][l] := NONE;
      endfor;
      undefine outstanding[c][k];
      outstanding[c][k].valid := false;
    endfor;
    requestValid[c] := false;
    undefine request[c];
    snoopCount[c] := 0;
    undefine snoopQueue[c];
    for w: ClusterWay do
      clearClusterEntry(c, w);
    endfor;
  endfor;
  for g: GlobalWay do
    clearGlobalEntry(g);
  endfor;
  for t: Entry do
    release(t);
  endfor;
  remoteState := REMOTE_IDLE;
  undefine remoteLine;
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

-- The filter names a core without a copy only while its EVICT or CMP is in flight
function holdersExact(): boolean;
var l: Line;
begin
  for c: Cluster do
    for w: ClusterWay do
      if clusterFilter[c][w].state != NONE then
        l := clusterFilter[c][w].line;
        for k: Core do
          if clusterFilter[c][w].cores[k] & held[c][k][l] = NONE then
            if !outstanding[c][k].valid then
              return false;
            endif;
            if outstanding[c][k].line != l then
              return false;
            endif;
          endif;
        endfor;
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

function uniqueHasOneCore(): boolean;
var n: 0..CORES;
begin
  for c: Cluster do
    for w: ClusterWay do
      if clusterFilter[c][w].state = UNIQUE then
        n := 0;
        for k: Core do
          if clusterFilter[c][w].cores[k] then
            n := n + 1;
          endif;
        endfor;
        if n != 1 then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function drained(): boolean;
begin
  if remoteState != REMOTE_IDLE then
    return false;
  endif;
  for t: Entry do
    if tracker[t].valid then
      return false;
    endif;
  endfor;
  for c: Cluster do
    if requestValid[c] | snoopCount[c] != 0 | !noOutstanding(c) then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "single writer" singleWriter();
invariant "inclusion of every copy" copiesIncluded();
invariant "inclusion of cluster entries" entriesIncluded();
invariant "filter over-approximation" holdersExact();
invariant "stale global bit only under a cluster victim" staleBitsTracked();
invariant "unique entry has one core" uniqueHasOneCore();
liveness "slice can always drain" drained();
