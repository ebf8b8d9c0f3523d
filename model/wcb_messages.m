-- Egress message model

const
  ADDRS: 2;
  LINES: 2;
  WAYS: 2;
  SLOTS: 2;
  MEDIA_CREDITS: 2;
  WRITES: 2;
  CORE_RESETS: 1;
  MEDIA_RESETS: 1;

  -- Set a switch to false to check the earlier rule instead of the fix.
  FIX_LOSS_FLAG: true;
  FIX_KEEP_HEADERS: true;
  FIX_HOLD_READ_POINTER: true;
  FIX_FENCE_NOT_WITHDRAWN: true;
  FIX_ABANDON_READ_OUT: true;
  FIX_YOUNGER_LOSS: true;

type
  Addr: scalarset(ADDRS);
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Slot: 0..SLOTS-1;
  Pointer: 0..2*SLOTS-1;
  Credits: 0..MEDIA_CREDITS;
  QueueIndex: 0..MEDIA_CREDITS-1;

  -- Ghost marks that travel with every copy of a line.
  Copy: record
    fresh: boolean;
    older: boolean;
    dropped: boolean;
  end;

  EntryState: enum {INVALID, GATHERING, EVICTING, ISSUED};
  Entry: record
    state: EntryState;
    pending: boolean;
    marked: boolean;
    addr: Addr;
    valid: array [Line] of boolean;
    copy: array [Line] of Copy;
  end;

  Block: record
    addr: Addr;
    mask: array [Line] of boolean;
    copy: array [Line] of Copy;
  end;

  Header: record
    addr: Addr;
    mask: array [Line] of boolean;
  end;

  InFlight: record
    addr: Addr;
    line: Line;
    copy: Copy;
  end;

  FencePhase: enum {FENCE_IDLE, FENCE_DRAIN, FENCE_REQUEST, FENCE_ABANDONED};
  SkipPhase: enum {SKIP_IDLE, SKIP_WAIT_LOW, SKIP_REQUEST, SKIP_RELEASE};
  MediaPhase: enum {MEDIA_IDLE, MEDIA_SAMPLING, MEDIA_WAITING, MEDIA_SENDING};
  ResyncPhase: enum {RESYNC_IDLE, RESYNC_REQUEST, RESYNC_LOADED, RESYNC_WAIT_LOW};

var
  -- core side
  directory: array [Way] of Entry;
  fifo: array [Slot] of Block;
  write_pointer: Pointer;
  core_read_pointer: Pointer;
  release_valid: array [Slot] of boolean;
  release_way: array [Slot] of Way;
  fence_phase: FencePhase;
  fence_request: boolean;
  fence_p: Pointer;
  core_fence_ack: boolean;
  loss_flag: boolean;
  younger_seen: boolean;
  younger_out: boolean;
  core_resync_request: boolean;
  resync_answer: boolean;
  skip_phase: SkipPhase;
  skip_request: boolean;
  skip_pointer: Pointer;
  core_skip_ack: boolean;

  -- media side
  read_pointer: Pointer;
  media_write_pointer: Pointer;
  credits: Credits;
  media_phase: MediaPhase;
  media_block: Header;
  media_line: Line;
  media_fence_request: boolean;
  fence_ack: boolean;
  resync_phase: ResyncPhase;
  resync_request: boolean;
  media_resync_answer: boolean;
  media_skip_request: boolean;
  skip_ack: boolean;
  skip_target: Pointer;
  skipping: boolean;

  -- channel: lines sent whose credit is still out
  channel: array [QueueIndex] of InFlight;
  channel_count: 0..MEDIA_CREDITS;

  writes: 0..WRITES;
  core_resets: 0..CORE_RESETS;
  media_resets: 0..MEDIA_RESETS;

  -- ghosts
  read_pointer_unsettled: boolean;
  unreported_loss: boolean;
  unreported_younger_loss: boolean;
  newer_sent: array [Addr] of array [Line] of boolean;

function next(p: Pointer): Pointer;
begin
  return (p + 1) % (2*SLOTS);
end;

function occupancy(w: Pointer; r: Pointer): Pointer;
begin
  return (w + 2*SLOTS - r) % (2*SLOTS);
end;

function find(a: Addr): 0..WAYS;
begin
  for w: Way do
    if directory[w].state != INVALID & directory[w].addr = a then
      return w;
    end;
  end;
  return WAYS;
end;

function free_way(): 0..WAYS;
begin
  for w: Way do
    if directory[w].state = INVALID then
      return w;
    end;
  end;
  return WAYS;
end;

function evicting_way(): 0..WAYS;
begin
  for w: Way do
    if directory[w].state = EVICTING then
      return w;
    end;
  end;
  return WAYS;
end;

function core_quiet(): boolean;
begin
  return core_resync_request | resync_answer;
end;

function core_may_write_fifo(): boolean;
begin
  return !core_quiet()
         & fence_phase != FENCE_REQUEST
         & fence_phase != FENCE_ABANDONED
         & (skip_phase = SKIP_IDLE | skip_phase = SKIP_RELEASE)
         & occupancy(write_pointer, core_read_pointer) < SLOTS;
end;

function behind_read_pointer(s: Slot): 0..SLOTS-1;
begin
  return (s + SLOTS - read_pointer % SLOTS) % SLOTS;
end;

function in_fifo(s: Slot): boolean;
begin
  return behind_read_pointer(s) < occupancy(write_pointer, read_pointer)
         & occupancy(write_pointer, read_pointer) <= SLOTS;
end;

-- Record the loss of a copy that the host has not been told about.
procedure lose(c: Copy);
begin
  if (c.fresh & !c.dropped) | c.older then
    unreported_loss := true;
  end;
  -- a line written after the pending fence's acceptance, which that fence
  -- does not cover
  if (fence_phase = FENCE_DRAIN | fence_phase = FENCE_REQUEST) & c.fresh & !c.dropped & !c.older then
    unreported_younger_loss := true;
  end;
end;

procedure clear_entry(w: Way);
begin
  undefine directory[w];
  directory[w].state := INVALID;
end;

-- Mark every existing copy of a line as superseded.
procedure supersede(a: Addr; l: Line);
begin
  for w: Way do
    if directory[w].state != INVALID & directory[w].addr = a & directory[w].valid[l] then
      directory[w].copy[l].fresh := false;
    end;
  end;
  for s: Slot do
    if !isundefined(fifo[s].addr) then
      if fifo[s].addr = a & fifo[s].mask[l] then
        fifo[s].copy[l].fresh := false;
      end;
    end;
  end;
  for i: QueueIndex do
    if i < channel_count & MEDIA_RESETS > 0 then
      if channel[i].addr = a & channel[i].line = l then
        channel[i].copy.fresh := false;
      end;
    end;
  end;
  newer_sent[a][l] := false;
end;

-- Forget a line sent once no dropped copy of it is left to follow.
procedure forget_sent();
var left: boolean;
begin
  for a: Addr do
    for l: Line do
      left := false;
      for s: Slot do
        if !isundefined(fifo[s].addr) then
          if fifo[s].addr = a & fifo[s].mask[l] then
            if fifo[s].copy[l].dropped then left := true; end;
          end;
        end;
      end;
      if !left then newer_sent[a][l] := false; end;
    end;
  end;
end;

procedure set_older_everywhere(value: boolean);
begin
  for w: Way do
    if directory[w].state != INVALID then
      for l: Line do
        if directory[w].valid[l] then
          directory[w].copy[l].older := value & !directory[w].copy[l].dropped;
        end;
      end;
    end;
  end;
  for s: Slot do
    if !isundefined(fifo[s].addr) then
      for l: Line do
        if fifo[s].mask[l] then
          fifo[s].copy[l].older := value & !fifo[s].copy[l].dropped;
        end;
      end;
    end;
  end;
  for i: QueueIndex do
    if i < channel_count then
      channel[i].copy.older := value & !channel[i].copy.dropped;
    end;
  end;
end;

function older_left(): boolean;
begin
  -- an ISSUED entry's lines are counted in the FIFO
  for w: Way do
    if directory[w].state = GATHERING | directory[w].state = EVICTING then
      for l: Line do
        if directory[w].valid[l] then
          if directory[w].copy[l].older then return true; end;
        end;
      end;
    end;
  end;
  for s: Slot do
    if !isundefined(fifo[s].addr) then
      for l: Line do
        if fifo[s].mask[l] then
          if fifo[s].copy[l].older then return true; end;
        end;
      end;
    end;
  end;
  for i: QueueIndex do
    if i < channel_count then
      if channel[i].copy.older then return true; end;
    end;
  end;
  return false;
end;

procedure complete_fence(with_error: boolean);
begin
  if with_error then
    -- a failed fence reports the lines up to its acceptance
    unreported_loss := unreported_younger_loss;
    set_older_everywhere(false);
  else
    assert !older_left() "fence completed before an older line was sent and its credit returned";
    assert !unreported_loss "fence completed without error after a media reset dropped accepted lines";
  end;
  unreported_younger_loss := false;
  younger_seen := false;
  younger_out := false;
  fence_phase := FENCE_IDLE;
  fence_request := false;
end;

-- Step the media read pointer and note any jump the core could sample.
procedure set_read_pointer(p: Pointer);
begin
  if p != read_pointer & p != next(read_pointer) then
    read_pointer_unsettled := true;
  end;
  read_pointer := p;
end;

procedure end_media_block();
begin
  undefine fifo[read_pointer % SLOTS];
  set_read_pointer(next(read_pointer));
  media_phase := MEDIA_IDLE;
  undefine media_block;
  undefine media_line;
end;

startstate
begin
  for w: Way do
    clear_entry(w);
  end;
  undefine fifo;
  write_pointer := 0;
  core_read_pointer := 0;
  for s: Slot do
    release_valid[s] := false;
  end;
  undefine release_way;
  fence_phase := FENCE_IDLE;
  fence_request := false;
  fence_p := 0;
  core_fence_ack := false;
  loss_flag := false;
  younger_seen := false;
  younger_out := false;
  core_resync_request := false;
  resync_answer := false;
  skip_phase := SKIP_IDLE;
  skip_request := false;
  skip_pointer := 0;
  core_skip_ack := false;

  read_pointer := 0;
  media_write_pointer := 0;
  credits := MEDIA_CREDITS;
  media_phase := MEDIA_IDLE;
  undefine media_block;
  undefine media_line;
  media_fence_request := false;
  fence_ack := false;
  resync_phase := RESYNC_IDLE;
  resync_request := false;
  media_resync_answer := false;
  media_skip_request := false;
  skip_ack := false;
  undefine skip_target;
  skipping := false;

  undefine channel;
  channel_count := 0;

  writes := 0;
  core_resets := 0;
  media_resets := 0;
  read_pointer_unsettled := false;
  unreported_loss := false;
  unreported_younger_loss := false;
  for a: Addr do
    for l: Line do
      newer_sent[a][l] := false;
    end;
  end;
end;

-- Host writes

ruleset a: Addr; l: Line do
  rule "write merges or allocates"
    writes < WRITES
    & (find(a) = WAYS & free_way() < WAYS
       | find(a) < WAYS & directory[find(a)].state = GATHERING)
  ==>
  var w: Way;
  var full: boolean;
  begin
    writes := writes + 1;
    if fence_phase = FENCE_DRAIN | fence_phase = FENCE_REQUEST then
      younger_seen := true;
    end;
    supersede(a, l);
    if find(a) < WAYS then
      w := find(a);
    else
      w := free_way();
      directory[w].state := GATHERING;
      directory[w].pending := false;
      directory[w].marked := false;
      directory[w].addr := a;
      for k: Line do
        directory[w].valid[k] := false;
      end;
    end;
    directory[w].valid[l] := true;
    directory[w].copy[l].fresh := true;
    directory[w].copy[l].older := false;
    directory[w].copy[l].dropped := false;

    -- queue a full block
    full := true;
    for k: Line do
      if !directory[w].valid[k] then full := false; end;
    end;
    if full then
      directory[w].pending := true;
    end;
  end;

  rule "write misses a full set and queues a victim"
    find(a) = WAYS & free_way() = WAYS
    & forall w: Way do !directory[w].pending & directory[w].state = GATHERING end
  ==>
  begin
    -- oldest entry taken as way 0; the choice of victim is free here
    directory[0].pending := true;
  end;

  -- A snoop must hit while the newest copy of its line has not left the FIFO.
  rule "snoop"
    true
  ==>
  var w: 0..WAYS;
  begin
    w := find(a);
    if w < WAYS & directory[w].valid[l] then
      assert directory[w].copy[l].fresh "snoop hit returns an older line";
    else
      for s: Slot do
        if in_fifo(s) & !isundefined(fifo[s].addr) then
          if fifo[s].addr = a & fifo[s].mask[l] & !(media_phase = MEDIA_SENDING & s = read_pointer % SLOTS) then
            assert !(fifo[s].copy[l].fresh & !fifo[s].copy[l].dropped) "snoop misses a line still waiting in the FIFO";
          end;
        end;
      end;
    end;
  end;
end;

-- Evictions (age, flush and conflict all set the pending bit)

ruleset w: Way do
  rule "age eviction"
    directory[w].state = GATHERING & !directory[w].pending
  ==>
  begin
    directory[w].pending := true;
  end;

  rule "read-out starts"
    directory[w].state = GATHERING & directory[w].pending
    & evicting_way() = WAYS
    & (fence_phase != FENCE_DRAIN | directory[w].marked)
    & fence_phase != FENCE_REQUEST
    & !core_quiet()
  ==>
  begin
    directory[w].state := EVICTING;
    directory[w].pending := false;
    if younger_seen then
      younger_out := true;
    end;
  end;

  rule "read-out writes the FIFO and publishes the header"
    directory[w].state = EVICTING & core_may_write_fifo()
  ==>
  var s: Slot;
  begin
    s := write_pointer % SLOTS;
    assert !release_valid[s] "FIFO slot reused before its release";
    fifo[s].addr := directory[w].addr;
    for l: Line do
      fifo[s].mask[l] := directory[w].valid[l];
      if directory[w].valid[l] then
        fifo[s].copy[l] := directory[w].copy[l];
      else
        undefine fifo[s].copy[l];
      end;
    end;
    release_valid[s] := true;
    release_way[s] := w;
    directory[w].state := ISSUED;
    directory[w].marked := false;
    write_pointer := next(write_pointer);
  end;
end;

rule "flush"
  exists w: Way do directory[w].state = GATHERING & !directory[w].pending end
==>
begin
  for w: Way do
    if directory[w].state = GATHERING then
      directory[w].pending := true;
    end;
  end;
end;

-- Release when the synchronized read pointer passes a slot

rule "core samples the read pointer"
  core_read_pointer != read_pointer & !core_quiet()
==>
var s: Slot;
begin
  assert !read_pointer_unsettled "core samples a read pointer that jumped by more than one step";
  assert occupancy(read_pointer, core_read_pointer) <= occupancy(write_pointer, core_read_pointer)
    "read pointer passes the write pointer";
  s := core_read_pointer % SLOTS;
  if release_valid[s] then
    clear_entry(release_way[s]);
    release_valid[s] := false;
    undefine release_way[s];
  end;
  core_read_pointer := next(core_read_pointer);
end;

rule "read pointer synchronizer settles"
  read_pointer_unsettled
==>
begin
  read_pointer_unsettled := false;
end;

-- Fence

rule "fence accepted, sweep marks entries"
  fence_phase = FENCE_IDLE & !fence_request
==>
begin
  set_older_everywhere(true);
  for w: Way do
    if directory[w].state = GATHERING | directory[w].state = EVICTING then
      directory[w].marked := true;
      if directory[w].state = GATHERING then
        directory[w].pending := true;
      end;
    end;
  end;
  fence_phase := FENCE_DRAIN;
end;

rule "fence records P and raises the request"
  fence_phase = FENCE_DRAIN
  & forall w: Way do directory[w].state = INVALID | !directory[w].marked end
  & !core_fence_ack
  & !core_quiet()
==>
begin
  assert !media_fence_request "fence P changes while the media side still sees the last request";
  fence_p := write_pointer;
  fence_request := true;
  fence_phase := FENCE_REQUEST;
end;

rule "fence acknowledge reaches the core"
  core_fence_ack != fence_ack
==>
begin
  core_fence_ack := fence_ack;
end;

rule "fence completes"
  fence_phase = FENCE_REQUEST & core_fence_ack
==>
begin
  complete_fence(FIX_LOSS_FLAG & loss_flag);
  loss_flag := false;
end;

rule "abandoned fence ends its handshake"
  fence_phase = FENCE_ABANDONED & core_fence_ack
==>
begin
  fence_phase := FENCE_IDLE;
  fence_request := false;
end;

rule "fence request reaches the media side"
  media_fence_request != fence_request
  & (!FIX_FENCE_NOT_WITHDRAWN | resync_phase = RESYNC_IDLE)
==>
begin
  media_fence_request := fence_request;
end;

rule "media side acknowledges the fence"
  media_fence_request & !fence_ack
  & resync_phase = RESYNC_IDLE
  & media_phase = MEDIA_IDLE
  & read_pointer = fence_p
  & credits = MEDIA_CREDITS
==>
begin
  fence_ack := true;
end;

rule "media side drops the fence acknowledge"
  !media_fence_request & fence_ack
==>
begin
  fence_ack := false;
end;

-- Media side: blocks, beats and credits

rule "write pointer reaches the media side"
  media_write_pointer != write_pointer
==>
begin
  media_write_pointer := next(media_write_pointer);
end;

rule "media side samples a header"
  media_phase = MEDIA_IDLE & resync_phase = RESYNC_IDLE
  & read_pointer != media_write_pointer
==>
begin
  media_phase := MEDIA_SAMPLING;
end;

rule "media side takes the header"
  media_phase = MEDIA_SAMPLING
==>
var empty: boolean;
begin
  media_block.addr := fifo[read_pointer % SLOTS].addr;
  media_block.mask := fifo[read_pointer % SLOTS].mask;
  empty := true;
  for l: Line do
    if media_block.mask[l] then empty := false; end;
  end;
  if empty | skipping then
    end_media_block();
    if skipping & read_pointer = skip_target then
      skipping := false;
    end;
  else
    media_phase := MEDIA_WAITING;
  end;
end;

rule "media side starts the block"
  media_phase = MEDIA_WAITING
  & credits >= (media_block.mask[0] ? 1 : 0) + (media_block.mask[1] ? 1 : 0)
==>
begin
  credits := credits - ((media_block.mask[0] ? 1 : 0) + (media_block.mask[1] ? 1 : 0));
  media_phase := MEDIA_SENDING;
  media_line := media_block.mask[0] ? 0 : 1;
end;

rule "media side sends a line"
  media_phase = MEDIA_SENDING
==>
var c: Copy;
var a: Addr;
var l: Line;
begin
  a := media_block.addr;
  l := media_line;
  c := fifo[read_pointer % SLOTS].copy[l];
  if !c.dropped then
    assert c.fresh "media side receives an older line";
    newer_sent[a][l] := true;
  else
    assert !newer_sent[a][l] "media side receives a dropped line after a newer one";
  end;
  -- keep only the fence mark of a line in flight when no media reset can lose it
  if MEDIA_RESETS > 0 then
    channel[channel_count].addr := a;
    channel[channel_count].line := l;
    channel[channel_count].copy := c;
  else
    channel[channel_count].copy.fresh := true;
    channel[channel_count].copy.dropped := false;
    channel[channel_count].copy.older := c.older;
  end;
  channel_count := channel_count + 1;

  if l = 0 & media_block.mask[1] then
    media_line := 1;
  else
    end_media_block();
  end;
  forget_sent();
end;

rule "channel returns a credit"
  channel_count > 0
==>
begin
  assert credits < MEDIA_CREDITS "credit beyond MEDIA_CREDITS";
  credits := credits + 1;
  for i: QueueIndex do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

-- Core reset

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  for w: Way do
    clear_entry(w);
  end;
  for s: Slot do
    if !isundefined(fifo[s].addr) then
      for l: Line do
        if fifo[s].mask[l] then
          fifo[s].copy[l].dropped := true;
          fifo[s].copy[l].older := false;
        end;
      end;
    end;
  end;
  for i: QueueIndex do
    if i < channel_count then
      channel[i].copy.dropped := MEDIA_RESETS > 0;
      channel[i].copy.older := false;
    end;
  end;
  unreported_loss := false;

  if !FIX_KEEP_HEADERS then
    -- clear the masks of unsent headers
    for s: Slot do
      if in_fifo(s) & !isundefined(fifo[s].addr) then
        if !(media_phase = MEDIA_WAITING | media_phase = MEDIA_SENDING) | s != read_pointer % SLOTS then
          assert !(media_phase = MEDIA_SAMPLING & s = read_pointer % SLOTS)
            "core reset changes a header that the media side is sampling";
          for l: Line do
            fifo[s].mask[l] := false;
            undefine fifo[s].copy[l];
          end;
        end;
      end;
    end;
  end;

  for s: Slot do
    release_valid[s] := false;
  end;
  undefine release_way;
  -- A request already raised is kept until acknowledged, so P never changes under it.
  if FIX_FENCE_NOT_WITHDRAWN & fence_request then
    fence_phase := FENCE_ABANDONED;
  else
    fence_phase := FENCE_IDLE;
    fence_request := false;
  end;
  loss_flag := false;
  younger_seen := false;
  younger_out := false;
  unreported_younger_loss := false;
  resync_answer := false;
  if FIX_KEEP_HEADERS then
    skip_phase := SKIP_WAIT_LOW;
    skip_request := false;
  end;
end;

-- Core-reset handshake: pass the write pointer to the media side

rule "core raises the skip request"
  skip_phase = SKIP_WAIT_LOW & !core_skip_ack
==>
begin
  skip_pointer := write_pointer;
  skip_request := true;
  skip_phase := SKIP_REQUEST;
end;

rule "skip acknowledge reaches the core"
  core_skip_ack != skip_ack
==>
begin
  core_skip_ack := skip_ack;
  if skip_ack & skip_phase = SKIP_REQUEST then
    skip_request := false;
    skip_phase := SKIP_RELEASE;
  end;
  if !skip_ack & skip_phase = SKIP_RELEASE then
    skip_phase := SKIP_IDLE;
  end;
end;

rule "skip request reaches the media side"
  media_skip_request != skip_request
==>
begin
  media_skip_request := skip_request;
end;

rule "media side takes the skip pointer"
  media_skip_request & !skip_ack & resync_phase = RESYNC_IDLE
==>
begin
  if skip_pointer != read_pointer then
    skip_target := skip_pointer;
    skipping := true;
  end;
  skip_ack := true;
end;

rule "media side drops the skip acknowledge"
  !media_skip_request & skip_ack
==>
begin
  skip_ack := false;
end;

-- Media reset and resynchronization

rule "media reset"
  media_resets < MEDIA_RESETS
==>
begin
  media_resets := media_resets + 1;
  for i: QueueIndex do
    if i < channel_count then
      lose(channel[i].copy);
    end;
  end;
  undefine channel;
  channel_count := 0;
  credits := MEDIA_CREDITS;
  media_phase := MEDIA_IDLE;
  undefine media_block;
  undefine media_line;
  media_fence_request := false;
  fence_ack := false;
  media_skip_request := false;
  skip_ack := false;
  undefine skip_target;
  skipping := false;
  media_resync_answer := false;
  if !FIX_HOLD_READ_POINTER then
    set_read_pointer(0);
  end;
  resync_request := true;
  resync_phase := RESYNC_REQUEST;
end;

rule "resync request reaches the core"
  core_resync_request != resync_request
==>
begin
  core_resync_request := resync_request;
  if !resync_request & resync_answer then
    -- resume reading the pointer only once the request has fallen
    assert !read_pointer_unsettled "core resumes on a read pointer that has not settled";
    resync_answer := false;
    for s: Slot do
      assert !release_valid[s] "release map not empty after resynchronization";
    end;
    core_read_pointer := read_pointer;
  end;
end;

rule "core answers the resynchronization"
  core_resync_request & !resync_answer
  & (FIX_ABANDON_READ_OUT | evicting_way() = WAYS)
==>
var held: boolean;
begin
  -- drop a read-out in progress: its block is never published
  for w: Way do
    if directory[w].state = EVICTING then
      for l: Line do
        if directory[w].valid[l] then
          lose(directory[w].copy[l]);
        end;
      end;
      clear_entry(w);
    end;
  end;
  for s: Slot do
    if release_valid[s] then
      clear_entry(release_way[s]);
      release_valid[s] := false;
      undefine release_way[s];
    end;
    if !isundefined(fifo[s].addr) then
      for l: Line do
        if fifo[s].mask[l] then
          lose(fifo[s].copy[l]);
          fifo[s].copy[l].dropped := true;
          fifo[s].copy[l].older := false;
        end;
      end;
    end;
  end;
  if fence_phase = FENCE_ABANDONED then
    fence_phase := FENCE_IDLE;
    fence_request := false;
  end;
  if fence_phase != FENCE_IDLE then
    -- keep the flag for a read-out begun after a line younger than the fence
    held := FIX_YOUNGER_LOSS & younger_out;
    complete_fence(true);
    loss_flag := held;
  elsif FIX_LOSS_FLAG then
    loss_flag := true;
  end;
  resync_answer := true;
end;

rule "resync answer reaches the media side"
  media_resync_answer != resync_answer
==>
begin
  media_resync_answer := resync_answer;
end;

rule "media side loads the read pointer"
  resync_phase = RESYNC_REQUEST & media_resync_answer
==>
begin
  for s: Slot do
    if behind_read_pointer(s) < occupancy(media_write_pointer, read_pointer) then
      undefine fifo[s];
    end;
  end;
  set_read_pointer(media_write_pointer);
  resync_phase := RESYNC_LOADED;
end;

rule "media side drops the resync request"
  resync_phase = RESYNC_LOADED
  & (!FIX_HOLD_READ_POINTER | !read_pointer_unsettled)
==>
begin
  resync_request := false;
  resync_phase := RESYNC_WAIT_LOW;
end;

rule "media side ends the resynchronization"
  resync_phase = RESYNC_WAIT_LOW & !media_resync_answer
==>
begin
  resync_phase := RESYNC_IDLE;
end;

-- Properties

invariant "one entry per block address"
  forall v: Way do forall w: Way do
    (v != w & directory[v].state != INVALID & directory[w].state != INVALID) -> directory[v].addr != directory[w].addr
  end end;

invariant "credits within MEDIA_CREDITS"
  credits + channel_count <= MEDIA_CREDITS;

liveness "a fence can always complete"
  fence_phase = FENCE_IDLE;

liveness "egress can always drain"
  forall w: Way do directory[w].state = INVALID | directory[w].state = GATHERING end
  & read_pointer = write_pointer;
