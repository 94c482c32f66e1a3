-- ============================================================================
-- gray_fifo.m : cdc_gray_fifo cell with its flush and resets
-- ============================================================================
--
-- Every clock edge updates all flops of its side at once, and the two clocks
-- interleave freely, at most W_RUN or R_RUN edges of one clock in a row.  A
-- crossing wire that changed is in flight until it arrives (a step of its
-- own) or its source clock's next edge, and a synchronizer's first stage
-- samples the old value until then.  A flag wire also arrives after the
-- first sample, because its bound is one destination period.
--
-- A reset that starts inside an edge of its side gives each kept bit that
-- depends on a cleared register its old or its new value, and a flag of that
-- side may show the edge's value for a moment before the reset clears it.
--
-- Words carry their position behind the oldest live word, 0 being the word
-- the reader must take next.  A clear of the write pointer ends the flush
-- epoch and discards every live word.

const
  DEPTH        : 4;
  PTRS         : 8;      -- pointer values, 2 * DEPTH
  PTR_BITS     : 3;
  W_RUN        : 2;      -- write clock edges in a row, 0 for no bound
  R_RUN        : 2;      -- read clock edges in a row, 0 for no bound
  MIN_RESET    : 4;      -- peer clock edges before a reset is released

  W_RESETS     : 2;      -- write side with its writer, alone
  R_RESETS     : 2;      -- read side with its reader, alone
  S_RESETS     : 0;      -- writer alone, write side kept
  BOTH_RESETS  : 0;      -- both sides at once, asynchronous
  W_ASYNC      : true;   -- a reset alone may start inside an edge of its side
  R_ASYNC      : true;
  S_ASYNC      : true;
  LIVE         : true;

  -- design rules; the mutation runs turn one of them off
  GRAY_ONLY    : true;   -- write pointer held in gray code only
  WRITE_ALWAYS : true;   -- the slot at the write pointer is written every cycle
  SPARE        : true;   -- one slot spare, capacity DEPTH - 1
  QUALIFIER    : true;   -- a forced reset reaches push and pop as a timed qualifier
  DATA_KEPT    : true;   -- write data at a push edge holds through the writer's reset
  FLAG_STAGE   : true;   -- flag views one stage behind pointer views
  CLEAR_LEAD   : true;   -- a request falls one edge after its side's clear
  FLAG_BOUND   : true;   -- a flag wire arrives within one destination period

  -- word values past the live positions
  BAD   : DEPTH;         -- BAD + n: live word n with data that a reset changed
  STALE : 2 * DEPTH;     -- written without a push, read, or discarded

type
  -- choices inside a reset; a rule that makes a choice off lists none of it
  bsel_t  : 0..(GRAY_ONLY ? 0 : PTRS-1);   -- binary bits that take the push
  mix_t   : 0..(DATA_KEPT ? 0 : 1);        -- 1: the data is mixed
  miss_t  : 0..(WRITE_ALWAYS ? 0 : 1);     -- 1: the RAM enable missed the push
  slot_t  : 0..DEPTH-1;
  word_t  : 0..2*DEPTH;
  count_t : 0..DEPTH;
  w_run_t : 0..W_RUN;
  r_run_t : 0..R_RUN;
  bit_t   : 0..PTR_BITS-1;

-- Pointers and flag pairs are plain ranges, because Rumur takes bitwise
-- operators only on those.  A flag pair holds the request in bit 1 and the
-- acknowledge in bit 0.
var
  -- write side, no reset
  wg, wb      : 0..PTRS-1;   -- gray pointer, binary copy when GRAY_ONLY is off

  -- write side, on its reset
  wf          : 0..3;
  wcleared    : boolean;
  rs1, rs2    : 0..PTRS-1;   -- read pointer synchronizer
  fs1, fs2    : 0..3;        -- read flags synchronizer
  fv          : 0..3;        -- read flags view

  -- read side, no reset
  rg          : 0..PTRS-1;

  -- read side, on its reset
  rf          : 0..3;
  rcleared    : boolean;
  ws1, ws2    : 0..PTRS-1;
  gs1, gs2    : 0..3;
  gv          : 0..3;

  -- crossing wires in flight
  wg_fly, rg_fly : 0..PTRS-1;
  wf_fly, rf_fly : 0..3;

  mem : array [slot_t] of word_t;

  -- resets
  w_rst, r_rst, s_rst    : boolean;
  w_held, r_held, s_held : 0..MIN_RESET;
  w_spent : 0..W_RESETS;
  r_spent : 0..R_RESETS;
  s_spent : 0..S_RESETS;
  b_spent : 0..BOTH_RESETS;
  r_due   : boolean;     -- read side reset of a reset of both sides, next step

  -- clocks
  w_run : w_run_t;
  r_run : r_run_t;

  -- ghost
  live             : count_t;
  w_again, r_again : boolean;  -- the last step reset a side again within its flush

-- ============================================================================
-- pointers and words
-- ============================================================================
-- up to three pointer bits
function to_bin(g : 0..PTRS-1) : 0..PTRS-1;
begin
  return g ^ (g >> 1) ^ (g >> 2);
end;

function to_gray(b : 0..PTRS-1) : 0..PTRS-1;
begin
  return b ^ (b >> 1);
end;

function step(g : 0..PTRS-1) : 0..PTRS-1;
begin
  return to_gray((to_bin(g) + 1) % PTRS);
end;

function slot_of(g : 0..PTRS-1) : slot_t;
begin
  return to_bin(g) % DEPTH;
end;

function capacity() : count_t;
begin
  return SPARE ? DEPTH - 1 : DEPTH;
end;

function alive(v : word_t) : boolean;
begin
  return v < STALE;
end;

function bits_in(a, b : 0..PTRS-1) : boolean;
begin
  return (a & b) = a;
end;

procedure forget_resets();
begin
  w_again := false;
  r_again := false;
end;

procedure discard();
begin
  for s : slot_t do
    if alive(mem[s]) then
      mem[s] := STALE;
    end;
  end;
  live := 0;
end;

-- ============================================================================
-- write side
-- ============================================================================
function w_view() : 0..3;
begin
  return FLAG_STAGE ? fv : fs2;
end;

function w_clear() : boolean;
begin
  return w_view() >= 2 | wf >= 2 & w_view() % 2 = 1;
end;

function w_flushing() : boolean;
begin
  return wf != 0 | w_view() != 0;
end;

function w_ready() : boolean;
begin
  return !w_flushing() & (to_bin(wg) + PTRS - to_bin(rs2)) % PTRS < capacity();
end;

function w_may_tick() : boolean;
begin
  return !r_due & (W_RUN = 0 | w_run < W_RUN);
end;

function w_next_gray(push : boolean) : 0..PTRS-1;
begin
  if w_clear() then
    return 0;
  elsif !push then
    return wg;
  elsif GRAY_ONLY then
    return step(wg);
  else
    return to_gray((wb + 1) % PTRS);
  end;
end;

function w_next_bin(push : boolean) : 0..PTRS-1;
begin
  if GRAY_ONLY | w_clear() then
    return 0;
  elsif push then
    return (wb + 1) % PTRS;
  else
    return wb;
  end;
end;

function w_next_flags() : 0..3;
var
  req, ack : boolean;
begin
  req := wf >= 2 & !(w_view() % 2 = 1 & (wcleared | !CLEAR_LEAD));
  ack := w_view() >= 2;
  return (req ? 2 : 0) + (ack ? 1 : 0);
end;

function w_slot() : slot_t;
begin
  return GRAY_ONLY ? slot_of(wg) : wb % DEPTH;
end;

-- a side's reset is held for MIN_RESET edges of the peer's clock
procedure count_write_edge();
begin
  if r_rst & r_held < MIN_RESET then
    r_held := r_held + 1;
  end;
  if s_rst & s_held < MIN_RESET then
    s_held := s_held + 1;
  end;
  if W_RUN != 0 then
    w_run := w_run + 1;
  end;
  r_run := 0;
end;

-- RAM write at the present pointer; the word enters when the pointer moves
procedure write_slot(push, written, whole : boolean; ng, nb : 0..PTRS-1);
var
  a : slot_t;
begin
  a := w_slot();
  if w_clear() then
    discard();
  end;
  if written then
    assert !alive(mem[a]) "unread word overwritten";
    if push & (GRAY_ONLY ? ng != wg : nb != wb) then
      assert live < DEPTH "more words queued than slots";
      mem[a] := whole ? live : BAD + live;
      live := live + 1;
    else
      mem[a] := STALE;
    end;
  end;
end;

-- One write edge.  With cut, the writer's reset starts inside it: each pointer
-- bit that depends on the push takes its old or new value (gsel, bsel), and
-- so does the RAM enable when it depends on the push (enable).
procedure write_edge(push, cut, enable, whole : boolean; gsel, bsel : 0..PTRS-1);
var
  ng, nb : 0..PTRS-1;
  nf : 0..3;
begin
  ng := w_next_gray(push);
  nb := w_next_bin(push);
  if cut then
    ng := wg ^ ((wg ^ ng) & gsel);
    nb := wb ^ ((wb ^ nb) & bsel);
  end;
  nf := w_next_flags();
  write_slot(push, WRITE_ALWAYS | push & (!cut | enable), whole, ng, nb);

  -- flags and pointer
  wcleared := wf >= 2 & w_view() % 2 = 1;
  wf_fly := wf ^ nf;
  wf := nf;
  wg_fly := wg ^ ng;
  wg := ng;
  wb := nb;

  -- synchronizers; a flag sampled once has arrived
  fv  := fs2;
  fs2 := fs1;
  fs1 := rf ^ rf_fly;
  if FLAG_BOUND then
    rf_fly := 0;
  end;
  rs2 := rs1;
  rs1 := rg ^ rg_fly;
  count_write_edge();
end;

-- write side reset, inside an edge when cut
procedure write_reset(cut, push, whole : boolean; gsel, bsel : 0..PTRS-1);
var
  ng, nb : 0..PTRS-1;
begin
  if w_spent + b_spent > 0 & w_flushing() then
    w_again := true;
  end;
  if cut then
    ng := wg ^ ((wg ^ w_next_gray(push)) & gsel);
    nb := wb ^ ((wb ^ w_next_bin(push)) & bsel);
    write_slot(push, WRITE_ALWAYS | push, whole, ng, nb);
    wf_fly := (wf ^ 2) | (w_next_flags() ^ 2);
    wg_fly := wg ^ ng;
    wg := ng;
    wb := nb;
    count_write_edge();
  else
    wf_fly := wf_fly | (wf ^ 2);
  end;
  wf := 2;
  wcleared := false;
  rs1 := 0; rs2 := 0;
  fs1 := 0; fs2 := 0; fv := 0;
  w_rst := true;
  w_held := 0;
end;

-- ============================================================================
-- read side
-- ============================================================================
function r_view() : 0..3;
begin
  return FLAG_STAGE ? gv : gs2;
end;

function r_clear() : boolean;
begin
  return r_view() >= 2 | rf >= 2 & r_view() % 2 = 1;
end;

function r_flushing() : boolean;
begin
  return rf != 0 | r_view() != 0;
end;

function r_valid() : boolean;
begin
  return !r_flushing() & rg != ws2;
end;

function r_may_tick() : boolean;
begin
  return !r_due & (R_RUN = 0 | r_run < R_RUN);
end;

function r_next_gray(pop : boolean) : 0..PTRS-1;
begin
  if r_clear() then
    return 0;
  elsif pop then
    return step(rg);
  else
    return rg;
  end;
end;

function r_next_flags() : 0..3;
var
  req, ack : boolean;
begin
  req := rf >= 2 & !(r_view() % 2 = 1 & (rcleared | !CLEAR_LEAD));
  ack := r_view() >= 2;
  return (req ? 2 : 0) + (ack ? 1 : 0);
end;

procedure count_read_edge();
begin
  if w_rst & w_held < MIN_RESET then
    w_held := w_held + 1;
  end;
  if R_RUN != 0 then
    r_run := r_run + 1;
  end;
  w_run := 0;
end;

-- the word leaves; the positions behind it move up
procedure consume(a : slot_t);
begin
  if alive(mem[a]) then
    for s : slot_t do
      if s != a & alive(mem[s]) then
        assert mem[s] % DEPTH > 0 "two live words at one position";
        mem[s] := mem[s] - 1;
      end;
    end;
    live := live - 1;
  end;
  mem[a] := STALE;
end;

procedure take(a : slot_t);
begin
  assert mem[a] != STALE "word read that is not live: read before, discarded or never written";
  assert mem[a] < BAD "word read with data that its writer's reset changed";
  assert mem[a] = 0 "word read out of order, an earlier word lost";
  consume(a);
end;

procedure read_edge(pop : boolean);
var
  ng : 0..PTRS-1;
  nf : 0..3;
begin
  ng := r_next_gray(pop);
  nf := r_next_flags();
  if pop then
    take(slot_of(rg));
  end;
  rcleared := rf >= 2 & r_view() % 2 = 1;
  rf_fly := rf ^ nf;
  rf := nf;
  rg_fly := rg ^ ng;
  rg := ng;

  gv  := gs2;
  gs2 := gs1;
  gs1 := wf ^ wf_fly;
  if FLAG_BOUND then
    wf_fly := 0;
  end;
  ws2 := ws1;
  ws1 := wg ^ wg_fly;
  count_read_edge();
end;

-- read side reset, inside an edge when cut; a word whose pop met the reset
-- is lost with the reader
procedure read_reset(cut, pop : boolean; gsel : 0..PTRS-1);
var
  ng : 0..PTRS-1;
begin
  if r_spent + b_spent > 0 & r_flushing() then
    r_again := true;
  end;
  if cut then
    ng := rg ^ ((rg ^ r_next_gray(pop)) & gsel);
    if pop & ng != rg then
      consume(slot_of(rg));
    end;
    rf_fly := (rf ^ 2) | (r_next_flags() ^ 2);
    rg_fly := rg ^ ng;
    rg := ng;
    count_read_edge();
  else
    rf_fly := rf_fly | (rf ^ 2);
  end;
  rf := 2;
  rcleared := false;
  ws1 := 0; ws2 := 0;
  gs1 := 0; gs2 := 0; gv := 0;
  r_rst := true;
  r_held := 0;
end;

-- ============================================================================
-- crossing wires
-- ============================================================================
ruleset b : bit_t do
  rule "write pointer bit arrives"
    (wg_fly >> b) % 2 = 1 & !r_due
  ==>
  begin
    forget_resets();
    wg_fly := wg_fly - (1 << b);
  end;

  rule "read pointer bit arrives"
    (rg_fly >> b) % 2 = 1 & !r_due
  ==>
  begin
    forget_resets();
    rg_fly := rg_fly - (1 << b);
  end;
end;

ruleset b : 0..1 do
  rule "write flag arrives"
    (wf_fly >> b) % 2 = 1 & !r_due
  ==>
  begin
    forget_resets();
    wf_fly := wf_fly - (1 << b);
  end;

  rule "read flag arrives"
    (rf_fly >> b) % 2 = 1 & !r_due
  ==>
  begin
    forget_resets();
    rf_fly := rf_fly - (1 << b);
  end;
end;

-- ============================================================================
-- clock edges
-- ============================================================================
ruleset push : boolean do
  rule "write clock edge"
    !w_rst & w_may_tick() & (push -> !s_rst & w_ready())
  ==>
  begin
    forget_resets();
    cover "queue full" !w_flushing() & !w_ready();
    cover "two writer resets" S_RESETS < 2 | s_spent = 2;
    write_edge(push, false, true, true, 0, 0);
  end;
end;

ruleset release : boolean do
  rule "write clock edge in reset"
    w_rst & w_may_tick() & (release -> w_held >= MIN_RESET)
  ==>
  begin
    forget_resets();
    -- flops on the reset hold, and the pointer holds while the side flushes
    if WRITE_ALWAYS then
      assert !alive(mem[w_slot()]) "unread word overwritten";
      mem[w_slot()] := STALE;
    end;
    wf_fly := 0;
    wg_fly := 0;
    count_write_edge();
    if release then
      w_rst := false;
    end;
  end;
end;

ruleset pop : boolean do
  rule "read clock edge"
    !r_rst & r_may_tick() & (pop -> r_valid())
  ==>
  begin
    forget_resets();
    cover "word read" pop;
    read_edge(pop);
  end;
end;

ruleset release : boolean do
  rule "read clock edge in reset"
    r_rst & r_may_tick() & (release -> r_held >= MIN_RESET)
  ==>
  begin
    forget_resets();
    rf_fly := 0;
    rg_fly := 0;
    count_read_edge();
    if release then
      r_rst := false;
    end;
  end;
end;

-- ============================================================================
-- resets
-- ============================================================================
rule "write side reset between edges"
  w_spent < W_RESETS & !w_rst & !r_due
==>
begin
  forget_resets();
  write_reset(false, false, true, 0, 0);
  w_spent := w_spent + 1;
end;

ruleset bsel : bsel_t; gsel : 0..PTRS-1; push : boolean; mix : mix_t do
  rule "write side reset inside a write edge"
    w_spent < W_RESETS & (W_ASYNC | !QUALIFIER) & !w_rst & w_may_tick()
    & (mix = 1 -> push) & (push -> !s_rst & w_ready())
    & gsel != 0 & bits_in(gsel, wg ^ w_next_gray(push))
    & bits_in(bsel, wb ^ w_next_bin(push))
  ==>
  begin
    forget_resets();
    write_reset(true, push, mix = 0, gsel, bsel);
    w_spent := w_spent + 1;
  end;
end;

rule "read side reset between edges"
  (r_due | r_spent < R_RESETS) & !r_rst
==>
begin
  forget_resets();
  read_reset(false, false, 0);
  if r_due then
    r_due := false;
  else
    r_spent := r_spent + 1;
  end;
end;

ruleset gsel : 0..PTRS-1; pop : boolean do
  rule "read side reset inside a read edge"
    (r_due | r_spent < R_RESETS & (R_ASYNC | !QUALIFIER))
    & !r_rst & (R_RUN = 0 | r_run < R_RUN)
    & (pop -> r_valid())
    & gsel != 0 & bits_in(gsel, rg ^ r_next_gray(pop))
  ==>
  begin
    forget_resets();
    read_reset(true, pop, gsel);
    if r_due then
      r_due := false;
    else
      r_spent := r_spent + 1;
    end;
  end;
end;

-- both sides at once: the read side's reset is the next step
rule "both sides reset, write side between edges"
  b_spent < BOTH_RESETS & !w_rst & !r_rst & !r_due
==>
begin
  forget_resets();
  write_reset(false, false, true, 0, 0);
  b_spent := b_spent + 1;
  r_due := true;
end;

ruleset bsel : bsel_t; gsel : 0..PTRS-1; push : boolean; mix : mix_t do
  rule "both sides reset, write side inside a write edge"
    b_spent < BOTH_RESETS & !w_rst & !r_rst & w_may_tick()
    & (mix = 1 -> push) & (push -> !s_rst & w_ready())
    & gsel != 0 & bits_in(gsel, wg ^ w_next_gray(push))
    & bits_in(bsel, wb ^ w_next_bin(push))
  ==>
  begin
    forget_resets();
    write_reset(true, push, mix = 0, gsel, bsel);
    b_spent := b_spent + 1;
    r_due := true;
  end;
end;

-- writer alone, the write side of the cell kept
rule "writer reset between edges"
  s_spent < S_RESETS & !s_rst & !w_rst & !r_due
==>
begin
  forget_resets();
  s_rst := true;
  s_held := 0;
  s_spent := s_spent + 1;
end;

ruleset bsel : bsel_t; gsel : 0..PTRS-1; miss : miss_t; mix : mix_t do
  rule "writer reset inside a push edge"
    s_spent < S_RESETS & (S_ASYNC | !QUALIFIER)
    & !s_rst & !w_rst & w_may_tick() & w_ready()
    & bits_in(gsel, wg ^ w_next_gray(true))
    & bits_in(bsel, wb ^ w_next_bin(true))
    & (gsel != 0 | bsel != 0 | miss = 1)
  ==>
  begin
    forget_resets();
    write_edge(true, true, miss = 0, mix = 0, gsel, bsel);
    s_rst := true;
    s_held := 0;
    s_spent := s_spent + 1;
  end;
end;

rule "writer reset released"
  s_rst & !w_rst & s_held >= MIN_RESET & !r_due
==>
begin
  forget_resets();
  s_rst := false;
end;

-- ============================================================================
-- start and properties
-- ============================================================================
startstate
begin
  wg := 0; wb := 0; rg := 0;
  wf := 0; wcleared := false;
  rs1 := 0; rs2 := 0; fs1 := 0; fs2 := 0; fv := 0;
  rf := 0; rcleared := false;
  ws1 := 0; ws2 := 0; gs1 := 0; gs2 := 0; gv := 0;
  wg_fly := 0; rg_fly := 0; wf_fly := 0; rf_fly := 0;
  for s : slot_t do
    mem[s] := STALE;
  end;
  w_rst := false; r_rst := false; s_rst := false;
  w_held := 0; r_held := 0; s_held := 0;
  w_spent := 0; r_spent := 0; s_spent := 0; b_spent := 0;
  r_due := false;
  w_run := 0; r_run := 0;
  live := 0;
  w_again := false; r_again := false;
end;

invariant "live words fit the queue"
  live <= capacity();

cover "write side reset again within its flush"
  W_RESETS + BOTH_RESETS < 2 | w_again;

cover "read side reset again within its flush"
  R_RESETS + BOTH_RESETS < 2 | r_again;

liveness "the queue drains and both flushes end"
  !LIVE
  | !w_rst & !r_rst & !s_rst & wf = 0 & rf = 0
    & fv = 0 & gv = 0 & fs1 = 0 & fs2 = 0 & gs1 = 0 & gs2 = 0
    & wg = rg & rs2 = rg & ws2 = wg;
