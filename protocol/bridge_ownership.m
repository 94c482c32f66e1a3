-- ============================================================================
-- bridge_ownership.m : speed bridge buffer ownership and seal protocol
-- ============================================================================
--
-- Every level that crosses between domains is a two-flop synchronizer with a
-- source, a first stage and the view of the receiver; each stage moves in a
-- step of its own, so any delay and any lost pulse is possible.  A guard that
-- asks for a crossing to be settled (source, stage and view equal) stands
-- for a fixed wait in cycles of the RTL; the wait and its bound are named
-- where the guard is used.
--
-- Buffer contents are ghost records: a complete bit, the seal and taint
-- bits, and the replay marks used by the order checks.

const
  NBUF : 2;
  BUDGET : 0;     -- 0: losses and resets without limit; n: at most n per run
  LOSSES : true;  -- clock, lock, frame and sync losses occur
  SEAL_HANDSHAKE : true; -- false: a closed segment is sealed in one step, for runs without losses
  LIVE   : false; -- check liveness; needs a budget to finish in time

  -- design rules; the mutation runs turn one of them off
  HOLD_RESET_ONE   : true;  -- sys-side HOLD synchronizer resets to 1
  DWELL            : true;  -- a returned buffer waits before it is Free again
  ONE_OFFERED      : true;  -- a sealed buffer is offered only while the other is not
  SEAL_FOUR_PHASE  : true;  -- a cancelled seal keeps SEAL_REQ until it is answered
  CORE_SETTLE      : true;  -- the replayer's discard window outlasts the crossings
  CORE_DISCARD     : true;  -- buffers seen offered in the window are discarded
  OK_AFTER_DROP    : true;  -- supervision: SEAL_OK never overtakes a drop epoch change
  DROP_IN_SYS_LOSS : true;  -- supervision: SEAL_DROP while a sys loss is handled
  MASK_WAIT        : true;  -- supervision: MASK_REQ falls after FULL reached core
  CLOSE_ORDER      : true;  -- seal and offer follow the order in which buffers closed
  ACK_REST         : true;  -- supervision: MASK_ACK settles low before a new MASK_REQ
  SEAL_REST        : true;  -- SEAL_REQ stays low long enough for supervision to see it

  -- sample window and its hand-over
  WINDOW           : false; -- the window is a second source; off, its variables stay fixed
  ENABLE_SETTLE    : true;  -- bridge_empty waits 128 core cycles after RECORD_ENABLE clears
  IDLE_ONE_LEVEL   : true;  -- sys idle is one registered level, not separate bits
  READY_HOLD       : true;  -- playback holds the replayer's seg_ready low
  ENABLE_REFUSED   : true;  -- RECORD_ENABLE cannot be set while playback runs
  EMPTY_MASK       : true;  -- bridge_empty needs MASK_REQ clear in core
  EMPTY_REPLAYER   : true;  -- bridge_empty needs no buffer taken, held or replayed
  EMPTY_DISCARD    : true;  -- bridge_empty needs the discard window ended
  EMPTY_LEVELS     : true;  -- bridge_empty needs FULL clear in core
  EMPTY_BUSY       : true;  -- bridge_empty needs busy clear in core
  MASK_BUSY        : true;  -- supervision: MASK_REQ falls after busy reached core

type
  buf_t : scalarset(NBUF);

  -- parts of the sys idle level; with IDLE_ONE_LEVEL part 0 is the whole
  -- level and the others stay set
  part_t : 0..2;

  sync_t : record
    src : boolean;
    s1  : boolean;
    dst : boolean;
  end;

  -- recorder's view of one buffer
  rbuf_t : enum { R_FREE, R_WRITE, R_CLOSED, R_SEALING, R_SEALED,
                  R_OFFERED, R_RETURN, R_DWELL };

  cstate_t : enum { C_PART, C_COMPLETE };

  content_t : record
    st      : cstate_t;
    asked   : boolean;   -- supervision saw the seal request of this segment
    sealed  : boolean;
    tainted : boolean;
    started : boolean;
    skipped : boolean;
    after   : boolean;   -- sealed after the other buffer's live segment
  end;

  seal_t   : enum { SL_IDLE, SL_REQ, SL_LOW };
  pstate_t : enum { P_SETTLE, P_IDLE, P_TAKEN, P_PLAY, P_DONE };
  sups_t   : enum { SS_IDLE, SS_WINDOW, SS_ANSWERED };
  mask_t   : enum { M_IDLE, M_REQ, M_RESET, M_WAIT, M_END };

var
  -- recorder, sys
  rb          : array [buf_t] of rbuf_t;
  full        : array [buf_t] of sync_t;
  seal_state  : seal_t;
  seal_buf    : buf_t;
  seal_cancel : boolean;
  first       : buf_t;
  drop_pend   : boolean;

  -- seal levels, supervision and sys
  req_src, req_dst     : boolean;
  ok_src, ok_dst       : boolean;
  sdrop_src, sdrop_dst : boolean;

  -- replayer, core
  hold     : array [buf_t] of sync_t;
  ps       : pstate_t;
  pbuf     : buf_t;
  pdiscard : boolean;
  disc     : array [buf_t] of boolean;
  mask     : sync_t;
  ack      : sync_t;

  -- supervision, sup
  ss        : sups_t;
  sup_loss  : boolean;
  loss_new  : boolean;
  sys_seq   : boolean;
  ms        : mask_t;
  spent     : 0..BUDGET;

  -- buffer contents
  cont : array [buf_t] of content_t;

  -- CONTROL bus, RECORD_ENABLE only
  enable_core   : boolean;
  enable_sys    : boolean;
  bus_pending   : boolean;
  bus_value     : boolean;
  bus_cut       : boolean;  -- the pending transfer was cut by a core reset
  enable_quiet  : boolean;  -- RECORD_ENABLE clear for 128 core cycles

  -- hand-over levels into core
  idle_s1       : array [part_t] of boolean;
  idle_dst      : array [part_t] of boolean;
  busy_fall     : array [buf_t] of boolean;  -- of a segment lost at a sys reset

  -- sample window, core
  playing       : boolean;

  -- a sealed segment lost at a sys reset whose FULL changes core has not
  -- yet seen
  lost          : array [buf_t] of boolean;

-- ============================================================================
-- functions
-- ============================================================================
function other(b : buf_t) : buf_t;
begin
  for c : buf_t do
    if c != b then
      return c;
    end;
  end;
  error "no other buffer";
end;

-- a Free buffer's old contents are never read again
function pending(b : buf_t) : boolean;
begin
  return rb[b] = R_CLOSED | rb[b] = R_SEALING | rb[b] = R_SEALED;
end;

procedure tidy_order();
begin
  if !exists c : buf_t do pending(c) & pending(other(c)) endexists then
    undefine first;
  end;
end;

procedure free(b : buf_t);
begin
  rb[b] := R_FREE;
  undefine cont[b];
  if !isundefined(cont[other(b)].st) then
    cont[other(b)].after := false;
  end;
  tidy_order();
end;

function settled(s : sync_t) : boolean;
begin
  return s.src = s.s1 & s.s1 = s.dst;
end;

function holds(b : buf_t) : boolean;
begin
  return (ps = P_TAKEN | ps = P_PLAY | ps = P_DONE) & pbuf = b;
end;

-- the other buffer holds an older segment that must go first
function behind(b : buf_t) : boolean;
begin
  return CLOSE_ORDER & pending(other(b)) & !isundefined(first) & first = other(b);
end;

function sys_run() : boolean;
begin
  return ms != M_RESET;
end;

-- The count of a segment lost in sys waits for its FULL changes to reach core.
procedure count_loss(b : buf_t);
begin
  if WINDOW & settled(full[b]) then
    lost[b] := false;
  end;
end;

-- sys idle level, or one part of it when the parts cross apart
function idle_level(p : part_t) : boolean;
var
  none_busy, none_offered : boolean;
begin
  none_busy := forall c : buf_t do rb[c] != R_WRITE & !pending(c) endforall;
  none_offered := forall c : buf_t do rb[c] != R_OFFERED endforall;
  if IDLE_ONE_LEVEL then
    return p != 0 | (!enable_sys & none_busy & none_offered);
  end;
  switch p
  case 0: return !enable_sys;
  case 1: return none_busy;
  else    return none_offered;
  end;
end;

function idle_fixed(p : part_t) : boolean;
begin
  return IDLE_ONE_LEVEL & p != 0;
end;

-- sys idle register, cleared by a sys reset
function idle_src(p : part_t) : boolean;
begin
  return idle_fixed(p) | (sys_run() & idle_level(p));
end;

function bridge_empty() : boolean;
begin
  return enable_quiet & !enable_core
    & (forall p : part_t do idle_dst[p] endforall)
    & (!EMPTY_REPLAYER | ps = P_IDLE | ps = P_SETTLE)
    & (!EMPTY_DISCARD | ps != P_SETTLE)
    & (!EMPTY_LEVELS | forall c : buf_t do !full[c].dst endforall)
    & (!EMPTY_BUSY | forall c : buf_t do !busy_fall[c] endforall)
    & (!EMPTY_MASK | !mask.dst);
end;

function seg_ready() : boolean;
begin
  return !(READY_HOLD & playing);
end;

function budget_ok() : boolean;
begin
  return BUDGET = 0 | spent < BUDGET;
end;

procedure spend();
begin
  if BUDGET > 0 then
    spent := spent + 1;
  end;
end;

procedure taint_open();
begin
  for b : buf_t do
    if rb[b] = R_WRITE then
      cont[b].tainted := true;
    end;
  end;
end;

procedure check_replay(b : buf_t);
begin
  assert !isundefined(cont[b].st) "replay of a buffer never written";
  assert cont[b].st = C_COMPLETE "replay of a half-written buffer";
  assert cont[b].sealed "replay of a buffer that was not sealed";
  assert !cont[b].tainted "replay of a segment written across a loss or reset";
  assert rb[b] = R_OFFERED | rb[b] = R_RETURN | rb[b] = R_DWELL
    "replay of a buffer the recorder counts as its own";
end;

procedure seal(b : buf_t);
begin
  cont[b].sealed := true;
  cont[b].after := !isundefined(cont[other(b)].st)
                   & cont[other(b)].sealed
                   & !cont[other(b)].started;
  rb[b] := R_SEALED;
end;

-- recorder answer to a drop epoch change
procedure recorder_drop();
begin
  for b : buf_t do
    switch rb[b]
    case R_WRITE, R_CLOSED:
      free(b);
    case R_SEALING:
      free(b);
      if SEAL_FOUR_PHASE then
        seal_cancel := true;
      else
        req_src := false;
        seal_state := SL_LOW;
        undefine seal_buf;
        undefine seal_cancel;
      end;
    else
    end;
  end;
end;

-- recorder sees a new HOLD level
procedure recorder_hold(b : buf_t; v : boolean);
begin
  if v then
    switch rb[b]
    case R_OFFERED:
      full[b].src := false;
      rb[b] := R_RETURN;
    case R_DWELL:
      rb[b] := R_RETURN;
    else
      error "HOLD rose on a buffer the recorder did not offer";
    end;
  else
    switch rb[b]
    case R_RETURN:
      if DWELL then
        rb[b] := R_DWELL;
      else
        free(b);
      end;
    else
      error "HOLD fell on a buffer the recorder did not return";
    end;
  end;
end;

-- replayer sees a new FULL level
procedure replayer_full(b : buf_t; v : boolean);
begin
  if v then
    assert !holds(b) "FULL rose on a buffer the replayer holds";
    if ps = P_SETTLE & CORE_DISCARD then
      disc[b] := true;
    end;
  else
    assert holds(b) | ps = P_SETTLE | mask.dst | disc[b]
      "FULL fell on a buffer the replayer neither holds nor expects";
    disc[b] := false;
  end;
end;

-- ============================================================================
-- crossings
-- ============================================================================
ruleset b : buf_t do

  rule "FULL first stage"
    full[b].s1 != full[b].src
  ==>
  begin
    full[b].s1 := full[b].src;
    count_loss(b);
  end;

  rule "FULL seen by the replayer"
    full[b].dst != full[b].s1
  ==>
  begin
    full[b].dst := full[b].s1;
    replayer_full(b, full[b].dst);
    count_loss(b);
  end;

  rule "HOLD first stage"
    sys_run() & hold[b].s1 != hold[b].src
  ==>
  begin
    hold[b].s1 := hold[b].src;
  end;

  rule "HOLD seen by the recorder"
    sys_run() & hold[b].dst != hold[b].s1
  ==>
  begin
    hold[b].dst := hold[b].s1;
    recorder_hold(b, hold[b].dst);
  end;

end;

-- Busy is held only as the fall of a sealed segment lost at a sys reset,
-- which core counts.  The fall at an offer reaches core long before the
-- mask handshake lets a sys reset follow.
ruleset b : buf_t do

  rule "busy fall seen in core"
    WINDOW & busy_fall[b]
  ==>
  begin
    busy_fall[b] := false;
  end;

end;

ruleset p : part_t do

  rule "sys idle first stage"
    WINDOW & idle_s1[p] != idle_src(p)
  ==>
  begin
    idle_s1[p] := idle_src(p);
  end;

  rule "sys idle seen in core"
    WINDOW & idle_dst[p] != idle_s1[p]
  ==>
  begin
    idle_dst[p] := idle_s1[p];
  end;

end;

-- CONTROL is sent again and again.  A transfer carries the value of its
-- acceptance, and transfers are delivered in order, one at a time.
rule "CONTROL transfer accepted"
  WINDOW & !bus_pending
==>
begin
  bus_pending := true;
  bus_value := enable_core;
  bus_cut := false;
end;

rule "CONTROL delivered to sys"
  WINDOW & sys_run() & bus_pending
==>
begin
  enable_sys := bus_value;
  bus_pending := false;
  undefine bus_value;
  bus_cut := false;
end;

rule "CONTROL transfer cut by a core reset is lost"
  WINDOW & bus_pending & bus_cut
==>
begin
  bus_pending := false;
  undefine bus_value;
  bus_cut := false;
end;

rule "MASK_REQ first stage"
  mask.s1 != mask.src
==>
begin
  mask.s1 := mask.src;
end;

rule "MASK_REQ seen by the replayer"
  mask.dst != mask.s1
==>
begin
  mask.dst := mask.s1;
end;

rule "MASK_ACK first stage"
  ack.s1 != ack.src
==>
begin
  ack.s1 := ack.src;
end;

rule "MASK_ACK seen by supervision"
  ack.dst != ack.s1
==>
begin
  ack.dst := ack.s1;
end;

rule "SEAL_REQ seen by supervision"
  req_dst != req_src
==>
begin
  req_dst := req_src;
  if req_dst then
    assert ss = SS_IDLE "SEAL_REQ rose before the last answer was cleared";
    ss := SS_WINDOW;
    sup_loss := false;
    cont[seal_buf].asked := true;
  else
    ss := SS_IDLE;
    ok_src := false;
    sdrop_src := false;
  end;
end;

rule "SEAL_OK seen by the recorder"
  sys_run() & ok_dst != ok_src
==>
begin
  ok_dst := ok_src;
end;

rule "SEAL_DROP seen by the recorder"
  sys_run() & sdrop_dst != sdrop_src
==>
begin
  sdrop_dst := sdrop_src;
end;

rule "drop epoch seen by the recorder"
  sys_run() & drop_pend
==>
begin
  drop_pend := false;
  recorder_drop();
end;

-- ============================================================================
-- recorder, sys
-- ============================================================================
ruleset b : buf_t do

  rule "recorder opens a segment"
    sys_run() & rb[b] = R_FREE & !hold[b].dst & (!WINDOW | enable_sys)
    & !exists c : buf_t do rb[c] = R_WRITE endexists
  ==>
  begin
    assert !holds(b) "recorder opens a buffer the replayer holds";
    rb[b] := R_WRITE;
    cont[b].st := C_PART;
    cont[b].asked := false;
    cont[b].sealed := false;
    cont[b].tainted := false;
    cont[b].started := false;
    cont[b].skipped := false;
    cont[b].after := false;
    if !isundefined(cont[other(b)].st) then
      cont[other(b)].after := false;
    end;
  end;

  rule "recorder writes the last sample"
    sys_run() & rb[b] = R_WRITE
  ==>
  begin
    assert !holds(b) "recorder writes a buffer the replayer holds";
    cont[b].st := C_COMPLETE;
    if pending(other(b)) then
      first := other(b);
    end;
    rb[b] := R_CLOSED;
  end;

  rule "recorder requests the seal"
    SEAL_HANDSHAKE & sys_run() & rb[b] = R_CLOSED & seal_state = SL_IDLE
    & !(behind(b) & rb[other(b)] = R_CLOSED)
  ==>
  begin
    rb[b] := R_SEALING;
    seal_state := SL_REQ;
    seal_buf := b;
    seal_cancel := false;
    req_src := true;
  end;

  rule "recorder seals at once"
    !SEAL_HANDSHAKE & sys_run() & rb[b] = R_CLOSED
    & !(behind(b) & rb[other(b)] = R_CLOSED)
  ==>
  begin
    seal(b);
  end;

  rule "recorder offers a sealed buffer"
    sys_run() & rb[b] = R_SEALED & (!ONE_OFFERED | rb[other(b)] != R_OFFERED)
    & !behind(b)
  ==>
  begin
    rb[b] := R_OFFERED;
    full[b].src := true;
    tidy_order();
  end;

  rule "returned buffer becomes Free"
    -- The dwell is 16 sys cycles.  It outlasts a FULL fall reaching core and
    -- a HOLD raised on the stale FULL reaching sys (3 core plus 3 sys cycles).
    sys_run() & rb[b] = R_DWELL & settled(full[b]) & settled(hold[b])
  ==>
  begin
    free(b);
  end;

end;

rule "recorder takes the seal answer"
  sys_run() & seal_state = SL_REQ & (ok_dst | sdrop_dst)
==>
begin
  assert !(ok_dst & sdrop_dst) "SEAL_OK and SEAL_DROP together";
  if !seal_cancel then
    if ok_dst then
      assert cont[seal_buf].asked "SEAL_OK answers an earlier request";
      cont[seal_buf].asked := false;
      seal(seal_buf);
    else
      free(seal_buf);
    end;
  end;
  req_src := false;
  seal_state := SL_LOW;
  undefine seal_buf;
  undefine seal_cancel;
end;

rule "recorder sees the seal answer cleared"
  -- SEAL_REQ stays low for 32 sys cycles, more than three sup cycles, so a
  -- request cut by a sys reset is seen low before the next one rises.
  sys_run() & seal_state = SL_LOW & !ok_dst & !sdrop_dst
  & (!SEAL_REST | req_dst = req_src)
==>
begin
  seal_state := SL_IDLE;
end;

-- ============================================================================
-- replayer, core
-- ============================================================================
ruleset b : buf_t do

  rule "replayer takes an offered buffer"
    ps = P_IDLE & !mask.dst & full[b].dst
  ==>
  begin
    hold[b].src := true;
    ps := P_TAKEN;
    pbuf := b;
    pdiscard := disc[b];
    disc[b] := false;
  end;

end;

rule "discard window ends"
  -- The window is 64 core cycles, longer than any synchronizer into core.
  ps = P_SETTLE
  & (!CORE_SETTLE | (forall c : buf_t do settled(full[c]) endforall & settled(mask)))
==>
begin
  ps := P_IDLE;
end;

rule "replay starts"
  ps = P_TAKEN & !pdiscard & seg_ready()
==>
begin
  check_replay(pbuf);
  assert !cont[pbuf].started "segment replayed twice";
  assert !cont[pbuf].skipped "segment replayed after a later one";
  cont[pbuf].started := true;
  if cont[pbuf].after then
    cont[other(pbuf)].skipped := true;
    cont[pbuf].after := false;
  end;
  if !isundefined(cont[other(pbuf)].st) then
    cont[other(pbuf)].after := false;
  end;
  ps := P_PLAY;
end;

rule "discarded buffer is returned unread"
  ps = P_TAKEN & pdiscard
==>
begin
  ps := P_DONE;
end;

rule "replay ends"
  ps = P_PLAY & seg_ready()
==>
begin
  check_replay(pbuf);
  ps := P_DONE;
end;

rule "seg_ready falls during a replay"
  ps = P_PLAY
==>
begin
  ps := P_DONE;
end;

rule "replayer releases HOLD"
  (ps = P_DONE) & !full[pbuf].dst
==>
begin
  hold[pbuf].src := false;
  ps := P_IDLE;
  undefine pbuf;
  undefine pdiscard;
end;

rule "replayer answers MASK_REQ"
  ack.src != mask.dst
==>
begin
  ack.src := mask.dst;
end;

rule "core reset"
  budget_ok()
==>
begin
  spend();
  if WINDOW then
    -- a loss not yet counted is forgotten with the counters
    for c : buf_t do
      lost[c] := false;
      busy_fall[c] := false;
    end;
    for p : part_t do
      if !idle_fixed(p) then
        idle_s1[p] := false;
        idle_dst[p] := false;
      end;
    end;
    enable_core := false;
    enable_quiet := false;
    playing := false;
    if bus_pending then
      bus_cut := true;
    end;
  end;
  ps := P_SETTLE;
  undefine pbuf;
  undefine pdiscard;
  for c : buf_t do
    hold[c].src := false;
    full[c].s1 := false;
    full[c].dst := false;
    disc[c] := false;
  end;
  mask.s1 := false;
  mask.dst := false;
  ack.src := false;
end;

-- ============================================================================
-- supervision, sup
-- ============================================================================
rule "clock, lock, frame or sync lost"
  -- Samples written from here on are bad; supervision sees it later.
  LOSSES & !loss_new & budget_ok()
==>
begin
  loss_new := true;
  spend();
  taint_open();
end;

rule "frame loss or sync mismatch detected"
  loss_new
==>
begin
  loss_new := false;
  drop_pend := true;
  if ss = SS_WINDOW then
    sup_loss := true;
  end;
end;

rule "system clock or PLL_SYS lock loss detected"
  loss_new
==>
begin
  loss_new := false;
  sys_seq := true;
  if ss = SS_WINDOW then
    sup_loss := true;
  end;
end;

rule "supervision answers SEAL_OK"
  -- The two monitor windows of the seal last far longer than a drop epoch
  -- change takes to reach sys and than the detection of a loss.
  ss = SS_WINDOW & !sup_loss & !loss_new
  & (!OK_AFTER_DROP | !drop_pend)
  & (!DROP_IN_SYS_LOSS | !sys_seq)
==>
begin
  ok_src := true;
  ss := SS_ANSWERED;
end;

rule "supervision answers SEAL_DROP"
  ss = SS_WINDOW & (sup_loss | sys_seq)
==>
begin
  sdrop_src := true;
  ss := SS_ANSWERED;
end;

rule "supervision raises MASK_REQ"
  -- on a sys loss, or for a sys reset asked by the host
  ms = M_IDLE & (sys_seq | budget_ok())
==>
begin
  if !sys_seq then
    spend();
  end;
  ms := M_REQ;
  mask.src := true;
end;

rule "sys reset asserted"
  ms = M_REQ & ack.dst
==>
begin
  ms := M_RESET;
  if WINDOW then
    for c : buf_t do
      if (rb[c] = R_SEALED | rb[c] = R_OFFERED) & !holds(c) then
        lost[c] := true;
        busy_fall[c] := rb[c] = R_SEALED;
      end;
    end;
    enable_sys := false;
  end;
  for c : buf_t do
    if rb[c] = R_WRITE then
      cont[c].tainted := true;
    end;
    full[c].src := false;
    count_loss(c);
    hold[c].s1 := HOLD_RESET_ONE;
    hold[c].dst := HOLD_RESET_ONE;
    rb[c] := HOLD_RESET_ONE ? R_RETURN : R_FREE;
  end;
  undefine first;
  seal_state := SEAL_HANDSHAKE ? SL_LOW : SL_IDLE;
  undefine seal_buf;
  undefine seal_cancel;
  req_src := false;
  ok_dst := false;
  sdrop_dst := false;
  drop_pend := false;
end;

rule "sys reset released"
  ms = M_RESET & !loss_new
==>
begin
  ms := M_WAIT;
  sys_seq := false;
end;

rule "supervision clears MASK_REQ"
  -- 64 sys cycles after the release, so every FULL and busy fall has
  -- reached core
  ms = M_WAIT
  & (!MASK_WAIT | forall c : buf_t do settled(full[c]) endforall)
  & (!MASK_BUSY | forall c : buf_t do !busy_fall[c] endforall)
==>
begin
  ms := M_END;
  mask.src := false;
end;

rule "supervision sees MASK_ACK cleared"
  -- MASK_ACK must stay low for 8 sup cycles, so a pulse caught by the
  -- synchronizer across a core reset is not taken for the next answer.
  ms = M_END & !ack.dst & (!ACK_REST | (settled(mask) & settled(ack)))
==>
begin
  ms := M_IDLE;
end;

-- ============================================================================
-- sample window and RECORD_ENABLE, core
-- ============================================================================
rule "host sets RECORD_ENABLE"
  WINDOW & !enable_core & !(ENABLE_REFUSED & playing)
==>
begin
  enable_core := true;
  enable_quiet := false;
end;

rule "host clears RECORD_ENABLE"
  WINDOW & enable_core
==>
begin
  enable_core := false;
end;

rule "RECORD_ENABLE clear for 128 core cycles"
  -- The count covers the CONTROL transfers after a change or a core reset
  -- release and the sys idle level behind them (at most 36 plus 4 core
  -- cycles).
  WINDOW & !enable_core & !enable_quiet
  & (!ENABLE_SETTLE
     | (enable_sys = enable_core & (!bus_pending | bus_value = enable_core)
        & forall p : part_t do idle_s1[p] = idle_src(p) & idle_dst[p] = idle_s1[p] endforall))
==>
begin
  enable_quiet := true;
end;

rule "window starts playback"
  WINDOW & !playing & bridge_empty()
==>
begin
  assert forall c : buf_t do !lost[c] & !busy_fall[c] endforall
    "a segment sealed before the playback is neither replayed nor counted before it";
  playing := true;
end;

rule "playback ends"
  playing
==>
begin
  playing := false;
end;

-- ============================================================================
-- start and properties
-- ============================================================================
startstate
begin
  assert SEAL_HANDSHAKE | !LOSSES "the one-step seal leaves out SEAL_DROP, so it needs LOSSES off";
  for b : buf_t do
    rb[b] := R_FREE;
    full[b].src := false; full[b].s1 := false; full[b].dst := false;
    hold[b].src := false; hold[b].s1 := false; hold[b].dst := false;
    disc[b] := false;
    undefine cont[b];
  end;
  seal_state := SL_IDLE;
  undefine seal_buf;
  undefine seal_cancel;
  undefine first;
  drop_pend := false;
  req_src := false; req_dst := false;
  ok_src := false; ok_dst := false;
  sdrop_src := false; sdrop_dst := false;
  ps := P_IDLE;
  undefine pbuf;
  undefine pdiscard;
  mask.src := false; mask.s1 := false; mask.dst := false;
  ack.src := false; ack.s1 := false; ack.dst := false;
  ss := SS_IDLE;
  sup_loss := false;
  loss_new := false;
  sys_seq := false;
  ms := M_IDLE;
  spent := 0;
  enable_core := false;
  enable_sys := false;
  bus_pending := false;
  undefine bus_value;
  bus_cut := false;
  enable_quiet := false;
  for p : part_t do
    idle_s1[p] := true;
    idle_dst[p] := true;
  end;
  for b : buf_t do
    busy_fall[b] := false;
    lost[b] := false;
  end;
  playing := false;
end;

invariant "recorder and replayer never own one buffer"
  forall b : buf_t do
    holds(b) -> (rb[b] = R_OFFERED | rb[b] = R_RETURN | rb[b] = R_DWELL)
  endforall;

invariant "at most one buffer offered"
  !ONE_OFFERED | forall b : buf_t do full[b].src -> !full[other(b)].src endforall;

invariant "at most one buffer written"
  forall b : buf_t do rb[b] = R_WRITE -> rb[other(b)] != R_WRITE endforall;

invariant "no bridge segment in progress during playback"
  !playing | forall b : buf_t do
    rb[b] != R_WRITE & !pending(b) & rb[b] != R_OFFERED
  endforall;

invariant "the replayer neither takes nor replays during playback"
  !playing | (ps != P_TAKEN & ps != P_PLAY);

cover "playback starts"
  !WINDOW | playing;

liveness "a replay can always start again"
  !LIVE | ps = P_PLAY;

liveness "playback can always start again"
  !LIVE | !WINDOW | playing;
