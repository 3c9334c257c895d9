-- ============================================================================
-- l1d_messages.m : message model of the tag and fill protocol
-- ============================================================================

const
  CORES        : 3;
  WAYS         : 2;
  LINES        : 2;
  SECTORS      : 2;
  SLOTS        : 2;
  SPINE_DEPTH  : 1;
  LC_DEPTH     : 2;
  RC_DEPTH     : 1;
  INSTALL_DEPTH: 2;
  L2_DEPTH     : 8;
  STORES       : 2;
  CHANGES      : 1;

  -- requests and configuration changes in one run
  REQUESTS     : 2;

  -- false reproduces the counterexample of the owner hold
  HOLD_ON_FILL : true;

type
  Core     : scalarset(CORES);
  Way      : scalarset(WAYS);
  Line     : scalarset(LINES);
  Slot     : scalarset(SLOTS);
  Sector   : scalarset(SECTORS);
  Version  : 0..STORES;
  Mask     : array [Sector] of boolean;
  Floors   : array [Sector] of Version;

  Datum : record
    line    : Line;
    version : Version;
  end;

  LineData : array [Sector] of Datum;

  Request : record
    write   : boolean;
    line    : Line;
    sectors : Mask;
  end;

  Op : enum { OP_READ, OP_STORE, OP_FILL, OP_RETURN };

  Command : record
    op      : Op;
    way     : Way;
    line    : Line;
    sectors : Mask;
    slot    : Slot;
    version : Version;
    floor   : Floors;
  end;

  Kind : enum { FROM_L2, FROM_REMOTE, SECTOR_FILL };

  FillSlot : record
    busy     : boolean;
    kind     : Kind;
    line     : Line;
    want     : Mask;
    owed     : Mask;
    arrived  : Mask;
    data     : LineData;
    floor    : Floors;
    way      : Way;
    reserved : boolean;
    decided  : boolean;
    poisoned : boolean;
  end;

  RemoteRead : record
    way     : Way;
    sectors : Mask;
    slot    : Slot;
  end;

  Install : record
    core    : Core;
    way     : Way;
    line    : Line;
    sectors : Mask;
    add     : boolean;
  end;

  L2Request : record
    write   : boolean;
    core    : Core;
    slot    : Slot;
    line    : Line;
    sectors : Mask;
    version : Version;
  end;

  ConfigState : enum { CFG_IDLE, CFG_DRAIN };

var
  -- tag array and line valids
  tag         : array [Core] of array [Way] of Line;
  sector_valid: array [Core] of array [Way] of Mask;
  line_valid  : array [Core] of array [Way] of boolean;
  disabled    : array [Core] of array [Way] of boolean;
  changed     : array [Core] of array [Way] of boolean;
  sharing     : boolean;
  cfg_state   : ConfigState;
  changes_left: 0..CHANGES;
  requests_left : 0..REQUESTS;

  -- partition data banks
  bank        : array [Core] of array [Way] of array [Sector] of Datum;

  -- spine input FIFO
  spine_count : array [Core] of 0..SPINE_DEPTH;
  spine       : array [Core] of array [0..SPINE_DEPTH-1] of Request;

  -- command stream into each partition
  lc_count    : array [Core] of 0..LC_DEPTH;
  lc          : array [Core] of array [0..LC_DEPTH-1] of Command;

  -- remote command FIFOs, indexed owner then requester
  rc_count    : array [Core] of array [Core] of 0..RC_DEPTH;
  rc          : array [Core] of array [Core] of array [0..RC_DEPTH-1] of RemoteRead;

  -- fill slots
  slot        : array [Core] of array [Slot] of FillSlot;

  -- tag_update install queue
  install_count : 0..INSTALL_DEPTH;
  install       : array [0..INSTALL_DEPTH-1] of Install;

  -- L2 link in dispatch order, and L2 memory
  l2_count    : 0..L2_DEPTH;
  l2          : array [0..L2_DEPTH-1] of L2Request;
  memory      : array [Line] of array [Sector] of Version;

  -- store history for the data checks
  stores_left : 0..STORES;
  latest      : array [Line] of array [Sector] of Version;
  writer      : array [Line] of array [Sector] of array [1..STORES] of Core;

-- ============================================================================
-- Helpers
-- ============================================================================

function OneHot(s: Sector): Mask;
var m: Mask;
begin
  for t: Sector do
    m[t] := (t = s);
  end;
  return m;
end;

function Covers(have: Mask; want: Mask): boolean;
begin
  for s: Sector do
    if want[s] & !have[s] then
      return false;
    end;
  end;
  return true;
end;

function StoreSector(r: Request): Sector;
var found: Sector;
begin
  for s: Sector do
    if r.sectors[s] then
      found := s;
    end;
  end;
  return found;
end;

-- newest version of a sector written by a core other than c
function FloorOther(c: Core; l: Line; s: Sector): Version;
begin
  for v := STORES to 1 by -1 do
    if v <= latest[l][s] then
      if writer[l][s][v] != c then
        return v;
      end;
    end;
  end;
  return 0;
end;

function OwnWay(c: Core; l: Line): boolean;
begin
  return exists w: Way do
    line_valid[c][w] & !disabled[c][w] & tag[c][w] = l
  end;
end;

function PendingFill(c: Core; l: Line): boolean;
begin
  return exists t: Slot do
    slot[c][t].busy & slot[c][t].line = l
  end;
end;

function FreeSlot(c: Core): boolean;
begin
  return exists t: Slot do !slot[c][t].busy end;
end;

function LocalHit(c: Core; r: Request): boolean;
begin
  return exists w: Way do
    line_valid[c][w] & !disabled[c][w] & tag[c][w] = r.line
    & Covers(sector_valid[c][w], r.sectors)
  end;
end;

function RemoteOwner(c: Core; o: Core; r: Request): boolean;
begin
  if o = c | !sharing then
    return false;
  end;
  return exists w: Way do
    line_valid[o][w] & !disabled[o][w] & tag[o][w] = r.line
    & Covers(sector_valid[o][w], r.sectors)
  end;
end;

function AnyRemoteOwner(c: Core; r: Request): boolean;
begin
  return exists o: Core do RemoteOwner(c, o, r) end;
end;

function RemoteReadOn(o: Core; w: Way): boolean;
begin
  for d: Core do
    for i := 0 to RC_DEPTH-1 do
      if i < rc_count[o][d] then
        if rc[o][d][i].way = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function WriteQueuedTo(o: Core; w: Way): boolean;
begin
  for i := 0 to LC_DEPTH-1 do
    if i < lc_count[o] then
      if lc[o][i].op = OP_STORE & lc[o][i].way = w then
        return true;
      end;
      if HOLD_ON_FILL & lc[o][i].op = OP_FILL & lc[o][i].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function ReservedByOther(c: Core; w: Way; self: Slot): boolean;
begin
  for t: Slot do
    if t != self & slot[c][t].busy then
      if slot[c][t].reserved then
        if slot[c][t].way = w then
          return true;
        end;
      end;
    end;
  end;

  -- a chosen victim stays reserved until its install is written, even
  -- when the partition has already released the slot
  for i := 0 to INSTALL_DEPTH-1 do
    if i < install_count then
      if install[i].core = c & install[i].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function Eligible(c: Core; w: Way; self: Slot): boolean;
begin
  return !disabled[c][w] & !ReservedByOther(c, w, self) & !RemoteReadOn(c, w);
end;

function AnyReserved(): boolean;
begin
  return exists c: Core do exists t: Slot do
    slot[c][t].busy & slot[c][t].reserved
  end end;
end;

-- an invalid way that no command, remote read or install refers to holds
-- idle tag and data; forgetting them keeps equal states equal
function Referenced(c: Core; w: Way): boolean;
begin
  for i := 0 to LC_DEPTH-1 do
    if i < lc_count[c] then
      if lc[c][i].op != OP_RETURN then
        if lc[c][i].way = w then
          return true;
        end;
      end;
    end;
  end;
  for i := 0 to INSTALL_DEPTH-1 do
    if i < install_count then
      if install[i].core = c & install[i].way = w then
        return true;
      end;
    end;
  end;
  return RemoteReadOn(c, w);
end;

procedure ForgetIdle();
begin
  for c: Core do
    for w: Way do
      if !line_valid[c][w] then
        if !Referenced(c, w) then
          undefine tag[c][w];
          undefine sector_valid[c][w];
          undefine bank[c][w];
        end;
      else
        for s: Sector do
          if !sector_valid[c][w][s] & !Referenced(c, w) then
            undefine bank[c][w][s];
          end;
        end;
      end;
    end;
  end;
end;

-- R8: data of every requested sector belongs to the line and is not older
-- than the newest store whose verdict came before the load's verdict
procedure CheckLoad(l: Line; sectors: Mask; data: LineData; floor: Floors);
begin
  for s: Sector do
    if sectors[s] then
      if isundefined(data[s].version) then
        error "load returned a sector never written";
      end;
      if data[s].line != l then
        error "load returned another line's data";
      end;
      if data[s].version < floor[s] then
        error "load returned data older than a store before it";
      end;
    end;
  end;
end;

procedure Push(c: Core; cmd: Command);
begin
  assert lc_count[c] < LC_DEPTH "command stream overflow";
  lc[c][lc_count[c]] := cmd;
  lc_count[c] := lc_count[c] + 1;
end;

procedure PopCommand(c: Core);
begin
  for i := 0 to LC_DEPTH-1 do
    if i < LC_DEPTH-1 then
      lc[c][i] := lc[c][i+1];
    end;
  end;
  undefine lc[c][LC_DEPTH-1];
  lc_count[c] := lc_count[c] - 1;
end;

procedure PopRequest(c: Core);
begin
  for i := 0 to SPINE_DEPTH-1 do
    if i < SPINE_DEPTH-1 then
      spine[c][i] := spine[c][i+1];
    end;
  end;
  undefine spine[c][SPINE_DEPTH-1];
  spine_count[c] := spine_count[c] - 1;
end;

procedure SendL2(e: L2Request);
begin
  assert l2_count < L2_DEPTH "L2 queue overflow";
  l2[l2_count] := e;
  l2_count := l2_count + 1;
end;

procedure FreeSlotEntry(c: Core; t: Slot);
begin
  undefine slot[c][t];
  slot[c][t].busy := false;
end;

procedure Floor(l: Line; var f: Floors);
begin
  for s: Sector do
    f[s] := latest[l][s];
  end;
end;

-- allocate a fill slot and ask L2 for the requested sectors
procedure MissTo(c: Core; t: Slot; r: Request; kind: Kind);
var e: L2Request;
begin
  slot[c][t].busy     := true;
  slot[c][t].kind     := kind;
  slot[c][t].line     := r.line;
  slot[c][t].want     := r.sectors;
  slot[c][t].reserved := false;
  slot[c][t].decided  := false;
  slot[c][t].poisoned := false;
  Floor(r.line, slot[c][t].floor);
  for s: Sector do
    slot[c][t].arrived[s] := false;
    slot[c][t].owed[s]    := false;
  end;

  e.write   := false;
  e.core    := c;
  e.slot    := t;
  e.line    := r.line;
  e.sectors := r.sectors;
  SendL2(e);
end;

-- ============================================================================
-- Starting contents
-- ============================================================================

-- each core may hold one line, whole or in part, before the first request
ruleset c: Core; w: Way; l: Line; s: Sector do
  rule "preload one sector"
    requests_left = REQUESTS & changes_left = CHANGES
    & !exists v: Way do line_valid[c][v] end
  ==>
  begin
    tag[c][w]          := l;
    sector_valid[c][w] := OneHot(s);
    line_valid[c][w]   := true;
    bank[c][w][s].line    := l;
    bank[c][w][s].version := 0;
  end;
end;

ruleset c: Core; w: Way; l: Line do
  rule "preload whole line"
    requests_left = REQUESTS & changes_left = CHANGES
    & !exists v: Way do line_valid[c][v] end
  ==>
  begin
    tag[c][w]        := l;
    line_valid[c][w] := true;
    for s: Sector do
      sector_valid[c][w][s] := true;
      bank[c][w][s].line    := l;
      bank[c][w][s].version := 0;
    end;
  end;
end;


-- ============================================================================
-- Cores issue requests
-- ============================================================================

ruleset c: Core; l: Line; s: Sector do
  rule "load one sector"
    spine_count[c] < SPINE_DEPTH & cfg_state = CFG_IDLE & requests_left > 0
  ==>
  begin
    spine[c][spine_count[c]].write   := false;
    spine[c][spine_count[c]].line    := l;
    spine[c][spine_count[c]].sectors := OneHot(s);
    spine_count[c] := spine_count[c] + 1;
    requests_left  := requests_left - 1;
  end;

  rule "store"
    spine_count[c] < SPINE_DEPTH & cfg_state = CFG_IDLE & requests_left > 0 & stores_left > 0
  ==>
  begin
    spine[c][spine_count[c]].write   := true;
    spine[c][spine_count[c]].line    := l;
    spine[c][spine_count[c]].sectors := OneHot(s);
    spine_count[c] := spine_count[c] + 1;
    requests_left  := requests_left - 1;
    stores_left    := stores_left - 1;
  end;
end;

ruleset c: Core; l: Line do
  rule "load whole line"
    spine_count[c] < SPINE_DEPTH & cfg_state = CFG_IDLE & requests_left > 0
  ==>
  begin
    spine[c][spine_count[c]].write   := false;
    spine[c][spine_count[c]].line    := l;
    for s: Sector do
      spine[c][spine_count[c]].sectors[s] := true;
    end;
    spine_count[c] := spine_count[c] + 1;
    requests_left  := requests_left - 1;
  end;
end;

-- ============================================================================
-- Verdicts
-- ============================================================================

-- a verdict that cannot go on leaves the request at the head: a replay
function MayDecide(c: Core): boolean;
begin
  if spine_count[c] = 0 | cfg_state != CFG_IDLE then
    return false;
  end;

  -- R2
  if install_count > 0 then
    return false;
  end;

  -- R5
  if PendingFill(c, spine[c][0].line) & !LocalHit(c, spine[c][0]) then
    return false;
  end;

  return true;
end;

ruleset c: Core do
  rule "load verdict: local hit"
    MayDecide(c) & !spine[c][0].write & LocalHit(c, spine[c][0])
    & lc_count[c] < LC_DEPTH
  ==>
  var r: Request;
      cmd: Command;
  begin
    r := spine[c][0];
    for w: Way do
      if line_valid[c][w] & !disabled[c][w] & tag[c][w] = r.line then
        cmd.op      := OP_READ;
        cmd.way     := w;
        cmd.line    := r.line;
        cmd.sectors := r.sectors;
        Floor(r.line, cmd.floor);
      end;
    end;
    Push(c, cmd);
    PopRequest(c);
  end;

  -- R10
  ruleset t: Slot do
    rule "load verdict: sector fill"
      MayDecide(c) & !spine[c][0].write & OwnWay(c, spine[c][0].line)
      & !LocalHit(c, spine[c][0]) & !slot[c][t].busy & l2_count < L2_DEPTH
    ==>
    var r: Request;
    begin
      r := spine[c][0];
      MissTo(c, t, r, SECTOR_FILL);
      for w: Way do
        if line_valid[c][w] & !disabled[c][w] & tag[c][w] = r.line then
          slot[c][t].way      := w;
          slot[c][t].reserved := true;
        end;
      end;
      PopRequest(c);
    end;

    rule "load verdict: miss"
      MayDecide(c) & !spine[c][0].write & !OwnWay(c, spine[c][0].line)
      & !AnyRemoteOwner(c, spine[c][0]) & !slot[c][t].busy & l2_count < L2_DEPTH
    ==>
    begin
      MissTo(c, t, spine[c][0], FROM_L2);
      PopRequest(c);
    end;

    ruleset o: Core do
      rule "load verdict: remote hit"
        MayDecide(c) & !spine[c][0].write & !OwnWay(c, spine[c][0].line)
        & RemoteOwner(c, o, spine[c][0]) & !slot[c][t].busy
        & rc_count[o][c] < RC_DEPTH
      ==>
      var r: Request;
      begin
        r := spine[c][0];
        slot[c][t].busy     := true;
        slot[c][t].kind     := FROM_REMOTE;
        slot[c][t].line     := r.line;
        slot[c][t].want     := r.sectors;
        slot[c][t].reserved := false;
        slot[c][t].decided  := false;
        slot[c][t].poisoned := false;
        Floor(r.line, slot[c][t].floor);
        for s: Sector do
          slot[c][t].arrived[s] := false;
          slot[c][t].owed[s]    := false;
        end;

        for w: Way do
          if line_valid[o][w] & !disabled[o][w] & tag[o][w] = r.line then
            rc[o][c][rc_count[o][c]].way     := w;
            rc[o][c][rc_count[o][c]].sectors := r.sectors;
            rc[o][c][rc_count[o][c]].slot    := t;
          end;
        end;
        rc_count[o][c] := rc_count[o][c] + 1;
        PopRequest(c);
      end;
    end;
  end;

  rule "store verdict"
    MayDecide(c) & spine[c][0].write & l2_count < L2_DEPTH
    & lc_count[c] < LC_DEPTH
  ==>
  var r: Request;
      s: Sector;
      e: L2Request;
      cmd: Command;
  begin
    r := spine[c][0];
    s := StoreSector(r);

    -- serialization point of the store
    latest[r.line][s] := latest[r.line][s] + 1;
    writer[r.line][s][latest[r.line][s]] := c;

    e.write   := true;
    e.core    := c;
    e.line    := r.line;
    e.sectors := r.sectors;
    e.version := latest[r.line][s];
    SendL2(e);

    -- local update
    for w: Way do
      if line_valid[c][w] & !disabled[c][w] & tag[c][w] = r.line then
        if sector_valid[c][w][s] then
          cmd.op      := OP_STORE;
          cmd.way     := w;
          cmd.line    := r.line;
          cmd.sectors := r.sectors;
          cmd.version := latest[r.line][s];
          Push(c, cmd);
        end;
      end;
    end;

    -- R3
    for o: Core do
      if o != c then
        for w: Way do
          if line_valid[o][w] & tag[o][w] = r.line then
            line_valid[o][w] := false;
          end;
        end;
      end;
    end;

    -- R4
    for o: Core do
      for t: Slot do
        if slot[o][t].busy then
          if slot[o][t].line = r.line then
            slot[o][t].poisoned := true;
          end;
        end;
      end;
    end;

    PopRequest(c);
    ForgetIdle();
  end;
end;

-- ============================================================================
-- L2 and the remote read path
-- ============================================================================

rule "L2 serves the oldest request"
  l2_count > 0
==>
var e: L2Request;
begin
  e := l2[0];
  for i := 0 to L2_DEPTH-1 do
    if i < L2_DEPTH-1 then
      l2[i] := l2[i+1];
    end;
  end;
  undefine l2[L2_DEPTH-1];
  l2_count := l2_count - 1;

  for s: Sector do
    if e.sectors[s] then
      if e.write then
        memory[e.line][s] := e.version;
            else
        alias fs: slot[e.core][e.slot] do
          if !fs.busy | fs.kind = FROM_REMOTE | fs.line != e.line then
            error "L2 read for a slot that does not expect it";
          end;
          fs.data[s].line    := e.line;
          fs.data[s].version := memory[e.line][s];

          -- a single beat is taken with its read; only lines of several
          -- sectors arrive piecewise
          if exists u: Sector do u != s & e.sectors[u] end then
            fs.owed[s] := true;
          else
            fs.arrived[s] := true;
          end;
        end;
      end;
    end;
  end;
end;

ruleset c: Core; t: Slot; s: Sector do
  rule "L2 beat into fill slot"
    slot[c][t].busy & slot[c][t].kind != FROM_REMOTE & slot[c][t].owed[s]
  ==>
  begin
    if slot[c][t].arrived[s] | !slot[c][t].want[s] then
      error "beat for a sector that is not expected";
    end;
    slot[c][t].owed[s]    := false;
    slot[c][t].arrived[s] := true;
  end;
end;

ruleset o: Core; d: Core do
  rule "owner grants a remote read"
    rc_count[o][d] > 0 & !WriteQueuedTo(o, rc[o][d][0].way)
  ==>
  var q: RemoteRead;
  begin
    q := rc[o][d][0];
    for i := 0 to RC_DEPTH-1 do
      if i < RC_DEPTH-1 then
        rc[o][d][i] := rc[o][d][i+1];
      end;
    end;
    undefine rc[o][d][RC_DEPTH-1];
    rc_count[o][d] := rc_count[o][d] - 1;

    alias fs: slot[d][q.slot] do
      if !fs.busy | fs.kind != FROM_REMOTE then
        error "remote line for a slot that does not expect it";
      end;
      for s: Sector do
        if q.sectors[s] then
          if fs.arrived[s] then
            error "remote sector arrived twice";
          end;
          fs.arrived[s] := true;
          fs.data[s]    := bank[o][q.way][s];
        end;
      end;
    end;

    ForgetIdle();
  end;
end;

-- ============================================================================
-- fill_ctrl decisions and tag_update
-- ============================================================================

function Complete(c: Core; t: Slot): boolean;
begin
  return slot[c][t].busy & !slot[c][t].decided
         & Covers(slot[c][t].arrived, slot[c][t].want);
end;

procedure QueueInstall(c: Core; t: Slot; add: boolean);
begin
  assert install_count < INSTALL_DEPTH "install queue overflow";
  install[install_count].core    := c;
  install[install_count].way     := slot[c][t].way;
  install[install_count].line    := slot[c][t].line;
  install[install_count].sectors := slot[c][t].want;
  install[install_count].add     := add;
  install_count := install_count + 1;
end;

procedure IssueFill(c: Core; t: Slot);
var cmd: Command;
begin
  cmd.op      := OP_FILL;
  cmd.way     := slot[c][t].way;
  cmd.line    := slot[c][t].line;
  cmd.sectors := slot[c][t].want;
  cmd.slot    := t;
  Push(c, cmd);
end;

procedure IssueReturn(c: Core; t: Slot);
var cmd: Command;
begin
  cmd.op   := OP_RETURN;
  cmd.slot := t;
  Push(c, cmd);
  slot[c][t].reserved := false;
  undefine slot[c][t].way;
end;

ruleset c: Core; t: Slot do
  rule "fill decision: return only"
    Complete(c, t) & lc_count[c] < LC_DEPTH
    & ( slot[c][t].poisoned
      | (slot[c][t].kind = SECTOR_FILL
         & !(line_valid[c][slot[c][t].way] & !disabled[c][slot[c][t].way]
             & tag[c][slot[c][t].way] = slot[c][t].line))
      | (slot[c][t].kind != SECTOR_FILL
         & !exists w: Way do Eligible(c, w, t) end) )
  ==>
  begin
    slot[c][t].decided := true;
    IssueReturn(c, t);
  end;

  rule "fill decision: sector fill"
    Complete(c, t) & lc_count[c] < LC_DEPTH & install_count < INSTALL_DEPTH
    & !slot[c][t].poisoned & slot[c][t].kind = SECTOR_FILL
    & line_valid[c][slot[c][t].way] & !disabled[c][slot[c][t].way]
    & tag[c][slot[c][t].way] = slot[c][t].line
  ==>
  begin
    slot[c][t].decided  := true;
    IssueFill(c, t);
    QueueInstall(c, t, true);
    slot[c][t].reserved := false;
  end;

  ruleset w: Way do
    rule "fill decision: victim"
      Complete(c, t) & lc_count[c] < LC_DEPTH & install_count < INSTALL_DEPTH
      & !slot[c][t].poisoned & slot[c][t].kind != SECTOR_FILL
      & Eligible(c, w, t)
    ==>
    begin
      slot[c][t].decided  := true;
      slot[c][t].way      := w;
      line_valid[c][w]    := false;
      IssueFill(c, t);
      QueueInstall(c, t, false);
      ForgetIdle();
    end;
  end;
end;

-- R1
rule "tag_update writes an install"
  install_count > 0
==>
var e: Install;
begin
  e := install[0];
  for i := 0 to INSTALL_DEPTH-1 do
    if i < INSTALL_DEPTH-1 then
      install[i] := install[i+1];
    end;
  end;
  undefine install[INSTALL_DEPTH-1];
  install_count := install_count - 1;

  if e.add then
    if !line_valid[e.core][e.way] | tag[e.core][e.way] != e.line then
      error "sector fill installs into a way that lost its line";
    end;
    for s: Sector do
      sector_valid[e.core][e.way][s] := sector_valid[e.core][e.way][s] | e.sectors[s];
    end;
  else
    tag[e.core][e.way]          := e.line;
    sector_valid[e.core][e.way] := e.sectors;
  end;
  line_valid[e.core][e.way] := true;
end;

-- ============================================================================
-- Partition command stream
-- ============================================================================

ruleset c: Core do
  rule "partition executes a command"
    lc_count[c] > 0
  ==>
  var cmd: Command;
      data: LineData;
  begin
    cmd := lc[c][0];
    PopCommand(c);

    switch cmd.op
    case OP_READ:
      for s: Sector do
        if cmd.sectors[s] then
          data[s] := bank[c][cmd.way][s];
        end;
      end;
      CheckLoad(cmd.line, cmd.sectors, data, cmd.floor);

    case OP_STORE:
      for s: Sector do
        if cmd.sectors[s] then
          bank[c][cmd.way][s].line    := cmd.line;
          bank[c][cmd.way][s].version := cmd.version;
        end;
      end;

    case OP_FILL:
      alias fs: slot[c][cmd.slot] do
        if !fs.busy | !fs.decided then
          error "FILL for a slot that is not decided";
        end;
        for s: Sector do
          if fs.want[s] then
            bank[c][cmd.way][s] := fs.data[s];
          elsif fs.kind != SECTOR_FILL then
            undefine bank[c][cmd.way][s];
          end;
        end;
        CheckLoad(fs.line, fs.want, fs.data, fs.floor);
      end;
      FreeSlotEntry(c, cmd.slot);

    case OP_RETURN:
      alias fs: slot[c][cmd.slot] do
        if !fs.busy | !fs.decided then
          error "RETURN for a slot that is not decided";
        end;
        CheckLoad(fs.line, fs.want, fs.data, fs.floor);
      end;
      FreeSlotEntry(c, cmd.slot);
    end;

    ForgetIdle();
  end;
end;

-- ============================================================================
-- Configuration change (R9)
-- ============================================================================

ruleset c: Core; w: Way do
  rule "configuration change: way disable"
    cfg_state = CFG_IDLE & changes_left > 0 & requests_left > 0
  ==>
  begin
    disabled[c][w] := !disabled[c][w];
    changed[c][w]  := true;
    changes_left   := changes_left - 1;
    requests_left  := requests_left - 1;
    cfg_state      := CFG_DRAIN;
  end;
end;

rule "configuration change: sharing"
  cfg_state = CFG_IDLE & changes_left > 0 & requests_left > 0
==>
begin
  sharing       := !sharing;
  changes_left  := changes_left - 1;
  requests_left := requests_left - 1;
  cfg_state    := CFG_DRAIN;
end;

rule "configuration change applied"
  cfg_state = CFG_DRAIN & !AnyReserved() & install_count = 0
==>
begin
  for c: Core do
    for w: Way do
      if changed[c][w] then
        line_valid[c][w] := false;
        changed[c][w]    := false;
      end;
    end;
  end;
  cfg_state := CFG_IDLE;
  ForgetIdle();
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for c: Core do
    for w: Way do
      undefine tag[c][w];
      undefine sector_valid[c][w];
      undefine bank[c][w];
      line_valid[c][w] := false;
      disabled[c][w]   := false;
      changed[c][w]    := false;
    end;
    spine_count[c] := 0;
    undefine spine[c];
    lc_count[c] := 0;
    undefine lc[c];
    for o: Core do
      rc_count[c][o] := 0;
      undefine rc[c][o];
    end;
    for t: Slot do
      FreeSlotEntry(c, t);
    end;
  end;

  sharing       := true;
  cfg_state     := CFG_IDLE;
  changes_left  := CHANGES;
  requests_left := REQUESTS;
  install_count := 0;
  undefine install;
  l2_count      := 0;
  undefine l2;
  stores_left   := STORES;
  undefine writer;
  for l: Line do
    for s: Sector do
      memory[l][s] := 0;
      latest[l][s] := 0;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no line twice in one core's set"
  forall c: Core do forall v: Way do forall w: Way do
    (v != w & line_valid[c][v] & line_valid[c][w]) -> tag[c][v] != tag[c][w]
  end end end;

invariant "no valid line in a disabled way"
  cfg_state = CFG_IDLE ->
  forall c: Core do forall w: Way do
    disabled[c][w] -> !line_valid[c][w]
  end end;

-- a copy with no write queued to its way holds its line's data, no older
-- than the newest store of another core
invariant "valid copies are fresh"
  forall c: Core do forall w: Way do forall s: Sector do
    (line_valid[c][w] & sector_valid[c][w][s] & !WriteQueuedTo(c, w)
     & !(exists i: 0..LC_DEPTH-1 do i < lc_count[c] & lc[c][i].op = OP_FILL & lc[c][i].way = w end))
    -> (!isundefined(bank[c][w][s].version)
        & bank[c][w][s].line = tag[c][w]
        & bank[c][w][s].version >= FloorOther(c, tag[c][w], s))
  end end end;

-- Deadlock freedom: the checker reports any state, other than this one,
-- in which no rule can fire
rule "all requests complete"
  forall c: Core do
    spine_count[c] = 0 & lc_count[c] = 0
    & forall t: Slot do !slot[c][t].busy end
  end
  & l2_count = 0 & install_count = 0 & cfg_state = CFG_IDLE
==>
begin
end;
