-- Sizes are scaled down so that requests collide within a few records. A word
-- is two bytes and the history four words, records are two or three bytes, and
-- byte 0 of a record stands for its length prefix and byte 1 for its embedded
-- sequence number.
const
  WORD_BYTES : 2;
  WORDS      : 4;
  HIST       : 8;
  MSPAN      : 32;
  ENTRIES    : 4;
  TAGS       : 2;
  SEQS       : 16;
  LEN_MAX    : 3;
  CAPACITY   : 4;
  FIFO_DEPTH : 2;
  BUF_WORDS  : 4;
  RECORDS    : 5;
  SRAM_RESETS : 1;

  -- design switches, set to 1 only by the fault runs
  FRONTIER_EXACT : 0;
  NO_RECHECK     : 0;
  NO_LOSS_WINDOW : 0;
  NO_REWIND      : 0;
  NO_DRAIN       : 0;
  NO_FIFO_ORDER  : 0;
  LIVE_NEWEST    : 0;
  DROP_SKIPS     : 0;

type
  maddr_t  : 0..MSPAN-1;
  seq_t    : 0..SEQS-1;
  word_t   : 0..WORDS-1;
  bank_t   : 0..1;
  len_t    : 2..LEN_MAX;
  off_t    : 0..LEN_MAX-1;
  tag_t    : 0..BUF_WORDS-1;

  byte_t : record
    garbage : boolean;
    seq     : seq_t;
    off     : off_t;
    len     : len_t;
  end;
  wordval_t : array [0..WORD_BYTES-1] of byte_t;

  cmd_t : record
    read : boolean;
    word : word_t;
    base : maddr_t;
    data : wordval_t;
    tag  : tag_t;
  end;
  fifo_t : record
    count : 0..FIFO_DEPTH;
    entry : array [0..FIFO_DEPTH-1] of cmd_t;
  end;

  entry_t : record
    valid : boolean;
    tag   : 0..TAGS-1;
    addr  : maddr_t;
  end;

  avail_t    : enum { AV_OK, AV_NOT_YET, AV_MISSING, AV_LOST };
  bufstate_t : enum { B_NONE, B_PEND, B_DATA, B_ERR };
  bufword_t : record
    state : bufstate_t;
    data  : wordval_t;
  end;
  lstate_t : enum { L_IDLE, L_RECORD };
  rstate_t : enum { R_IDLE, R_HEADER, R_BODY, R_DRAIN };

var
  -- history banks and their command FIFOs
  mem     : array [word_t] of wordval_t;
  fifo    : array [bank_t] of fifo_t;
  sram_up : boolean;

  -- feed logger
  logged_any : boolean;
  newest     : seq_t;
  pos        : maddr_t;
  frontier   : maddr_t;
  partial    : wordval_t;
  lstate     : lstate_t;
  rec_seq    : seq_t;
  rec_len    : len_t;
  rec_start  : maddr_t;
  rec_done   : 0..LEN_MAX;
  rec_word   : wordval_t;
  logged     : 0..RECORDS;
  gap_left   : boolean;
  reset_left : boolean;
  index      : array [0..ENTRIES-1] of entry_t;
  loss_valid : boolean;
  loss_from  : maddr_t;
  loss_to    : maddr_t;

  -- range reader
  rstate     : rstate_t;
  job_seq    : seq_t;
  job_two    : boolean;
  job_newest : seq_t;
  start      : maddr_t;
  cursor     : maddr_t;
  span       : 0..CAPACITY+2;
  records    : 0..2;
  rlen       : array [0..1] of len_t;
  rpos       : array [0..1] of maddr_t;
  hdr_len    : len_t;
  buf        : array [tag_t] of bufword_t;

function madd(a : maddr_t; n : 0..MSPAN) : maddr_t;
begin
  return (a + n) % MSPAN;
end;

function back(a : maddr_t) : maddr_t;
begin
  -- bytes from a up to the frontier
  return (frontier + MSPAN - a) % MSPAN;
end;

function seq_back(s : seq_t) : seq_t;
begin
  return (newest + SEQS - s) % SEQS;
end;

function word_of(a : maddr_t) : word_t;
begin
  return (a / WORD_BYTES) % WORDS;
end;

function bank_of(a : maddr_t) : bank_t;
begin
  return (a / WORD_BYTES) % 2;
end;

function tag_of(a : maddr_t) : 0..MSPAN;
begin
  -- buffer word holding byte a of the current job
  return ((a / WORD_BYTES) + (MSPAN / WORD_BYTES) - (start / WORD_BYTES)) % (MSPAN / WORD_BYTES);
end;

function lookup(s : seq_t; n : 0..CAPACITY+2; var a : maddr_t) : avail_t;
var e : entry_t;
var d : maddr_t;
begin
  if !logged_any then return AV_NOT_YET; endif;
  if seq_back(s) >= SEQS / 2 then return AV_NOT_YET; endif;
  if seq_back(s) >= ENTRIES then return AV_MISSING; endif;
  e := index[s % ENTRIES];
  if !e.valid | e.tag != (s / ENTRIES) % TAGS then return AV_MISSING; endif;
  a := e.addr;
  d := back(e.addr);
  if d > HIST | d < n then return AV_MISSING; endif;
  if loss_valid & back(loss_to) < d & d - (n = 0 ? 1 : n) < back(loss_from) then return AV_LOST; endif;
  return AV_OK;
end;

function byte_at(a : maddr_t) : byte_t;
var t : 0..MSPAN;
begin
  t := tag_of(a);
  assert t < BUF_WORDS & buf[t].state = B_DATA "byte outside the data read";
  return buf[t].data[a % WORD_BYTES];
end;

function words_ready(a : maddr_t; n : 1..LEN_MAX) : boolean;
var t : 0..MSPAN;
begin
  for i : 0..LEN_MAX-1 do
    if i < n then
      t := tag_of(madd(a, i));
      if t >= BUF_WORDS then return false; endif;
      if buf[t].state != B_DATA then return false; endif;
    endif;
  endfor;
  return true;
end;

function words_failed(a : maddr_t; n : 1..LEN_MAX) : boolean;
var t : 0..MSPAN;
begin
  for i : 0..LEN_MAX-1 do
    if i < n then
      t := tag_of(madd(a, i));
      if t < BUF_WORDS then
        if buf[t].state = B_ERR then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

function pending_reads() : boolean;
begin
  for t : tag_t do
    if buf[t].state = B_PEND then return true; endif;
  endfor;
  return false;
end;

procedure clear_word(var w : wordval_t);
begin
  for i : 0..WORD_BYTES-1 do
    w[i].garbage := true;
    undefine w[i].seq;
    undefine w[i].off;
    undefine w[i].len;
  endfor;
end;

procedure clear_buffer();
begin
  for t : tag_t do
    buf[t].state := B_NONE;
    undefine buf[t].data;
  endfor;
end;

procedure push(b : bank_t; c : cmd_t);
begin
  assert fifo[b].count < FIFO_DEPTH "bank fifo overflow";
  fifo[b].entry[fifo[b].count] := c;
  fifo[b].count := fifo[b].count + 1;
end;

procedure pop(b : bank_t; k : 0..FIFO_DEPTH-1);
begin
  for i : 0..FIFO_DEPTH-2 do
    if i >= k then fifo[b].entry[i] := fifo[b].entry[i+1]; endif;
  endfor;
  undefine fifo[b].entry[FIFO_DEPTH-1];
  fifo[b].count := fifo[b].count - 1;
end;

procedure finish_job();
begin
  rstate := R_DRAIN;
  undefine job_seq;
  undefine job_two;
  undefine job_newest;
  undefine cursor;
  undefine span;
  undefine records;
  undefine rlen;
  undefine rpos;
  undefine hdr_len;
end;

-- check the bytes that a datagram carries against the records logged
procedure deliver();
var b : byte_t;
begin
  for r : 0..1 do
    if r < records then
      for i : 0..LEN_MAX-1 do
        if i < rlen[r] then
          b := byte_at(madd(rpos[r], i));
          assert !b.garbage & b.seq = (job_seq + r) % SEQS & b.off = i & b.len = rlen[r]
            "datagram carries a byte that is not its record's";
        endif;
      endfor;
    endif;
  endfor;
end;

-- the post-read check, made once the last read of the datagram is granted
procedure close_datagram();
var a : maddr_t;
begin
  if records > 0 then
    if NO_RECHECK = 1 | lookup(job_seq, span, a) = AV_OK then
      deliver();
    endif;
  endif;
  finish_job();
end;

procedure restart();
begin
  for w : word_t do clear_word(mem[w]); endfor;
  for b : bank_t do
    fifo[b].count := 0;
    undefine fifo[b].entry;
  endfor;
  sram_up := true;
  logged_any := false;
  undefine newest;
  pos := 0;
  frontier := 0;
  clear_word(partial);
  lstate := L_IDLE;
  undefine rec_seq; undefine rec_len; undefine rec_start; undefine rec_done; undefine rec_word;
  logged := 0;
  gap_left := true;
  reset_left := SRAM_RESETS = 1;
  for i : 0..ENTRIES-1 do
    index[i].valid := false;
    undefine index[i].tag;
    undefine index[i].addr;
  endfor;
  loss_valid := false;
  undefine loss_from; undefine loss_to;
  rstate := R_IDLE;
  undefine job_seq; undefine job_two; undefine job_newest; undefine start; undefine cursor; undefine span;
  undefine records; undefine rlen; undefine rpos; undefine hdr_len;
  clear_buffer();
end;

startstate
begin
  restart();
end;

-- feed logger

ruleset gap : 1..2; len : len_t do
  rule "logger starts a record"
    lstate = L_IDLE & logged < RECORDS & (gap = 1 | logged_any & gap_left)
  ==>
  var s : seq_t;
  begin
    if logged_any then s := (newest + gap) % SEQS; else s := 0; endif;
    if gap = 2 then gap_left := false; endif;
    logged := logged + 1;
    lstate := L_RECORD;
    rec_seq := s;
    rec_len := len;
    rec_start := pos;
    rec_done := 0;
    rec_word := partial;
  end;
endruleset;

rule "logger write granted"
  lstate = L_RECORD & sram_up & fifo[bank_of(pos)].count < FIFO_DEPTH
==>
var c : cmd_t;
var base : maddr_t;
var fill : maddr_t;
var ahead : maddr_t;
begin
  base := pos - pos % WORD_BYTES;
  for i : 0..WORD_BYTES-1 do
    if i >= pos % WORD_BYTES & rec_done < rec_len then
      partial[i].garbage := false;
      partial[i].seq := rec_seq;
      partial[i].off := rec_done;
      partial[i].len := rec_len;
      rec_done := rec_done + 1;
      pos := madd(pos, 1);
    endif;
  endfor;

  c.read := false;
  c.word := word_of(base);
  c.base := base;
  c.data := partial;
  undefine c.tag;
  push(bank_of(base), c);

  if FRONTIER_EXACT = 1 then fill := pos; else fill := madd(base, WORD_BYTES); endif;
  ahead := (fill + MSPAN - frontier) % MSPAN;
  if ahead < MSPAN / 2 then frontier := fill; endif;
  if loss_valid & back(loss_to) >= HIST then
    loss_valid := false;
    undefine loss_from;
    undefine loss_to;
  endif;

  if pos % WORD_BYTES = 0 then clear_word(partial); endif;

  if rec_done = rec_len then
    index[rec_seq % ENTRIES].valid := true;
    index[rec_seq % ENTRIES].tag := (rec_seq / ENTRIES) % TAGS;
    index[rec_seq % ENTRIES].addr := rec_start;
    newest := rec_seq;
    logged_any := true;
    lstate := L_IDLE;
    undefine rec_seq; undefine rec_len; undefine rec_start; undefine rec_done; undefine rec_word;
  endif;
end;

-- sram side

ruleset b : bank_t; k : 0..FIFO_DEPTH-1 do
  rule "bank executes a command"
    sram_up & k < fifo[b].count & (k = 0 | NO_FIFO_ORDER = 1)
  ==>
  var c : cmd_t;
  begin
    c := fifo[b].entry[k];
    pop(b, k);
    if c.read then
      assert buf[c.tag].state = B_PEND "read data for a tag that is not outstanding";
      buf[c.tag].state := B_DATA;
      buf[c.tag].data := mem[c.word];
    else
      mem[c.word] := c.data;
    endif;
  end;
endruleset;

rule "sram domain reset"
  sram_up & reset_left
==>
var oldest : maddr_t;
var lost : boolean;
begin
  lost := false;
  oldest := 0;
  for b : bank_t do
    for k : 0..FIFO_DEPTH-1 do
      if k < fifo[b].count then
        if fifo[b].entry[k].read then
          buf[fifo[b].entry[k].tag].state := B_ERR;
        else
          if !lost | back(fifo[b].entry[k].base) > oldest then
            oldest := back(fifo[b].entry[k].base);
          endif;
          lost := true;
        endif;
      endif;
    endfor;
    fifo[b].count := 0;
    undefine fifo[b].entry;
  endfor;

  if lost & NO_LOSS_WINDOW = 0 then
    if loss_valid then
      if back(loss_from) > oldest then oldest := back(loss_from); endif;
    endif;
    loss_valid := true;
    loss_from := (frontier + MSPAN - oldest) % MSPAN;
    loss_to := frontier;
  endif;

  if lstate = L_RECORD then
    if DROP_SKIPS = 1 then
      pos := frontier;
      clear_word(partial);
    elsif NO_REWIND = 0 then
      -- rewind, so that the next record overwrites the dropped one
      pos := rec_start;
      partial := rec_word;
    endif;
    lstate := L_IDLE;
    undefine rec_seq; undefine rec_len; undefine rec_start; undefine rec_done; undefine rec_word;
  endif;

  sram_up := false;
  reset_left := false;
end;

rule "sram domain out of reset"
  !sram_up
==>
begin
  sram_up := true;
end;

-- range reader

ruleset back_by : 0..5; two : boolean do
  rule "reader dispatch"
    rstate = R_IDLE & logged_any
  ==>
  var s : seq_t;
  var a : maddr_t;
  begin
    s := (newest + SEQS + 1 - back_by) % SEQS;
    if lookup(s, 0, a) = AV_OK then
      job_seq := s;
      job_two := two;
      job_newest := newest;
      start := a;
      cursor := a;
      span := 0;
      records := 0;
      undefine rlen;
      undefine rpos;
      rstate := R_HEADER;
    endif;
  end;
endruleset;

ruleset t : tag_t do
  rule "reader read granted"
    (rstate = R_HEADER | rstate = R_BODY) & sram_up & buf[t].state = B_NONE
    & t <= tag_of(madd(cursor, (rstate = R_HEADER ? 1 : hdr_len - 1)))
    & fifo[bank_of(madd(start - start % WORD_BYTES, t * WORD_BYTES))].count < FIFO_DEPTH
  ==>
  var c : cmd_t;
  var base : maddr_t;
  begin
    base := madd(start - start % WORD_BYTES, t * WORD_BYTES);
    c.read := true;
    c.word := word_of(base);
    undefine c.base;
    undefine c.data;
    c.tag := t;
    push(bank_of(base), c);
    buf[t].state := B_PEND;
  end;
endruleset;

ruleset seen_match : boolean do
  rule "reader parses a record header"
    rstate = R_HEADER & (words_ready(cursor, 2) | words_failed(cursor, 2))
  ==>
  var p : byte_t;
  var q : byte_t;
  var match : boolean;
  begin
    if words_failed(cursor, 2) then
      close_datagram();
      return;
    endif;

    p := byte_at(cursor);
    q := byte_at(madd(cursor, 1));
    if span < (cursor + MSPAN - start) % MSPAN + 2 then
      span := (cursor + MSPAN - start) % MSPAN + 2;
    endif;

    -- a byte that is not an embedded sequence number may still hold the expected value
    if !q.garbage & q.off = 1 then
      if seen_match then return; endif;
      match := q.seq = (job_seq + records) % SEQS;
    else
      match := seen_match;
    endif;
    if p.garbage | p.off != 0 then
      hdr_len := LEN_MAX;
    else
      hdr_len := p.len;
    endif;

    if !match | (cursor + MSPAN - start) % MSPAN + hdr_len > CAPACITY then
      close_datagram();
    else
      rstate := R_BODY;
    endif;
  end;
endruleset;

rule "reader takes a record"
  rstate = R_BODY & (words_ready(cursor, hdr_len) | words_failed(cursor, hdr_len))
==>
var more : boolean;
begin
  if words_failed(cursor, hdr_len) then
    close_datagram();
    return;
  endif;

  rlen[records] := hdr_len;
  rpos[records] := cursor;
  records := records + 1;
  cursor := madd(cursor, hdr_len);
  if span < (cursor + MSPAN - start) % MSPAN then
    span := (cursor + MSPAN - start) % MSPAN;
  endif;
  undefine hdr_len;

  -- serve only records published before the dispatch lookup, because a word
  -- read earlier can hold stale bytes of a record published since
  if LIVE_NEWEST = 0 then
    more := (job_newest + SEQS - job_seq - records) % SEQS < SEQS / 2;
  else
    more := seq_back((job_seq + records) % SEQS) < SEQS / 2;
  endif;
  if records < 2 & job_two & more then
    rstate := R_HEADER;
  else
    close_datagram();
  endif;
end;

rule "reader drained"
  rstate = R_DRAIN & (!pending_reads() | NO_DRAIN = 1)
==>
begin
  clear_buffer();
  undefine start;
  rstate := R_IDLE;
end;

-- Once the run is complete and every agent is idle, the model starts over, so
-- any state from which nothing can progress is reported as a deadlock.
rule "run complete"
  logged = RECORDS & lstate = L_IDLE & rstate = R_IDLE & sram_up
  & fifo[0].count = 0 & fifo[1].count = 0
==>
begin
  restart();
end;
