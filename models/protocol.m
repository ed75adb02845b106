-- Walpole-ARQ message model: two engines over lossy in-order links
--
-- Cut to run in under five minutes: engine 0 alone carries frames (at most
-- FRAMES of one or two blocks), engine 1 sends only control blocks, each end
-- has one core reset, only engine 0 fades, and the timer and hold-off expire
-- at any time. CRC failure is a loss. Acknowledge timing is free, so a
-- control block may go out in any slot. RESYNC_ON_ECHO set makes a receiver
-- take tx_base only from a block that echoes its own epoch, and FULL_RESET
-- adds a reset of both domains at one end (the stale-echo case).

const
  SEQ_MOD: 8;
  HALF: 4;
  WINDOW: 2;
  LINK_DEPTH: 2;
  EPOCHS: 4;
  RESETS: 1;
  FRAME_IDS: 8;
  FRAMES: 3;
  FULL_RESET: false;
  FADES: false;
  RESYNC_ON_ECHO: true;

type
  seq_t: 0..SEQ_MOD-1;
  offset_t: 0..WINDOW-1;
  span_t: 0..WINDOW;
  epoch_t: 0..EPOCHS-1;
  fid_t: 0..FRAME_IDS-1;
  end_t: 0..1;
  depth_t: 0..LINK_DEPTH;
  kind_t: enum {DATA, CONTROL};

  block_t: record
    fid: fid_t;
    sof: boolean;
    eof: boolean;
  end;

  message_t: record
    kind: kind_t;
    seq: seq_t;
    data: block_t;
    restart: boolean;
    epoch: epoch_t;
    echo: epoch_t;
    tx_base: seq_t;
    ack: seq_t;
    limit: seq_t;
    count: span_t;
    bitmap: array [offset_t] of boolean;
  end;

  link_t: record
    count: depth_t;
    entry: array [0..LINK_DEPTH-1] of message_t;
  end;

  engine_t: record
    -- transmit window, offsets from base
    base: seq_t;
    sent: span_t;
    held: span_t;
    buffer: array [offset_t] of block_t;
    pending: array [offset_t] of boolean;
    acked: array [offset_t] of boolean;
    hold: array [offset_t] of boolean;
    limit: seq_t;
    fade: boolean;
    control_first: boolean;

    -- restart
    restart: boolean;
    epoch: epoch_t;
    far_epoch: epoch_t;
    resets: 0..RESETS;

    -- receive window, offsets from the delivery pointer
    synced: boolean;
    deliver: seq_t;
    received: array [offset_t] of boolean;
    stored: array [offset_t] of block_t;
    skip: boolean;

    -- host transmit side
    mid_frame: boolean;
  end;

var
  engine: array [end_t] of engine_t;
  link: array [end_t] of link_t;

  -- frame bookkeeping, engine 0 sends frames to engine 1
  next_frame: fid_t;
  host_next: fid_t;
  host_in_frame: boolean;
  may_lose: fid_t;

-- sequence arithmetic

function seq_diff(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;

function seq_add(seq: seq_t; offset: 0..SEQ_MOD): seq_t;
begin
  return (seq + offset) % SEQ_MOD;
end;

function below(low: seq_t; high: seq_t): boolean;
begin
  return seq_diff(high, low) != 0 & seq_diff(high, low) < HALF;
end;

function frame_diff(later: fid_t; earlier: fid_t): fid_t;
begin
  return (later + FRAME_IDS - earlier) % FRAME_IDS;
end;

function next_epoch(epoch: epoch_t): epoch_t;
begin
  if epoch = EPOCHS - 1 then
    return 1;
  end;
  return epoch + 1;
end;

-- receive state

function ack_offset(e: engine_t): span_t;
var offset: span_t;
begin
  offset := WINDOW;
  for i: offset_t do
    if offset = WINDOW & !e.received[i] then
      offset := i;
    end;
  end;
  return offset;
end;

function highest_offset(e: engine_t): span_t;
var top: span_t;
begin
  top := 0;
  for i: offset_t do
    if e.received[i] then
      top := i + 1;
    end;
  end;
  return top;
end;

-- link

procedure push(from: end_t; m: message_t);
begin
  assert link[from].count < LINK_DEPTH "push onto a full link";
  link[from].entry[link[from].count] := m;
  link[from].count := link[from].count + 1;
end;

procedure remove(from: end_t; index: 0..LINK_DEPTH-1);
begin
  for i: 0..LINK_DEPTH-2 do
    if i >= index & i + 1 < link[from].count then
      link[from].entry[i] := link[from].entry[i + 1];
    end;
  end;
  link[from].count := link[from].count - 1;
  undefine link[from].entry[link[from].count];
end;

-- window shifts

procedure advance_base(var e: engine_t; step: span_t);
begin
  for i: offset_t do
    if i + step < e.held then
      e.buffer[i] := e.buffer[i + step];
      e.pending[i] := e.pending[i + step];
      e.acked[i] := e.acked[i + step];
      e.hold[i] := e.hold[i + step];
    else
      undefine e.buffer[i];
      e.pending[i] := false;
      e.acked[i] := false;
      e.hold[i] := false;
    end;
  end;
  e.base := seq_add(e.base, step);
  e.sent := e.sent - step;
  e.held := e.held - step;
end;

procedure free_delivered(var e: engine_t);
begin
  for i: offset_t do
    if i + 1 < WINDOW then
      e.received[i] := e.received[i + 1];
      e.stored[i] := e.stored[i + 1];
    else
      e.received[i] := false;
      undefine e.stored[i];
    end;
  end;
  e.deliver := seq_add(e.deliver, 1);
end;

procedure resync(var e: engine_t; seq: seq_t);
begin
  e.deliver := seq;
  for i: offset_t do
    e.received[i] := false;
    undefine e.stored[i];
  end;
  e.skip := true;
end;

-- host receive side of engine 1

procedure host_deliver(b: block_t);
var ahead: fid_t;
begin
  if b.sof then
    assert !host_in_frame "a frame starts inside another on host_rx";
    ahead := frame_diff(b.fid, host_next);
    assert ahead < frame_diff(next_frame, host_next) "a frame that was never sent, or a frame delivered twice";
    assert ahead <= may_lose "frames skipped that no reset explains";
    may_lose := may_lose - ahead;
    host_next := b.fid;
    host_in_frame := true;
  else
    assert host_in_frame & b.fid = host_next "a block outside its frame on host_rx";
  end;
  if b.eof then
    host_next := (host_next + 1) % FRAME_IDS;
    if may_lose > 0 then
      may_lose := may_lose - 1;
    end;
    host_in_frame := false;
  end;
end;

procedure host_abort();
begin
  if host_in_frame then
    assert may_lose > 0 "a frame aborted that no reset explains";
    host_in_frame := false;
  end;
end;

-- A receiver that resets forgets what it delivered. Frames that engine 0
-- still holds can then arrive again, so the host's expectation goes back to
-- the oldest of them; any older repeat stays an error.
procedure receiver_reset_bookkeeping();
var oldest: fid_t;
begin
  host_in_frame := false;
  if engine[0].held > 0 then
    oldest := engine[0].buffer[0].fid;
  else
    oldest := next_frame;
  end;
  if frame_diff(host_next, oldest) <= frame_diff(next_frame, oldest) then
    host_next := oldest;
  end;
end;

-- message handling

procedure receive_data(r: end_t; m: message_t);
var offset: seq_t;
begin
  alias e: engine[r] do
    if e.synced then
      offset := seq_diff(m.seq, e.deliver);
      if offset < WINDOW then
        if !e.received[offset] then
          e.received[offset] := true;
          e.stored[offset] := m.data;
        end;
      elsif offset < HALF then
        error "data block beyond the receive window";
      end;
    end;
  end;
end;

procedure receive_control(r: end_t; m: message_t);
var far_restart: boolean;
var step: seq_t;
var offset: seq_t;
begin
  alias e: engine[r] do
    far_restart := m.restart & m.epoch != e.far_epoch;
    e.far_epoch := m.epoch;

    if e.restart & m.echo = e.epoch then
      e.restart := false;
    end;

    -- receive side
    if !e.synced | far_restart then
      if e.synced & r = 1 then
        host_abort();
      end;
      if !RESYNC_ON_ECHO | !e.restart then
        e.synced := true;
        resync(e, m.tx_base);
      end;
    end;

    -- transmit side
    if far_restart then
      for i: offset_t do
        e.acked[i] := false;
        e.hold[i] := false;
        e.pending[i] := i < e.sent;
      end;
    end;

    if !m.restart & !e.restart then
      step := seq_diff(m.ack, e.base);
      if step <= e.sent then
        advance_base(e, step);
        for i: offset_t do
          if i < m.count & i < e.sent then
            if m.bitmap[i] then
              e.acked[i] := true;
            elsif !e.acked[i] & !e.hold[i] then
              e.pending[i] := true;
            end;
          end;
        end;
        e.limit := m.limit;
      end;
    end;
  end;
end;

function control_message(e: engine_t): message_t;
var m: message_t;
var top: span_t;
var first: span_t;
begin
  undefine m;
  first := ack_offset(e);
  top := highest_offset(e);
  m.kind := CONTROL;
  m.restart := e.restart;
  m.epoch := e.epoch;
  m.echo := e.far_epoch;
  m.tx_base := e.base;
  m.ack := seq_add(e.deliver, first);
  m.limit := seq_add(e.deliver, WINDOW);
  if top > first then
    m.count := top - first;
  else
    m.count := 0;
  end;
  for i: offset_t do
    m.bitmap[i] := i < m.count & e.received[(first + i) % WINDOW] & first + i < WINDOW;
  end;
  return m;
end;

function data_message(e: engine_t; offset: offset_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := DATA;
  m.seq := seq_add(e.base, offset);
  m.data := e.buffer[offset];
  return m;
end;

function oldest_pending(e: engine_t): span_t;
var found: span_t;
begin
  found := WINDOW;
  for i: offset_t do
    if found = WINDOW & e.pending[i] & !e.acked[i] & i < e.sent then
      found := i;
    end;
  end;
  return found;
end;

procedure core_reset(var e: engine_t; full: boolean);
begin
  e.base := 0;
  e.sent := 0;
  e.held := 0;
  for i: offset_t do
    undefine e.buffer[i];
    e.pending[i] := false;
    e.acked[i] := false;
    e.hold[i] := false;
    e.received[i] := false;
    undefine e.stored[i];
  end;
  e.limit := 0;
  e.control_first := false;
  e.restart := true;
  if full then
    e.epoch := 1;
  else
    e.epoch := next_epoch(e.epoch);
  end;
  e.far_epoch := 0;
  e.synced := false;
  e.deliver := 0;
  e.skip := true;
  e.mid_frame := false;
end;

-- start: both engines just out of a power-on reset

startstate
begin
  for s: end_t do
    undefine engine[s];
    engine[s].epoch := 0;
    core_reset(engine[s], true);
    engine[s].fade := false;
    engine[s].resets := 0;
    link[s].count := 0;
    undefine link[s].entry;
  end;
  next_frame := 0;
  host_next := 0;
  host_in_frame := false;
  may_lose := 0;
end;

-- host transmit: engine 0 writes blocks of one- and two-block frames

ruleset two: boolean do
  rule "host writes a block"
    engine[0].held < WINDOW & (next_frame < FRAMES | engine[0].mid_frame)
  ==>
  begin
    alias e: engine[0] do
      if e.mid_frame then
        e.buffer[e.held].fid := (next_frame + FRAME_IDS - 1) % FRAME_IDS;
        e.buffer[e.held].sof := false;
        e.buffer[e.held].eof := true;
        e.mid_frame := false;
      else
        e.buffer[e.held].fid := next_frame;
        e.buffer[e.held].sof := true;
        e.buffer[e.held].eof := !two;
        e.mid_frame := two;
        next_frame := (next_frame + 1) % FRAME_IDS;
      end;
      e.held := e.held + 1;
    end;
  end;
end;

ruleset s: end_t do

  -- slot decisions, control block first when due
  rule "send control block"
    !engine[s].fade & link[s].count < LINK_DEPTH
  ==>
  begin
    push(s, control_message(engine[s]));
    engine[s].control_first := false;
  end;

  rule "reissue oldest pending block"
    !engine[s].fade & !engine[s].restart & !engine[s].control_first & link[s].count < LINK_DEPTH &
    oldest_pending(engine[s]) < WINDOW
  ==>
  var offset: offset_t;
  begin
    offset := oldest_pending(engine[s]);
    push(s, data_message(engine[s], offset));
    engine[s].pending[offset] := false;
    engine[s].hold[offset] := true;
  end;

  rule "send new block"
    !engine[s].fade & !engine[s].restart & !engine[s].control_first & link[s].count < LINK_DEPTH &
    oldest_pending(engine[s]) = WINDOW & engine[s].sent < engine[s].held &
    below(seq_add(engine[s].base, engine[s].sent), engine[s].limit)
  ==>
  begin
    push(s, data_message(engine[s], engine[s].sent));
    engine[s].sent := engine[s].sent + 1;
  end;

  -- link delivery, loss and CRC failure
  rule "block arrives"
    link[s].count > 0
  ==>
  var m: message_t;
  begin
    m := link[s].entry[0];
    remove(s, 0);
    if m.kind = DATA then
      receive_data(1 - s, m);
    else
      receive_control(1 - s, m);
    end;
  end;

  ruleset index: 0..LINK_DEPTH-1 do
    rule "block lost or fails its CRC"
      index < link[s].count
    ==>
    begin
      remove(s, index);
    end;
  end;

  -- fade
  rule "fade starts"
    FADES & s = 0 & !engine[s].fade
  ==>
  begin
    engine[s].fade := true;
  end;

  rule "fade ends"
    engine[s].fade
  ==>
  begin
    alias e: engine[s] do
      e.fade := false;
      for i: offset_t do
        if i < e.sent & !e.acked[i] then
          e.pending[i] := true;
        end;
        e.hold[i] := false;
      end;
      e.control_first := true;
    end;
  end;

  -- timer and hold-off
  rule "timer expires"
    engine[s].sent > 0 & !engine[s].pending[0]
  ==>
  begin
    engine[s].pending[0] := true;
  end;

  ruleset offset: offset_t do
    rule "hold-off ends"
      engine[s].hold[offset]
    ==>
    begin
      engine[s].hold[offset] := false;
    end;
  end;

  -- core reset of one end
  ruleset full: boolean do
    rule "core reset"
      engine[s].resets < RESETS & (FULL_RESET | !full)
    ==>
    begin
      if s = 1 then
        receiver_reset_bookkeeping();
      end;
      core_reset(engine[s], full);
      engine[s].resets := engine[s].resets + 1;
      may_lose := frame_diff(next_frame, host_next);
    end;
  end;

end;

-- host receive: engine 1 delivers or frees its next block, whenever the host is ready

rule "host takes a block"
  engine[1].received[0]
==>
begin
  alias e: engine[1] do
    if e.stored[0].sof then
      e.skip := false;
    end;
    if !e.skip then
      host_deliver(e.stored[0]);
    end;
    free_delivered(e);
  end;
end;

-- properties

invariant "window within WINDOW blocks"
  forall s: end_t do engine[s].sent <= engine[s].held end;

invariant "engine 1 holds no data of its own"
  engine[1].held = 0;

liveness "every frame gets through or is dropped by a reset"
  engine[0].held = 0 & !engine[0].mid_frame & !host_in_frame &
  frame_diff(next_frame, host_next) <= may_lose &
  !engine[0].restart & !engine[1].restart;
