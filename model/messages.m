-- Lionfish-DCC coherence messages

const
  SOCKET_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  VERSION_MAX: 2;
  REQUEST_DEPTH: 1;
  INBOX_DEPTH: 2;

type
  socket_t: scalarset(SOCKET_COUNT);
  line_t: scalarset(LINE_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  version_t: 0..VERSION_MAX;
  rank_t: 0..ENTRY_COUNT - 1;
  request_count_t: 0..REQUEST_DEPTH;
  inbox_count_t: 0..INBOX_DEPTH;

  op_t: enum { RD_S, RD_X, WB };
  directory_t: enum { DIR_I, DIR_S, DIR_R };
  cache_t: enum { CACHE_I, CACHE_S, CACHE_OC, CACHE_OM, CACHE_WB, CACHE_WB_STALE };
  pending_t: enum { PENDING_NONE, PENDING_RD_S, PENDING_RD_X };
  snoop_t: enum { SNOOP_NONE, SNP_INV, SNP_RECALL };
  answer_t: enum { ANSWER_NONE, WB_ACK, WB_RECALL };
  outcome_t: enum { OUTCOME_HIT, OUTCOME_MISS, OUTCOME_POISON, OUTCOME_MERGE, OUTCOME_STALE };
  response_t: enum { RESPONSE_NONE, RSP_DATA, RSP_FILL, RSP_WB_GO, RSP_POISON };
  mail_kind_t: enum { MAIL_DATA, MAIL_POISON, MAIL_GO, MAIL_INV, MAIL_RECALL };

  tag_word_t: record
    valid: boolean;
    tag: line_t;
    dirty: boolean;
    state: directory_t;
    vector: array[socket_t] of boolean;
  end;

  hbm_set_t: record
    word: tag_word_t;
    data: version_t;
  end;

  request_t: record
    op: op_t;
    line: line_t;
  end;

  mail_t: record
    kind: mail_kind_t;
    line: line_t;
    version: version_t;
    entry: entry_t;
  end;

  inbox_t: record
    count: inbox_count_t;
    slot: array[0..INBOX_DEPTH - 1] of mail_t;
  end;

  request_queue_t: record
    count: request_count_t;
    slot: array[0..REQUEST_DEPTH - 1] of request_t;
  end;

  copy_t: record
    state: cache_t;
    version: version_t;
    base: version_t;
    pending: pending_t;
  end;

  wb_message_t: record
    answer: array[socket_t] of answer_t;
    answer_version: array[socket_t] of version_t;
    data: boolean;
    data_version: version_t;
    data_base: version_t;
    fill: boolean;
    fill_version: version_t;
  end;

  entry_state_t: record
    busy: boolean;
    rank: rank_t;
    op: op_t;
    socket: socket_t;
    line: line_t;
    read: boolean;
    outcome: outcome_t;
    snoop: array[socket_t] of snoop_t;
    waiting: array[socket_t] of snoop_t;
    recalled: boolean;
    recall_version: version_t;
    answered: boolean;
    response: response_t;
    response_version: version_t;
    victim: boolean;
    victim_line: line_t;
    victim_version: version_t;
    fill_due: boolean;
    write: boolean;
    write_word: tag_word_t;
    write_version: version_t;
    data_in: boolean;
    data_version: version_t;
    data_base: version_t;
  end;

var
  hbm: hbm_set_t;
  ddr: array[line_t] of version_t;
  latest: array[line_t] of version_t;
  poisoned: boolean;
  entry: array[entry_t] of entry_state_t;
  wb_link: array[entry_t] of wb_message_t;
  request_queue: array[socket_t] of request_queue_t;
  inbox: array[socket_t] of inbox_t;
  cache: array[socket_t] of array[line_t] of copy_t;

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

procedure set_owner(var word: tag_word_t; owner: socket_t);
begin
  word.state := DIR_R;
  for t: socket_t do
    word.vector[t] := (t = owner);
  end;
end;

function holds_line(line: line_t): boolean;
begin
  return hbm.word.valid & hbm.word.tag = line;
end;

-- Entry helpers

procedure clear_entry(e: entry_t);
begin
  entry[e].busy := false;
  undefine entry[e].rank;
  undefine entry[e].op;
  undefine entry[e].socket;
  undefine entry[e].line;
  entry[e].read := false;
  undefine entry[e].outcome;
  for t: socket_t do
    entry[e].snoop[t] := SNOOP_NONE;
    entry[e].waiting[t] := SNOOP_NONE;
  end;
  entry[e].recalled := false;
  undefine entry[e].recall_version;
  entry[e].answered := false;
  entry[e].response := RESPONSE_NONE;
  undefine entry[e].response_version;
  entry[e].victim := false;
  undefine entry[e].victim_line;
  undefine entry[e].victim_version;
  entry[e].fill_due := false;
  entry[e].write := false;
  undefine entry[e].write_word;
  undefine entry[e].write_version;
  entry[e].data_in := false;
  undefine entry[e].data_version;
  undefine entry[e].data_base;
end;

procedure clear_link(e: entry_t);
begin
  for t: socket_t do
    wb_link[e].answer[t] := ANSWER_NONE;
    undefine wb_link[e].answer_version[t];
  end;
  wb_link[e].data := false;
  undefine wb_link[e].data_version;
  undefine wb_link[e].data_base;
  wb_link[e].fill := false;
  undefine wb_link[e].fill_version;
end;

function busy_count(): rank_t;
var
  count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: entry_t do
    if entry[e].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function snoops_done(e: entry_t): boolean;
begin
  return forall t: socket_t do
    entry[e].snoop[t] = SNOOP_NONE & entry[e].waiting[t] = SNOOP_NONE
  end;
end;

-- Final actions of a read once every answer is in

procedure finish_read(e: entry_t);
var
  word: tag_word_t;
begin
  alias
    this: entry[e]
  do
    if this.outcome = OUTCOME_HIT then
      this.response := RSP_DATA;
      word := hbm.word;
      if this.recalled then
        this.response_version := this.recall_version;
        this.write_version := this.recall_version;
        word.dirty := true;
      else
        this.response_version := hbm.data;
        this.write_version := hbm.data;
      end;
      if this.op = RD_X then
        set_owner(word, this.socket);
      elsif hbm.word.state = DIR_S then
        word.vector[this.socket] := true;
      else
        word.state := DIR_S;
        for t: socket_t do
          word.vector[t] := (t = this.socket);
        end;
      end;
      this.write := true;
      this.write_word := word;
    else
      if this.recalled then
        this.victim := true;
        this.victim_line := hbm.word.tag;
        this.victim_version := this.recall_version;
      elsif hbm.word.valid & hbm.word.dirty then
        this.victim := true;
        this.victim_line := hbm.word.tag;
        this.victim_version := hbm.data;
      end;
      this.response := RSP_FILL;
      this.fill_due := true;
    end;
    this.answered := true;
  end;
end;

-- Mail into a socket

function inbox_space(t: socket_t): boolean;
begin
  return inbox[t].count < INBOX_DEPTH;
end;

procedure post(t: socket_t; kind: mail_kind_t; line: line_t; version: version_t; e: entry_t);
begin
  alias
    box: inbox[t]
  do
    box.slot[box.count].kind := kind;
    box.slot[box.count].line := line;
    box.slot[box.count].version := version;
    box.slot[box.count].entry := e;
    box.count := box.count + 1;
  end;
end;

procedure post_bare(t: socket_t; kind: mail_kind_t; line: line_t);
begin
  alias
    box: inbox[t]
  do
    box.slot[box.count].kind := kind;
    box.slot[box.count].line := line;
    undefine box.slot[box.count].version;
    undefine box.slot[box.count].entry;
    box.count := box.count + 1;
  end;
end;

procedure remove_mail(t: socket_t; position: inbox_count_t);
begin
  alias
    box: inbox[t]
  do
    for i: 0..INBOX_DEPTH - 2 do
      if i >= position then
        box.slot[i] := box.slot[i + 1];
      end;
    end;
    undefine box.slot[INBOX_DEPTH - 1];
    box.count := box.count - 1;
  end;
end;

procedure answer(e: entry_t; t: socket_t; kind: answer_t; version: version_t);
begin
  if wb_link[e].answer[t] != ANSWER_NONE then
    error "second snoop answer in flight for one entry";
  end;
  wb_link[e].answer[t] := kind;
  if kind = WB_RECALL then
    wb_link[e].answer_version[t] := version;
  end;
end;

-- Start state

startstate "empty"
begin
  clear_word(hbm.word);
  undefine hbm.data;
  for l: line_t do
    ddr[l] := 0;
    latest[l] := 0;
  end;
  poisoned := false;
  for e: entry_t do
    clear_entry(e);
    clear_link(e);
  end;
  for t: socket_t do
    request_queue[t].count := 0;
    undefine request_queue[t].slot;
    inbox[t].count := 0;
    undefine inbox[t].slot;
    for l: line_t do
      cache[t][l].state := CACHE_I;
      undefine cache[t][l].version;
      undefine cache[t][l].base;
      cache[t][l].pending := PENDING_NONE;
    end;
  end;
end;

-- Sockets

ruleset t: socket_t; l: line_t do
  alias
    copy: cache[t][l];
    queue: request_queue[t]
  do

    rule "socket sends RD_S"
      copy.state = CACHE_I & copy.pending = PENDING_NONE & queue.count < REQUEST_DEPTH
    ==>
    begin
      queue.slot[queue.count].op := RD_S;
      queue.slot[queue.count].line := l;
      queue.count := queue.count + 1;
      copy.pending := PENDING_RD_S;
    end;

    rule "socket sends RD_X"
      (copy.state = CACHE_I | copy.state = CACHE_S) & copy.pending = PENDING_NONE
      & queue.count < REQUEST_DEPTH
    ==>
    begin
      queue.slot[queue.count].op := RD_X;
      queue.slot[queue.count].line := l;
      queue.count := queue.count + 1;
      copy.pending := PENDING_RD_X;
    end;

    rule "socket sends WB"
      copy.state = CACHE_OM & queue.count < REQUEST_DEPTH
    ==>
    begin
      queue.slot[queue.count].op := WB;
      queue.slot[queue.count].line := l;
      queue.count := queue.count + 1;
      copy.state := CACHE_WB;
    end;

    rule "socket drops a clean line"
      (copy.state = CACHE_S | copy.state = CACHE_OC) & copy.pending = PENDING_NONE
    ==>
    begin
      copy.state := CACHE_I;
      undefine copy.version;
      undefine copy.base;
    end;

    rule "socket stores to its line"
      (copy.state = CACHE_OC | copy.state = CACHE_OM) & latest[l] < VERSION_MAX
    ==>
    begin
      latest[l] := latest[l] + 1;
      copy.version := latest[l];
      copy.state := CACHE_OM;
    end;

  end;
end;

-- Mail taken by a socket

procedure take_mail(t: socket_t; position: inbox_count_t);
var
  mail: mail_t;
begin
  mail := inbox[t].slot[position];
  remove_mail(t, position);
  alias
    copy: cache[t][mail.line]
  do
    switch mail.kind

    case MAIL_DATA:
      if copy.pending = PENDING_NONE then
        error "data for a line that the socket did not request";
      end;
      if mail.version != latest[mail.line] then
        error "a read returned an old version of its line";
      end;
      if copy.pending = PENDING_RD_S then
        copy.state := CACHE_S;
      else
        copy.state := CACHE_OC;
      end;
      copy.version := mail.version;
      copy.base := mail.version;
      copy.pending := PENDING_NONE;

    case MAIL_POISON:
      if copy.pending = PENDING_NONE then
        error "poison for a line that the socket did not request";
      end;
      copy.state := CACHE_I;
      undefine copy.version;
      undefine copy.base;
      copy.pending := PENDING_NONE;

    case MAIL_GO:
      if copy.state != CACHE_WB & copy.state != CACHE_WB_STALE then
        error "RSP_WB_GO for a line that the socket is not writing back";
      end;
      if wb_link[mail.entry].data then
        error "second WB_DATA in flight for one entry";
      end;
      wb_link[mail.entry].data := true;
      wb_link[mail.entry].data_version := copy.version;
      wb_link[mail.entry].data_base := copy.base;
      copy.state := CACHE_I;
      undefine copy.version;
      undefine copy.base;

    case MAIL_INV:
      if copy.state != CACHE_I & copy.state != CACHE_S then
        error "SNP_INV to a socket that owns the line";
      end;
      copy.state := CACHE_I;
      undefine copy.version;
      undefine copy.base;
      answer(mail.entry, t, WB_ACK, 0);

    case MAIL_RECALL:
      switch copy.state
      case CACHE_I:
        answer(mail.entry, t, WB_ACK, 0);
      -- A clean owner that answers WB_ACK is the same as one that dropped its line first.
      case CACHE_OC, CACHE_OM:
        answer(mail.entry, t, WB_RECALL, copy.version);
        copy.state := CACHE_I;
        undefine copy.version;
        undefine copy.base;
      case CACHE_WB:
        answer(mail.entry, t, WB_RECALL, copy.version);
        copy.state := CACHE_WB_STALE;
      else
        error "SNP_RECALL to a socket that does not own the line";
      end;

    end;
  end;
end;

ruleset t: socket_t do
  rule "socket takes its next mail"
    inbox[t].count > 0
  ==>
  begin
    take_mail(t, 0);
  end;
end;

-- Request intake

ruleset t: socket_t; e: entry_t do
  rule "tracker takes a request"
    request_queue[t].count > 0 & !entry[e].busy
  ==>
  var
    request: request_t;
  begin
    request := request_queue[t].slot[0];
    for i: 0..REQUEST_DEPTH - 1 do
      if i + 1 < request_queue[t].count then
        request_queue[t].slot[i] := request_queue[t].slot[i + 1];
      else
        undefine request_queue[t].slot[i];
      end;
    end;
    request_queue[t].count := request_queue[t].count - 1;
    entry[e].rank := busy_count();
    entry[e].busy := true;
    entry[e].op := request.op;
    entry[e].socket := t;
    entry[e].line := request.line;
  end;
end;

-- Tracker entries

ruleset e: entry_t do
  alias
    this: entry[e]
  do

    -- Hold RSP_WB_GO until no older entry of the set is live, because an older recall must
    -- find the writer still holding its data.
    rule "entry sends RSP_WB_GO"
      this.busy & this.op = WB & this.rank = 0 & !this.read & this.response = RESPONSE_NONE
      & !this.data_in & inbox_space(this.socket)
    ==>
    begin
      post(this.socket, MAIL_GO, this.line, 0, e);
      undefine inbox[this.socket].slot[inbox[this.socket].count - 1].version;
      this.response := RSP_WB_GO;
    end;

    rule "entry merges or drops its writeback"
      this.busy & this.op = WB & this.read & this.data_in & !this.answered
    ==>
    var
      word: tag_word_t;
    begin
      if this.outcome = OUTCOME_MERGE then
        if this.data_version != latest[this.line] then
          error "a stale writeback was merged";
        end;
        -- Treat every writeback as partial, so that its merge needs the line it was granted.
        if hbm.data != this.data_base then
          error "a partial writeback was merged over other data";
        end;
        word := hbm.word;
        word.dirty := true;
        word.state := DIR_I;
        for t: socket_t do
          word.vector[t] := false;
        end;
        this.write := true;
        this.write_word := word;
        this.write_version := this.data_version;
      end;
      this.answered := true;
    end;

    rule "entry sends its response"
      this.busy & (this.response = RSP_DATA | this.response = RSP_POISON)
      & inbox_space(this.socket)
    ==>
    begin
      if this.response = RSP_DATA then
        post(this.socket, MAIL_DATA, this.line, this.response_version, e);
        undefine inbox[this.socket].slot[inbox[this.socket].count - 1].entry;
      else
        post_bare(this.socket, MAIL_POISON, this.line);
      end;
      this.response := RESPONSE_NONE;
      undefine this.response_version;
    end;

    -- The mesh stop reads DDR5 when it accepts RSP_FILL, so every victim it accepted
    -- earlier is seen, and it hands the line to the requester ahead of later snoops.
    rule "mesh stop takes RSP_FILL"
      this.busy & this.response = RSP_FILL & inbox_space(this.socket)
    ==>
    begin
      if wb_link[e].fill then
        error "second WB_FILL in flight for one entry";
      end;
      post(this.socket, MAIL_DATA, this.line, ddr[this.line], e);
      undefine inbox[this.socket].slot[inbox[this.socket].count - 1].entry;
      wb_link[e].fill := true;
      wb_link[e].fill_version := ddr[this.line];
      this.response := RESPONSE_NONE;
    end;

    rule "mesh stop takes the victim"
      this.busy & this.victim
    ==>
    begin
      if poisoned then
        error "a victim left a poisoned set";
      end;
      ddr[this.victim_line] := this.victim_version;
      this.victim := false;
      undefine this.victim_line;
      undefine this.victim_version;
    end;

    rule "entry writes HBM"
      this.busy & this.write
    ==>
    begin
      if poisoned then
        error "a poisoned set was rewritten";
      end;
      hbm.word := this.write_word;
      hbm.data := this.write_version;
      this.write := false;
      undefine this.write_word;
      undefine this.write_version;
    end;

    rule "entry is released"
      this.busy & this.read & this.answered & snoops_done(e)
      & (this.response = RESPONSE_NONE | this.response = RSP_WB_GO)
      & !this.victim & !this.fill_due & !this.write
      & (this.op != WB | this.data_in)
    ==>
    var
      rank: rank_t;
    begin
      rank := this.rank;
      clear_entry(e);
      for other: entry_t do
        if entry[other].busy & entry[other].rank > rank then
          entry[other].rank := entry[other].rank - 1;
        end;
      end;
    end;

  end;
end;

-- Snoop issue

ruleset e: entry_t; t: socket_t do
  rule "snoop issuer sends a snoop"
    entry[e].busy & entry[e].snoop[t] != SNOOP_NONE & inbox_space(t)
  ==>
  begin
    if entry[e].snoop[t] = SNP_INV then
      post(t, MAIL_INV, hbm.word.tag, 0, e);
    else
      post(t, MAIL_RECALL, hbm.word.tag, 0, e);
    end;
    undefine inbox[t].slot[inbox[t].count - 1].version;
    entry[e].waiting[t] := entry[e].snoop[t];
    entry[e].snoop[t] := SNOOP_NONE;
  end;
end;

-- Messages on msh_wb

ruleset e: entry_t; t: socket_t do
  rule "tracker takes a snoop answer"
    wb_link[e].answer[t] != ANSWER_NONE
  ==>
  begin
    alias
      this: entry[e]
    do
      if !this.busy | this.waiting[t] = SNOOP_NONE then
        error "snoop answer for an entry that is not waiting for it";
      end;
      if wb_link[e].answer[t] = WB_RECALL then
        if this.waiting[t] != SNP_RECALL then
          error "WB_RECALL answering SNP_INV";
        end;
        this.recalled := true;
        this.recall_version := wb_link[e].answer_version[t];
      end;
      wb_link[e].answer[t] := ANSWER_NONE;
      undefine wb_link[e].answer_version[t];
      this.waiting[t] := SNOOP_NONE;
      if snoops_done(e) then
        finish_read(e);
      end;
    end;
  end;
end;

ruleset e: entry_t do
  alias
    this: entry[e]
  do

    rule "tracker takes WB_DATA"
      wb_link[e].data
    ==>
    begin
      if !this.busy | this.op != WB | this.response != RSP_WB_GO | this.data_in then
        error "WB_DATA for an entry that is not waiting for it";
      end;
      this.data_in := true;
      this.data_version := wb_link[e].data_version;
      this.data_base := wb_link[e].data_base;
      wb_link[e].data := false;
      undefine wb_link[e].data_version;
      undefine wb_link[e].data_base;
        end;

    rule "tracker takes WB_FILL"
      wb_link[e].fill
    ==>
    var
      word: tag_word_t;
    begin
      if !this.busy | !this.fill_due then
        error "WB_FILL for an entry that is not waiting for it";
      end;
      word.valid := true;
      word.tag := this.line;
      word.dirty := false;
      if this.op = RD_X then
        set_owner(word, this.socket);
      else
        word.state := DIR_S;
        for t: socket_t do
          word.vector[t] := (t = this.socket);
        end;
      end;
      this.write := true;
      this.write_word := word;
      this.write_version := wb_link[e].fill_version;
      this.fill_due := false;
      wb_link[e].fill := false;
      undefine wb_link[e].fill_version;
    end;

  end;
end;

-- Tag word read

-- An uncorrectable word is drawn at the read that finds it, because only a read can see
-- it and a write in between replaces the whole word.
ruleset e: entry_t; uncorrectable: boolean do
  alias
    this: entry[e]
  do

    rule "entry reads the tag word"
      this.busy & this.rank = 0 & !this.read & (this.op != WB | this.response = RSP_WB_GO)
    ==>
    begin
      this.read := true;
      -- Clear the stored word once it is poisoned, because nothing reads it until the scrub
      -- rewrites it, and a single value keeps the states few.
      if poisoned | uncorrectable then
        poisoned := true;
        clear_word(hbm.word);
        undefine hbm.data;
        this.outcome := OUTCOME_POISON;
        if this.op != WB then
          this.response := RSP_POISON;
          this.answered := true;
        end;
      elsif this.op = WB then
        if holds_line(this.line) & hbm.word.state = DIR_R & hbm.word.vector[this.socket] then
          this.outcome := OUTCOME_MERGE;
        else
          this.outcome := OUTCOME_STALE;
        end;
      else
        if holds_line(this.line) then
          this.outcome := OUTCOME_HIT;
          if hbm.word.state = DIR_R & !hbm.word.vector[this.socket] then
            for t: socket_t do
              if hbm.word.vector[t] then
                this.snoop[t] := SNP_RECALL;
              end;
            end;
          elsif this.op = RD_X & hbm.word.state = DIR_S then
            for t: socket_t do
              if hbm.word.vector[t] & t != this.socket then
                this.snoop[t] := SNP_INV;
              end;
            end;
          end;
        else
          this.outcome := OUTCOME_MISS;
          if hbm.word.valid then
            for t: socket_t do
              if hbm.word.vector[t] then
                if hbm.word.state = DIR_R then
                  this.snoop[t] := SNP_RECALL;
                else
                  this.snoop[t] := SNP_INV;
                end;
              end;
            end;
          end;
        end;
        if snoops_done(e) then
          finish_read(e);
        end;
      end;
    end;

  end;
end;

-- Scrub

-- Software scrubs only after every socket has given up the lines of the set and taken
-- every response, and it accepts the DDR5 copies as the lines' contents from then on.
rule "software scrubs the set"
  poisoned
  & forall e: entry_t do !entry[e].busy end
  & forall t: socket_t do
      inbox[t].count = 0 & forall l: line_t do cache[t][l].state = CACHE_I end
    end
==>
begin
  clear_word(hbm.word);
  undefine hbm.data;
  poisoned := false;
  for l: line_t do
    latest[l] := ddr[l];
  end;
end;

-- Ownership

invariant "at most one owner and no sharer beside an owner"
  forall l: line_t do
    forall t: socket_t do
      (cache[t][l].state = CACHE_OC | cache[t][l].state = CACHE_OM | cache[t][l].state = CACHE_WB)
      ->
      forall u: socket_t do
        u != t -> (cache[u][l].state = CACHE_I | cache[u][l].state = CACHE_WB_STALE)
      end
    end
  end;

-- Data

invariant "every copy in a socket is the latest version"
  forall l: line_t do
    forall t: socket_t do
      (cache[t][l].state = CACHE_S | cache[t][l].state = CACHE_OC
       | cache[t][l].state = CACHE_OM | cache[t][l].state = CACHE_WB)
      -> cache[t][l].version = latest[l]
    end
  end;

function replacing(): boolean;
begin
  return exists e: entry_t do
    entry[e].busy & entry[e].read & entry[e].outcome = OUTCOME_MISS
  end;
end;

invariant "a clean HBM line equals its DDR5 copy"
  (hbm.word.valid & !hbm.word.dirty & !poisoned & !replacing())
  -> ddr[hbm.word.tag] = hbm.data;

function latest_kept(l: line_t): boolean;
begin
  if ddr[l] = latest[l] then
    return true;
  end;
  if holds_line(l) & hbm.data = latest[l] then
    return true;
  end;
  for t: socket_t do
    if cache[t][l].state != CACHE_I & cache[t][l].version = latest[l] then
      return true;
    end;
    for i: 0..INBOX_DEPTH - 1 do
      if i < inbox[t].count & inbox[t].slot[i].kind = MAIL_DATA
         & inbox[t].slot[i].line = l & inbox[t].slot[i].version = latest[l] then
        return true;
      end;
    end;
  end;
  for e: entry_t do
    alias
      this: entry[e]
    do
      if this.busy then
        if this.victim & this.victim_line = l & this.victim_version = latest[l] then
          return true;
        end;
        if this.line = l then
          if this.write & this.write_version = latest[l] then
            return true;
          end;
          if this.data_in & this.data_version = latest[l] then
            return true;
          end;
          if wb_link[e].data & wb_link[e].data_version = latest[l] then
            return true;
          end;
        end;
        if this.recalled & holds_line(l) & this.recall_version = latest[l] then
          return true;
        end;
        for t: socket_t do
          if wb_link[e].answer[t] = WB_RECALL & holds_line(l)
             & wb_link[e].answer_version[t] = latest[l] then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "the latest version of every line is kept somewhere"
  poisoned | forall l: line_t do latest_kept(l) end;

-- Inclusion

function covered(t: socket_t; l: line_t): boolean;
begin
  if exists e: entry_t do
       entry[e].busy & entry[e].op != WB & entry[e].socket = t & entry[e].line = l
     end then
    return true;
  end;
  if !holds_line(l) then
    return false;
  end;
  if cache[t][l].state = CACHE_S then
    return hbm.word.state != DIR_I & hbm.word.vector[t];
  end;
  return hbm.word.state = DIR_R & hbm.word.vector[t];
end;

invariant "every line held by a socket is in HBM with that socket in its directory"
  poisoned
  | forall t: socket_t do
      forall l: line_t do
        (cache[t][l].state = CACHE_S | cache[t][l].state = CACHE_OC
         | cache[t][l].state = CACHE_OM | cache[t][l].state = CACHE_WB)
        -> covered(t, l)
      end
    end;

-- Progress

liveness "the tracker and every link can drain"
  forall e: entry_t do !entry[e].busy & !wb_link[e].data & !wb_link[e].fill end
  & forall t: socket_t do request_queue[t].count = 0 & inbox[t].count = 0 end;

-- Scenarios that must be reached

cover "a writeback races a recall"
  exists t: socket_t do exists l: line_t do cache[t][l].state = CACHE_WB_STALE end end;

cover "a stale writeback is dropped"
  exists e: entry_t do
    entry[e].busy & entry[e].read & entry[e].outcome = OUTCOME_STALE & entry[e].data_in
  end;

cover "a miss replaces a line recalled from its owner"
  exists e: entry_t do
    entry[e].busy & entry[e].read & entry[e].outcome = OUTCOME_MISS & entry[e].recalled
  end;

cover "the tracker and every request queue are full"
  forall e: entry_t do entry[e].busy end
  & forall t: socket_t do request_queue[t].count = REQUEST_DEPTH end;

cover "the tracker and every inbox are full"
  forall e: entry_t do entry[e].busy end
  & forall t: socket_t do inbox[t].count = INBOX_DEPTH end;

cover "a request is poisoned"
  exists e: entry_t do entry[e].busy & entry[e].read & entry[e].outcome = OUTCOME_POISON end;
