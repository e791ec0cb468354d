-- Cycle model of buf_ctl: section lanes, claim table, arbiter, scheduler, release and take-back.

-- Every rule firing is one buf_clk cycle. The word domain is an environment that takes
-- jobs and returns tokens after any delay, and whose reset can start in any cycle.

const
  RESETS : true;    -- word-domain resets
  MARKER : true;    -- marker moves, which stall the scheduler
  SECTIONS : 2;     -- sections per port
  STALLS : true;    -- arbiter stalls on the buffer writes
  PROGRESS : true;  -- liveness property checked
  NLANE  : 2;
  NSLOT  : 1;       -- buffer slots
  NSYM   : 2;       -- symbols, then the scheduler idles
  NG     : 2;       -- groups of one PRB in one layer
  WORDS  : 2;       -- words per PRB
  JOBCAP : 2;       -- job FIFO depth
  TOKCAP : 2;       -- token FIFO depth
  FIFOMAX : 2 * WORDS;
  PER_PORT : (SECTIONS = 1 ? 3 * NSYM : 9 * NSYM * NSYM);
  PLANS  : (NLANE = 1 ? PER_PORT : PER_PORT * PER_PORT);
  PLAN_FIRST : 0;
  PLAN_LAST  : PLANS - 1;
  PEND   : NSYM * NG;

type
  lane_t : 0 .. NLANE - 1;
  slot_t : 0 .. NSLOT - 1;
  sym_t  : 0 .. NSYM;
  grp_t  : 0 .. NG - 1;
  pos_t  : 0 .. PEND;            -- group in air-time order, PEND is past the last
  word_t : 0 .. WORDS - 1;
  row_i  : 0 .. NSLOT * NG - 1;  -- claim table address
  mask_t : 0 .. 3;
  kind_t : enum { CHECK, COMPLETE, ABORT, RELEASE };
  source_t : enum { FROM_MEMORY, FROM_W, FROM_H1, FROM_H2 };

  row_t : record
    held     : boolean;
    complete : boolean;
  end;

  op_t : record
    valid : boolean;
    kind  : kind_t;
    lane  : lane_t;
    sym   : sym_t;
    grp   : grp_t;
    early : boolean;
  end;

  prb_t : record
    sym : sym_t;
    grp : grp_t;
  end;

  section_t : record
    sym : sym_t;
    lo  : grp_t;
    hi  : grp_t;
  end;

  beat_t : record
    first : boolean;
    last  : boolean;
    sym   : sym_t;
    grp   : grp_t;
    index : word_t;
  end;

  -- data words carry the symbol and PRB of the beat they came from
  fword_t : record
    index : word_t;
    data  : prb_t;
  end;

  entry_t : record
    header : boolean;
    addr   : prb_t;
    index  : word_t;
    data   : prb_t;
  end;

  lane_rec : record
    -- port side
    plan        : array [0 .. SECTIONS - 1] of section_t;
    src_on      : boolean;      -- first beat of a section taken, last not yet
    src_sym     : sym_t;
    src_hi      : grp_t;
    src_grp     : grp_t;
    src_index   : word_t;
    abort_next  : boolean;
    sent        : 0 .. SECTIONS;

    -- beat register and section
    beat_valid : boolean;
    beat       : beat_t;
    checked    : boolean;
    sec_sym    : sym_t;
    sec_early  : boolean;
    in_open    : boolean;

    -- PRB being checked
    chk_valid : boolean;
    chk_wait  : boolean;
    chk_own   : boolean;
    chk_trunc : boolean;
    chk       : prb_t;

    -- PRB being written
    cur_valid    : boolean;
    cur_own      : boolean;
    cur_trunc    : boolean;
    hdr_todo     : boolean;
    abort_posted : boolean;
    cur          : prb_t;

    -- completion
    comp_req  : boolean;
    comp_busy : boolean;
    comp      : prb_t;

    -- word FIFO, head first
    fifo   : array [0 .. FIFOMAX - 1] of fword_t;
    fifo_n : 0 .. FIFOMAX;

    -- write queue
    out_valid   : boolean;
    out         : entry_t;
    spare_valid : boolean;
    spare       : entry_t;

    -- claim table request
    op_req   : boolean;
    op_kind  : kind_t;
    op_prb   : prb_t;
    op_early : boolean;
  end;

  job_t : record
    pos  : pos_t;
    mute : boolean;
  end;

  -- ghost record of the buffer PRB in one slot
  shadow_t : record
    owner : lane_t;
    sym   : sym_t;
    words : 0 .. WORDS + 1;      -- WORDS + 1 once the header is written
  end;

var
  lanes : array [lane_t] of lane_rec;

  -- arbiter
  lane_grant : array [lane_t] of boolean;
  rr_next    : lane_t;

  -- claim table
  a_op, d_op, c_op : op_t;
  table      : array [row_i] of row_t;
  read_word  : row_t;
  read_bad   : boolean;
  read_q     : row_t;
  read_q_bad : boolean;
  c_source   : source_t;
  w_valid    : boolean;
  w_row      : row_i;
  w_word     : row_t;
  h1_valid   : boolean;
  h1_row     : row_i;
  h1_word    : row_t;
  h2_word    : row_t;
  w_ready_set   : boolean;
  w_ready_clear : boolean;
  ready      : array [row_i] of boolean;
  verdict_valid : array [lane_t] of boolean;
  verdict_own   : boolean;

  -- scheduler
  ip, jp, rp   : pos_t;
  settle       : 0 .. 6;
  take_back    : boolean;
  ready_row    : array [grp_t] of boolean;
  ready_q      : boolean;
  slot_ok_q    : boolean;
  passed_p     : boolean;
  passed_q     : boolean;
  job_space_q  : boolean;
  release_go      : boolean;
  release_after   : boolean;
  release_token_q : boolean;

  -- word domain
  deadline   : pos_t;               -- groups before it have passed their deadline
  word_reset : boolean;
  word_meta  : boolean;
  word_up    : boolean;
  fifo_live  : boolean;
  jobs       : array [0 .. JOBCAP - 1] of job_t;
  jobs_n     : 0 .. JOBCAP;
  tokens     : array [0 .. TOKCAP - 1] of pos_t;
  tokens_n   : 0 .. TOKCAP;

  -- ghosts
  truth     : array [row_i] of row_t;
  shadow    : array [row_i] of shadow_t;
  issued    : array [row_i] of boolean;
  last_take : pos_t;
  any_take  : boolean;

-- HELPERS

function pos_sym(p : pos_t) : sym_t;
begin
  return p / NG;
end;

function pos_grp(p : pos_t) : grp_t;
begin
  return p % NG;
end;

function row_of(s : sym_t; g : grp_t) : row_i;
begin
  return (s % NSLOT) * NG + g;
end;

function pos_row(p : pos_t) : row_i;
begin
  return row_of(pos_sym(p), pos_grp(p));
end;

function bit(mask : mask_t; l : lane_t) : boolean;
begin
  if l = 0 then return mask % 2 = 1; else return (mask / 2) % 2 = 1; end;
end;

procedure clear_op(var o : op_t);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.lane;
  undefine o.sym;
  undefine o.grp;
  undefine o.early;
end;

procedure clear_lane(var l : lane_rec);
begin
  undefine l.plan;
  l.src_on := false;
  undefine l.src_sym;
  undefine l.src_hi;
  undefine l.src_grp;
  undefine l.src_index;
  l.abort_next := false;
  l.sent := 0;
  l.beat_valid := false;
  undefine l.beat;
  l.checked := false;
  undefine l.sec_sym;
  undefine l.sec_early;
  l.in_open := false;
  l.chk_valid := false;
  l.chk_wait := false;
  l.chk_own := false;
  l.chk_trunc := false;
  undefine l.chk;
  l.cur_valid := false;
  l.cur_own := false;
  l.cur_trunc := false;
  l.hdr_todo := false;
  l.abort_posted := false;
  undefine l.cur;
  l.comp_req := false;
  l.comp_busy := false;
  undefine l.comp;
  undefine l.fifo;
  l.fifo_n := 0;
  l.out_valid := false;
  undefine l.out;
  l.spare_valid := false;
  undefine l.spare;
  l.op_req := false;
  undefine l.op_kind;
  undefine l.op_prb;
  undefine l.op_early;
end;

function lane_idle(l : lane_rec) : boolean;
begin
  return !l.src_on & !l.abort_next & l.sent = SECTIONS & !l.beat_valid & !l.chk_valid & !l.cur_valid &
         !l.comp_req & !l.comp_busy & l.fifo_n = 0 & !l.out_valid & !l.op_req;
end;

-- The word side still holds a job or token of group p, apart from the token being popped
function word_side_holds(p : pos_t; popping : boolean) : boolean;
begin
  for i : 0 .. JOBCAP - 1 do
    if i < jobs_n & jobs[i].pos = p then return true; end;
  end;
  for i : 0 .. TOKCAP - 1 do
    if i < tokens_n & tokens[i] = p & !(popping & i = 0) then return true; end;
  end;
  return false;
end;

procedure clear_word_side();
begin
  undefine jobs;
  jobs_n := 0;
  undefine tokens;
  tokens_n := 0;
end;

-- Buffer write accepted by the arbiter
procedure buffer_write(lane : lane_t; e : entry_t);
var r : row_i;
begin
  r := row_of(e.addr.sym, e.addr.grp);
  assert !isundefined(shadow[r].owner) & shadow[r].owner = lane & shadow[r].sym = e.addr.sym
    "PRB written by a lane that does not hold its claim";
  assert !issued[r] "write to an issued, unreleased group";
  if e.header then
    assert shadow[r].words = WORDS "header written before the last data word";
    shadow[r].words := WORDS + 1;
  else
    assert shadow[r].words = e.index "data word out of order or after the header";
    assert e.data = e.addr "PRB written with the data of another PRB or section";
    shadow[r].words := shadow[r].words + 1;
  end;
end;

-- Buffer PRB holds the whole PRB of symbol s
function holds_data(r : row_i; s : sym_t) : boolean;
begin
  return !isundefined(shadow[r].owner) & shadow[r].sym = s & shadow[r].words = WORDS + 1;
end;

-- STARTSTATE

-- Each port sends its own list of sections, one of (3 NSYM)^SECTIONS per port.
ruleset plan : PLAN_FIRST .. PLAN_LAST do
startstate
var code : 0 .. PLANS;
    choice : 0 .. 3 * NSYM - 1;
begin
  code := plan;
  for l : lane_t do
    clear_lane(lanes[l]);
    for k : 0 .. SECTIONS - 1 do
      choice := code % (3 * NSYM);
      code := code / (3 * NSYM);
      lanes[l].plan[k].sym := choice / 3;
      lanes[l].plan[k].lo := (choice % 3 = 1 ? 1 : 0);
      lanes[l].plan[k].hi := (choice % 3 = 0 ? 0 : 1);
    end;
    lane_grant[l] := false;
    verdict_valid[l] := false;
  end;
  rr_next := 0;
  clear_op(a_op);
  clear_op(d_op);
  clear_op(c_op);
  for r : row_i do
    table[r].held := false;
    table[r].complete := false;
    ready[r] := false;
    issued[r] := false;
    undefine shadow[r];
  end;
  truth := table;
  undefine read_word;
  read_bad := false;
  undefine read_q;
  read_q_bad := false;
  undefine c_source;
  w_valid := false;
  undefine w_row;
  undefine w_word;
  h1_valid := false;
  undefine h1_row;
  undefine h1_word;
  undefine h2_word;
  w_ready_set := false;
  w_ready_clear := false;
  verdict_own := false;
  ip := 0;
  jp := 0;
  rp := 0;
  settle := 0;
  take_back := false;
  for g : grp_t do ready_row[g] := false; end;
  ready_q := false;
  slot_ok_q := false;
  passed_p := false;
  passed_q := false;
  job_space_q := false;
  release_go := false;
  release_after := false;
  release_token_q := false;
  deadline := 0;
  word_reset := false;
  word_meta := true;
  word_up := true;
  fifo_live := true;
  clear_word_side();
  undefine last_take;
  any_take := false;
end;
end;

-- ONE CYCLE

-- offer and write_ready give, per lane, a beat offered by the port and a write taken by
-- the arbiter. event is one change of the environment in the cycle:
--   0 none, 1 a deadline passes, 2 the marker moves, 3 the array answers a job,
--   4 word reset starts, 5 it ends, 6 the FIFOs come up again, 7 + l port l is
--   flushed in mid-section.
procedure cycle(offer : mask_t; write_ready : mask_t; event : 0 .. 6 + NLANE)

var old       : array [lane_t] of lane_rec;
    sec_valid, sec_abort, wr_ready : array [lane_t] of boolean;
    sec_beat  : array [lane_t] of beat_t;
    next_section : section_t;
    section_start, data_beat, first_word, op_grant, op_free : array [lane_t] of boolean;
    check_req, abort_req, abort_open, post_comp, post_abort, post_check : array [lane_t] of boolean;
    consume, sec_ready, fifo_push, fifo_pop, push_data, push_header : array [lane_t] of boolean;
    cur_done, abort_done, take, take_own, pop : array [lane_t] of boolean;
    push_entry : array [lane_t] of entry_t;
    heads     : array [lane_t] of fword_t;
    waiting   : array [lane_t] of boolean;
    pick_valid : boolean;
    pick      : lane_t;
    op        : op_t;
    current   : row_t;
    next_word : row_t;
    c_row, d_row : row_i;
    decided, own, checking_sched : boolean;
    old_a, old_d, old_c : op_t;
    old_read_word, old_read_q : row_t;
    old_read_bad, old_read_q_bad : boolean;
    old_w_valid, old_h1_valid : boolean;
    old_w_row, old_h1_row : row_i;
    old_w_word, old_h1_word : row_t;
    old_source : source_t;
    old_ready : array [row_i] of boolean;
    answered  : job_t;
    rp_row    : row_i;
    blocked, rp_at_jp, rp_at_ip, jp_at_ip : boolean;
    token_valid, token_match, release_free, release_token, release_next, token_pop : boolean;
    word_down, marker_moved, can_decide, issue, mute, self_mute, deciding : boolean;
    grant_next : boolean;
    lane, l2  : lane_t;
    r         : row_i;
    new_settle : 0 .. 6;
    old_ip, old_rp, old_jp : pos_t;
begin
  old := lanes;
  word_down := !word_up;
  marker_moved := event = 2;

  -- PORT INPUTS
  for l : lane_t do
    sec_valid[l] := bit(offer, l);
    sec_abort[l] := old[l].abort_next;
    wr_ready[l] := bit(write_ready, l);
    undefine sec_beat[l];
    if sec_valid[l] & old[l].src_on then
      sec_beat[l].first := false;
      sec_beat[l].last := old[l].src_grp = old[l].src_hi & old[l].src_index = WORDS - 1;
      sec_beat[l].sym := old[l].src_sym;
      sec_beat[l].grp := old[l].src_grp;
      sec_beat[l].index := old[l].src_index;
    elsif sec_valid[l] then
      next_section := old[l].plan[old[l].sent];
      sec_beat[l].first := true;
      sec_beat[l].last := false;
      sec_beat[l].sym := next_section.sym;
      sec_beat[l].grp := next_section.lo;
      sec_beat[l].index := 0;
    end;
  end;

  -- LANES, COMBINATIONAL
  for l : lane_t do
    op_grant[l] := lane_grant[l];
    section_start[l] := old[l].beat_valid & old[l].beat.first & !old[l].checked;
    data_beat[l] := old[l].beat_valid & !section_start[l] & !sec_abort[l];
    first_word[l] := old[l].beat_valid & old[l].beat.index = 0;
    op_free[l] := !old[l].op_req | op_grant[l];
    check_req[l] := data_beat[l] & first_word[l] & !old[l].chk_valid &
                    !(old[l].cur_valid & old[l].cur_trunc);
    abort_req[l] := old[l].cur_valid & old[l].cur_trunc & old[l].cur_own & !old[l].abort_posted &
                    old[l].fifo_n = 0 & !old[l].out_valid & !old[l].spare_valid;
    abort_open[l] := sec_abort[l] & old[l].in_open;
    post_comp[l] := old[l].comp_req & op_free[l];
    post_abort[l] := abort_req[l] & op_free[l] & !old[l].comp_req;
    post_check[l] := check_req[l] & op_free[l] & !old[l].comp_req;
    consume[l] := old[l].beat_valid & !section_start[l] & !sec_abort[l] &
                  (first_word[l] -> post_check[l]);
    sec_ready[l] := !old[l].beat_valid | consume[l];
    fifo_push[l] := data_beat[l] & (first_word[l] ? post_check[l] : old[l].in_open);
    fifo_pop[l] := old[l].cur_valid & !old[l].hdr_todo & old[l].fifo_n > 0 &
                   (!old[l].cur_own | !old[l].spare_valid);
    push_data[l] := fifo_pop[l] & old[l].cur_own;
    push_header[l] := old[l].cur_valid & old[l].hdr_todo & !old[l].spare_valid & !old[l].comp_busy;
    undefine heads[l];
    if old[l].fifo_n > 0 then heads[l] := old[l].fifo[0]; end;
    cur_done[l] := push_header[l] |
                   (fifo_pop[l] & !old[l].cur_own & heads[l].index = WORDS - 1) |
                   (old[l].cur_valid & old[l].cur_trunc & !old[l].cur_own & old[l].fifo_n = 0);
    abort_done[l] := op_grant[l] & old[l].op_kind = ABORT;
    take[l] := old[l].chk_valid & (!old[l].chk_wait | verdict_valid[l]) &
               (!old[l].cur_valid | cur_done[l]);
    take_own[l] := old[l].chk_wait ? verdict_own : old[l].chk_own;
    pop[l] := old[l].out_valid & wr_ready[l];

    if fifo_pop[l] then
      assert heads[l].data = old[l].cur "lane takes a word of another PRB";
    end;
    assert !(verdict_valid[l] & !old[l].chk_wait) "verdict without a check";

    undefine push_entry[l];
    if push_header[l] then
      push_entry[l].header := true;
      push_entry[l].addr := old[l].cur;
    elsif push_data[l] then
      push_entry[l].header := false;
      push_entry[l].addr := old[l].cur;
      push_entry[l].index := heads[l].index;
      push_entry[l].data := heads[l].data;
    end;
  end;

  -- CLAIM TABLE ARBITER, CHOSEN A CYCLE AHEAD
  pick_valid := false;
  pick := rr_next;
  for i : 0 .. NLANE - 1 do
    l2 := (rr_next + i) % NLANE;
    waiting[l2] := old[l2].op_req & !lane_grant[l2];
    if !pick_valid & waiting[l2] then
      pick_valid := true;
      pick := l2;
    end;
  end;
  grant_next := pick_valid;

  clear_op(op);
  if release_go then
    op.valid := true;
    op.kind := RELEASE;
    op.sym := pos_sym(rp);
    op.grp := pos_grp(rp);
  end;
  for l : lane_t do
    if lane_grant[l] then
      assert !op.valid & old[l].op_req "two operations in one cycle, or a grant without a request";
      op.valid := true;
      op.kind := old[l].op_kind;
      op.lane := l;
      op.sym := old[l].op_prb.sym;
      op.grp := old[l].op_prb.grp;
      if old[l].op_kind = CHECK then op.early := old[l].op_early; end;
    end;
  end;

  -- CLAIM TABLE, STAGE C
  old_a := a_op;
  old_d := d_op;
  old_c := c_op;
  undefine old_read_word;
  if !isundefined(read_word.held) then old_read_word := read_word; end;
  old_read_bad := read_bad;
  undefine old_read_q;
  if !isundefined(read_q.held) then old_read_q := read_q; end;
  old_read_q_bad := read_q_bad;
  old_w_valid := w_valid;
  undefine old_w_row;
  undefine old_w_word;
  if w_valid then
    old_w_row := w_row;
    old_w_word := w_word;
  end;
  old_h1_valid := h1_valid;
  undefine old_h1_row;
  undefine old_h1_word;
  if h1_valid then
    old_h1_row := h1_row;
    old_h1_word := h1_word;
  end;
  undefine old_source;
  if old_c.valid then old_source := c_source; end;
  old_ready := ready;

  checking_sched := false;
  own := false;
  undefine next_word;
  if old_c.valid then
    c_row := row_of(old_c.sym, old_c.grp);
    switch old_source
    case FROM_W:  current := old_w_word;
    case FROM_H1: current := old_h1_word;
    case FROM_H2: current := h2_word;
    else
      assert !old_read_q_bad "row read on the edge of its own write and taken from the EBR";
      current := old_read_q;
    end;
    assert current = truth[c_row] "forwarded row is stale";
    next_word := current;

    decided := old_c.sym < pos_sym(ip) | (old_c.sym = pos_sym(ip) & old_c.grp < pos_grp(ip));
    switch old_c.kind
    case CHECK:
      checking_sched := old_c.sym = pos_sym(ip) & old_c.grp = pos_grp(ip);
      own := !old_c.early & !decided & !current.held;
      if own then
        next_word.held := true;
        shadow[c_row].owner := old_c.lane;
        shadow[c_row].sym := old_c.sym;
        shadow[c_row].words := 0;
      end;
    case COMPLETE:
      assert current.held & !current.complete "completion without a claim";
      assert !isundefined(shadow[c_row].owner) & shadow[c_row].owner = old_c.lane &
             shadow[c_row].sym = old_c.sym "completion by a lane that does not hold the claim";
      assert shadow[c_row].words = WORDS + 1 "completion before every word and the header were written";
      next_word.complete := true;
    case ABORT:
      assert current.held & !current.complete "abort without a claim";
      assert !isundefined(shadow[c_row].owner) & shadow[c_row].owner = old_c.lane &
             shadow[c_row].sym = old_c.sym "abort by a lane that does not hold the claim";
      next_word.held := false;
      undefine shadow[c_row];
    case RELEASE:
      assert !(current.held & !current.complete) "release with a claim in flight";
      next_word.held := false;
      next_word.complete := false;
      undefine shadow[c_row];
      issued[c_row] := false;
    end;
    truth[c_row] := next_word;
  end;

  -- SCHEDULER AND RELEASE, COMBINATIONAL
  rp_at_jp := rp = jp;
  rp_at_ip := rp = ip;
  jp_at_ip := jp = ip;
  rp_row := pos_row(rp);
  blocked := false;
  for l : lane_t do
    if (old[l].chk_valid & (old[l].chk_wait | old[l].chk_own) &
        row_of(old[l].chk.sym, old[l].chk.grp) = rp_row) |
       (old[l].cur_valid & old[l].cur_own & row_of(old[l].cur.sym, old[l].cur.grp) = rp_row) |
       (old[l].comp_busy & row_of(old[l].comp.sym, old[l].comp.grp) = rp_row) then
      blocked := true;
    end;
  end;
  token_valid := tokens_n > 0;
  token_match := token_valid & tokens[0] = rp & !rp_at_ip;
  release_free := !rp_at_jp & !blocked;
  release_token := rp_at_jp & token_match & !blocked;
  release_next := !release_go & !release_after & (release_free | release_token) & !grant_next;
  token_pop := token_valid & ((release_go & release_token_q) |
                              (!release_go & !release_after & rp_at_jp & !token_match));
  if token_pop then
    assert release_go & release_token_q "release token that answers no outstanding group";
    assert tokens[0] = rp "release token for another group";
  end;
  if release_go then
    assert rp < PEND "release past the last group";
    assert !word_side_holds(rp, token_pop) "group released while the word side still holds its job";
  end;

  can_decide := ip < PEND & settle = 0 & !take_back & !marker_moved & !checking_sched;
  issue := can_decide & !word_down & job_space_q & ready_q & slot_ok_q;
  mute := can_decide & !word_down & job_space_q & !issue & passed_q;
  self_mute := can_decide & word_down & passed_q & jp_at_ip;
  deciding := issue | mute | self_mute;

  if issue then
    r := pos_row(ip);
    assert holds_data(r, pos_sym(ip)) "issued group does not hold the data of its own symbol";
    issued[r] := true;
  end;

  -- LANES, REGISTERS
  for l : lane_t do
    -- write queue
    if pop[l] then
      buffer_write(l, old[l].out);
      if old[l].spare_valid then
        lanes[l].out := old[l].spare;
      elsif push_data[l] | push_header[l] then
        lanes[l].out := push_entry[l];
      else
        undefine lanes[l].out;
      end;
      lanes[l].out_valid := old[l].spare_valid | push_data[l] | push_header[l];
      lanes[l].spare_valid := false;
      undefine lanes[l].spare;
    elsif push_data[l] | push_header[l] then
      lanes[l].out_valid := true;
      lanes[l].spare_valid := old[l].out_valid;
      if old[l].out_valid then
        lanes[l].spare := push_entry[l];
      else
        lanes[l].out := push_entry[l];
      end;
    end;

    -- word FIFO
    if fifo_pop[l] then
      for i : 0 .. FIFOMAX - 2 do
        if i + 1 < old[l].fifo_n then
          lanes[l].fifo[i] := old[l].fifo[i + 1];
        else
          undefine lanes[l].fifo[i];
        end;
      end;
      undefine lanes[l].fifo[FIFOMAX - 1];
      lanes[l].fifo_n := lanes[l].fifo_n - 1;
    end;
    if fifo_push[l] then
      assert lanes[l].fifo_n < FIFOMAX "lane holds words of more than two PRBs";
      lanes[l].fifo[lanes[l].fifo_n].index := old[l].beat.index;
      lanes[l].fifo[lanes[l].fifo_n].data.sym := old[l].beat.sym;
      lanes[l].fifo[lanes[l].fifo_n].data.grp := old[l].beat.grp;
      assert old[l].beat.sym = old[l].sec_sym "beat of another section";
      lanes[l].fifo_n := lanes[l].fifo_n + 1;
    end;

    -- beat register
    if sec_valid[l] & sec_ready[l] then
      lanes[l].beat_valid := true;
      lanes[l].beat := sec_beat[l];
    elsif consume[l] then
      lanes[l].beat_valid := false;
      undefine lanes[l].beat;
    end;

    -- header check, against the release pointer only
    if section_start[l] & !sec_abort[l] then
      lanes[l].checked := true;
      lanes[l].sec_sym := old[l].beat.sym;
      lanes[l].sec_early := old[l].beat.sym > pos_sym(rp) + (NSLOT - 1);
    elsif consume[l] & old[l].beat.last then
      lanes[l].checked := false;
      undefine lanes[l].sec_sym;
      undefine lanes[l].sec_early;
    end;

    if post_check[l] then
      lanes[l].in_open := true;
    elsif fifo_push[l] & old[l].beat.index = WORDS - 1 then
      lanes[l].in_open := false;
    end;

    if sec_abort[l] then
      lanes[l].beat_valid := false;
      undefine lanes[l].beat;
      lanes[l].checked := false;
      undefine lanes[l].sec_sym;
      undefine lanes[l].sec_early;
      lanes[l].in_open := false;
    end;

    -- PRB being checked
    if post_check[l] then
      lanes[l].chk_valid := true;
      lanes[l].chk_wait := true;
      lanes[l].chk_own := false;
      lanes[l].chk_trunc := false;
      lanes[l].chk.sym := old[l].sec_sym;
      lanes[l].chk.grp := old[l].beat.grp;
    elsif take[l] then
      lanes[l].chk_valid := false;
      lanes[l].chk_wait := false;
      lanes[l].chk_own := false;
      lanes[l].chk_trunc := false;
      undefine lanes[l].chk;
    else
      if verdict_valid[l] & old[l].chk_wait then
        lanes[l].chk_wait := false;
        lanes[l].chk_own := verdict_own;
      end;
      if abort_open[l] & old[l].chk_valid then
        lanes[l].chk_trunc := true;
      end;
    end;

    -- PRB being written
    if take[l] then
      lanes[l].cur_valid := true;
      lanes[l].cur_own := take_own[l];
      lanes[l].cur_trunc := old[l].chk_trunc | abort_open[l];
      lanes[l].cur := old[l].chk;
    elsif cur_done[l] | abort_done[l] then
      lanes[l].cur_valid := false;
      lanes[l].cur_own := false;
      lanes[l].cur_trunc := false;
      undefine lanes[l].cur;
    elsif abort_open[l] & !old[l].chk_valid then
      lanes[l].cur_trunc := true;
    end;

    if fifo_pop[l] & old[l].cur_own & heads[l].index = WORDS - 1 then
      lanes[l].hdr_todo := true;
    elsif push_header[l] then
      lanes[l].hdr_todo := false;
    end;

    if post_abort[l] then
      lanes[l].abort_posted := true;
    elsif abort_done[l] then
      lanes[l].abort_posted := false;
    end;

    -- header write and completion
    if push_header[l] then
      lanes[l].comp_busy := true;
      lanes[l].comp := old[l].cur;
    end;
    if pop[l] & old[l].out.header then
      lanes[l].comp_req := true;
    elsif post_comp[l] then
      lanes[l].comp_req := false;
    end;
    if op_grant[l] & old[l].op_kind = COMPLETE then
      lanes[l].comp_busy := false;
      undefine lanes[l].comp;
    end;

    -- claim table request
    if post_comp[l] then
      lanes[l].op_req := true;
      lanes[l].op_kind := COMPLETE;
      lanes[l].op_prb := old[l].comp;
      undefine lanes[l].op_early;
    elsif post_abort[l] then
      lanes[l].op_req := true;
      lanes[l].op_kind := ABORT;
      lanes[l].op_prb := old[l].cur;
      undefine lanes[l].op_early;
    elsif post_check[l] then
      lanes[l].op_req := true;
      lanes[l].op_kind := CHECK;
      lanes[l].op_prb.sym := old[l].sec_sym;
      lanes[l].op_prb.grp := old[l].beat.grp;
      lanes[l].op_early := old[l].sec_early;
    elsif op_grant[l] then
      lanes[l].op_req := false;
      undefine lanes[l].op_kind;
      undefine lanes[l].op_prb;
      undefine lanes[l].op_early;
    end;

    -- port side
    lanes[l].abort_next := false;
    if sec_valid[l] & sec_ready[l] then
      if sec_beat[l].first then
        next_section := old[l].plan[old[l].sent];
        lanes[l].sent := old[l].sent + 1;
        lanes[l].src_on := true;
        lanes[l].src_sym := next_section.sym;
        lanes[l].src_hi := next_section.hi;
      end;
      if sec_beat[l].last then
        lanes[l].src_on := false;
        undefine lanes[l].src_sym;
        undefine lanes[l].src_hi;
        undefine lanes[l].src_grp;
        undefine lanes[l].src_index;
      elsif sec_beat[l].index = WORDS - 1 then
        lanes[l].src_grp := sec_beat[l].grp + 1;
        lanes[l].src_index := 0;
      else
        lanes[l].src_grp := sec_beat[l].grp;
        lanes[l].src_index := sec_beat[l].index + 1;
      end;
    end;
  end;

  -- ARBITER
  for l : lane_t do
    lane_grant[l] := grant_next & pick = l;
  end;
  if grant_next then rr_next := (pick + 1) % NLANE; end;

  -- CLAIM TABLE, REGISTERS
  if old_d.valid then
    d_row := row_of(old_d.sym, old_d.grp);
    if old_c.valid & row_of(old_c.sym, old_c.grp) = d_row then
      c_source := FROM_W;
    elsif old_w_valid & old_w_row = d_row then
      c_source := FROM_H1;
    elsif old_h1_valid & old_h1_row = d_row then
      c_source := FROM_H2;
    else
      c_source := FROM_MEMORY;
    end;
  else
    undefine c_source;
  end;
  undefine read_q;
  if old_a.valid | !isundefined(old_read_word.held) then read_q := old_read_word; end;
  read_q_bad := old_read_bad;
  if old_a.valid then
    read_word := table[row_of(old_a.sym, old_a.grp)];
    read_bad := old_w_valid & old_w_row = row_of(old_a.sym, old_a.grp);
  else
    undefine read_word;
    read_bad := false;
  end;
  if old_w_valid then
    table[old_w_row] := old_w_word;
  end;
  if w_ready_set then
    ready[old_w_row] := true;
  elsif w_ready_clear then
    ready[old_w_row] := false;
  end;
  undefine h2_word;
  if old_h1_valid then h2_word := old_h1_word; end;
  h1_valid := old_w_valid;
  undefine h1_row;
  undefine h1_word;
  if old_w_valid then
    h1_row := old_w_row;
    h1_word := old_w_word;
  end;
  w_valid := old_c.valid;
  if old_c.valid then
    w_row := row_of(old_c.sym, old_c.grp);
    w_word := next_word;
  else
    undefine w_row;
    undefine w_word;
  end;
  w_ready_set := old_c.valid & old_c.kind = COMPLETE & next_word.complete;
  w_ready_clear := old_c.valid & old_c.kind = RELEASE;
  for l : lane_t do
    verdict_valid[l] := old_c.valid & old_c.kind = CHECK & old_c.lane = l;
  end;
  verdict_own := own;
  c_op := old_d;
  d_op := old_a;
  a_op := op;

  -- SCHEDULER REGISTERS
  old_ip := ip;
  old_rp := rp;
  old_jp := jp;
  ready_q := ready_row[pos_grp(old_ip)];
  for g : grp_t do
    ready_row[g] := old_ready[row_of(pos_sym(old_ip), g)];
  end;
  slot_ok_q := pos_sym(old_ip) <= pos_sym(old_rp) + (NSLOT - 1);
  passed_q := passed_p;
  passed_p := old_ip < deadline;
  job_space_q := fifo_live & !word_reset & jobs_n < JOBCAP - 1;

  new_settle := settle;
  if settle != 0 then new_settle := settle - 1; end;
  if deciding then
    new_settle := 4;
  elsif marker_moved then
    -- a marker move never cuts short the wait after a release (M3)
    if settle > 5 then new_settle := settle - 1; else new_settle := 4; end;
  end;
  if release_go then new_settle := 6; end;
  settle := new_settle;

  if deciding then ip := old_ip + 1; end;

  if self_mute then
    jp := old_ip + 1;
  elsif (take_back ? !jp_at_ip : (release_go & release_token_q)) then
    jp := old_jp + 1;
  end;

  if word_down & !jp_at_ip then
    take_back := true;
  elsif take_back & jp_at_ip then
    take_back := false;
  end;

  if release_go then rp := old_rp + 1; end;
  release_token_q := release_next & release_token;
  release_after := release_go;
  release_go := release_next;

  -- WORD DOMAIN
  if token_pop then
    for i : 0 .. TOKCAP - 2 do
      if i + 1 < tokens_n then tokens[i] := tokens[i + 1]; else undefine tokens[i]; end;
    end;
    undefine tokens[TOKCAP - 1];
    tokens_n := tokens_n - 1;
  end;

  -- A job pushed while the FIFO is in reset is lost.
  if issue | mute then
    if fifo_live & !word_reset then
      assert jobs_n < JOBCAP "job FIFO overflow";
      jobs[jobs_n].pos := old_ip;
      jobs[jobs_n].mute := mute;
      jobs_n := jobs_n + 1;
    end;
  end;

  switch event
  case 1:
    deadline := deadline + 1;
  case 3:
    answered := jobs[0];
    for i : 0 .. JOBCAP - 2 do
      if i + 1 < jobs_n then jobs[i] := jobs[i + 1]; else undefine jobs[i]; end;
    end;
    undefine jobs[JOBCAP - 1];
    jobs_n := jobs_n - 1;
    assert !any_take | answered.pos > last_take "jobs reach the array out of order";
    any_take := true;
    last_take := answered.pos;
    if !answered.mute then
      r := pos_row(answered.pos);
      assert issued[r] & holds_data(r, pos_sym(answered.pos))
        "array reads a group that does not hold its data";
    end;
    tokens[tokens_n] := answered.pos;
    tokens_n := tokens_n + 1;
  case 4:
    word_reset := true;
    fifo_live := false;
    clear_word_side();
  case 5:
    word_reset := false;
  case 6:
    fifo_live := true;
  else
    if event >= 7 then
      lane := event - 7;
      lanes[lane].abort_next := true;
      lanes[lane].src_on := false;
      undefine lanes[lane].src_sym;
      undefine lanes[lane].src_hi;
      undefine lanes[lane].src_grp;
      undefine lanes[lane].src_index;
    end;
  end;

  -- word reset synchronizer into buf_clk
  word_up := word_meta;
  word_meta := !word_reset;
end;

function lanes_ok(offer : mask_t; write_ready : mask_t) : boolean;
begin
  if NLANE = 1 & (offer > 1 | write_ready > 1) then return false; end;
  for l : lane_t do
    if bit(offer, l) & (lanes[l].abort_next | !lanes[l].src_on & lanes[l].sent = SECTIONS) then
      return false;
    end;
    if bit(write_ready, l) & !lanes[l].out_valid then return false; end;
    if !STALLS & lanes[l].out_valid & !bit(write_ready, l) then return false; end;
  end;
  return true;
end;

ruleset offer : mask_t; write_ready : mask_t do
  rule "cycle"
    lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, 0);
  end;

  rule "deadline passes"
    deadline < PEND & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, 1);
  end;

  rule "marker moves"
    MARKER & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, 2);
  end;

  -- The array reads a job's group and returns its token in one step. Writes to an
  -- issued group are checked until its release, so the read itself needs no duration.
  rule "array answers a job"
    !word_reset & fifo_live & jobs_n > 0 & tokens_n < TOKCAP & lanes_ok(offer, write_ready)
    ==> cycle(offer, write_ready, 3);
  end;

  rule "word reset starts"
    RESETS & !word_reset & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, 4);
  end;

  -- A reset is held until the synchronizer has seen it.
  rule "word reset ends"
    word_reset & !word_up & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, 5);
  end;

  rule "FIFOs come up"
    !word_reset & word_up & !fifo_live & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, 6);
  end;

  ruleset l : lane_t do
    rule "port flushed"
      lanes[l].src_on & !bit(offer, l) & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, 7 + l);
    end;
  end;
end;

-- PROPERTIES

invariant "pointers in order"
  rp <= jp & jp <= ip;

invariant "claims have an owner"
  forall r : row_i do
    truth[r].held -> !isundefined(shadow[r].owner)
  end;

invariant "complete rows hold their data"
  forall r : row_i do
    truth[r].complete -> !isundefined(shadow[r].owner) & shadow[r].words = WORDS + 1
  end;

liveness "every group is released and every lane ends idle"
  !PROGRESS | rp = PEND & forall l : lane_t do lane_idle(lanes[l]) end;
