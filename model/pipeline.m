-- Lionfish-DCC tracker pipeline

const
  ENTRY_COUNT: 2;
  SOCKET_COUNT: 2;
  TAG_COUNT: 2;
  QUEUE_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  CREDIT_MAX: 2;
  REQUEST_BUDGET: 3;
  STALL_LIMIT: 16;
  REQUEST_OPTIONS: 13;
  WB_OPTIONS: 11;
  CHOICE_MAX: 512;
  -- Reads an entry may take before an uncorrectable word decides, 1 for release 1.2
  READ_TRIES: 2;

type
  entry_t: 0..ENTRY_COUNT - 1;
  socket_t: scalarset(SOCKET_COUNT);
  tag_t: scalarset(TAG_COUNT);
  queue_count_t: 0..QUEUE_DEPTH;
  response_count_t: 0..RESPONSE_DEPTH;
  credit_t: 0..CREDIT_MAX;
  rank_t: 0..ENTRY_COUNT - 1;
  choice_count_t: 0..CHOICE_MAX;
  stall_t: 0..STALL_LIMIT;
  budget_t: 0..REQUEST_BUDGET;

  op_t: enum { RD_S, RD_X, WB, SCRUB };
  directory_t: enum { DIR_I, DIR_S, DIR_R, DIR_P };
  snoop_t: enum { SNOOP_NONE, SNP_INV, SNP_RECALL };
  wb_kind_t: enum { WB_DATA, WB_ACK, WB_RECALL, WB_FILL };
  status_t: enum { RSP_DATA, RSP_FILL, RSP_WB_GO, RSP_POISON };
  slot_t: enum { SLOT_EMPTY, SLOT_DATA, SLOT_RECALL, SLOT_FILL };
  reads_t: enum { READS_NONE, READS_BROKEN, READS_GOOD, READS_POISON };

  tag_word_t: record
    valid: boolean;
    tag: tag_t;
    dirty: boolean;
    state: directory_t;
    vector: array[socket_t] of boolean;
  end;

  request_t: record
    op: op_t;
    socket: socket_t;
    tag: tag_t;
  end;

  wb_message_t: record
    kind: wb_kind_t;
    entry: entry_t;
    socket: socket_t;
  end;

  response_t: record
    status: status_t;
    socket: socket_t;
    entry: entry_t;
  end;

  entry_state_t: record
    valid: boolean;
    rank: rank_t;
    op: op_t;
    socket: socket_t;
    tag: tag_t;
    dep: array[entry_t] of boolean;
    issued: boolean;
    retry: boolean;
    decided: boolean;
    hit: boolean;
    new_word: tag_word_t;
    snp_kind: snoop_t;
    snp_todo: array[socket_t] of boolean;
    snp_wait: array[socket_t] of boolean;
    rsp_todo: boolean;
    rsp_status: status_t;
    rsp_pend: boolean;
    wr_todo: boolean;
    wr_line: boolean;
    fill_wait: boolean;
    vic_todo: boolean;
    vic_dirty: boolean;
    vic_pend: boolean;
    wdata: boolean;
  end;

  owed_t: record
    answer: array[socket_t] of snoop_t;
    data: boolean;
    fill: boolean;
  end;

  input_t: record
    request: boolean;
    request_value: request_t;
    wb: boolean;
    wb_value: wb_message_t;
    beat: boolean;
    beat_entry: entry_t;
    beat_broken: boolean;
    scrub: boolean;
    credit: boolean;
    foreign_victim: boolean;
    response_ready: boolean;
    victim_ready: boolean;
    snoop_ready: boolean;
  end;

  pass_t: record
    valid: boolean;
    entry: entry_t;
    response: boolean;
    status: status_t;
    write: boolean;
    line: boolean;
    word: tag_word_t;
    victim: boolean;
  end;

  pipeline_t: record
    hbm: tag_word_t;

    request_queue: array[0..QUEUE_DEPTH - 1] of request_t;
    request_count: queue_count_t;
    request_ready: boolean;
    wb_queue: array[0..QUEUE_DEPTH - 1] of wb_message_t;
    wb_count: queue_count_t;
    wb_ready: boolean;

    entry: array[entry_t] of entry_state_t;
    wbuf: array[entry_t] of slot_t;
    vbuf: array[entry_t] of boolean;

    read_port_valid: boolean;
    read_port_entry: entry_t;
    in_flight: array[entry_t] of boolean;
    returned_word: array[entry_t] of tag_word_t;
    write_port_valid: boolean;
    write_port_word: tag_word_t;
    write_credits: credit_t;

    c0_valid: boolean;
    c0_entry: entry_t;
    c0_word: tag_word_t;
    c0_broken: boolean;
    c1_valid: boolean;
    c1_entry: entry_t;
    c1_word: tag_word_t;
    c1_broken: boolean;
    poisoned: boolean;
    scrub_pending: boolean;
    k1: pass_t;

    response_queue: array[0..RESPONSE_DEPTH - 1] of response_t;
    response_count: response_count_t;
    response_reserved: response_count_t;
    snoop_port_valid: boolean;
    snoop_port_entry: entry_t;
    snoop_port_socket: socket_t;
    snoop_port_kind: snoop_t;
    victim_port_valid: boolean;
    victim_port_entry: entry_t;
    victim_port_foreign: boolean;
    drain_valid: boolean;
    drain_entry: entry_t;

    owed: array[entry_t] of owed_t;
    reads: array[entry_t] of reads_t;
    choices: choice_count_t;
    budget: budget_t;
    draining: boolean;
    stalled: stall_t;
  end;

var
  p: pipeline_t;

-- Tag word helpers

procedure clear_word(var word: tag_word_t);
begin
  word.valid := false;
  undefine word.tag;
  word.dirty := false;
  word.state := DIR_I;
  for t: socket_t do
    word.vector[t] := false;
  end;
end;

procedure set_single(var word: tag_word_t; state: directory_t; socket: socket_t);
begin
  word.state := state;
  for t: socket_t do
    word.vector[t] := (t = socket);
  end;
end;

procedure set_marker(var word: tag_word_t);
begin
  clear_word(word);
  word.state := DIR_P;
end;

procedure clear_entry(var this: entry_state_t);
begin
  this.valid := false;
  undefine this.rank;
  undefine this.op;
  undefine this.socket;
  undefine this.tag;
  for d: entry_t do
    this.dep[d] := false;
  end;
  this.issued := false;
  this.retry := false;
  this.decided := false;
  undefine this.hit;
  undefine this.new_word;
  this.snp_kind := SNOOP_NONE;
  for t: socket_t do
    this.snp_todo[t] := false;
    this.snp_wait[t] := false;
  end;
  this.rsp_todo := false;
  undefine this.rsp_status;
  this.rsp_pend := false;
  this.wr_todo := false;
  this.wr_line := false;
  this.fill_wait := false;
  this.vic_todo := false;
  this.vic_dirty := false;
  this.vic_pend := false;
  this.wdata := false;
end;

procedure clear_pass(var pass: pass_t);
begin
  pass.valid := false;
  undefine pass.entry;
  pass.response := false;
  undefine pass.status;
  pass.write := false;
  pass.line := false;
  undefine pass.word;
  pass.victim := false;
end;

-- Entry conditions

function snoops_clear(this: entry_state_t): boolean;
begin
  return forall t: socket_t do !this.snp_todo[t] & !this.snp_wait[t] end;
end;

function dep_clear(this: entry_state_t): boolean;
begin
  return forall d: entry_t do !this.dep[d] end;
end;

-- Keep an entry until its response has left msh_rsp, because a later snoop of the same line
-- to the same socket must not leave ahead of it.
function releasable(this: entry_state_t): boolean;
begin
  return this.valid & this.decided & dep_clear(this) & snoops_clear(this)
    & !this.rsp_todo & !this.rsp_pend & !this.wr_todo & !this.vic_todo & !this.vic_pend
    & !this.fill_wait & (this.op != WB | this.wdata);
end;

-- Decision of lf_dir_update

procedure decide(var this: entry_state_t; word: tag_word_t);
begin
  this.decided := true;
  this.hit := word.valid & word.tag = this.tag;
  if this.op = WB then
    if this.hit & word.state = DIR_R & word.vector[this.socket] then
      this.wr_todo := true;
      this.wr_line := true;
      this.new_word := word;
      this.new_word.dirty := true;
      this.new_word.state := DIR_I;
      for t: socket_t do
        this.new_word.vector[t] := false;
      end;
    end;
    return;
  end;

  this.rsp_todo := true;
  if this.hit then
    this.rsp_status := RSP_DATA;
    this.wr_todo := true;
    this.new_word := word;
    if this.op = RD_X then
      set_single(this.new_word, DIR_R, this.socket);
    elsif word.state = DIR_S then
      this.new_word.vector[this.socket] := true;
    else
      set_single(this.new_word, DIR_S, this.socket);
    end;
    if word.state = DIR_R & !word.vector[this.socket] then
      this.snp_kind := SNP_RECALL;
      for t: socket_t do
        this.snp_todo[t] := word.vector[t];
      end;
    elsif this.op = RD_X & word.state = DIR_S then
      this.snp_kind := SNP_INV;
      for t: socket_t do
        this.snp_todo[t] := word.vector[t] & t != this.socket;
      end;
    end;
  else
    this.rsp_status := RSP_FILL;
    this.fill_wait := true;
    this.new_word.valid := true;
    this.new_word.tag := this.tag;
    this.new_word.dirty := false;
    if this.op = RD_X then
      set_single(this.new_word, DIR_R, this.socket);
    else
      set_single(this.new_word, DIR_S, this.socket);
    end;
    if word.valid then
      this.vic_todo := true;
      this.vic_dirty := word.dirty;
      if word.state = DIR_R then
        this.snp_kind := SNP_RECALL;
      elsif word.state = DIR_S then
        this.snp_kind := SNP_INV;
      end;
      for t: socket_t do
        this.snp_todo[t] := word.vector[t];
      end;
    end;
  end;
  for t: socket_t do
    this.snp_wait[t] := this.snp_todo[t];
  end;
end;

-- Completion pass in K0

function response_ready(this: entry_state_t; space: boolean): boolean;
begin
  if !this.rsp_todo then
    return false;
  end;
  -- Hold RSP_WB_GO until no older entry of the set is live, because an older recall must
  -- find the writer still holding its data.
  if this.rsp_status = RSP_WB_GO then
    return dep_clear(this) & space;
  end;
  return this.decided & snoops_clear(this) & space;
end;

function write_ready(this: entry_state_t; credit: boolean): boolean;
begin
  return this.wr_todo & this.decided & snoops_clear(this) & !this.fill_wait
    & (this.wdata | !this.wr_line) & dep_clear(this) & credit;
end;

function victim_ready(this: entry_state_t): boolean;
begin
  return this.vic_todo & this.decided & snoops_clear(this);
end;

function pass_ready(this: entry_state_t; space: boolean; credit: boolean): boolean;
begin
  return this.valid
    & (response_ready(this, space) | write_ready(this, credit) | victim_ready(this));
end;

-- Take one pass over entry e, reading the fields in this and clearing them in next.
procedure take_pass(e: entry_t; this: entry_state_t; var next: entry_state_t;
                    var pass: pass_t; space: boolean; credit: boolean);
var
  victim_carried: boolean;
begin
  pass.valid := true;
  pass.entry := e;

  -- Handle the victim first, because the response waits for it
  victim_carried := false;
  if victim_ready(this) then
    next.vic_todo := false;
    victim_carried := true;
    if this.vic_dirty | this.wdata then
      if this.wdata & p.wbuf[e] != SLOT_RECALL then
        error "victim read from a write buffer slot without the recalled line";
      end;
      pass.victim := true;
      next.vic_pend := true;
    end;
  end;

  if response_ready(this, space) & (!this.vic_todo | victim_carried) then
    if this.rsp_status = RSP_DATA & this.wdata & p.wbuf[e] != SLOT_RECALL then
      error "response read from a write buffer slot without the recalled line";
    end;
    pass.response := true;
    pass.status := this.rsp_status;
    next.rsp_todo := false;
    next.rsp_pend := true;
  end;

  if write_ready(this, credit) then
    if this.wr_line then
      if this.op = WB & p.wbuf[e] != SLOT_DATA then
        error "merge read from a write buffer slot without the writeback data";
      end;
      if this.op != WB & this.hit & p.wbuf[e] != SLOT_RECALL then
        error "line write read from a write buffer slot without the recalled line";
      end;
      if this.op != WB & !this.hit & p.wbuf[e] != SLOT_FILL then
        error "fill write read from a write buffer slot without the fill";
      end;
    end;
    pass.write := true;
    pass.line := this.wr_line;
    pass.word := this.new_word;
    next.wr_todo := false;
  end;
end;

-- Environment choices

function request_options(): 0..REQUEST_OPTIONS;
begin
  if p.request_ready & p.budget > 0 then
    return REQUEST_OPTIONS;
  end;
  return 1;
end;

function wb_options(): 0..WB_OPTIONS;
var
  count: 0..WB_OPTIONS;
begin
  count := 1;
  if p.wb_ready then
    for e: entry_t do
      if p.owed[e].data | p.owed[e].fill then
        count := count + 1;
      end;
      for t: socket_t do
        switch p.owed[e].answer[t]
        case SNP_INV:
          count := count + 1;
        case SNP_RECALL:
          count := count + 2;
        else
        end;
      end;
    end;
  end;
  return count;
end;

-- Return an uncorrectable word of a poisoned set only to a first read, to keep the states
-- few. A second one there acts like an uncorrectable read of a clean set.
function may_break(e: entry_t): boolean;
begin
  return !p.poisoned | (READ_TRIES > 1 & !p.entry[e].retry);
end;

function beat_options(): 0..2 * ENTRY_COUNT + 1;
var
  count: 0..2 * ENTRY_COUNT + 1;
begin
  count := 1;
  for e: entry_t do
    if p.in_flight[e] & may_break(e) then
      count := count + 2;
    elsif p.in_flight[e] then
      count := count + 1;
    end;
  end;
  return count;
end;

function scrub_options(): 1..2;
begin
  if p.poisoned & !p.scrub_pending
     & !exists e: entry_t do p.entry[e].valid & p.entry[e].op = SCRUB end then
    return 2;
  end;
  return 1;
end;

-- Another set can take the msh_vic port register from a K1 victim.
function foreign_options(): 1..2;
begin
  if !p.victim_port_valid & p.k1.valid & p.k1.victim then
    return 2;
  end;
  return 1;
end;

function credit_options(): 1..2;
begin
  if p.write_credits < CREDIT_MAX then
    return 2;
  end;
  return 1;
end;

function ready_options(): 1..8;
var
  count: 1..8;
begin
  count := 1;
  if p.response_count > 0 then
    count := count * 2;
  end;
  if p.victim_port_valid then
    count := count * 2;
  end;
  if p.snoop_port_valid then
    count := count * 2;
  end;
  return count;
end;

function quiescent(): boolean;
begin
  return p.request_count = 0 & p.wb_count = 0 & p.response_count = 0 & !p.scrub_pending
    & !p.read_port_valid & !p.write_port_valid & !p.c0_valid & !p.c1_valid & !p.k1.valid
    & !p.snoop_port_valid & !p.victim_port_valid & !p.drain_valid
    & forall e: entry_t do
        !p.entry[e].valid & !p.vbuf[e] & !p.in_flight[e] & !p.owed[e].data & !p.owed[e].fill
        & forall t: socket_t do p.owed[e].answer[t] = SNOOP_NONE end
      end;
end;

-- The last choice outside drain mode starts it.
function count_choices(): choice_count_t;
begin
  if p.draining then
    return 1;
  end;
  return request_options() * wb_options() * beat_options() * credit_options() * ready_options()
    * scrub_options() * foreign_options() + 1;
end;

-- Choose the inputs of a cooperative mesh and channel with no new requests.
procedure cooperate(var input: input_t);
begin
  input.request := false;
  undefine input.request_value;
  input.wb := false;
  undefine input.wb_value;
  if p.wb_ready then
    for e: entry_t do
      if !input.wb & (p.owed[e].data | p.owed[e].fill) then
        input.wb := true;
        input.wb_value.entry := e;
        if p.owed[e].data then
          input.wb_value.kind := WB_DATA;
        else
          input.wb_value.kind := WB_FILL;
        end;
      end;
      for t: socket_t do
        if !input.wb & p.owed[e].answer[t] != SNOOP_NONE then
          input.wb := true;
          input.wb_value.entry := e;
          input.wb_value.socket := t;
          input.wb_value.kind := WB_ACK;
        end;
      end;
    end;
  end;
  input.beat := false;
  input.beat_broken := false;
  input.scrub := false;
  undefine input.beat_entry;
  for e: entry_t do
    if !input.beat & p.in_flight[e] then
      input.beat := true;
      input.beat_entry := e;
    end;
  end;
  input.credit := p.write_credits < CREDIT_MAX;
  input.foreign_victim := false;
  input.response_ready := true;
  input.victim_ready := true;
  input.snoop_ready := true;
end;

-- Turn a choice number into the inputs of one cycle, one digit for each input.
procedure decode(choice: choice_count_t; var input: input_t);
var
  rest: choice_count_t;
  digit: choice_count_t;
  index: choice_count_t;
begin
  rest := choice;

  -- Request on msh_req
  digit := rest % request_options();
  rest := rest / request_options();
  input.request := digit > 0;
  undefine input.request_value;
  if digit > 0 then
    index := 0;
    for t: socket_t do
      for g: tag_t do
        for op: op_t do
          if op != SCRUB then
            index := index + 1;
            if index = digit then
              input.request_value.op := op;
              input.request_value.socket := t;
              input.request_value.tag := g;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Message on msh_wb
  digit := rest % wb_options();
  rest := rest / wb_options();
  input.wb := digit > 0;
  undefine input.wb_value;
  if digit > 0 then
    index := 0;
    for e: entry_t do
      if p.owed[e].data | p.owed[e].fill then
        index := index + 1;
        if index = digit then
          input.wb_value.entry := e;
          if p.owed[e].data then
            input.wb_value.kind := WB_DATA;
          else
            input.wb_value.kind := WB_FILL;
          end;
        end;
      end;
      for t: socket_t do
        if p.owed[e].answer[t] != SNOOP_NONE then
          index := index + 1;
          if index = digit then
            input.wb_value.entry := e;
            input.wb_value.socket := t;
            input.wb_value.kind := WB_ACK;
          end;
        end;
        if p.owed[e].answer[t] = SNP_RECALL then
          index := index + 1;
          if index = digit then
            input.wb_value.entry := e;
            input.wb_value.socket := t;
            input.wb_value.kind := WB_RECALL;
          end;
        end;
      end;
    end;
  end;

  -- Beat on ch_rd, with an uncorrectable tag word as a second choice
  digit := rest % beat_options();
  rest := rest / beat_options();
  input.beat := digit > 0;
  input.beat_broken := false;
  undefine input.beat_entry;
  index := 0;
  for e: entry_t do
    if p.in_flight[e] then
      index := index + 1;
      if index = digit then
        input.beat_entry := e;
      end;
      if may_break(e) then
        index := index + 1;
        if index = digit then
          input.beat_entry := e;
          input.beat_broken := true;
        end;
      end;
    end;
  end;

  -- Scrub command from the ring
  digit := rest % scrub_options();
  rest := rest / scrub_options();
  input.scrub := digit > 0;

  -- Write credit
  digit := rest % credit_options();
  rest := rest / credit_options();
  input.credit := digit > 0;

  -- Victim of another set
  input.foreign_victim := false;
  if !p.victim_port_valid & p.k1.valid & p.k1.victim then
    input.foreign_victim := rest % 2 = 1;
    rest := rest / 2;
  end;

  -- Ready inputs of the stalled ports
  input.response_ready := true;
  input.victim_ready := true;
  input.snoop_ready := true;
  if p.response_count > 0 then
    input.response_ready := rest % 2 = 1;
    rest := rest / 2;
  end;
  if p.victim_port_valid then
    input.victim_ready := rest % 2 = 1;
    rest := rest / 2;
  end;
  if p.snoop_port_valid then
    input.snoop_ready := rest % 2 = 1;
  end;
end;

-- Write order

procedure check_write_order(writer: entry_t);
begin
  if !p.entry[writer].valid then
    error "a write left after its entry was released";
  end;
  for d: entry_t do
    if p.entry[d].valid & p.entry[d].rank < p.entry[writer].rank then
      error "a write of the set left ahead of an earlier entry of the set";
    end;
  end;
end;

-- Start state

ruleset valid: boolean; tag: tag_t; dirty: boolean; state: directory_t; holder: socket_t;
        both: boolean do
startstate "reset"
begin
  clear_word(p.hbm);
  p.poisoned := false;
  if state = DIR_P then
    set_marker(p.hbm);
    p.poisoned := true;
  elsif valid then
    p.hbm.valid := true;
    p.hbm.tag := tag;
    p.hbm.dirty := dirty;
    p.hbm.state := state;
    if state = DIR_S then
      for t: socket_t do
        p.hbm.vector[t] := both | t = holder;
      end;
    elsif state = DIR_R then
      p.hbm.vector[holder] := true;
    end;
  end;
  p.budget := REQUEST_BUDGET;
  p.draining := false;
  p.stalled := 0;
  p.request_count := 0;
  undefine p.request_queue;
  p.request_ready := true;
  p.wb_count := 0;
  undefine p.wb_queue;
  p.wb_ready := true;
  for e: entry_t do
    clear_entry(p.entry[e]);
    p.wbuf[e] := SLOT_EMPTY;
    p.vbuf[e] := false;
    p.in_flight[e] := false;
    undefine p.returned_word[e];
    for t: socket_t do
      p.owed[e].answer[t] := SNOOP_NONE;
    end;
    p.owed[e].data := false;
    p.owed[e].fill := false;
    p.reads[e] := READS_NONE;
  end;
  p.read_port_valid := false;
  undefine p.read_port_entry;
  p.write_port_valid := false;
  undefine p.write_port_word;
  p.write_credits := 0;
  p.c0_valid := false;
  undefine p.c0_entry;
  undefine p.c0_word;
  p.c0_broken := false;
  p.c1_valid := false;
  undefine p.c1_entry;
  undefine p.c1_word;
  p.c1_broken := false;
  p.scrub_pending := false;
  clear_pass(p.k1);
  p.response_count := 0;
  undefine p.response_queue;
  p.response_reserved := 0;
  p.snoop_port_valid := false;
  undefine p.snoop_port_entry;
  undefine p.snoop_port_socket;
  undefine p.snoop_port_kind;
  p.victim_port_valid := false;
  undefine p.victim_port_entry;
  p.victim_port_foreign := false;
  p.drain_valid := false;
  undefine p.drain_entry;
  p.choices := count_choices();
end;
end;

-- One clk_mem cycle

procedure clock(input: input_t);
var
  n: pipeline_t;
  fresh: boolean;
  fresh_entry: entry_t;
  decided: entry_state_t;
  to_vbuf: boolean;
  reserved: 0..1;
  pass: pass_t;
  space: boolean;
  credit_free: credit_t;
  wbuf_busy: boolean;
  picked: boolean;
  released: array[entry_t] of boolean;
  message: wb_message_t;
  rank: rank_t;
  moved: boolean;
  dropped: boolean;
  poisons: boolean;
begin
  n := p;

  -- Perform the command at the read port
  if p.read_port_valid then
    for d: entry_t do
      if p.entry[d].valid & p.entry[d].rank < p.entry[p.read_port_entry].rank then
        error "a read of the set left while an earlier entry of the set was live";
      end;
    end;
    if p.write_port_valid then
      error "a read of the set left in the same cycle as a write to it";
    end;
    if p.in_flight[p.read_port_entry] then
      error "a second read of an entry left while its first was out";
    end;
    if p.poisoned & p.hbm.state != DIR_P then
      error "a read of a poisoned set left ahead of its marker write";
    end;
    n.in_flight[p.read_port_entry] := true;
    n.returned_word[p.read_port_entry] := p.hbm;
    n.read_port_valid := false;
    undefine n.read_port_entry;
  end;

  -- Perform the command at the write port
  if p.write_port_valid then
    n.hbm := p.write_port_word;
    n.write_port_valid := false;
    undefine n.write_port_word;
  end;

  -- Send the response at the head of msh_rsp
  if p.response_count > 0 & input.response_ready then
    alias
      head: p.response_queue[0]
    do
      switch head.status
      case RSP_WB_GO:
        n.owed[head.entry].data := true;
      case RSP_FILL:
        n.owed[head.entry].fill := true;
      else
      end;
      if n.entry[head.entry].valid & n.entry[head.entry].rsp_pend then
        n.entry[head.entry].rsp_pend := false;
      end;
    end;
    for i: 0..RESPONSE_DEPTH - 1 do
      if i + 1 < p.response_count then
        n.response_queue[i] := p.response_queue[i + 1];
      else
        undefine n.response_queue[i];
      end;
    end;
    n.response_count := p.response_count - 1;
  end;

  -- Send the snoop at msh_snp
  if p.snoop_port_valid & input.snoop_ready then
    for i: 0..RESPONSE_DEPTH - 1 do
      if i < p.response_count & p.response_queue[i].status = RSP_DATA
         & p.response_queue[i].socket = p.snoop_port_socket then
        error "a snoop left ahead of an earlier response to the same socket and set";
      end;
    end;
    if p.k1.valid & p.k1.response & p.k1.status = RSP_DATA
       & p.entry[p.k1.entry].socket = p.snoop_port_socket
       & p.k1.entry != p.snoop_port_entry then
      error "a snoop left ahead of an earlier response to the same socket and set";
    end;
    n.owed[p.snoop_port_entry].answer[p.snoop_port_socket] := p.snoop_port_kind;
    n.snoop_port_valid := false;
    undefine n.snoop_port_entry;
    undefine n.snoop_port_socket;
    undefine n.snoop_port_kind;
  end;

  -- Send the victim at msh_vic
  if p.victim_port_valid & input.victim_ready then
    if !p.victim_port_foreign then
      if !p.entry[p.victim_port_entry].vic_pend then
        error "a victim left for an entry that did not send one";
      end;
      n.entry[p.victim_port_entry].vic_pend := false;
    end;
    n.victim_port_valid := false;
    undefine n.victim_port_entry;
    n.victim_port_foreign := false;
  end;

  -- Take a request into lf_req_intake
  if input.request then
    n.request_queue[p.request_count] := input.request_value;
    n.request_count := p.request_count + 1;
    n.budget := p.budget - 1;
  end;

  -- Take a message into lf_wb_intake
  if input.wb then
    message := input.wb_value;
    switch message.kind
    case WB_DATA:
      n.owed[message.entry].data := false;
    case WB_FILL:
      n.owed[message.entry].fill := false;
    else
      n.owed[message.entry].answer[message.socket] := SNOOP_NONE;
    end;
    n.wb_queue[p.wb_count] := message;
    n.wb_count := p.wb_count + 1;
  end;

  -- Take a ch_rd beat into C0
  if input.beat then
    alias
      this: p.entry[input.beat_entry];
      reads: n.reads[input.beat_entry]
    do
      if !this.valid | !this.issued | this.decided
         | reads = READS_GOOD | reads = READS_POISON then
        error "a read returned for an entry that was not waiting for it";
      end;
      if !input.beat_broken then
        reads := READS_GOOD;
      elsif reads = READS_NONE & READ_TRIES > 1 then
        reads := READS_BROKEN;
      else
        reads := READS_POISON;
      end;
    end;
    n.c0_valid := true;
    n.c0_entry := input.beat_entry;
    n.c0_word := p.returned_word[input.beat_entry];
    n.c0_broken := input.beat_broken;
    n.in_flight[input.beat_entry] := false;
    undefine n.returned_word[input.beat_entry];
  else
    n.c0_valid := false;
    undefine n.c0_entry;
    undefine n.c0_word;
    n.c0_broken := false;
  end;

  -- Drop an uncorrectable first read and send the read again
  dropped := p.c0_valid & p.c0_broken & READ_TRIES > 1 & !p.entry[p.c0_entry].retry;
  if dropped then
    if !p.entry[p.c0_entry].valid | !p.entry[p.c0_entry].issued then
      error "a dropped read belongs to an entry that was not waiting for it";
    end;
    n.entry[p.c0_entry].retry := true;
    n.entry[p.c0_entry].issued := false;
  end;

  -- Correct the tag word into C1
  n.c1_valid := p.c0_valid & !dropped;
  if n.c1_valid then
    n.c1_entry := p.c0_entry;
    n.c1_word := p.c0_word;
    n.c1_broken := p.c0_broken;
  else
    undefine n.c1_entry;
    undefine n.c1_word;
    n.c1_broken := false;
  end;

  -- Reserve response space and a write credit for K0
  space := p.response_count + p.response_reserved < RESPONSE_DEPTH;
  credit_free := p.write_credits;

  -- Decide in C1 and take the fresh pass in K0
  fresh := false;
  clear_pass(pass);
  if p.c1_valid then
    fresh := true;
    fresh_entry := p.c1_entry;
    if !p.entry[fresh_entry].valid | !p.entry[fresh_entry].issued
       | p.entry[fresh_entry].decided then
      error "a tag word returned for an entry that was not waiting for it";
    end;
    poisons := p.c1_broken | p.c1_word.state = DIR_P;
    if poisons != (p.reads[fresh_entry] = READS_POISON
                   | (!p.c1_broken & p.c1_word.state = DIR_P)) then
      error "a read decided other than its uncorrectable reads and the marker ask";
    end;
    -- Clear the stored word of a newly poisoned set, because nothing reads it before the
    -- marker write, and a single value keeps the states few.
    if poisons then
      if !p.poisoned then
        clear_word(n.hbm);
      end;
      n.poisoned := true;
      n.entry[fresh_entry].decided := true;
      if p.entry[fresh_entry].op != WB then
        n.entry[fresh_entry].rsp_todo := true;
        n.entry[fresh_entry].rsp_status := RSP_POISON;
      end;
      if p.c1_broken then
        n.entry[fresh_entry].wr_todo := true;
        n.entry[fresh_entry].wr_line := false;
        set_marker(n.entry[fresh_entry].new_word);
      end;
    else
      decide(n.entry[fresh_entry], p.c1_word);
    end;
    -- Clear the retry flag at the decision, which the RTL keeps until allocation, because
    -- no beat of the entry follows and the flag would only split states.
    n.entry[fresh_entry].retry := false;
    decided := n.entry[fresh_entry];
    if pass_ready(decided, space, credit_free > 0) then
      take_pass(fresh_entry, decided, n.entry[fresh_entry], pass, space, credit_free > 0);
    end;
  end;

  -- Take a parked pass in K0 when no decision came
  if !fresh then
    picked := false;
    for e: entry_t do
      if !picked & pass_ready(p.entry[e], space, credit_free > 0) then
        picked := true;
        take_pass(e, p.entry[e], n.entry[e], pass, space, credit_free > 0);
      end;
    end;
  end;
  wbuf_busy := pass.valid & (p.entry[pass.entry].wdata | p.entry[pass.entry].op = WB);
  reserved := 0;
  if pass.write then
    reserved := 1;
    n.write_credits := n.write_credits - 1;
  end;
  if pass.response then
    n.response_reserved := n.response_reserved + 1;
  end;

  -- Let another set's victim take a free msh_vic port register
  if input.foreign_victim then
    n.victim_port_valid := true;
    undefine n.victim_port_entry;
    n.victim_port_foreign := true;
  end;

  -- Load the port registers from K1
  to_vbuf := false;
  n.write_port_valid := false;
  undefine n.write_port_word;
  if p.k1.valid then
    if p.k1.response then
      n.response_queue[n.response_count].status := p.k1.status;
      n.response_queue[n.response_count].socket := p.entry[p.k1.entry].socket;
      n.response_queue[n.response_count].entry := p.k1.entry;
      n.response_count := n.response_count + 1;
      n.response_reserved := n.response_reserved - 1;
    end;
    if p.k1.write then
      if p.k1.word.state = DIR_P then
        if p.reads[p.k1.entry] != READS_POISON then
          error "the marker was written without a deciding uncorrectable read";
        end;
      elsif p.poisoned & p.entry[p.k1.entry].op != SCRUB then
        error "a poisoned set was rewritten";
      end;
      check_write_order(p.k1.entry);
      n.write_port_valid := true;
      n.write_port_word := p.k1.word;
    end;
    if p.k1.victim then
      if !n.victim_port_valid & !p.drain_valid then
        n.victim_port_valid := true;
        n.victim_port_entry := p.k1.entry;
      else
        n.vbuf[p.k1.entry] := true;
        to_vbuf := true;
      end;
    end;
  end;
  n.k1 := pass;

  -- Move a drained victim into the msh_vic port register
  if p.drain_valid then
    if !n.victim_port_valid then
      n.victim_port_valid := true;
      n.victim_port_entry := p.drain_entry;
    else
      n.vbuf[p.drain_entry] := true;
    end;
    n.drain_valid := false;
    undefine n.drain_entry;
  end;

  -- Drain vbuf in a cycle without a vbuf write
  if !to_vbuf then
    picked := false;
    for e: entry_t do
      if !picked & p.vbuf[e] & !(p.drain_valid & p.drain_entry = e) then
        picked := true;
        n.vbuf[e] := false;
        n.drain_valid := true;
        n.drain_entry := e;
      end;
    end;
  end;

  -- Issue one snoop
  if !n.snoop_port_valid then
    picked := false;
    for e: entry_t do
      for t: socket_t do
        if !picked & p.entry[e].valid & p.entry[e].snp_todo[t] then
          picked := true;
          n.entry[e].snp_todo[t] := false;
          n.snoop_port_valid := true;
          n.snoop_port_entry := e;
          n.snoop_port_socket := t;
          n.snoop_port_kind := p.entry[e].snp_kind;
        end;
      end;
    end;
  end;

  -- Handle the head of lf_wb_intake
  if p.wb_count > 0 then
    message := p.wb_queue[0];
    alias
      this: n.entry[message.entry];
      before: p.entry[message.entry]
    do
      picked := false;
      switch message.kind
      case WB_ACK, WB_RECALL:
        if !before.valid | !before.snp_wait[message.socket] then
          error "snoop answer for an entry that was not waiting for it";
        end;
        if message.kind = WB_RECALL & before.snp_kind != SNP_RECALL then
          error "WB_RECALL answering SNP_INV";
        end;
        if message.kind = WB_ACK then
          this.snp_wait[message.socket] := false;
          picked := true;
        elsif !wbuf_busy then
          this.snp_wait[message.socket] := false;
          this.wdata := true;
          n.wbuf[message.entry] := SLOT_RECALL;
          if before.hit then
            this.wr_line := true;
            this.new_word.dirty := true;
          end;
          picked := true;
        end;
      case WB_DATA:
        if !before.valid | before.op != WB | before.wdata then
          error "WB_DATA for an entry that was not waiting for it";
        end;
        if !wbuf_busy then
          this.wdata := true;
          n.wbuf[message.entry] := SLOT_DATA;
          picked := true;
        end;
      case WB_FILL:
        if !before.valid | !before.fill_wait then
          error "WB_FILL for an entry that was not waiting for it";
        end;
        if p.poisoned then
          error "a fill was written to a poisoned set";
        end;
        check_write_order(message.entry);
        if !(p.k1.valid & p.k1.write) & credit_free - reserved > 0 then
          n.write_port_valid := true;
          n.write_port_word := before.new_word;
          n.write_credits := n.write_credits - 1;
          this.fill_wait := false;
          picked := true;
        elsif !wbuf_busy then
          this.wdata := true;
          this.wr_todo := true;
          this.wr_line := true;
          this.fill_wait := false;
          n.wbuf[message.entry] := SLOT_FILL;
          picked := true;
        end;
      end;
      if picked then
        for i: 0..QUEUE_DEPTH - 2 do
          n.wb_queue[i] := n.wb_queue[i + 1];
        end;
        undefine n.wb_queue[QUEUE_DEPTH - 1];
        n.wb_count := n.wb_count - 1;
      end;
    end;
  end;

  -- Issue one read
  picked := false;
  for e: entry_t do
    if !picked & p.entry[e].valid & !p.entry[e].issued & dep_clear(p.entry[e]) then
      picked := true;
      n.entry[e].issued := true;
      n.read_port_valid := true;
      n.read_port_entry := e;
    end;
  end;

  -- Release finished entries
  for e: entry_t do
    released[e] := releasable(p.entry[e]);
  end;
  for e: entry_t do
    if released[e] then
      if p.in_flight[e] | p.owed[e].data | p.owed[e].fill
         | exists t: socket_t do p.owed[e].answer[t] != SNOOP_NONE end
         | exists i: 0..QUEUE_DEPTH - 1 do i < n.wb_count & n.wb_queue[i].entry = e end then
        error "an entry was released with a message still owed to it";
      end;
      if p.entry[e].op != SCRUB
         & (p.reads[e] = READS_NONE | p.reads[e] = READS_BROKEN
            | (p.c0_valid & p.c0_entry = e) | (p.c1_valid & p.c1_entry = e)) then
        error "an entry was released before its deciding read";
      end;
      n.reads[e] := READS_NONE;
      rank := p.entry[e].rank;
      if p.entry[e].op = SCRUB then
        n.poisoned := false;
      end;
      clear_entry(n.entry[e]);
      n.wbuf[e] := SLOT_EMPTY;
      for d: entry_t do
        n.entry[d].dep[e] := false;
        if n.entry[d].valid & n.entry[d].rank > rank then
          n.entry[d].rank := n.entry[d].rank - 1;
        end;
      end;
    end;
  end;

  -- Allocate a scrub, or else the head of lf_req_intake, to the lowest free entry
  if p.scrub_pending | p.request_count > 0 then
    picked := false;
    for e: entry_t do
      if !picked & !p.entry[e].valid then
        picked := true;
        alias
          this: n.entry[e]
        do
          this.valid := true;
          if p.scrub_pending then
            this.op := SCRUB;
            this.issued := true;
            this.decided := true;
            this.wr_todo := true;
            clear_word(this.new_word);
            n.scrub_pending := false;
          else
            this.op := p.request_queue[0].op;
            this.socket := p.request_queue[0].socket;
            this.tag := p.request_queue[0].tag;
          end;
          this.rank := 0;
          for d: entry_t do
            this.dep[d] := p.entry[d].valid & !released[d];
            if p.entry[d].valid & !released[d] then
              this.rank := this.rank + 1;
            end;
          end;
          if this.op = WB then
            this.rsp_todo := true;
            this.rsp_status := RSP_WB_GO;
          end;
        end;
      end;
    end;
    if picked & !p.scrub_pending then
      for i: 0..QUEUE_DEPTH - 2 do
        n.request_queue[i] := n.request_queue[i + 1];
      end;
      undefine n.request_queue[QUEUE_DEPTH - 1];
      n.request_count := n.request_count - 1;
    end;
  end;

  -- Take a scrub command
  if input.scrub then
    n.scrub_pending := true;
  end;

  -- Return a write credit
  if input.credit then
    n.write_credits := n.write_credits + 1;
  end;

  -- Register the ready outputs
  n.request_ready := n.request_count <= 1;
  n.wb_ready := n.wb_count <= 1;

  -- Note whether anything moved, leaving out the vbuf drain, which may read again
  moved := p.read_port_valid | p.write_port_valid | input.wb | input.beat
    | p.c0_valid | p.c1_valid | p.k1.valid | pass.valid | n.read_port_valid
    | (p.response_count > 0 & input.response_ready)
    | (p.snoop_port_valid & input.snoop_ready)
    | (p.victim_port_valid & input.victim_ready)
    | (n.snoop_port_valid & !p.snoop_port_valid)
    | (p.wb_count > 0 & n.wb_count < p.wb_count + (input.wb ? 1 : 0))
    | n.request_count < p.request_count | (p.scrub_pending & !n.scrub_pending)
    | exists e: entry_t do released[e] end;

  p := n;

  -- Count cycles without progress while draining
  if p.draining then
    if moved then
      p.stalled := 0;
    elsif p.stalled < STALL_LIMIT then
      p.stalled := p.stalled + 1;
    end;
    if p.stalled = STALL_LIMIT then
      error "the pipeline stopped making progress while it was draining";
    end;
  end;

  -- Refill the request budget and leave drain mode when the pipeline is empty
  if quiescent() then
    p.budget := REQUEST_BUDGET;
    p.draining := false;
    p.stalled := 0;
  end;
  p.choices := count_choices();
end;

ruleset choice: 0..CHOICE_MAX - 1 do
  rule "clock"
    choice < p.choices
  ==>
  var
    input: input_t;
  begin
    if p.draining then
      cooperate(input);
    elsif choice = p.choices - 1 then
      p.draining := true;
      cooperate(input);
    else
      decode(choice, input);
    end;
    clock(input);
  end;
end;

-- Scenarios that must be reached

cover "a snoop answer is handled while the other answer of its entry can arrive"
  p.wb_count > 0 & (p.wb_queue[0].kind = WB_ACK | p.wb_queue[0].kind = WB_RECALL)
  & exists t: socket_t do
      t != p.wb_queue[0].socket & p.owed[p.wb_queue[0].entry].answer[t] != SNOOP_NONE
    end;

cover "a request waits for an older entry of its line"
  exists e: entry_t do exists d: entry_t do
    p.entry[e].valid & p.entry[e].op != SCRUB & p.entry[e].dep[d]
    & p.entry[d].op != SCRUB & p.entry[e].tag = p.entry[d].tag
  end end;

cover "the tracker is full and a request waits in lf_req_intake"
  p.request_count > 0 & forall e: entry_t do p.entry[e].valid end;

cover "a victim waits in vbuf"
  exists e: entry_t do p.vbuf[e] end;

cover "a scrub waits for an older entry"
  exists e: entry_t do p.entry[e].valid & p.entry[e].op = SCRUB & !dep_clear(p.entry[e]) end;

cover "a poisoned response waits in lf_rsp_queue"
  exists i: 0..RESPONSE_DEPTH - 1 do
    i < p.response_count & p.response_queue[i].status = RSP_POISON
  end;

cover "a drained victim waits for msh_vic behind another set's victim"
  p.drain_valid & p.victim_port_valid & p.victim_port_foreign;

cover "a fill goes to wbuf because the write slot is taken"
  exists e: entry_t do p.entry[e].valid & p.wbuf[e] = SLOT_FILL end;

cover "the pipeline drains from a full tracker"
  p.draining & forall e: entry_t do p.entry[e].valid end;

-- Retry scenarios

cover "a retry read returns a correct word and decides"
  p.c1_valid & p.entry[p.c1_entry].retry & !p.c1_broken & p.c1_word.state != DIR_P;

cover "a retry read returns an uncorrectable word and poisons the set"
  p.c1_valid & p.entry[p.c1_entry].retry & p.c1_broken;

cover "a retry read returns the marker"
  p.c1_valid & p.entry[p.c1_entry].retry & !p.c1_broken & p.c1_word.state = DIR_P;

cover "a request of the set waits behind a retrying entry"
  exists e: entry_t do exists d: entry_t do
    p.entry[e].retry & !p.entry[e].decided & p.entry[d].valid & p.entry[d].op != SCRUB
    & p.entry[d].dep[e]
  end end;

cover "a scrub waits behind a retrying entry"
  exists e: entry_t do exists d: entry_t do
    p.entry[e].retry & !p.entry[e].decided & p.entry[d].valid & p.entry[d].op = SCRUB
    & p.entry[d].dep[e]
  end end;

cover "a WB retries after RSP_WB_GO has left and its data is in wbuf"
  exists e: entry_t do
    p.entry[e].valid & p.entry[e].op = WB & p.entry[e].retry & !p.entry[e].decided
    & p.wbuf[e] = SLOT_DATA & !p.entry[e].rsp_todo & !p.entry[e].rsp_pend
  end;
