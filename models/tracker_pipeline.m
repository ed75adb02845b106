-- Walpole-ARQ window tracker and slot arbiter, cycle by cycle
--
-- Three slots, every block of the window sent, one acknowledge, NACK, timer,
-- fade or hold-off event per cycle (closer than the line allows), and no
-- line_tx_ready stall. REISSUE_LIMIT counts from the pending update to the
-- clear stage, which is 14 cycles less the input register, the SRAM read and
-- the output register.

const
  SLOTS: 3;
  REISSUE_LIMIT: 9;

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  stage_t: enum {IDLE, FIND, DECIDE};
  event_t: enum {QUIET, NACK, SACK, CUMULATIVE, TIMER, FADE_START, FADE_END, CONTROL, HOLD_END, FRESH};
  wait_t: 0..REISSUE_LIMIT+1;

var
  -- bitmaps by slot, window from base
  base: slot_t;
  sent: count_t;
  pending: array [slot_t] of boolean;
  acked: array [slot_t] of boolean;
  hold: array [slot_t] of boolean;

  -- arbiter inputs
  fade: boolean;
  control_due: boolean;
  fresh: boolean;

  -- scan pipeline
  stage: stage_t;
  snapshot: array [slot_t] of boolean;
  scan_base: slot_t;
  candidate: count_t;
  commit: count_t;
  pending_update: boolean;
  rescan: boolean;
  kept_busy: boolean;

  -- checking
  owed: array [slot_t] of boolean;
  tracked: count_t;
  waited: wait_t;
  contended: boolean;

function offset(slot: slot_t): slot_t;
begin
  return (slot + SLOTS - base) % SLOTS;
end;

function in_window(slot: slot_t): boolean;
begin
  return offset(slot) < sent;
end;

function others_pending(slot: slot_t): boolean;
var found: boolean;
begin
  found := false;
  for k: slot_t do
    if k != slot & pending[k] & !acked[k] & in_window(k) then
      found := true;
    end;
  end;
  return found;
end;

procedure free_slot(slot: slot_t);
begin
  pending[slot] := false;
  acked[slot] := false;
  hold[slot] := false;
  owed[slot] := false;
  if tracked = slot then
    tracked := SLOTS;
  end;
end;

procedure mark_pending(slot: slot_t);
begin
  if tracked != SLOTS & tracked != slot then
    contended := true;
  end;
  pending[slot] := true;
  owed[slot] := true;
  pending_update := true;
end;

startstate
begin
  base := 0;
  sent := SLOTS;
  for k: slot_t do
    pending[k] := false;
    acked[k] := false;
    hold[k] := false;
    owed[k] := false;
    undefine snapshot[k];
  end;
  fade := false;
  control_due := false;
  fresh := false;
  stage := IDLE;
  undefine scan_base;
  candidate := SLOTS;
  commit := SLOTS;
  pending_update := false;
  rescan := false;
  kept_busy := false;
  tracked := SLOTS;
  waited := 0;
  contended := false;
end;

-- One rule is one clk cycle. The environment applies one event at the end
-- of the cycle, after the pipeline has read the registers.
ruleset event: event_t; target: slot_t do
  rule "cycle"
    (event = QUIET | event = FRESH | event = CONTROL | event = FADE_START | event = FADE_END | event = TIMER |
     event = CUMULATIVE) -> target = 0
  ==>
  var start: boolean;
  var found: count_t;
  var clear_slot: count_t;
  begin
    -- latency count of the tracked NACK
    if tracked != SLOTS then
      if waited < REISSUE_LIMIT + 1 then
        waited := waited + 1;
      end;
    end;

    -- clear stage of the previous decision
    clear_slot := commit;
    commit := SLOTS;

    -- pipeline, reading the registers of this cycle
    switch stage
    case DECIDE:
      if fade then
        kept_busy := false;
      elsif control_due then
        control_due := false;
        kept_busy := true;
        if tracked != SLOTS then
          contended := true;
        end;
      elsif candidate != SLOTS & pending[candidate] & !acked[candidate] & in_window(candidate) then
        commit := candidate;
        kept_busy := true;
      elsif fresh & sent < SLOTS then
        sent := sent + 1;
        fresh := false;
        kept_busy := true;
        if tracked != SLOTS then
          contended := true;
        end;
      else
        kept_busy := false;
      end;
      stage := IDLE;
    case FIND:
      found := SLOTS;
      for step: slot_t do
        if found = SLOTS & snapshot[(scan_base + step) % SLOTS] then
          found := (scan_base + step) % SLOTS;
        end;
      end;
      candidate := found;
      stage := DECIDE;
    else
    end;

    -- decision checks
    if commit != SLOTS then
      assert !acked[commit] "an acknowledged block is sent";
      assert pending[commit] "a block is sent that is not pending at the decision";
      if commit != tracked & tracked != SLOTS then
        contended := true;
      end;
    end;

    -- a new scan reads in the cycle after the last clear, or after a pending update
    start := stage = IDLE & clear_slot = SLOTS & commit = SLOTS &
             (pending_update | rescan | kept_busy | (fresh & sent < SLOTS));
    if stage != IDLE & pending_update then
      rescan := true;
    end;
    if start then
      for k: slot_t do
        snapshot[k] := pending[k] & !acked[k] & in_window(k);
      end;
      scan_base := base;
      stage := FIND;
      rescan := false;
      kept_busy := false;
    end;
    pending_update := false;

    -- clear stage writes
    if clear_slot != SLOTS then
      pending[clear_slot] := false;
      hold[clear_slot] := true;
      owed[clear_slot] := false;
      if tracked = clear_slot then
        assert contended | waited <= REISSUE_LIMIT "NACK to reissue beyond 14 cycles on an idle line";
        tracked := SLOTS;
      end;
    end;

    -- updates landing at the end of the cycle; the clear of the same slot wins
    switch event
    case NACK:
      if in_window(target) & !acked[target] & !hold[target] & clear_slot != target then
        if tracked = SLOTS & !others_pending(target) & !pending[target] & !fade & !control_due then
          tracked := target;
          waited := 0;
          contended := commit != SLOTS | clear_slot != SLOTS;
        end;
        mark_pending(target);
      end;
    case SACK:
      if in_window(target) then
        acked[target] := true;
        owed[target] := false;
        if tracked = target then
          tracked := SLOTS;
        end;
      end;
    case CUMULATIVE:
      if sent > 0 then
        free_slot(base);
        base := (base + 1) % SLOTS;
        sent := sent - 1;
      end;
    case TIMER:
      if sent > 0 & !pending[base] & clear_slot != base then
        mark_pending(base);
      end;
    case FADE_START:
      fade := true;
      if tracked != SLOTS then
        contended := true;
      end;
    case FADE_END:
      if fade then
        fade := false;
        control_due := true;
        for k: slot_t do
          hold[k] := false;
          if in_window(k) & !acked[k] then
            mark_pending(k);
          end;
        end;
      end;
    case CONTROL:
      control_due := true;
      if tracked != SLOTS then
        contended := true;
      end;
    case HOLD_END:
      hold[target] := false;
    case FRESH:
      fresh := true;
    else
    end;
  end;
end;

invariant "no pending bit is lost"
  forall k: slot_t do owed[k] -> pending[k] | (commit = k) end;

invariant "the window never wraps onto itself"
  sent <= SLOTS;

liveness "every NACKed block is sent or acknowledged"
  forall k: slot_t do !owed[k] end;
