-- ============================================================================
-- register_queues.m : queued register crossing between host and core
-- ============================================================================
--
-- Both queues are cdc_gray_fifo cells of depth 2.  Pointers count modulo 4;
-- a clear from 2 (gray 11) to 0 changes two bits, so the next sample of that
-- pointer may be any value.  Every crossing is a step of its own that copies
-- the source at any time, so any delay and any lost pulse is possible.
-- Guards that ask for a crossing to be settled stand for the extra flag
-- stage or a fixed wait of the RTL; each is named where it is used.
--
-- Messages carry ghost fields: the command's age (0 the host's current
-- command, 1 the one before, 2 older) and the word number.

const
  HOST_RESETS : 2;     -- host resets per run
  CORE_RESETS : 1;     -- core resets per run
  MAX_WORDS   : 3;     -- words per command
  WRITES      : true;  -- commands may be reads or writes
  LIVE        : false; -- check that every command ends
  EPOCH       : true;  -- requests and answers carry the epoch bit

  -- design rules; the mutation runs turn one of them off
  TAG_DROP      : true;  -- reg_port drops words of a failed {epoch, tag}
  RESET_STAGE   : true;  -- core reset view in host is one stage behind the answer pointer view
  ANSWER_KEEP   : true;  -- answer queue write side on the kept core reset
  PUSH_STOP     : true;  -- host stops pushing while it sees the core reset
  EPOCH_COMPARE : true;  -- host discards answers of another epoch
  ANSWER_DROP   : true;  -- an answer the queue refuses is dropped, not held
  ID_KEEP       : true;  -- epoch and tag survive a host reset
  FLUSH_CLEAR   : true;  -- a request queue flush clears the failure of reg_port
  READY_WAIT    : true;  -- req_ready waits for the answer queue's read side to leave its flush
  READY_SETTLE  : true;  -- req_ready waits a round trip after the answer queue's read side left its flush
  LONG_CORE_RESET : true; -- a core reset outlasts the request queue's flush request and acknowledge
  SEEN_AGAIN    : true;  -- a core reset view still up counts for a second core reset

  REQQ : 0;
  ANSQ : 1;
  NONE : 3;              -- no word

type
  ptr_t  : 0..3;
  word_t : 0..2;
  age_t  : 0..2;
  queue_id_t : 0..1;

  msg_t : record
    epoch : boolean;
    tag   : boolean;     -- requests only
    write : boolean;     -- requests only
    bad   : boolean;     -- request: the slave refuses it; answer: status not OK
    age   : age_t;
    word  : word_t;
  end;

  queue_t : record
    mem      : array [0..1] of msg_t;
    wptr     : ptr_t;
    rptr     : ptr_t;

    -- pointer views
    wview    : ptr_t;    -- write pointer seen by the read side
    wjump    : boolean;
    rview    : ptr_t;    -- read pointer seen by the write side
    rjump    : boolean;

    -- flush handshake
    wreq, wack, wcleared : boolean;
    rreq, rack, rcleared : boolean;
    wreq_r, wack_r : boolean;   -- seen by the read side
    rreq_w, rack_w : boolean;   -- seen by the write side
    wmix, rmix : boolean;   -- request and acknowledge changed in one edge
  end;

  rp_state_t : enum { RP_IDLE, RP_ANSWER, RP_HELD };
  host_t     : enum { H_IDLE, H_CMD };
  status_t   : enum { S_OK, S_FAIL, S_RESET };

var
  -- resets
  hrst        : boolean;
  crst        : boolean;
  host_spent  : 0..HOST_RESETS;
  core_spent  : 0..CORE_RESETS;
  core_caught : boolean;     -- the core reset overlapped a host reset

  q : array [queue_id_t] of queue_t;

  -- reg_port, core
  rp         : rp_state_t;
  rp_answer  : msg_t;
  last_epoch : boolean;
  last_tag   : boolean;
  failed     : boolean;
  fail_age   : age_t;        -- ghost

  -- core reset view in host
  cview_s1 : boolean;
  cview    : boolean;
  cseen    : boolean;        -- ghost: cview rose since the core reset started
  fseen    : boolean;        -- ghost: request queue flush seen by its write side

  -- host side
  hs      : host_t;
  epoch   : boolean;
  tag     : boolean;
  words   : 1..3;
  fail    : 0..3;            -- ghost: word the slave refuses, NONE for none
  write   : boolean;
  pushed  : 0..3;
  taken   : 0..3;
  status  : status_t;
  done    : 0..3;
  cut     : boolean;         -- the core reset view was set in this command

  -- ghost checks, index 0 current command, 1 the one before
  stop      : array [0..1] of 0..3;   -- first word that must not be performed
  performed : array [0..1] of 0..3;   -- words performed, a leading part
  given     : array [word_t] of boolean;
  oks       : 0..3;

-- ============================================================================
-- queue cell
-- ============================================================================
function w_reset(i : queue_id_t) : boolean;
begin
  return i = REQQ ? hrst : (!ANSWER_KEEP & crst);
end;

function r_reset(i : queue_id_t) : boolean;
begin
  return i = REQQ ? crst : hrst;
end;

function w_flushing(i : queue_id_t) : boolean;
begin
  return q[i].wreq | q[i].wack | q[i].rreq_w | q[i].rack_w;
end;

function r_flushing(i : queue_id_t) : boolean;
begin
  return q[i].rreq | q[i].rack | q[i].wreq_r | q[i].wack_r;
end;

function w_ready(i : queue_id_t) : boolean;
begin
  return !w_reset(i) & !w_flushing(i) & (q[i].wptr + 4 - q[i].rview) % 4 != 2;
end;

function r_valid(i : queue_id_t) : boolean;
begin
  return !r_reset(i) & !r_flushing(i) & q[i].rptr != q[i].wview;
end;

-- the flag views trail the pointer views by one stage
function wptr_settled(i : queue_id_t) : boolean;
begin
  return q[i].wview = q[i].wptr & !q[i].wjump;
end;

function rptr_settled(i : queue_id_t) : boolean;
begin
  return q[i].rview = q[i].rptr & !q[i].rjump;
end;

function holds_words(i : queue_id_t) : boolean;
begin
  return exists s : 0..1 do !isundefined(q[i].mem[s].age) endexists;
end;

procedure push(i : queue_id_t; m : msg_t);
begin
  assert w_ready(i) "push into a queue that is not ready";
  assert isundefined(q[i].mem[q[i].wptr % 2].age) "push over an unread word";
  q[i].mem[q[i].wptr % 2] := m;
  q[i].wptr := (q[i].wptr + 1) % 4;
end;

procedure pop(i : queue_id_t; var m : msg_t);
begin
  assert r_valid(i) "pop from a queue without a word";
  assert !isundefined(q[i].mem[q[i].rptr % 2].age) "pop of a word never written";
  m := q[i].mem[q[i].rptr % 2];
  undefine q[i].mem[q[i].rptr % 2];
  q[i].rptr := (q[i].rptr + 1) % 4;
end;

procedure reset_write_side(i : queue_id_t);
begin
  q[i].wmix := !q[i].wreq & q[i].wack;
  q[i].wreq := true;
  q[i].wack := false;
  q[i].wcleared := false;
  q[i].rreq_w := false;
  q[i].rack_w := false;
  q[i].rview := 0;
  q[i].rjump := false;
  q[i].rmix := false;
end;

procedure reset_read_side(i : queue_id_t);
begin
  q[i].rmix := !q[i].rreq & q[i].rack;
  q[i].rreq := true;
  q[i].rack := false;
  q[i].rcleared := false;
  q[i].wreq_r := false;
  q[i].wack_r := false;
  q[i].wview := 0;
  q[i].wjump := false;
  q[i].wmix := false;
end;

-- reg_port pushes its answer two core cycles after it took the request, and a
-- flush of the answer queue lasts more than five core cycles: no flag of the
-- write side falls in between
function answer_frozen(i : queue_id_t) : boolean;
begin
  return i = ANSQ & rp = RP_ANSWER;
end;

function answer_flush_unseen() : boolean;
begin
  return q[ANSQ].rreq & !w_reset(ANSQ) & !w_flushing(ANSQ);
end;

-- req_ready rises ANSWER_SETTLE host cycles after the answer queue's read
-- side left its flush, longer than a round trip of its request and
-- acknowledge.  By then the write side has seen the request low and dropped
-- its acknowledge, so no acknowledge of an earlier flush can take the read
-- side back into a flush.
function answer_settled() : boolean;
begin
  return !q[ANSQ].rreq_w & !q[ANSQ].wack;
end;

function request_flush_unseen() : boolean;
begin
  return !crst & q[REQQ].wreq & !r_flushing(REQQ);
end;

-- reg_port forgets a failure while the request queue flushes, because the
-- flush may have removed every word of a later command
procedure flush_clears_failure(i : queue_id_t);
begin
  if FLUSH_CLEAR & i = REQQ & r_flushing(REQQ) then
    failed := false;
    undefine fail_age;
    undefine last_epoch;
    undefine last_tag;
  end;
end;

-- ============================================================================
-- ghost bookkeeping
-- ============================================================================
function older(a : age_t) : age_t;
begin
  return a = 2 ? 2 : a + 1;
end;

procedure age_message(var m : msg_t);
begin
  if !isundefined(m.age) then
    m.age := older(m.age);
  end;
end;

function in_flight(a : age_t) : boolean;
begin
  return exists i : queue_id_t do exists s : 0..1 do
           !isundefined(q[i].mem[s].age) & q[i].mem[s].age = a
         endexists endexists
         | !isundefined(rp_answer.age) & rp_answer.age = a
         | !isundefined(fail_age) & fail_age = a;
end;

procedure forget_previous();
begin
  if !in_flight(1) then
    stop[1] := NONE;
    performed[1] := 0;
  end;
end;

procedure new_command();
begin
  for i : queue_id_t do
    for s := 0 to 1 do
      age_message(q[i].mem[s]);
    end;
  end;
  age_message(rp_answer);
  if !isundefined(fail_age) then
    fail_age := older(fail_age);
  end;
  stop[1] := stop[0];
  stop[0] := NONE;
  performed[1] := performed[0];
  performed[0] := 0;
  for w : word_t do
    given[w] := false;
  end;
  oks := 0;
  forget_previous();
end;

procedure set_stop(a : age_t; w : 0..3);
begin
  if a < 2 & w < stop[a] then
    stop[a] := w;
  end;
end;

procedure perform(m : msg_t);
begin
  if m.age < 2 then
    assert m.word < stop[m.age] "word performed after its command failed or was answered RESET";
    assert m.word = performed[m.age] "words of a command not performed once and in order";
    performed[m.age] := performed[m.age] + 1;
  end;
end;

procedure end_command();
begin
  hs := H_IDLE;
  undefine words;
  undefine fail;
  undefine write;
  undefine pushed;
  undefine taken;
  undefine status;
  undefine done;
  undefine cut;
end;

-- ============================================================================
-- queue crossings and flush edges
-- ============================================================================
ruleset i : queue_id_t do

  -- write side
  rule "read pointer view"
    !w_reset(i) & q[i].rview != q[i].rptr & !q[i].rjump
  ==>
  begin
    q[i].rview := q[i].rptr;
  end;

  ruleset v : ptr_t do
    rule "read pointer view samples a clear"
      !w_reset(i) & q[i].rjump
    ==>
    begin
      q[i].rview := v;
      q[i].rjump := false;
    end;
  end;

  rule "read flags view"
    -- The request queue leaves a flush only after the core was out of reset
    -- for two crossings, long after the three-stage core reset view is set.
    -- Either queue leaves a flush of a host reset only after a round trip,
    -- long after reg_port sees the flush request of the other one.
    !w_reset(i) & (q[i].rreq_w != q[i].rreq | q[i].rack_w != q[i].rack)
    & rptr_settled(i)
    & !(answer_frozen(i) & (q[i].rreq_w & !q[i].rreq | q[i].rack_w & !q[i].rack))
    & !(i = REQQ & q[i].rreq_w & !q[i].rreq & !cseen)
    & !(i = ANSQ & q[i].rreq_w & !q[i].rreq & request_flush_unseen())
    & !(i = REQQ & (q[i].rreq_w & !q[i].rreq | q[i].rack_w & !q[i].rack)
        & answer_flush_unseen())
  ==>
  begin
    q[i].rreq_w := q[i].rreq;
    q[i].rack_w := q[i].rack;
    q[i].rmix := false;
    if i = REQQ & q[i].rreq_w then
      fseen := true;
    end;
  end;

  -- both flags changed in one edge: the view may take one of them first
  ruleset first : boolean do
    rule "read flags view takes one flag"
      !w_reset(i) & q[i].rmix & rptr_settled(i)
      & !(first & i = REQQ & q[i].rreq_w & !q[i].rreq & !cseen)
      & !(first & i = ANSQ & q[i].rreq_w & !q[i].rreq & request_flush_unseen())
      & !(answer_frozen(i) & (first & q[i].rreq_w & !q[i].rreq | !first & q[i].rack_w & !q[i].rack))
      & !(i = REQQ & (first & q[i].rreq_w & !q[i].rreq | !first & q[i].rack_w & !q[i].rack)
          & answer_flush_unseen())
    ==>
    begin
      if first then
        q[i].rreq_w := q[i].rreq;
      else
        q[i].rack_w := q[i].rack;
      end;
      q[i].rmix := false;
      if i = REQQ & q[i].rreq_w then
        fseen := true;
      end;
    end;
  end;

  rule "write side flush edge"
    !w_reset(i)
    & ((q[i].rreq_w | (q[i].wreq & q[i].rack_w)) & (q[i].wptr != 0 | holds_words(i))
       | q[i].wcleared != (q[i].wreq & q[i].rack_w)
       | (q[i].wreq & q[i].rack_w & q[i].wcleared)
       | q[i].wack != q[i].rreq_w)
    & !(answer_frozen(i)
        & (q[i].wack & !q[i].rreq_w | q[i].wreq & q[i].rack_w & q[i].wcleared))
  ==>
  begin
    -- the cleared words are never read again
    if q[i].rreq_w | (q[i].wreq & q[i].rack_w) then
      q[i].wjump := q[i].wjump | q[i].wptr = 2;
      q[i].wptr := 0;
      for s := 0 to 1 do
        undefine q[i].mem[s];
      end;
      forget_previous();
    end;
    q[i].wmix := q[i].wreq & q[i].rack_w & q[i].wcleared & q[i].wack != q[i].rreq_w;
    if q[i].wreq & q[i].rack_w & q[i].wcleared then
      q[i].wreq := false;
    end;
    q[i].wcleared := q[i].wreq & q[i].rack_w;
    q[i].wack := q[i].rreq_w;
  end;

  -- read side
  rule "write pointer view"
    !r_reset(i) & q[i].wview != q[i].wptr & !q[i].wjump
  ==>
  begin
    q[i].wview := q[i].wptr;
  end;

  ruleset v : ptr_t do
    rule "write pointer view samples a clear"
      !r_reset(i) & q[i].wjump
    ==>
    begin
      q[i].wview := v;
      q[i].wjump := false;
    end;
  end;

  rule "write flags view"
    !r_reset(i) & (q[i].wreq_r != q[i].wreq | q[i].wack_r != q[i].wack)
    & wptr_settled(i)
  ==>
  begin
    q[i].wreq_r := q[i].wreq;
    q[i].wack_r := q[i].wack;
    q[i].wmix := false;
    flush_clears_failure(i);
  end;

  ruleset first : boolean do
    rule "write flags view takes one flag"
      !r_reset(i) & q[i].wmix & wptr_settled(i)
    ==>
    begin
      if first then
        q[i].wreq_r := q[i].wreq;
      else
        q[i].wack_r := q[i].wack;
      end;
      q[i].wmix := false;
      flush_clears_failure(i);
    end;
  end;

  rule "read side flush edge"
    !r_reset(i)
    & ((q[i].wreq_r | (q[i].rreq & q[i].wack_r)) & q[i].rptr != 0
       | q[i].rcleared != (q[i].rreq & q[i].wack_r)
       | (q[i].rreq & q[i].wack_r & q[i].rcleared)
       | q[i].rack != q[i].wreq_r)
  ==>
  begin
    if (q[i].wreq_r | (q[i].rreq & q[i].wack_r)) & q[i].rptr != 0 then
      q[i].rjump := q[i].rptr = 2;
      q[i].rptr := 0;
    end;
    q[i].rmix := q[i].rreq & q[i].wack_r & q[i].rcleared & q[i].rack != q[i].wreq_r;
    if q[i].rreq & q[i].wack_r & q[i].rcleared then
      q[i].rreq := false;
    end;
    q[i].rcleared := q[i].rreq & q[i].wack_r;
    q[i].rack := q[i].wreq_r;
  end;

end;

-- ============================================================================
-- reg_port, core
-- ============================================================================
rule "reg_port takes a request"
  !crst & rp = RP_IDLE & r_valid(REQQ) & w_ready(ANSQ)
==>
var
  m    : msg_t;
  same : boolean;
begin
  pop(REQQ, m);
  -- the last {epoch, tag} is kept only with a failure, which it alone clears
  same := !isundefined(last_epoch) & last_epoch = m.epoch & last_tag = m.tag;
  assert !(failed & !isundefined(last_epoch) & last_tag = m.tag & last_epoch != m.epoch)
    "the epoch alone decides a tag drop";
  rp_answer.epoch := m.epoch;
  rp_answer.age := m.age;
  rp_answer.word := m.word;
  if TAG_DROP & same & failed then
    assert fail_age = m.age & m.age < 2 | fail_age = 2 & m.age = 2
      "tag drop answers a word of another command";
    rp_answer.bad := true;
  else
    if !same then
      failed := false;
      undefine fail_age;
    end;
    perform(m);
    rp_answer.bad := m.bad;
    if m.bad then
      failed := true;
      fail_age := m.age;
      set_stop(m.age, m.word + 1);
    end;
  end;
  if failed then
    last_epoch := m.epoch;
    last_tag := m.tag;
  else
    undefine last_epoch;
    undefine last_tag;
  end;
  rp := RP_ANSWER;
end;

rule "reg_port pushes the answer"
  !crst & (rp = RP_ANSWER | rp = RP_HELD) & w_ready(ANSQ)
==>
begin
  assert (q[ANSQ].wptr + 4 - q[ANSQ].rview) % 4 != 2 "answer queue full";
  if rp_answer.age = 0 then
    given[rp_answer.word] := true;
  end;
  push(ANSQ, rp_answer);
  undefine rp_answer;
  rp := RP_IDLE;
end;

rule "reg_port drops the answer"
  !crst & rp = RP_ANSWER & !w_ready(ANSQ)
==>
begin
  assert w_flushing(ANSQ) "answer queue full";
  if ANSWER_DROP then
    undefine rp_answer;
    rp := RP_IDLE;
    forget_previous();
  else
    rp := RP_HELD;
  end;
end;

-- ============================================================================
-- core reset view in host
-- ============================================================================
rule "core reset view first stage"
  -- no pulse is lost past the first stage
  !hrst & cview_s1 != crst & cview = cview_s1
==>
begin
  cview_s1 := crst;
end;

rule "core reset view"
  -- With its extra stage the view rises only after every answer pushed
  -- before the reset is seen by the answer queue's read side.
  -- It falls three host cycles after the core reset ends, later than the
  -- request queue's write side sees the flush of the same reset.
  !hrst & cview != cview_s1
  & (!cview_s1 | !RESET_STAGE | wptr_settled(ANSQ))
  & (cview_s1 | fseen)
==>
begin
  cview := cview_s1;
  if cview then
    cseen := true;
    if hs = H_CMD then
      cut := true;
    end;
  end;
end;

-- ============================================================================
-- host side
-- ============================================================================
ruleset n : 1..3; f : 0..3; w : boolean do
  rule "command starts"
    !hrst & hs = H_IDLE & n <= MAX_WORDS & (f < n | f = NONE) & (WRITES | !w)
  ==>
  begin
    new_command();
    hs := H_CMD;
    words := n;
    fail := f;
    write := w;
    pushed := 0;
    taken := 0;
    status := S_OK;
    done := 0;
    cut := cview;
    if cview then
      status := S_RESET;
      stop[0] := 0;
      pushed := n;
      taken := n;
    end;
  end;
end;

rule "host pushes a word"
  !hrst & hs = H_CMD & status = S_OK & pushed < words
  & !(PUSH_STOP & cut) & w_ready(REQQ)
  & !(READY_WAIT & r_flushing(ANSQ))
  & !(READY_SETTLE & !answer_settled())
==>
var
  m : msg_t;
begin
  if pushed = 0 then
    tag := !tag;
  end;
  m.epoch := epoch;
  m.tag := tag;
  m.write := write;
  m.bad := pushed = fail;
  m.age := 0;
  m.word := pushed;
  push(REQQ, m);
  pushed := pushed + 1;
end;

rule "host takes an answer"
  !hrst & r_valid(ANSQ)
==>
var
  m : msg_t;
begin
  pop(ANSQ, m);
  assert m.epoch = epoch "answer of another epoch reaches the host side";
  if EPOCH_COMPARE & m.epoch != epoch then
    -- answer of a cut command
  elsif hs = H_CMD & taken < pushed then
    assert m.age = 0 & m.word = taken "answer taken for another request";
    if !m.bad then
      oks := oks + 1;
    end;
    if status = S_OK then
      if m.bad then
        assert taken = fail "non-OK answer to a word that succeeds";
        status := S_FAIL;
      else
        assert taken != fail "OK answer to a word that fails";
        done := done + 1;
      end;
    end;
    given[taken] := false;
    taken := taken + 1;
  else
    error "answer the host side does not expect";
  end;
  forget_previous();
end;

rule "host answers RESET"
  -- answers already in the answer queue are taken first
  !hrst & hs = H_CMD & cut & taken < words & !r_valid(ANSQ)
==>
begin
  for w : word_t do
    if taken <= w & w < pushed then
      assert !given[w] "answer given before the core reset is lost";
    end;
  end;
  set_stop(0, taken);
  if status = S_OK then
    status := S_RESET;
  end;
  pushed := words;
  taken := words;
end;

rule "host sends the trailer"
  !hrst & hs = H_CMD & taken = pushed & (pushed = words | status != S_OK)
==>
begin
  assert done = oks "trailer count differs from the OK answers taken";
  switch status
  case S_OK:
    assert fail = NONE & done = words "trailer OK for a command with a failing word";
  case S_FAIL:
    assert done = fail "trailer count differs from the words before the failure";
  case S_RESET:
    assert fail = NONE & done <= words | done <= fail "trailer counts a word after the failure";
  end;
  end_command();
end;

-- ============================================================================
-- resets
-- ============================================================================
rule "host reset asserted"
  !hrst & host_spent < HOST_RESETS
==>
begin
  host_spent := host_spent + 1;
  hrst := true;
  end_command();
  if !ID_KEEP then
    epoch := false;
    tag := false;
  end;
  cview_s1 := false;
  cview := false;
  fseen := true;
  -- a core reset that ended is never seen; one still on must be seen again
  cseen := !crst;
  if crst then
    core_caught := true;
  end;
  reset_write_side(REQQ);
  reset_read_side(ANSQ);
end;

rule "host reset released"
  hrst
==>
begin
  hrst := false;
  if EPOCH then
    epoch := !epoch;
  end;
end;

rule "core reset asserted"
  !crst & core_spent < CORE_RESETS
==>
begin
  core_spent := core_spent + 1;
  crst := true;
  core_caught := hrst;
  -- a view still up from an earlier core reset, with no gap on its way,
  -- has cut every command
  cseen := SEEN_AGAIN & cview & cview_s1;
  fseen := false;
  rp := RP_IDLE;
  undefine rp_answer;
  undefine last_epoch;
  undefine last_tag;
  failed := false;
  undefine fail_age;
  reset_read_side(REQQ);
  forget_previous();
  if !ANSWER_KEEP then
    reset_write_side(ANSQ);
  end;
end;

rule "core reset released"
  -- A core reset lasts at least three host cycles, so the first stage of the
  -- view catches it unless a host reset holds the view.  It lasts 16 sup
  -- cycles or more, longer than the request queue's flush request takes to
  -- reach the host side and be acknowledged there.
  crst & (cview_s1 | core_caught)
  & (!LONG_CORE_RESET | hrst | q[REQQ].rreq_w & q[REQQ].wack)
==>
begin
  if !cview_s1 then
    cseen := true;
  end;
  crst := false;
  core_caught := false;
end;

-- ============================================================================
-- start and properties
-- ============================================================================
startstate
begin
  hrst := false;
  crst := false;
  host_spent := 0;
  core_spent := 0;
  core_caught := false;
  for i : queue_id_t do
    for s := 0 to 1 do
      undefine q[i].mem[s];
    end;
    q[i].wptr := 0; q[i].rptr := 0;
    q[i].wview := 0; q[i].wjump := false;
    q[i].rview := 0; q[i].rjump := false;
    q[i].wreq := false; q[i].wack := false; q[i].wcleared := false;
    q[i].rreq := false; q[i].rack := false; q[i].rcleared := false;
    q[i].wreq_r := false; q[i].wack_r := false;
    q[i].rreq_w := false; q[i].rack_w := false;
    q[i].wmix := false; q[i].rmix := false;
  end;
  rp := RP_IDLE;
  undefine rp_answer;
  undefine last_epoch;
  undefine last_tag;
  failed := false;
  undefine fail_age;
  cview_s1 := false;
  cview := false;
  cseen := true;
  fseen := true;
  epoch := false;
  tag := false;
  end_command();
  for a := 0 to 1 do
    stop[a] := NONE;
    performed[a] := 0;
  end;
  for w : word_t do
    given[w] := false;
  end;
  oks := 0;
end;

invariant "a failure belongs to the last request taken"
  failed -> !isundefined(last_epoch);

liveness "every command ends with a trailer"
  !LIVE | hs = H_IDLE;
