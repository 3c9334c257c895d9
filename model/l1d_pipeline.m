-- ============================================================================
-- l1d_pipeline.m : cycle model of the tag pipeline and streams
-- ============================================================================

const
  CORES         : 3;
  WAYS          : 2;
  LINES         : 2;
  SECTORS       : 2;
  SLOTS         : 2;
  SPINE_DEPTH   : 2;
  LC_FIFO       : 2;
  INSTALL_DEPTH : 2;
  L2_DEPTH      : 4;

  -- requests in one run, from cores 0 and 1
  REQUESTS      : 2;
  STORES        : 2;
  REMOTE_DELAY  : 4;
  RSLOT_DELAY   : 3;

  -- false reproduces the counterexamples of R2 and of the owner hold
  R2_WINDOW     : true;
  HOLD_ON_FILL  : true;

  -- sets of partitions whose remote read may go first, 2^CORES, one bit a core
  FIRST_SETS    : 8;

type
  Core    : 0..CORES-1;
  Way     : 0..WAYS-1;
  Line    : scalarset(LINES);
  Sector  : scalarset(SECTORS);
  Slot    : 0..SLOTS-1;
  Version : 0..STORES;
  Index   : 0..SPINE_DEPTH-1;
  FirstSet: 0..FIRST_SETS-1;

  Datum : record
    line    : Line;
    version : Version;
  end;

  Request : record
    write  : boolean;
    line   : Line;
    sector : Sector;
  end;

  -- per core and way: tag matches, sector valid, line valid at S3
  Vector : array [Core] of array [Way] of boolean;
  Flags  : array [Core] of boolean;

  Stage : record
    valid   : boolean;
    index   : Index;
    tag_hit : Vector;
    sector  : Vector;
    line_ok : Vector;
    stale   : boolean;
  end;

  Op : enum { OP_READ, OP_STORE, OP_FILL, OP_RETURN, OP_RSLOT };

  Command : record
    op      : Op;
    way     : Way;
    line    : Line;
    sector  : Sector;
    slot    : Slot;
    version : Version;
    floor   : Version;
  end;

  Kind : enum { FROM_L2, FROM_REMOTE, SECTOR_FILL };

  FillSlot : record
    busy     : boolean;
    kind     : Kind;
    line     : Line;
    sector   : Sector;
    owed     : boolean;
    arrived  : boolean;
    data     : Datum;
    floor    : Version;
    way      : Way;
    reserved : boolean;
    decided  : boolean;
    poisoned : boolean;
    returned : boolean;
  end;

  Remote : record
    valid  : boolean;
    way    : Way;
    sector : Sector;
    slot   : Slot;
  end;

  InFlight : record
    valid  : boolean;
    dest   : Core;
    slot   : Slot;
    data   : Datum;
    timer  : 1..REMOTE_DELAY;
  end;

  Install : record
    core    : Core;
    way     : Way;
    line    : Line;
    sector  : Sector;
    add     : boolean;
  end;

  L2Request : record
    write   : boolean;
    core    : Core;
    slot    : Slot;
    line    : Line;
    sector  : Sector;
    version : Version;
  end;

  StoreWrite : record
    valid   : boolean;
    way     : Way;
    sector  : Sector;
    line    : Line;
    version : Version;
    timer   : 1..2;
  end;

var
  -- tags, sector valids (SRAM) and line valids (flip-flops)
  tag          : array [Core] of array [Way] of Line;
  sector_valid : array [Core] of array [Way] of array [Sector] of boolean;
  line_valid   : array [Core] of array [Way] of boolean;
  bank         : array [Core] of array [Way] of array [Sector] of Datum;

  -- spine input FIFO; issued counts entries already sent down the pipeline
  spine_count  : array [Core] of 0..SPINE_DEPTH;
  issued       : array [Core] of 0..SPINE_DEPTH;
  spine        : array [Core] of array [Index] of Request;

  -- SRAM read stage and hit-vector stage
  s2           : array [Core] of Stage;
  s3           : array [Core] of Stage;

  -- dispatch outputs and RSLOT delay line
  lc_reg       : array [Core] of Command;
  lc_reg_valid : array [Core] of boolean;
  lc_credits   : array [Core] of 0..LC_FIFO;
  credit_back  : array [Core] of boolean;
  rslot_delay  : array [Core] of array [0..RSLOT_DELAY-1] of Remote;
  rc_reg       : array [Core] of array [Core] of Remote;

  -- partition: command FIFO, STORE write slot, remote FIFO and remote_out
  fifo_count   : array [Core] of 0..LC_FIFO;
  fifo         : array [Core] of array [0..LC_FIFO-1] of Command;
  store_write  : array [Core] of StoreWrite;
  rc_fifo      : array [Core] of array [Core] of Remote;
  remote_out   : array [Core] of array [0..1] of InFlight;

  -- fill slots and the slot release returning from the partition
  slot         : array [Core] of array [Slot] of FillSlot;
  release      : array [Core] of array [Slot] of boolean;

  -- tag_update
  install_count: 0..INSTALL_DEPTH;
  install      : array [0..INSTALL_DEPTH-1] of Install;
  install_read : boolean;

  -- L2
  l2_count     : 0..L2_DEPTH;
  l2           : array [0..L2_DEPTH-1] of L2Request;
  memory       : array [Line] of array [Sector] of Version;

  -- checks
  finished     : boolean;
  requests_left: 0..REQUESTS;
  stores_left  : 0..STORES;
  latest       : array [Line] of array [Sector] of Version;
  writer       : array [Line] of array [Sector] of array [1..STORES] of Core;

-- ============================================================================
-- Helpers
-- ============================================================================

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

procedure CheckLoad(l: Line; d: Datum; floor: Version);
begin
  if isundefined(d.version) then
    error "load returned a sector never written";
  end;
  if d.line != l then
    error "load returned another line's data";
  end;
  if d.version < floor then
    error "load returned data older than a store before it";
  end;
end;

function PendingFill(c: Core; l: Line): boolean;
begin
  for t: Slot do
    if slot[c][t].busy then
      if slot[c][t].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function RemoteReadOn(o: Core; w: Way): boolean;
begin
  for d: Core do
    if rc_reg[d][o].valid then
      if rc_reg[d][o].way = w then return true; end;
    end;
    if rc_fifo[o][d].valid then
      if rc_fifo[o][d].way = w then return true; end;
    end;
  end;
  return false;
end;

function Reserved(c: Core; w: Way): boolean;
begin
  for t: Slot do
    if slot[c][t].busy then
      if slot[c][t].reserved then
        if slot[c][t].way = w then return true; end;
      end;
    end;
  end;
  for i := 0 to INSTALL_DEPTH-1 do
    if i < install_count then
      if install[i].core = c & install[i].way = w then return true; end;
    end;
  end;
  return false;
end;

function Eligible(c: Core; w: Way): boolean;
begin
  return !Reserved(c, w) & !RemoteReadOn(c, w);
end;

-- the owner holds a remote read behind a queued or unfinished write
function WriteAhead(o: Core; w: Way): boolean;
begin
  if store_write[o].valid then
    if store_write[o].way = w then return true; end;
  end;
  for i := 0 to LC_FIFO-1 do
    if i < fifo_count[o] then
      if fifo[o][i].op = OP_STORE & fifo[o][i].way = w then return true; end;
      if HOLD_ON_FILL & fifo[o][i].op = OP_FILL & fifo[o][i].way = w then return true; end;
    end;
  end;
  return false;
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

procedure Squash(c: Core);
begin
  undefine s2[c];
  s2[c].valid := false;
  undefine s3[c];
  s3[c].valid := false;
  issued[c] := 0;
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
  issued[c] := issued[c] - 1;
  if s2[c].valid then
    s2[c].index := s2[c].index - 1;
  end;
end;

procedure StartSlot(c: Core; t: Slot; r: Request; kind: Kind);
begin
  slot[c][t].busy     := true;
  slot[c][t].kind     := kind;
  slot[c][t].line     := r.line;
  slot[c][t].sector   := r.sector;
  slot[c][t].owed     := false;
  slot[c][t].arrived  := false;
  slot[c][t].floor    := latest[r.line][r.sector];
  slot[c][t].reserved := false;
  slot[c][t].decided  := false;
  slot[c][t].poisoned := false;
  slot[c][t].returned := false;
end;

-- ============================================================================
-- Verdict of one core (edge 4)
-- ============================================================================

-- a replay squashes the core's pipeline and rewinds its issue pointer
procedure Verdict(c: Core; var stream_used: boolean);
var r: Request;
    own: boolean;
    own_way: Way;
    sector_ok: boolean;
    owner_found: boolean;
    owner: Core;
    owner_way: Way;
    free: boolean;
    free_slot: Slot;
    cmd: Command;
    e: L2Request;
    replay: boolean;
begin
  assert s3[c].index = 0 "verdict out of order";
  r := spine[c][0];

  -- hit vector with line_valid read again, same-cycle clears included
  own := false;
  sector_ok := false;
  for w: Way do
    if s3[c].tag_hit[c][w] & s3[c].line_ok[c][w] & line_valid[c][w] then
      own := true;
      own_way := w;
      sector_ok := s3[c].sector[c][w];
    end;
  end;
  owner_found := false;
  for o: Core do
    for w: Way do
      if o != c & !owner_found then
        if s3[c].tag_hit[o][w] & s3[c].line_ok[o][w] & line_valid[o][w] & s3[c].sector[o][w] then
          owner_found := true;
          owner := o;
          owner_way := w;
        end;
      end;
    end;
  end;
  free := false;
  for t: Slot do
    if !slot[c][t].busy & !release[c][t] & !free then
      free := true;
      free_slot := t;
    end;
  end;

  -- replay rules
  replay := false;
  if install_count > 0 then replay := true; end;
  if R2_WINDOW & s3[c].stale then replay := true; end;
  if PendingFill(c, r.line) & !(own & sector_ok) then replay := true; end;
  if r.write | (own & sector_ok) then
    if (own & sector_ok) & (stream_used | lc_credits[c] = 0) then replay := true; end;
    if r.write & l2_count = L2_DEPTH then replay := true; end;
  elsif own then
    if !free | l2_count = L2_DEPTH then replay := true; end;
  elsif owner_found then
    if !free | rc_reg[c][owner].valid | rc_fifo[owner][c].valid then replay := true; end;
  else
    if !free | l2_count = L2_DEPTH then replay := true; end;
  end;

  if replay then
    Squash(c);
    return;
  end;

  if r.write then
    latest[r.line][r.sector] := latest[r.line][r.sector] + 1;
    writer[r.line][r.sector][latest[r.line][r.sector]] := c;
    e.write   := true;
    e.core    := c;
    e.line    := r.line;
    e.sector  := r.sector;
    e.version := latest[r.line][r.sector];
    SendL2(e);

    if own & sector_ok then
      cmd.op      := OP_STORE;
      cmd.way     := own_way;
      cmd.line    := r.line;
      cmd.sector  := r.sector;
      cmd.version := latest[r.line][r.sector];
      lc_reg[c] := cmd;
      lc_reg_valid[c] := true;
      lc_credits[c] := lc_credits[c] - 1;
      stream_used := true;
    end;

    -- R3 on the hit vector
    for o: Core do
      for w: Way do
        if o != c & s3[c].tag_hit[o][w] & s3[c].line_ok[o][w] then
          line_valid[o][w] := false;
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

  elsif own & sector_ok then
    cmd.op     := OP_READ;
    cmd.way    := own_way;
    cmd.line   := r.line;
    cmd.sector := r.sector;
    cmd.floor  := latest[r.line][r.sector];
    lc_reg[c] := cmd;
    lc_reg_valid[c] := true;
    lc_credits[c] := lc_credits[c] - 1;
    stream_used := true;

  elsif own then
    StartSlot(c, free_slot, r, SECTOR_FILL);
    slot[c][free_slot].way      := own_way;
    slot[c][free_slot].reserved := true;
    e.write  := false;
    e.core   := c;
    e.slot   := free_slot;
    e.line   := r.line;
    e.sector := r.sector;
    SendL2(e);

  elsif owner_found then
    StartSlot(c, free_slot, r, FROM_REMOTE);
    rc_reg[c][owner].valid  := true;
    rc_reg[c][owner].way    := owner_way;
    rc_reg[c][owner].sector := r.sector;
    rc_reg[c][owner].slot   := free_slot;
    rslot_delay[c][0].valid := true;
    rslot_delay[c][0].slot  := free_slot;

  else
    StartSlot(c, free_slot, r, FROM_L2);
    e.write  := false;
    e.core   := c;
    e.slot   := free_slot;
    e.line   := r.line;
    e.sector := r.sector;
    SendL2(e);
  end;

  undefine s3[c];
  s3[c].valid := false;
  PopRequest(c);
end;

-- ============================================================================
-- fill_ctrl: one decision a cycle
-- ============================================================================

procedure FillDecision(choice: Way; var stream_used: Flags);
var done: boolean;
    victim_found: boolean;
    victim: Way;
    cmd: Command;
begin
  done := false;
  for c: Core do
    for t: Slot do
      if !done & slot[c][t].busy & lc_credits[c] > 0 & install_count < INSTALL_DEPTH then
        if !slot[c][t].decided & slot[c][t].arrived then
          done := true;
          cmd.slot := t;
          cmd.line := slot[c][t].line;
          cmd.sector := slot[c][t].sector;
          cmd.op := OP_RETURN;

          if slot[c][t].poisoned then
            cmd.op := OP_RETURN;
          elsif slot[c][t].kind = SECTOR_FILL then
            if line_valid[c][slot[c][t].way] & tag[c][slot[c][t].way] = slot[c][t].line then
              cmd.op  := OP_FILL;
              cmd.way := slot[c][t].way;
              install[install_count].core   := c;
              install[install_count].way    := slot[c][t].way;
              install[install_count].line   := slot[c][t].line;
              install[install_count].sector := slot[c][t].sector;
              install[install_count].add    := true;
              install_count := install_count + 1;
            end;
          else
            victim_found := false;
            if Eligible(c, choice) then
              victim_found := true;
              victim := choice;
            else
              for w: Way do
                if !victim_found & Eligible(c, w) then
                  victim_found := true;
                  victim := w;
                end;
              end;
            end;
            if victim_found then
              line_valid[c][victim] := false;
              cmd.op  := OP_FILL;
              cmd.way := victim;
              install[install_count].core   := c;
              install[install_count].way    := victim;
              install[install_count].line   := slot[c][t].line;
              install[install_count].sector := slot[c][t].sector;
              install[install_count].add    := false;
              install_count := install_count + 1;
            end;
          end;

          slot[c][t].decided  := true;
          slot[c][t].reserved := false;
          lc_reg[c] := cmd;
          lc_reg_valid[c] := true;
          lc_credits[c] := lc_credits[c] - 1;
          stream_used[c] := true;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- tag_update: read cycle then write cycle
-- ============================================================================

procedure TagUpdate(var write_now: boolean; var read_core_valid: boolean; var read_core: Core);
var e: Install;
begin
  write_now := false;
  read_core_valid := false;
  if install_count = 0 then
    return;
  end;

  if !install_read then
    install_read    := true;
    read_core_valid := true;
    read_core       := install[0].core;
    return;
  end;

  e := install[0];
  for i := 0 to INSTALL_DEPTH-1 do
    if i < INSTALL_DEPTH-1 then
      install[i] := install[i+1];
    end;
  end;
  undefine install[INSTALL_DEPTH-1];
  install_count := install_count - 1;
  install_read  := false;
  write_now     := true;

  if e.add then
    sector_valid[e.core][e.way][e.sector] := true;
  else
    tag[e.core][e.way] := e.line;
    for s: Sector do
      sector_valid[e.core][e.way][s] := (s = e.sector);
    end;
  end;
  line_valid[e.core][e.way] := true;

  -- lookups that read the SRAM before this write see old tags
  for c: Core do
    if s2[c].valid then s2[c].stale := true; end;
    if s3[c].valid then s3[c].stale := true; end;
  end;
end;

-- ============================================================================
-- Partition of one core
-- ============================================================================

-- a remote read that is not held and has a free remote_out entry
function RemoteReady(c: Core): boolean;
begin
  for src: Core do
    if rc_fifo[c][src].valid then
      if !WriteAhead(c, rc_fifo[c][src].way) then
        for i := 0 to 1 do
          if !remote_out[c][i].valid then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

-- B0: a local head that would take the bank meets a ready remote read
function Contended(c: Core): boolean;
begin
  if fifo_count[c] = 0 | store_write[c].valid then return false; end;
  if fifo[c][0].op = OP_RETURN | fifo[c][0].op = OP_RSLOT then return false; end;
  return RemoteReady(c);
end;

function FirstIn(first: FirstSet; c: Core): boolean;
var rest: FirstSet;
begin
  rest := first;
  for k: Core do
    if k = c then return rest % 2 = 1; end;
    rest := rest / 2;
  end;
  return false;
end;

procedure Partition(c: Core; remote_first: boolean);
var cmd: Command;
    bank_busy: boolean;
    q: Remote;
    done: boolean;
begin
  credit_back[c] := false;
  bank_busy := false;

  -- STORE write slot
  if store_write[c].valid then
    if store_write[c].timer = 1 then
      bank[c][store_write[c].way][store_write[c].sector].line    := store_write[c].line;
      bank[c][store_write[c].way][store_write[c].sector].version := store_write[c].version;
      undefine store_write[c];
      store_write[c].valid := false;
      bank_busy := true;
    else
      store_write[c].timer := store_write[c].timer - 1;
    end;
  end;

  -- local command head, waiting whole behind a STORE's write, and in B0
  -- for one cycle behind an aged remote read
  if fifo_count[c] > 0 & !store_write[c].valid & !bank_busy & !remote_first then
    cmd := fifo[c][0];
    switch cmd.op
    case OP_READ:
      CheckLoad(cmd.line, bank[c][cmd.way][cmd.sector], cmd.floor);
      bank_busy := true;
    case OP_STORE:
      store_write[c].valid   := true;
      store_write[c].way     := cmd.way;
      store_write[c].sector  := cmd.sector;
      store_write[c].line    := cmd.line;
      store_write[c].version := cmd.version;
      store_write[c].timer   := 2;
      bank_busy := true;
    case OP_FILL:
      alias fs: slot[c][cmd.slot] do
        assert fs.busy & fs.decided "FILL for a slot that is not decided";
        bank[c][cmd.way][fs.sector] := fs.data;
        for s: Sector do
          if s != fs.sector & fs.kind != SECTOR_FILL then
            undefine bank[c][cmd.way][s];
          end;
        end;
        if !fs.returned then
          CheckLoad(fs.line, fs.data, fs.floor);
        end;
      end;
      release[c][cmd.slot] := true;
      bank_busy := true;
    case OP_RETURN:
      alias fs: slot[c][cmd.slot] do
        assert fs.busy & fs.decided "RETURN for a slot that is not decided";
        if !fs.returned then
          CheckLoad(fs.line, fs.data, fs.floor);
        end;
      end;
      release[c][cmd.slot] := true;
    case OP_RSLOT:
      alias fs: slot[c][cmd.slot] do
        assert fs.busy & fs.kind = FROM_REMOTE "RSLOT for a slot that is not remote";
        if fs.arrived & !fs.returned then
          CheckLoad(fs.line, fs.data, fs.floor);
          fs.returned := true;
        end;
      end;
    end;

    for i := 0 to LC_FIFO-1 do
      if i < LC_FIFO-1 then
        fifo[c][i] := fifo[c][i+1];
      end;
    end;
    undefine fifo[c][LC_FIFO-1];
    fifo_count[c] := fifo_count[c] - 1;
    credit_back[c] := true;
  end;

  -- remote sources in the cycles local leaves
  done := bank_busy;
  for src: Core do
    if !done & rc_fifo[c][src].valid then
      if !WriteAhead(c, rc_fifo[c][src].way) then
        for i := 0 to 1 do
          if !done & !remote_out[c][i].valid then
            q := rc_fifo[c][src];
            remote_out[c][i].valid := true;
            remote_out[c][i].dest  := src;
            remote_out[c][i].slot  := q.slot;
            remote_out[c][i].data  := bank[c][q.way][q.sector];
            remote_out[c][i].timer := REMOTE_DELAY;
            undefine rc_fifo[c][src];
            rc_fifo[c][src].valid := false;
            done := true;
          end;
        end;
      end;
    end;
  end;

  -- command and remote registers into the partition
  if lc_reg_valid[c] then
    assert fifo_count[c] < LC_FIFO "command FIFO overflow";
    fifo[c][fifo_count[c]] := lc_reg[c];
    fifo_count[c] := fifo_count[c] + 1;
    undefine lc_reg[c];
    lc_reg_valid[c] := false;
  end;
  for src: Core do
    if rc_reg[src][c].valid then
      assert !rc_fifo[c][src].valid "remote FIFO overflow";
      rc_fifo[c][src] := rc_reg[src][c];
      undefine rc_reg[src][c];
      rc_reg[src][c].valid := false;
    end;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure Clock(choice: Way; l2_action: 0..2; first: FirstSet);
var stream_used: Flags;
    write_now: boolean;
    read_core_valid: boolean;
    read_core: Core;
    lanes_used: Flags;
    line_valid_start: Vector;
    e: L2Request;
    found: boolean;
    r: Request;
begin
  for c: Core do
    stream_used[c] := false;
    lanes_used[c]  := false;
  end;
  line_valid_start := line_valid;

  -- credits and releases from last cycle
  for c: Core do
    if credit_back[c] then
      lc_credits[c] := lc_credits[c] + 1;
    end;
    for t: Slot do
      if release[c][t] then
        FreeSlotEntry(c, t);
        release[c][t] := false;
      end;
    end;
  end;

  -- partitions take last cycle's registers
  for c: Core do
    Partition(c, FirstIn(first, c));
  end;

  -- fill_ctrl ahead of lookups
  FillDecision(choice, stream_used);

  -- RSLOT three cycles after its verdict
  for c: Core do
    if rslot_delay[c][RSLOT_DELAY-1].valid then
      if !stream_used[c] & lc_credits[c] > 0 then
        lc_reg[c].op     := OP_RSLOT;
        lc_reg[c].slot   := rslot_delay[c][RSLOT_DELAY-1].slot;
        lc_reg_valid[c]  := true;
        lc_credits[c]    := lc_credits[c] - 1;
        stream_used[c]   := true;
      end;
      -- a missed reserved slot leaves the return to the FILL
      undefine rslot_delay[c][RSLOT_DELAY-1];
      rslot_delay[c][RSLOT_DELAY-1].valid := false;
    end;
    for i := RSLOT_DELAY-1 to 1 by -1 do
      if rslot_delay[c][i-1].valid then
        rslot_delay[c][i] := rslot_delay[c][i-1];
        undefine rslot_delay[c][i-1];
        rslot_delay[c][i-1].valid := false;
      end;
    end;
  end;

  -- verdicts by core number
  for c: Core do
    if s3[c].valid then
      Verdict(c, stream_used[c]);
    end;
  end;

  -- hit-vector stage reads line_valid as the cycle began
  for c: Core do
    if s2[c].valid then
      s3[c] := s2[c];
      s3[c].line_ok := line_valid_start;
      undefine s2[c];
      s2[c].valid := false;
    end;
  end;

  -- tag_update
  TagUpdate(write_now, read_core_valid, read_core);

  -- SRAM read stage
  for c: Core do
    if !write_now & !(read_core_valid & read_core = c) & issued[c] < spine_count[c] then
      r := spine[c][issued[c]];
      s2[c].valid := true;
      s2[c].index := issued[c];
      s2[c].stale := false;
      undefine s2[c].line_ok;
      for o: Core do
        for w: Way do
          s2[c].tag_hit[o][w] := !isundefined(tag[o][w]);
          if s2[c].tag_hit[o][w] then
            s2[c].tag_hit[o][w] := tag[o][w] = r.line;
            s2[c].sector[o][w]  := sector_valid[o][w][r.sector];
          else
            s2[c].sector[o][w]  := false;
          end;
        end;
      end;
      issued[c] := issued[c] + 1;
    end;
  end;

  -- remote lines through the crossbar
  for o: Core do
    for i := 0 to 1 do
      if remote_out[o][i].valid then
        if remote_out[o][i].timer = 1 then
          alias fs: slot[remote_out[o][i].dest][remote_out[o][i].slot] do
            if !fs.busy | fs.kind != FROM_REMOTE | fs.arrived then
              error "remote line for a slot that does not expect it";
            end;
            fs.arrived := true;
            fs.data    := remote_out[o][i].data;
          end;
          lanes_used[remote_out[o][i].dest] := true;
          undefine remote_out[o][i];
          remote_out[o][i].valid := false;
        else
          remote_out[o][i].timer := remote_out[o][i].timer - 1;
        end;
      end;
    end;
  end;

  -- L2: serve the oldest request, or deliver one owed beat
  if l2_action = 1 & l2_count > 0 then
    e := l2[0];
    for i := 0 to L2_DEPTH-1 do
      if i < L2_DEPTH-1 then
        l2[i] := l2[i+1];
      end;
    end;
    undefine l2[L2_DEPTH-1];
    l2_count := l2_count - 1;
    if e.write then
      memory[e.line][e.sector] := e.version;
    else
      alias fs: slot[e.core][e.slot] do
        if !fs.busy | fs.kind = FROM_REMOTE | fs.line != e.line then
          error "L2 read for a slot that does not expect it";
        end;
        fs.owed         := true;
        fs.data.line    := e.line;
        fs.data.version := memory[e.line][e.sector];
      end;
    end;
  elsif l2_action = 2 then
    found := false;
    for c: Core do
      for t: Slot do
        if !found & slot[c][t].busy & !lanes_used[c] then
          if slot[c][t].owed then
            found := true;
            slot[c][t].owed    := false;
            slot[c][t].arrived := true;
          end;
        end;
      end;
    end;
  end;
end;

-- idle bank contents are forgotten so that equal states compare equal
procedure ForgetIdle();
var used: boolean;
begin
  for c: Core do
    for w: Way do
      used := line_valid[c][w] | RemoteReadOn(c, w) | Reserved(c, w);
      if store_write[c].valid then
        if store_write[c].way = w then used := true; end;
      end;
      if lc_reg_valid[c] then
        if lc_reg[c].op != OP_RETURN & lc_reg[c].op != OP_RSLOT then
          if lc_reg[c].way = w then used := true; end;
        end;
      end;
      for i := 0 to LC_FIFO-1 do
        if i < fifo_count[c] then
          if fifo[c][i].op != OP_RETURN & fifo[c][i].op != OP_RSLOT then
            if fifo[c][i].way = w then used := true; end;
          end;
        end;
      end;
      if !used then
        undefine tag[c][w];
        undefine sector_valid[c][w];
        undefine bank[c][w];
      end;
    end;
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- A partition lets its remote read go first only where it is contended, so
-- that no two choices give the same cycle. This covers the orders of the B0
-- age count at any limit, and A0's.
ruleset choice: Way; l2_action: 0..2; first: FirstSet do
  rule "clock"
    !finished
    & forall c: Core do FirstIn(first, c) -> Contended(c) end
  ==>
  begin
    Clock(choice, l2_action, first);
    ForgetIdle();
  end;
end;

-- cores 0 and 1 request; core 2 only owns lines
ruleset c: 0..1; l: Line; s: Sector; write: boolean do
  rule "core request"
    requests_left > 0 & spine_count[c] < SPINE_DEPTH & (!write | stores_left > 0)
  ==>
  begin
    spine[c][spine_count[c]].write  := write;
    spine[c][spine_count[c]].line   := l;
    spine[c][spine_count[c]].sector := s;
    spine_count[c] := spine_count[c] + 1;
    requests_left  := requests_left - 1;
    if write then
      stores_left := stores_left - 1;
    end;
  end;
end;

-- each core may hold one line, whole or in part, before the first request
ruleset c: Core; w: Way; l: Line; s: Sector; whole: boolean do
  rule "preload"
    requests_left = REQUESTS
    & !exists v: Way do line_valid[c][v] end
  ==>
  begin
    tag[c][w]        := l;
    line_valid[c][w] := true;
    for t: Sector do
      sector_valid[c][w][t] := whole | t = s;
      if whole | t = s then
        bank[c][w][t].line    := l;
        bank[c][w][t].version := 0;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for c: Core do
    for w: Way do
      line_valid[c][w] := false;
    end;
    spine_count[c] := 0;
    issued[c] := 0;
    s2[c].valid := false;
    s3[c].valid := false;
    lc_reg_valid[c] := false;
    lc_credits[c] := LC_FIFO;
    credit_back[c] := false;
    for i := 0 to RSLOT_DELAY-1 do
      rslot_delay[c][i].valid := false;
    end;
    for i := 0 to 1 do
      remote_out[c][i].valid := false;
    end;
    for o: Core do
      rc_reg[c][o].valid := false;
      rc_fifo[c][o].valid := false;
    end;
    fifo_count[c] := 0;
    store_write[c].valid := false;
    for t: Slot do
      slot[c][t].busy := false;
      release[c][t] := false;
    end;
  end;
  install_count := 0;
  install_read := false;
  l2_count := 0;
  requests_left := REQUESTS;
  finished := false;
  stores_left := STORES;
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

invariant "valid copies are fresh"
  forall c: Core do forall w: Way do forall s: Sector do
    (line_valid[c][w] & sector_valid[c][w][s] & !WriteAhead(c, w)
     & !(lc_reg_valid[c] & (lc_reg[c].op = OP_STORE | lc_reg[c].op = OP_FILL) & lc_reg[c].way = w)
     & !(exists i: 0..LC_FIFO-1 do i < fifo_count[c] & fifo[c][i].op = OP_FILL & fifo[c][i].way = w end))
    -> (!isundefined(bank[c][w][s].version)
        & bank[c][w][s].line = tag[c][w]
        & bank[c][w][s].version >= FloorOther(c, tag[c][w], s))
  end end end;

-- Deadlock freedom: the checker reports a state whose every successor is
-- itself. A finished state flips this flag, so only a stuck one stutters.
rule "all requests complete"
  requests_left = 0 &
  forall c: Core do
    spine_count[c] = 0 & fifo_count[c] = 0 & !lc_reg_valid[c]
    & forall t: Slot do !slot[c][t].busy end
  end
  & l2_count = 0 & install_count = 0
==>
begin
  finished := !finished;
end;
