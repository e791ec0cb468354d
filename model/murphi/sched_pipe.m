-- Cycle model of buf_ctl: section lanes, claim table, arbiter, weight groups, scheduler,
-- release, take-back and the buffer-domain reset.

-- Every rule firing is one buf_clk cycle. The word domain is an environment that takes
-- jobs and returns tokens after any delay, and whose reset can start in any cycle.

const
  RESETS : true;      -- word-domain resets
  BUF_RESETS : true;  -- buffer-domain resets, hold-off and restart
  WEIGHTS : true;     -- weight sections and groups, else every group has its weights
  LOSS : true;        -- port loss and rejoin at a slot boundary
  FLUSH : true;       -- receive flush in mid-section
  MARKER : true;      -- marker moves, which stall the scheduler
  SECTIONS : 2;       -- sections per port
  STALLS : true;      -- arbiter stalls on the buffer writes
  NLANE : 2;
  NSLOT : 1;          -- buffer slots
  NSYM : 2;           -- symbols, then the scheduler idles
  WSLOT : 1;          -- symbols per weight slot, every slot on one page
  NG : 2;             -- groups of one PRB in one layer
  WORDS : 2;          -- words per PRB, and beats per weight section
  JOBCAP : 2;         -- job FIFO depth
  TOKCAP : 2;         -- token FIFO depth
  DATA_CHOICES : 3;   -- data sections per symbol: group 0, group 1 or both, else group 1 only
  WEIGHT_GROUPS : NG; -- weight sections per slot: one per group, else group 1 only
  PLAN_FIRST : 0;
  PLAN_LAST : -1;     -- every plan
  FIFOMAX : 2 * WORDS;
  NWSLOT : NSYM / WSLOT;
  CHOICES : (WEIGHTS ? DATA_CHOICES * NSYM + WEIGHT_GROUPS * NWSLOT : DATA_CHOICES * NSYM);
  PER_PORT : (SECTIONS = 1 ? CHOICES : CHOICES * CHOICES);
  PLANS : (NLANE = 1 ? PER_PORT : PER_PORT * PER_PORT);
  PEND : NSYM * NG;
  MASKS : (NLANE = 1 ? 2 : 4);

  -- environment events, one per cycle at most
  EV_NONE : 0;
  EV_DEADLINE : 1;     -- a deadline passes
  EV_MARKER : 2;       -- the marker moves
  EV_ANSWER : 3;       -- the array answers the oldest job
  EV_WORD_DOWN : 4;    -- word reset starts
  EV_WORD_UP : 5;      -- word reset ends
  EV_FIFOS : 6;        -- the crossing FIFOs come up
  EV_HELD : 7;         -- the array answers the job it kept through a buffer reset
  EV_LIVE : 8;         -- the scheduler starts at symbol arg after a buffer reset
  EV_FLUSH : 9;        -- port arg is flushed in mid-section
  EV_LOST : 10;        -- port arg goes down
  EV_REJOIN : 11;      -- the marker enters a new slot with port arg up again
  NEVENT : 12;
  NARG : (NLANE > NSYM + 1 ? NLANE : NSYM + 1);

type
  lane_t : 0 .. NLANE - 1;
  slot_t : 0 .. NSLOT - 1;
  sym_t  : 0 .. NSYM;
  grp_t  : 0 .. NG - 1;
  wslot_t : 0 .. NWSLOT - 1;
  pos_t  : 0 .. PEND;            -- group in air-time order, PEND is past the last
  word_t : 0 .. WORDS - 1;
  row_i  : 0 .. NSLOT * NG - 1;  -- claim table address
  mask_t : 0 .. MASKS - 1;
  event_t : 0 .. NEVENT - 1;
  arg_t  : 0 .. NARG - 1;
  kind_t : enum { CHECK, COMPLETE, ABORT, RELEASE };
  source_t : enum { FROM_MEMORY, FROM_W, FROM_H1, FROM_H2 };
  weight_t : enum { WEIGHT_FREE, WEIGHT_CLAIMED, WEIGHT_COMPLETE };
  stream_t : enum { WT_NONE, WT_STREAM, WT_DROP };
  loader_t : enum { LOADER_IDLE, LOADER_LOOKUP, LOADER_DECIDE, LOADER_LOAD };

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

  -- a weight section names the first symbol of its slot and one group
  section_t : record
    weight : boolean;
    sym : sym_t;
    lo  : grp_t;
    hi  : grp_t;
  end;

  beat_t : record
    weight : boolean;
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

  -- weight row on its way into the weight store
  wrow_t : record
    grp   : grp_t;
    slot  : wslot_t;
    index : word_t;
    last  : boolean;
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
    waiting     : boolean;      -- lost port, held off until a slot boundary

    -- beat register and section
    beat_valid : boolean;
    beat       : beat_t;
    checked    : boolean;
    sec_weight : boolean;
    sec_sym    : sym_t;
    sec_early  : boolean;
    in_open    : boolean;
    wt_state   : stream_t;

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

  -- ghost record of the weight rows of one group
  wshadow_t : record
    slot : wslot_t;
    rows : 0 .. WORDS;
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

  -- weight groups of the one page, and the loader
  wstate       : array [grp_t] of weight_t;
  wfirst       : array [grp_t] of wslot_t;    -- undefined while Free
  loader       : loader_t;
  ld_lane      : lane_t;
  ld_slot      : wslot_t;
  ld_grp       : grp_t;
  ld_early     : boolean;
  ld_last_sent : boolean;
  wt_rr        : lane_t;
  entry_state  : weight_t;                    -- looked up for the verdict
  entry_same   : boolean;
  slot_decided : boolean;
  entry_write  : boolean;
  entry_value  : weight_t;
  entry_grp    : grp_t;
  entry_slot   : wslot_t;

  -- weight store
  wt_valid  : boolean;
  wt_row    : wrow_t;
  row_write : boolean;
  row_beat  : wrow_t;
  load_done : boolean;

  -- scheduler
  live         : boolean;
  ip, jp, rp   : pos_t;
  settle       : 0 .. 6;
  take_back    : boolean;
  ready_row    : array [grp_t] of boolean;
  ready_q      : boolean;
  slot_ok_q    : boolean;
  weight_entry : weight_t;
  weight_entry_first : wslot_t;
  weights_ok_q : boolean;
  passed_p     : boolean;
  passed_q     : boolean;
  job_space_q  : boolean;
  release_go      : boolean;
  release_after   : boolean;
  release_token_q : boolean;
  rp_weight       : weight_t;
  rp_weight_mine  : boolean;

  -- word domain
  deadline   : pos_t;               -- groups before it have passed their deadline
  restart_floor : sym_t;            -- the marker only moves forward
  calm       : boolean;             -- no more resets, flushes or port losses
  word_reset : boolean;
  word_meta  : boolean;
  word_up    : boolean;
  fifo_live  : boolean;
  jobs       : array [0 .. JOBCAP - 1] of job_t;
  jobs_n     : 0 .. JOBCAP;
  tokens     : array [0 .. TOKCAP - 1] of pos_t;
  tokens_n   : 0 .. TOKCAP;
  array_held : boolean;             -- job kept by the array through a buffer reset
  held_job   : job_t;

  -- ghosts
  truth     : array [row_i] of row_t;
  shadow    : array [row_i] of shadow_t;
  issued    : array [row_i] of boolean;
  wdata     : array [grp_t] of wshadow_t;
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

function wslot_of(s : sym_t) : wslot_t;
begin
  return s / WSLOT;
end;

function last_of_wslot(s : sym_t) : boolean;
begin
  return s % WSLOT = WSLOT - 1;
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

-- Everything but the port's list of sections and its progress through it
procedure clear_lane(var l : lane_rec);
begin
  l.src_on := false;
  undefine l.src_sym;
  undefine l.src_hi;
  undefine l.src_grp;
  undefine l.src_index;
  l.abort_next := false;
  l.waiting := false;
  l.beat_valid := false;
  undefine l.beat;
  l.checked := false;
  undefine l.sec_weight;
  undefine l.sec_sym;
  undefine l.sec_early;
  l.in_open := false;
  l.wt_state := WT_NONE;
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

procedure clear_loader();
begin
  loader := LOADER_IDLE;
  undefine ld_lane;
  undefine ld_slot;
  undefine ld_grp;
  undefine ld_early;
  ld_last_sent := false;
end;

function lane_idle(l : lane_rec) : boolean;
begin
  return !l.src_on & !l.abort_next & l.sent = SECTIONS & !l.beat_valid & !l.chk_valid & !l.cur_valid &
         !l.comp_req & !l.comp_busy & l.fifo_n = 0 & !l.out_valid & !l.op_req & l.wt_state = WT_NONE;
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

-- The array still reads the buffer PRB of row r for the job it kept through a buffer reset
function held_reads(r : row_i) : boolean;
begin
  return array_held & !held_job.mute & pos_row(held_job.pos) = r;
end;

-- An issued group that is not yet released, or the kept job, reads the weights of group g
function weights_in_use(g : grp_t) : boolean;
begin
  for r : row_i do
    if issued[r] & r % NG = g then return true; end;
  end;
  return array_held & !held_job.mute & pos_grp(held_job.pos) = g;
end;

-- Buffer write accepted by the arbiter
procedure buffer_write(lane : lane_t; e : entry_t);
var r : row_i;
begin
  r := row_of(e.addr.sym, e.addr.grp);
  assert !isundefined(shadow[r].owner) & shadow[r].owner = lane & shadow[r].sym = e.addr.sym
    "PRB written by a lane that does not hold its claim";
  assert !issued[r] "write to an issued, unreleased group";
  assert !held_reads(r) "write to a PRB that the array still reads";
  if e.header then
    assert shadow[r].words = WORDS "header written before the last data word";
    shadow[r].words := WORDS + 1;
  else
    assert shadow[r].words = e.index "data word out of order or after the header";
    assert e.data = e.addr "PRB written with the data of another PRB or section";
    shadow[r].words := shadow[r].words + 1;
  end;
end;

-- Weight row written into the weight store
procedure weight_write(w : wrow_t);
begin
  assert !weights_in_use(w.grp) "weight row written while an issued group reads its group";
  if w.index = 0 then
    wdata[w.grp].slot := w.slot;
    wdata[w.grp].rows := 1;
  else
    assert !isundefined(wdata[w.grp].slot) & wdata[w.grp].slot = w.slot & wdata[w.grp].rows = w.index
      "weight rows out of order or of another slot";
    wdata[w.grp].rows := w.index + 1;
  end;
end;

-- Buffer PRB holds the whole PRB of symbol s
function holds_data(r : row_i; s : sym_t) : boolean;
begin
  return !isundefined(shadow[r].sym) & shadow[r].sym = s & shadow[r].words = WORDS + 1;
end;

-- Weight store holds every row of group g for the slot of symbol s
function holds_weights(g : grp_t; s : sym_t) : boolean;
begin
  return !WEIGHTS | (!isundefined(wdata[g].slot) & wdata[g].slot = wslot_of(s) & wdata[g].rows = WORDS);
end;

procedure clear_weights();
begin
  for g : grp_t do
    wstate[g] := WEIGHT_FREE;
  end;
  undefine wfirst;
  clear_loader();
  wt_rr := 0;
  undefine entry_state;
  undefine entry_same;
  undefine slot_decided;
  entry_write := false;
  undefine entry_value;
  undefine entry_grp;
  undefine entry_slot;
  wt_valid := false;
  undefine wt_row;
  row_write := false;
  undefine row_beat;
  load_done := false;
  weight_entry := WEIGHT_FREE;
  undefine weight_entry_first;
  weights_ok_q := !WEIGHTS;
  rp_weight := WEIGHT_FREE;
  rp_weight_mine := false;
end;

-- Everything that the buffer-domain reset clears, apart from the lanes
procedure clear_buffer_domain();
begin
  for l : lane_t do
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
  clear_weights();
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
  undefine last_take;
  any_take := false;
end;

-- STARTSTATE

-- Each port sends its own list of sections, one of CHOICES^SECTIONS per port. The first
-- choices are data sections, DATA_CHOICES per symbol, and the others weight sections,
-- WEIGHT_GROUPS per slot.
ruleset plan : PLAN_FIRST .. (PLAN_LAST < 0 ? PLANS - 1 : PLAN_LAST) do
startstate
var code : 0 .. PLANS;
    choice : 0 .. CHOICES - 1;
    span : 0 .. 2;
    wchoice : 0 .. NG * NWSLOT;
begin
  code := plan;
  for l : lane_t do
    undefine lanes[l];
    clear_lane(lanes[l]);
    lanes[l].sent := 0;
    for k : 0 .. SECTIONS - 1 do
      choice := code % CHOICES;
      code := code / CHOICES;
      if choice < DATA_CHOICES * NSYM then
        span := (DATA_CHOICES = 3 ? choice % 3 : 1);
        lanes[l].plan[k].weight := false;
        lanes[l].plan[k].sym := choice / DATA_CHOICES;
        lanes[l].plan[k].lo := (span = 1 ? 1 : 0);
        lanes[l].plan[k].hi := (span = 0 ? 0 : 1);
      else
        wchoice := choice - DATA_CHOICES * NSYM;
        lanes[l].plan[k].weight := true;
        lanes[l].plan[k].sym := (wchoice / WEIGHT_GROUPS) * WSLOT;
        lanes[l].plan[k].lo := (WEIGHT_GROUPS = NG ? wchoice % NG : NG - 1);
        lanes[l].plan[k].hi := (WEIGHT_GROUPS = NG ? wchoice % NG : NG - 1);
      end;
    end;
  end;
  clear_buffer_domain();
  undefine shadow;
  undefine wdata;
  live := true;
  restart_floor := 0;
  calm := !RESETS & !BUF_RESETS & !FLUSH & !LOSS;
  weights_ok_q := !WEIGHTS;
  deadline := 0;
  word_reset := false;
  word_meta := true;
  word_up := true;
  fifo_live := true;
  clear_word_side();
  array_held := false;
  undefine held_job;
end;
end;

-- ONE CYCLE

-- offer and write_ready give, per lane, a beat offered by the port and a write taken by
-- the arbiter. event is at most one change of the environment in the cycle, with arg
-- naming its port or restart symbol.
procedure cycle(offer : mask_t; write_ready : mask_t; event : event_t; arg : arg_t)

var old       : array [lane_t] of lane_rec;
    sec_valid, sec_abort, wr_ready : array [lane_t] of boolean;
    sec_beat  : array [lane_t] of beat_t;
    next_section : section_t;
    section_start, data_beat, first_word, op_grant, op_free : array [lane_t] of boolean;
    check_req, abort_req, abort_open, post_comp, post_abort, post_check : array [lane_t] of boolean;
    consume, sec_ready, fifo_push, fifo_pop, push_data, push_header : array [lane_t] of boolean;
    cur_done, abort_done, take, take_own, pop : array [lane_t] of boolean;
    weight_section, wt_req, wt_push, wt_cancel, wt_verdict_valid : array [lane_t] of boolean;
    push_entry : array [lane_t] of entry_t;
    heads     : array [lane_t] of fword_t;
    waiting   : array [lane_t] of boolean;
    pick_valid, wt_pick_valid : boolean;
    pick, wt_pick : lane_t;
    verdict_dup, verdict_early, verdict_accept, loader_cancel, wt_load : boolean;
    old_entry_write : boolean;
    old_entry_value : weight_t;
    old_entry_grp : grp_t;
    old_entry_slot : wslot_t;
    old_wt_valid, old_row_write, old_load_done : boolean;
    old_wt_row, old_row_beat : wrow_t;
    old_weight_entry : weight_t;
    old_weight_entry_first : wslot_t;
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
    blocked, rp_at_jp, rp_at_ip, jp_at_ip, release_frees : boolean;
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
  marker_moved := event = EV_MARKER | event = EV_REJOIN;

  -- PORT INPUTS
  for l : lane_t do
    sec_valid[l] := bit(offer, l);
    sec_abort[l] := old[l].abort_next;
    wr_ready[l] := bit(write_ready, l);
    undefine sec_beat[l];
    if sec_valid[l] & old[l].src_on then
      sec_beat[l].weight := old[l].plan[old[l].sent - 1].weight;
      sec_beat[l].first := false;
      sec_beat[l].last := old[l].src_grp = old[l].src_hi & old[l].src_index = WORDS - 1;
      sec_beat[l].sym := old[l].src_sym;
      sec_beat[l].grp := old[l].src_grp;
      sec_beat[l].index := old[l].src_index;
    elsif sec_valid[l] then
      next_section := old[l].plan[old[l].sent];
      sec_beat[l].weight := next_section.weight;
      sec_beat[l].first := true;
      sec_beat[l].last := next_section.lo = next_section.hi & WORDS = 1;
      sec_beat[l].sym := next_section.sym;
      sec_beat[l].grp := next_section.lo;
      sec_beat[l].index := 0;
    end;
  end;

  -- LANES, COMBINATIONAL
  -- The weight store is always ready, so a weight section streams one beat per cycle.
  for l : lane_t do
    op_grant[l] := lane_grant[l];
    section_start[l] := old[l].beat_valid & old[l].beat.first & !old[l].checked;
    weight_section[l] := old[l].checked & old[l].sec_weight;
    data_beat[l] := old[l].beat_valid & !section_start[l] & !sec_abort[l] & !weight_section[l];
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
    if weight_section[l] then
      consume[l] := old[l].beat_valid & !sec_abort[l] & old[l].wt_state != WT_NONE;
    else
      consume[l] := old[l].beat_valid & !section_start[l] & !sec_abort[l] &
                    (first_word[l] -> post_check[l]);
    end;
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

    wt_req[l] := weight_section[l] & old[l].beat_valid & old[l].beat.first & old[l].wt_state = WT_NONE &
                 !sec_abort[l];
    wt_push[l] := weight_section[l] & old[l].beat_valid & !sec_abort[l] & old[l].wt_state = WT_STREAM;
    wt_cancel[l] := sec_abort[l] & weight_section[l];

    if fifo_pop[l] then
      assert heads[l].data = old[l].cur "lane takes a word of another PRB";
    end;
    assert !(verdict_valid[l] & !old[l].chk_wait) "verdict without a check";
    assert !wt_push[l] | (loader = LOADER_LOAD & ld_lane = l) "weight beat streamed without the loader";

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

  -- WEIGHT LOADER, COMBINATIONAL
  wt_pick_valid := false;
  wt_pick := wt_rr;
  for i : 0 .. NLANE - 1 do
    l2 := (wt_rr + i) % NLANE;
    if !wt_pick_valid & wt_req[l2] then
      wt_pick_valid := true;
      wt_pick := l2;
    end;
  end;

  verdict_dup := false;
  verdict_early := false;
  verdict_accept := false;
  if loader = LOADER_DECIDE then
    verdict_dup := !ld_early & live & entry_state != WEIGHT_FREE & entry_same;
    verdict_early := ld_early | !live | (!verdict_dup & entry_state != WEIGHT_FREE);
    verdict_accept := !verdict_early & !verdict_dup & !slot_decided;
  end;
  for l : lane_t do
    wt_verdict_valid[l] := loader = LOADER_DECIDE & ld_lane = l & !wt_cancel[l];
  end;
  loader_cancel := loader = LOADER_LOAD & wt_cancel[ld_lane] & !ld_last_sent;
  wt_load := loader = LOADER_LOAD & wt_push[ld_lane];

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
        assert !held_reads(c_row) "claim of a PRB that the array still reads";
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
  blocked := WEIGHTS & rp_weight_mine & rp_weight = WEIGHT_CLAIMED;

  -- The release that can free rp's weight group waits while the loader works on that
  -- group, because a claim it writes is seen by the lookup only two cycles later (M4).
  if WEIGHTS & rp < PEND & last_of_wslot(pos_sym(rp)) &
     ((loader != LOADER_IDLE & ld_grp = pos_grp(rp)) | (entry_write & entry_grp = pos_grp(rp))) then
    blocked := true;
  end;
  release_frees := WEIGHTS & rp_weight_mine & rp_weight != WEIGHT_FREE;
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
  release_free := live & !rp_at_jp & !blocked;
  release_token := live & rp_at_jp & token_match & !blocked;
  release_next := !release_go & !release_after & (release_free | release_token) & !grant_next;

  -- Until the scheduler is live, tokens are dropped. Only the kept job's can arrive.
  token_pop := token_valid & (!live | (release_go & release_token_q) |
                              (!release_go & !release_after & rp_at_jp & !token_match));
  if token_pop & live then
    assert release_go & release_token_q "release token that answers no outstanding group";
    assert tokens[0] = rp "release token for another group";
  end;
  if release_go then
    assert rp < PEND "release past the last group";
    assert !word_side_holds(rp, token_pop) "group released while the word side still holds its job";
  end;

  can_decide := live & ip < PEND & settle = 0 & !take_back & !marker_moved & !checking_sched;
  issue := can_decide & !word_down & job_space_q & ready_q & slot_ok_q & weights_ok_q;
  mute := can_decide & !word_down & job_space_q & !issue & passed_q;
  self_mute := can_decide & word_down & passed_q & jp_at_ip;
  deciding := issue | mute | self_mute;

  if issue then
    r := pos_row(ip);
    assert holds_data(r, pos_sym(ip)) "issued group does not hold the data of its own symbol";
    assert holds_weights(pos_grp(ip), pos_sym(ip)) "issued group without the whole weights of its slot";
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
      lanes[l].sec_weight := old[l].beat.weight;
      lanes[l].sec_sym := old[l].beat.sym;
      lanes[l].sec_early := old[l].waiting |
                            (!old[l].beat.weight & old[l].beat.sym > pos_sym(rp) + (NSLOT - 1));
    elsif consume[l] & old[l].beat.last then
      lanes[l].checked := false;
      undefine lanes[l].sec_weight;
      undefine lanes[l].sec_sym;
      undefine lanes[l].sec_early;
    end;

    if post_check[l] then
      lanes[l].in_open := true;
    elsif fifo_push[l] & old[l].beat.index = WORDS - 1 then
      lanes[l].in_open := false;
    end;

    -- weight stream
    if wt_verdict_valid[l] & old[l].wt_state = WT_NONE then
      lanes[l].wt_state := (verdict_accept ? WT_STREAM : WT_DROP);
    end;
    if consume[l] & weight_section[l] & old[l].beat.last then
      lanes[l].wt_state := WT_NONE;
    end;

    if sec_abort[l] then
      lanes[l].beat_valid := false;
      undefine lanes[l].beat;
      lanes[l].checked := false;
      undefine lanes[l].sec_weight;
      undefine lanes[l].sec_sym;
      undefine lanes[l].sec_early;
      lanes[l].in_open := false;
      lanes[l].wt_state := WT_NONE;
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

  -- WEIGHT GROUPS, REGISTERS
  if WEIGHTS then
    old_entry_write := entry_write;
    undefine old_entry_value;
    undefine old_entry_grp;
    undefine old_entry_slot;
    if entry_write then
      old_entry_value := entry_value;
      old_entry_grp := entry_grp;
      old_entry_slot := entry_slot;
    end;
    old_wt_valid := wt_valid;
    undefine old_wt_row;
    if wt_valid then old_wt_row := wt_row; end;
    old_row_write := row_write;
    undefine old_row_beat;
    if row_write then old_row_beat := row_beat; end;
    old_load_done := load_done;
    old_weight_entry := weight_entry;
    undefine old_weight_entry_first;
    if !isundefined(weight_entry_first) then old_weight_entry_first := weight_entry_first; end;

    -- lookups for the scheduler and the release, a cycle ahead
    weights_ok_q := ip < PEND & old_weight_entry = WEIGHT_COMPLETE & !isundefined(old_weight_entry_first) &
                    old_weight_entry_first = wslot_of(pos_sym(ip));
    undefine weight_entry_first;
    if ip < PEND then
      weight_entry := wstate[pos_grp(ip)];
      if !isundefined(wfirst[pos_grp(ip)]) then weight_entry_first := wfirst[pos_grp(ip)]; end;
    else
      weight_entry := WEIGHT_FREE;
    end;
    rp_weight_mine := rp < PEND & last_of_wslot(pos_sym(rp)) & !isundefined(wfirst[pos_grp(rp)]) &
                      wfirst[pos_grp(rp)] = wslot_of(pos_sym(rp));
    rp_weight := (rp < PEND ? wstate[pos_grp(rp)] : WEIGHT_FREE);

    -- weight store
    load_done := old_row_write & old_row_beat.last;
    if old_row_write then weight_write(old_row_beat); end;
    row_write := old_wt_valid;
    undefine row_beat;
    if old_wt_valid then row_beat := old_wt_row; end;
    wt_valid := wt_load;
    undefine wt_row;
    if wt_load then
      wt_row.grp := ld_grp;
      wt_row.slot := ld_slot;
      wt_row.index := old[ld_lane].beat.index;
      wt_row.last := old[ld_lane].beat.last;
    end;

    -- loader
    entry_write := false;
    undefine entry_value;
    undefine entry_grp;
    undefine entry_slot;
    switch loader
    case LOADER_IDLE:
      if wt_pick_valid then
        loader := LOADER_LOOKUP;
        ld_lane := wt_pick;
        ld_slot := wslot_of(old[wt_pick].beat.sym);
        ld_grp := old[wt_pick].beat.grp;
        ld_early := old[wt_pick].sec_early;
        wt_rr := (wt_pick + 1) % NLANE;
      end;
    case LOADER_LOOKUP:
      if wt_cancel[ld_lane] then
        clear_loader();
      else
        loader := LOADER_DECIDE;
        entry_state := wstate[ld_grp];
        entry_same := !isundefined(wfirst[ld_grp]) & wfirst[ld_grp] = ld_slot;
        slot_decided := ip > (ld_slot * WSLOT + WSLOT - 1) * NG + ld_grp;
      end;
    case LOADER_DECIDE:
      undefine entry_state;
      undefine entry_same;
      undefine slot_decided;
      if wt_cancel[ld_lane] | !verdict_accept then
        clear_loader();
      else
        loader := LOADER_LOAD;
        ld_last_sent := false;
        entry_write := true;
        entry_value := WEIGHT_CLAIMED;
        entry_grp := ld_grp;
        entry_slot := ld_slot;
      end;
    case LOADER_LOAD:
      if old_load_done then
        entry_write := true;
        entry_value := WEIGHT_COMPLETE;
        entry_grp := ld_grp;
        entry_slot := ld_slot;
        clear_loader();
      elsif loader_cancel then
        entry_write := true;
        entry_value := WEIGHT_FREE;
        entry_grp := ld_grp;
        entry_slot := ld_slot;
        clear_loader();
      elsif wt_push[ld_lane] & old[ld_lane].beat.last then
        ld_last_sent := true;
      end;
    end;

    -- The loader's entry is written a cycle after its decision. A page release in the
    -- same cycle wins.
    if old_entry_write then
      wstate[old_entry_grp] := old_entry_value;
      if old_entry_value = WEIGHT_FREE then
        undefine wfirst[old_entry_grp];
      else
        wfirst[old_entry_grp] := old_entry_slot;
      end;
    end;
    if release_go & release_frees then
      wstate[pos_grp(rp)] := WEIGHT_FREE;
      undefine wfirst[pos_grp(rp)];
    end;
  end;

  -- SCHEDULER REGISTERS
  old_ip := ip;
  old_rp := rp;
  old_jp := jp;
  ready_q := ready_row[pos_grp(old_ip)];
  for g : grp_t do
    ready_row[g] := old_ready[row_of(pos_sym(old_ip), g)];
  end;
  slot_ok_q := live & pos_sym(old_ip) <= pos_sym(old_rp) + (NSLOT - 1);
  passed_q := live & passed_p;
  passed_p := live & old_ip < deadline;
  job_space_q := fifo_live & !word_reset & jobs_n < JOBCAP - 1;

  new_settle := settle;
  if settle != 0 then new_settle := settle - 1; end;
  if deciding then
    new_settle := 4;
  elsif marker_moved & live then
    -- a marker move never cuts short the wait after a release (M3)
    if settle > 5 then new_settle := settle - 1; else new_settle := 4; end;
  end;
  if release_go then new_settle := 6; end;
  settle := new_settle;

  if deciding then ip := old_ip + 1; end;

  if self_mute then
    jp := old_ip + 1;
  elsif live & (take_back ? !jp_at_ip : (release_go & release_token_q)) then
    jp := old_jp + 1;
  end;

  if live & word_down & !jp_at_ip then
    take_back := true;
  elsif take_back & jp_at_ip then
    take_back := false;
  end;

  if release_go then rp := old_rp + 1; end;
  release_token_q := release_next & release_token;
  release_after := release_go;
  release_go := release_next;

  -- The scheduler starts at the symbol after the marker symbol. Its first groups may
  -- already be past their deadlines.
  if event = EV_LIVE then
    live := true;
    settle := 4;
    ip := arg * NG;
    jp := arg * NG;
    rp := arg * NG;
    restart_floor := arg;
  end;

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
  case EV_DEADLINE:
    deadline := deadline + 1;
  case EV_ANSWER:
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
      assert holds_weights(pos_grp(answered.pos), pos_sym(answered.pos))
        "array reads a group whose weights are gone";
    end;
    tokens[tokens_n] := answered.pos;
    tokens_n := tokens_n + 1;
  case EV_HELD:
    if !held_job.mute then
      assert holds_data(pos_row(held_job.pos), pos_sym(held_job.pos))
        "array reads a kept job whose PRB was overwritten";
      assert holds_weights(pos_grp(held_job.pos), pos_sym(held_job.pos))
        "array reads a kept job whose weights were overwritten";
    end;
    tokens[tokens_n] := held_job.pos;
    tokens_n := tokens_n + 1;
    array_held := false;
    undefine held_job;
  case EV_WORD_DOWN:
    word_reset := true;
    fifo_live := false;
    clear_word_side();
    array_held := false;
    undefine held_job;
  case EV_WORD_UP:
    word_reset := false;
  case EV_FIFOS:
    fifo_live := true;
  case EV_FLUSH:
    lanes[arg].abort_next := true;
    lanes[arg].src_on := false;
    undefine lanes[arg].src_sym;
    undefine lanes[arg].src_hi;
    undefine lanes[arg].src_grp;
    undefine lanes[arg].src_index;
  case EV_LOST:
    lanes[arg].waiting := true;
  case EV_REJOIN:
    lanes[arg].waiting := false;
  end;

  -- word reset synchronizer into buf_clk
  word_up := word_meta;
  word_meta := !word_reset;
end;

-- BUFFER-DOMAIN RESET

-- The reset clears every register of buf_ctl and the crossing FIFOs, and the section in
-- flight on each port is lost. The array may keep the job it took last and answer it
-- later. Block RAM keeps its contents, so the ghost keeps that job's PRB and weights.
procedure buffer_reset(keep : boolean);
var held_row : row_i;
    held_grp : grp_t;
begin
  if keep then
    array_held := true;
    held_job := jobs[0];
  end;
  for l : lane_t do
    clear_lane(lanes[l]);
  end;
  clear_buffer_domain();
  undefine held_row;
  undefine held_grp;
  if array_held & !held_job.mute then
    held_row := pos_row(held_job.pos);
    held_grp := pos_grp(held_job.pos);
  end;
  for r : row_i do
    if isundefined(held_row) | r != held_row then
      undefine shadow[r];
    else
      undefine shadow[r].owner;
    end;
  end;
  for g : grp_t do
    if isundefined(held_grp) | g != held_grp | !WEIGHTS then
      undefine wdata[g];
    end;
  end;
  live := false;
  word_meta := false;
  word_up := false;
  fifo_live := false;
  clear_word_side();
end;

-- RULES

function lanes_ok(offer : mask_t; write_ready : mask_t) : boolean;
begin
  for l : lane_t do
    if bit(offer, l) & (!live | lanes[l].abort_next | !lanes[l].src_on & lanes[l].sent = SECTIONS) then
      return false;
    end;
    if bit(write_ready, l) & !lanes[l].out_valid then return false; end;
    if !STALLS & lanes[l].out_valid & !bit(write_ready, l) then return false; end;
  end;
  return true;
end;

ruleset offer : mask_t; write_ready : mask_t do
  rule "cycle"
    lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, EV_NONE, 0);
  end;

  rule "deadline passes"
    deadline < PEND & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, EV_DEADLINE, 0);
  end;

  rule "marker moves"
    MARKER & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, EV_MARKER, 0);
  end;

  -- The array reads a job's group and returns its token in one step. Writes to an
  -- issued group are checked until its release, so the read itself needs no duration.
  rule "array answers a job"
    !word_reset & fifo_live & !array_held & jobs_n > 0 & tokens_n < TOKCAP & lanes_ok(offer, write_ready)
    ==> cycle(offer, write_ready, EV_ANSWER, 0);
  end;

  rule "word reset starts"
    RESETS & !calm & !word_reset & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, EV_WORD_DOWN, 0);
  end;

  -- A reset is held until the synchronizer has seen it.
  rule "word reset ends"
    word_reset & !word_up & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, EV_WORD_UP, 0);
  end;

  rule "FIFOs come up"
    !word_reset & word_up & !fifo_live & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, EV_FIFOS, 0);
  end;

  rule "array answers the job it kept"
    array_held & fifo_live & !word_reset & tokens_n < TOKCAP & lanes_ok(offer, write_ready)
    ==> cycle(offer, write_ready, EV_HELD, 0);
  end;

  -- The hold-off outlasts the array's longest job and the crossing of its token, so the
  -- scheduler goes live only once the kept job is answered and its token dropped. The
  -- restart symbol follows the marker, which never moves back, and the last group of
  -- that symbol is still before its deadline.
  ruleset s : sym_t do
    rule "scheduler goes live"
      BUF_RESETS & !live & !array_held & tokens_n = 0 & s >= restart_floor &
      (s = NSYM | deadline <= s * NG + NG - 1) & lanes_ok(offer, write_ready)
      ==> cycle(offer, write_ready, EV_LIVE, s);
    end;
  end;

  ruleset l : lane_t do
    rule "port flushed"
      FLUSH & !calm & lanes[l].src_on & !bit(offer, l) & lanes_ok(offer, write_ready)
      ==> cycle(offer, write_ready, EV_FLUSH, l);
    end;

    -- A lost port stops at a frame boundary, which the free offers cover.
    rule "port lost"
      LOSS & !calm & live & !lanes[l].waiting & lanes_ok(offer, write_ready)
      ==> cycle(offer, write_ready, EV_LOST, l);
    end;

    rule "port rejoins at a slot boundary"
      LOSS & lanes[l].waiting & lanes_ok(offer, write_ready) ==> cycle(offer, write_ready, EV_REJOIN, l);
    end;
  end;
end;

rule "buffer reset"
  BUF_RESETS & !calm ==> buffer_reset(false);
end;

rule "buffer reset with the oldest job in the array"
  BUF_RESETS & !calm & live & jobs_n > 0 & fifo_live & !word_reset & !array_held ==> buffer_reset(true);
end;

-- A reset or flush can end any stuck state, so each state is also reached with them
-- switched off for good, and only there must the run be able to finish.
rule "no more resets, flushes or port losses"
  !calm ==> calm := true;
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

invariant "complete weight groups hold their rows"
  forall g : grp_t do
    wstate[g] = WEIGHT_COMPLETE -> holds_weights(g, wfirst[g] * WSLOT)
  end;

liveness "every group is released, every lane and the loader end idle, every weight group is free"
  !calm | live & rp = PEND & loader = LOADER_IDLE & !entry_write &
  (forall l : lane_t do lane_idle(lanes[l]) end) & (forall g : grp_t do wstate[g] = WEIGHT_FREE end);
