-- Directory pipeline model

const
  WAYS: 2;
  ADDRS: 3;
  LINES: 2;
  WRITES: 3;
  SNOOPS_IN_FLIGHT: 1;
  -- snoops offered in a run, 0 for no limit
  SNOOPS: 0;

  -- Count the waits of bank writes, eviction beats and releases. Without
  -- the count no snoop is held, which only adds behaviours.
  CHECK_WAITS: false;
  -- stand-in for the 16-cycle wait that holds new snoops
  WAIT_LIMIT: 3;
  WAIT_BOUND: 8;

  -- Set a switch to false to check the earlier rule instead of the fix.
  FIX_LATE_BYPASS: true;
  FIX_SQUASH_YOUNGER: true;
  FIX_ONE_VICTIM: true;
  FIX_MASK_IN_D2: true;
  FIX_SNOOP_BEATS: true;
  FIX_TORN_SNOOP: true;
  FIX_SNOOP_HOLD: true;

type
  Addr: scalarset(ADDRS);
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Beat: 0..1;
  Id: 0..WRITES;
  WriteIndex: 1..WRITES;
  Wait: 0..WAIT_BOUND;

  EntryState: enum {INVALID, GATHERING, EVICTING, ISSUED};
  Kind: enum {EMPTY, WRITE, SNOOP, READOUT};

  Request: record
    kind: Kind;
    id: Id;
    addr: Addr;
    line: Line;
    way: Way;
    -- lookup result registered at the end of D1
    hit: boolean;
    hit_way: Way;
    free: boolean;
    free_way: Way;
    seen: EntryState;
    mask: array [Line] of boolean;
  end;

  WriteStatus: enum {ABSENT, BUFFERED, PLACED, DONE};
  HostWrite: record
    status: WriteStatus;
    addr: Addr;
    line: Line;
    way: Way;
    beats: 0..2;
    sent: boolean;
  end;

  Response: record
    hit: boolean;
    addr: Addr;
    line: Line;
    way: Way;
    expect: Id;
    beat: 0..2;
    first: Id;
  end;

  TagWrite: record
    valid: boolean;
    way: Way;
    addr: Addr;
  end;

var
  -- directory tables (tag holds the entry's address, macro what a read returns)
  tag: array [Way] of Addr;
  macro: array [Way] of Addr;
  state: array [Way] of EntryState;
  pending: array [Way] of boolean;
  valid: array [Way] of array [Line] of boolean;

  -- tag write one stage past D2, lands in the macro at the end of the cycle
  tag_late: TagWrite;

  -- pipeline
  d0: Request;
  d1: Request;
  d2: Request;

  -- ingress buffer, one slot per write of the run
  write: array [WriteIndex] of HostWrite;
  accepted: Id;
  issue: 1..WRITES+1;
  replay_id: Id;

  -- bank rows (way, line, beat) hold the id of the write stored there
  bank: array [Way] of array [Line] of array [Beat] of Id;

  -- read-out sequencer
  readout_busy: boolean;
  readout_way: Way;
  readout_mask: array [Line] of boolean;
  readout_expect: array [Line] of Id;
  readout_done: array [Line] of array [Beat] of boolean;
  readout_wait: 0..2;

  -- snoops after D2, in order
  responses: array [0..SNOOPS_IN_FLIGHT-1] of Response;
  response_count: 0..SNOOPS_IN_FLIGHT;
  snoop_offer: boolean;
  snoops_offered: 0..SNOOPS;
  snoop_addr: Addr;
  snoop_line: Line;

  -- egress release request
  release_request: boolean;
  release_way: Way;

  -- waits of an eviction beat, a bank write and a release
  wait_readout: Wait;
  wait_write: Wait;
  wait_release: Wait;

  -- ghosts: newest write placed per line, victims queued for one waiting write
  placed: array [Addr] of array [Line] of Id;
  victims: 0..WAYS;

function snoops_in_flight(): 0..SNOOPS_IN_FLIGHT + 3;
var n: 0..SNOOPS_IN_FLIGHT + 3;
begin
  n := response_count;
  if d0.kind = SNOOP then n := n + 1; end;
  if d1.kind = SNOOP then n := n + 1; end;
  if d2.kind = SNOOP then n := n + 1; end;
  return n;
end;

function newest_accepted(a: Addr; l: Line): Id;
var n: Id;
begin
  n := 0;
  for i: WriteIndex do
    if i <= accepted then
      if write[i].addr = a & write[i].line = l then n := i; end;
    end;
  end;
  return n;
end;

function write_to_line_pending(a: Addr; l: Line): boolean;
begin
  for i: WriteIndex do
    if i <= accepted then
      if write[i].addr = a & write[i].line = l & write[i].status != DONE then
        return true;
      end;
    end;
  end;
  return false;
end;

function hold_snoops(): boolean;
begin
  return CHECK_WAITS & FIX_SNOOP_HOLD
         & (wait_readout >= WAIT_LIMIT | wait_write >= WAIT_LIMIT | wait_release >= WAIT_LIMIT);
end;

-- A snoop that hit the entry still has beats to read.
function snoop_holds(w: Way): boolean;
begin
  if !FIX_SNOOP_BEATS then return false; end;
  if d1.kind = SNOOP & d1.hit & d1.hit_way = w then return true; end;
  if d2.kind = SNOOP & d2.hit & d2.hit_way = w then return true; end;
  for i: 0..SNOOPS_IN_FLIGHT-1 do
    if i < response_count then
      if responses[i].hit & responses[i].way = w then return true; end;
    end;
  end;
  return false;
end;

-- A write placed earlier has not yet stored this row.
function row_written(w: Way; l: Line; b: Beat): boolean;
begin
  for i: WriteIndex do
    if write[i].status = PLACED then
      if write[i].way = w & write[i].line = l & write[i].beats <= b then return true; end;
    end;
  end;
  return false;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.kind := EMPTY;
end;

procedure squash_writes(var r: Request);
begin
  if r.kind = WRITE then clear_request(r); end;
end;

procedure bump(var n: Wait);
begin
  if CHECK_WAITS then
    assert n < WAIT_BOUND "a bank write, eviction beat or release waits without bound";
    n := n + 1;
  end;
end;

-- D1: compare the tags against the macro and the two allocations not yet in it
procedure lookup(var r: Request; d2_tag: TagWrite);
var t: Addr;
var known: boolean;
begin
  r.hit := false;
  r.free := false;
  for w: Way do
    known := state[w] != INVALID;
    if known then
      if d2_tag.valid & d2_tag.way = w then
        t := d2_tag.addr;
      elsif FIX_LATE_BYPASS & tag_late.valid & tag_late.way = w then
        t := tag_late.addr;
      else
        t := macro[w];
      end;
      if t = r.addr then
        r.hit := true;
        r.hit_way := w;
        if r.kind = WRITE then r.seen := state[w]; end;
      end;
    elsif !r.free & r.kind = WRITE then
      r.free := true;
      r.free_way := w;
    end;
  end;
end;

-- D2 of a write: merge, allocate, queue a victim, or wait and replay
procedure place_write(r: Request; var waited: boolean; var alloc: TagWrite);
var w: Way;
var full: boolean;
var oldest: 0..WAYS;
begin
  waited := false;
  if r.hit & r.seen = GATHERING then
    w := r.hit_way;
    assert state[w] = GATHERING "write merges into an entry that left GATHERING";
  elsif !r.hit & r.free then
    w := r.free_way;
    assert state[w] = INVALID "write allocates a way in use";
    state[w] := GATHERING;
    pending[w] := false;
    tag[w] := r.addr;
    for l: Line do valid[w][l] := false; end;
    victims := 0;
    alloc.valid := true;
    alloc.way := w;
    alloc.addr := r.addr;
  else
    waited := true;
    -- queue a conflict victim, lowest way standing in for the oldest
    if !r.hit & (!FIX_ONE_VICTIM | forall v: Way do state[v] = GATHERING & !pending[v] end) then
      oldest := WAYS;
      for v: Way do
        if oldest = WAYS & state[v] = GATHERING & !pending[v] then oldest := v; end;
      end;
      if oldest < WAYS then
        pending[oldest] := true;
        assert victims = 0 "one waiting write queues a second victim";
        victims := victims + 1;
      end;
    end;
  end;

  if !waited then
    assert placed[r.addr][r.line] < r.id "writes to one line placed out of acceptance order";
    placed[r.addr][r.line] := r.id;
    valid[w][r.line] := true;
    write[r.id].status := PLACED;
    write[r.id].way := w;
    write[r.id].beats := 0;
    full := true;
    for l: Line do
      if !valid[w][l] then full := false; end;
    end;
    if full then pending[w] := true; end;
  end;
end;

startstate
begin
  undefine tag;
  undefine macro;
  for w: Way do
    state[w] := INVALID;
    pending[w] := false;
    for l: Line do valid[w][l] := false; end;
  end;
  undefine tag_late;
  tag_late.valid := false;
  clear_request(d0);
  clear_request(d1);
  clear_request(d2);
  for i: WriteIndex do
    undefine write[i];
    write[i].status := ABSENT;
  end;
  accepted := 0;
  issue := 1;
  replay_id := 0;
  for w: Way do for l: Line do for b: Beat do
    bank[w][l][b] := 0;
  end; end; end;
  readout_busy := false;
  undefine readout_way;
  undefine readout_mask;
  undefine readout_expect;
  undefine readout_done;
  readout_wait := 0;
  undefine responses;
  response_count := 0;
  snoop_offer := false;
  snoops_offered := 0;
  undefine snoop_addr;
  undefine snoop_line;
  release_request := false;
  undefine release_way;
  wait_readout := 0;
  wait_write := 0;
  wait_release := 0;
  for a: Addr do for l: Line do placed[a][l] := 0; end; end;
  victims := 0;
end;

-- Host inputs, taken at the next clock edge

ruleset a: Addr; l: Line do
  rule "host writes a line"
    accepted < WRITES
  ==>
  begin
    accepted := accepted + 1;
    write[accepted].status := BUFFERED;
    write[accepted].addr := a;
    write[accepted].line := l;
    write[accepted].sent := false;
  end;

  rule "host offers a snoop"
    !snoop_offer & (SNOOPS = 0 | snoops_offered < SNOOPS)
  ==>
  begin
    if SNOOPS > 0 then snoops_offered := snoops_offered + 1; end;
    snoop_offer := true;
    snoop_addr := a;
    snoop_line := l;
  end;
end;

ruleset w: Way do
  rule "age sweep queues an entry"
    state[w] = GATHERING & !pending[w]
  ==>
  begin
    pending[w] := true;
  end;

  rule "egress asks to release an entry"
    state[w] = ISSUED & !release_request
  ==>
  begin
    release_request := true;
    release_way := w;
  end;
end;

-- One core clock cycle

rule "clock"
  true
==>
var alloc: TagWrite;
var waited: boolean;
var taken: array [Line] of boolean;
var snoop_line_busy: boolean;
var r: Response;
var pick_line: Line;
var pick_beat: Beat;
var found: boolean;
var oldest: Id;
var served_write: boolean;
var served_readout: boolean;
var n: 0..SNOOPS_IN_FLIGHT;
begin
  undefine alloc;
  alloc.valid := false;
  for l: Line do taken[l] := false; end;

  -- D2
  if d2.kind = WRITE then
    place_write(d2, waited, alloc);
    if waited then
      -- rewind the ingress to this write and squash every younger one
      if FIX_SQUASH_YOUNGER then
        issue := d2.id;
        squash_writes(d1);
        squash_writes(d0);
      else
        replay_id := d2.id;
      end;
    end;
  elsif d2.kind = READOUT then
    assert state[d2.way] = GATHERING "read-out starts on an entry that left GATHERING";
    state[d2.way] := EVICTING;
    pending[d2.way] := false;
    readout_busy := true;
    readout_way := d2.way;
    for l: Line do
      if FIX_MASK_IN_D2 then
        readout_mask[l] := valid[d2.way][l];
      else
        readout_mask[l] := d2.mask[l];
      end;
      if readout_mask[l] then
        readout_expect[l] := placed[tag[d2.way]][l];
      else
        readout_expect[l] := 0;
      end;
      for b: Beat do readout_done[l][b] := !readout_mask[l]; end;
    end;
    readout_wait := 0;
  elsif d2.kind = SNOOP then
    r.hit := d2.hit & state[d2.hit_way] != INVALID & valid[d2.hit_way][d2.line];
    r.addr := d2.addr;
    r.line := d2.line;
    r.expect := d2.id;
    r.beat := 0;
    if r.hit then
      r.way := d2.hit_way;
    else
      undefine r.way;
    end;
    undefine r.first;
    assert response_count < SNOOPS_IN_FLIGHT "response queue overflow";
    responses[response_count] := r;
    response_count := response_count + 1;
  end;

  -- D1, reading the state and valid flops after the D2 update
  if d1.kind = WRITE | d1.kind = SNOOP then
    lookup(d1, alloc);
  end;

  -- bank: a snoop hit's beats first, on consecutive cycles
  snoop_line_busy := false;
  if response_count > 0 then
    r := responses[0];
    if !r.hit then
      assert r.expect = 0 | write[r.expect].sent "snoop misses a line that has not been sent";
      n := 0;
    elsif r.beat = 0 & FIX_TORN_SNOOP & row_written(r.way, r.line, 1) then
      -- let a write that has stored its first beat finish, to avoid a torn line
      n := 1;
    else
      taken[r.line] := true;
      if r.beat = 0 then
        r.first := bank[r.way][r.line][0];
        r.beat := 1;
        responses[0] := r;
        n := 1;
      else
        assert r.first = bank[r.way][r.line][1] "snoop returns a torn line";
        assert r.first != 0 "snoop returns an unwritten row";
        assert write[r.first].addr = r.addr & write[r.first].line = r.line "snoop returns another line's data";
        assert r.first >= r.expect "snoop returns data older than a write accepted before it";
        n := 0;
      end;
    end;
    if n = 0 then
      for i: 0..SNOOPS_IN_FLIGHT-1 do
        if i + 1 < response_count then responses[i] := responses[i + 1]; end;
      end;
      response_count := response_count - 1;
      undefine responses[response_count];
    end;
  end;

  -- bank: an eviction beat that has waited two cycles
  served_readout := false;
  found := false;
  if readout_busy then
    for l: Line do for b: Beat do
      if !found & !readout_done[l][b] & !taken[l] & !row_written(readout_way, l, b) then
        found := true;
        pick_line := l;
        pick_beat := b;
      end;
    end; end;
    if found & readout_wait = 2 then
      assert bank[readout_way][pick_line][pick_beat] = readout_expect[pick_line] "egress reads a stale or torn line";
      readout_done[pick_line][pick_beat] := true;
      taken[pick_line] := true;
      served_readout := true;
    end;
  end;

  -- bank: the oldest placed write, one beat a cycle
  served_write := false;
  oldest := 0;
  for i: WriteIndex do
    if oldest = 0 & write[i].status = PLACED then oldest := i; end;
  end;
  if oldest > 0 then
    if !taken[write[oldest].line] then
      taken[write[oldest].line] := true;
      bank[write[oldest].way][write[oldest].line][write[oldest].beats] := oldest;
      write[oldest].beats := write[oldest].beats + 1;
      if write[oldest].beats = 2 then
        write[oldest].status := DONE;
        undefine write[oldest].beats;
        undefine write[oldest].way;
      end;
      served_write := true;
    end;
  end;

  -- bank: any other eviction beat
  if readout_busy & !served_readout then
    found := false;
    for l: Line do for b: Beat do
      if !found & !readout_done[l][b] & !taken[l] & !row_written(readout_way, l, b) then
        found := true;
        pick_line := l;
        pick_beat := b;
      end;
    end; end;
    if found then
      assert bank[readout_way][pick_line][pick_beat] = readout_expect[pick_line] "egress reads a stale or torn line";
      readout_done[pick_line][pick_beat] := true;
      taken[pick_line] := true;
      served_readout := true;
    end;
  end;

  -- read-out complete: the block is in the FIFO
  if readout_busy then
    if served_readout then
      readout_wait := 0;
      wait_readout := 0;
    else
      if readout_wait < 2 then readout_wait := readout_wait + 1; end;
      bump(wait_readout);
    end;
    if forall l: Line do forall b: Beat do readout_done[l][b] end end then
      for l: Line do
        assert !valid[readout_way][l] | readout_mask[l] "a merged line is left out of the block";
      end;
      state[readout_way] := ISSUED;
      readout_busy := false;
      undefine readout_way;
      undefine readout_mask;
      undefine readout_expect;
      undefine readout_done;
      readout_wait := 0;
      wait_readout := 0;
    end;
  end;
  if oldest > 0 & !served_write then
    bump(wait_write);
  else
    wait_write := 0;
  end;

  -- release, held while a snoop that hit the entry has beats to read
  if release_request then
    if snoop_holds(release_way) then
      bump(wait_release);
    else
      for i: WriteIndex do
        if write[i].status = DONE & write[i].addr = tag[release_way] then
          write[i].sent := true;
        end;
      end;
      state[release_way] := INVALID;
      undefine tag[release_way];
      pending[release_way] := false;
      for l: Line do valid[release_way][l] := false; end;
      release_request := false;
      undefine release_way;
      wait_release := 0;
    end;
  end;

  -- tag writes land
  if tag_late.valid then
    macro[tag_late.way] := tag_late.addr;
  end;
  tag_late := alloc;

  -- advance the pipeline
  d2 := d1;
  d1 := d0;
  clear_request(d0);

  -- D0 arbitration: read-out start, then writes, then snoops
  if !readout_busy & (exists w: Way do state[w] = GATHERING & pending[w] end)
     & !(d1.kind = READOUT | d2.kind = READOUT) then
    for w: Way do
      if d0.kind = EMPTY & state[w] = GATHERING & pending[w] then
        d0.kind := READOUT;
        d0.way := w;
        d0.addr := tag[w];
        if !FIX_MASK_IN_D2 then
          d0.mask := valid[w];
        end;
      end;
    end;
  elsif replay_id > 0 then
    d0.kind := WRITE;
    d0.id := replay_id;
    d0.addr := write[replay_id].addr;
    d0.line := write[replay_id].line;
    replay_id := 0;
  elsif issue <= accepted then
    d0.kind := WRITE;
    d0.id := issue;
    d0.addr := write[issue].addr;
    d0.line := write[issue].line;
    issue := issue + 1;
  elsif snoop_offer & !hold_snoops() & snoops_in_flight() < SNOOPS_IN_FLIGHT then
    if !write_to_line_pending(snoop_addr, snoop_line) then
      d0.kind := SNOOP;
      d0.addr := snoop_addr;
      d0.line := snoop_line;
      d0.id := newest_accepted(snoop_addr, snoop_line);
      snoop_offer := false;
      undefine snoop_addr;
      undefine snoop_line;
    end;
  end;
end;

-- Properties

invariant "one entry per block address"
  forall v: Way do forall w: Way do
    (v != w & state[v] != INVALID & state[w] != INVALID) -> tag[v] != tag[w]
  end end;
