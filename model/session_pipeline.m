-- Buckets are scaled down. The depth is 2, a frame at the size limit takes 2
-- and a first frame 1 or 2, the rate is 1 per microsecond, the build allowance
-- is 1 us and a microsecond is at least four cycles.
const
  STAGES     : 8;
  SLOTS      : 3;
  DEPTH      : 2;
  FULL       : 2;
  ALLOW      : 1;
  LEVEL_MIN  : -2;
  AGE_MAX    : 6;
  TICK_CYCLES : 4;
  GENS       : 4;
  VERSIONS   : 10;
  LAST_SEQ   : 1;
  REQUESTS   : 2;
  SIDE       : 5;
  EVENTS     : 3;
  COMMANDS   : 2;

  -- run shape, set per configuration
  PORT_LOSS  : 1;
  TX_RESETS  : 0;

  -- design switches, set to 1 only by the fault runs
  SHORT_LEVEL_BYPASS : 0;
  NO_RANGE_ABORT     : 0;
  STALE_IGNORED      : 0;
  STRICT_REPLACED    : 0;
  EARLY_HANDOFF      : 0;

type
  age_t     : 0..AGE_MAX;
  level_t   : LEVEL_MIN..DEPTH;
  wire_t    : 1..FULL;
  gen_t     : 0..GENS-1;
  ver_t     : 0..VERSIONS-1;
  slot_t    : 0..SLOTS-1;
  seqpos_t  : 0..LAST_SEQ+1;
  stage_t   : 0..STAGES-1;

  kind_t : enum { K_NONE, K_START, K_DONE, K_CANCELLED, K_READER, K_ACCEPT,
                  K_DISPATCH, K_EVALUATE, K_DROP, K_TX_DOWN, K_RECOVER };

  flags_t : record
    pending    : boolean;
    first      : boolean;
    in_flight  : boolean;
    first_wait : boolean;
    due        : boolean;
    in_wheel   : boolean;
    gen        : gen_t;
    wait_len   : wire_t;
  end;

  op_t : record
    kind      : kind_t;
    slot      : slot_t;
    t_age     : age_t;
    wire      : wire_t;
    gen       : gen_t;
    first     : boolean;
    next      : seqpos_t;
    done      : boolean;
    ver       : ver_t;
    ram_last  : age_t;
    ram_lastv : ver_t;
    ram_level : level_t;
    ram_levv  : ver_t;
    ram_flags : flags_t;
    ram_flagv : ver_t;
    last_new  : age_t;
    elapsed   : age_t;
    level_new : level_t;
    flags_new : flags_t;
    range_wr  : boolean;
    range_val : seqpos_t;
    seq_read  : seqpos_t;
  end;

  written_t : record
    valid : boolean;
    last  : age_t;
    level : level_t;
    flags : flags_t;
    ver   : ver_t;
    range : boolean;
    range_act : boolean;
  end;

  state_t : enum { E_FREE, E_BUILD, E_READY, E_START, E_CANCEL, E_RECOVER };
  entry_t : record
    state    : state_t;
    prior    : state_t;
    stale    : boolean;
    first    : boolean;
    handed   : boolean;
    charged  : boolean;
    queued   : boolean;
    issued   : boolean;
    gen      : gen_t;
    wire     : wire_t;
    seq      : seqpos_t;
    replaced : boolean;
    started  : boolean;
  end;

  side_t : record
    valid   : boolean;
    handoff : boolean;
    slot    : slot_t;
    first   : boolean;
    wait    : 0..FULL-LEVEL_MIN;
    age     : age_t;
  end;

  queue_t : record
    valid   : boolean;
    slot    : slot_t;
    earliest : 0..FULL-LEVEL_MIN;
  end;

  command_t : record
    cancel   : boolean;
    slot     : slot_t;
    earliest : 0..FULL-LEVEL_MIN;
  end;

  event_t : record
    kind  : kind_t;
    slot  : slot_t;
    wire  : wire_t;
    t_age : age_t;
  end;

  port_slot_t : record
    loaded   : boolean;
    started  : boolean;
    earliest : 0..FULL-LEVEL_MIN;
  end;

var
  -- session RAMs and the written-record history for the bypasses
  ram_last   : age_t;
  ram_lastv  : ver_t;
  ram_level  : level_t;
  ram_levv   : ver_t;
  ram_flags  : flags_t;
  ram_flagv  : ver_t;
  ram_seq    : seqpos_t;
  written    : array [0..5] of written_t;

  -- pipeline and its sources
  stage      : array [stage_t] of op_t;
  side       : array [1..SIDE] of side_t;
  bm_first   : boolean;
  bm_cont    : boolean;
  proposal   : boolean;
  proposing  : boolean;
  wheel      : boolean;
  wake       : boolean;
  accept_req : boolean;
  drop_req   : boolean;
  down_req   : boolean;
  recovering : boolean;

  -- slot table, hand-off and cancel queues
  entry      : array [slot_t] of entry_t;
  handoff    : array [boolean] of queue_t;
  cancel     : array [slot_t] of boolean;

  -- range reader
  job_valid  : boolean;
  job        : record slot : slot_t; gen : gen_t; first : boolean; seq : seqpos_t; end;
  result     : boolean;
  res        : record slot : slot_t; gen : gen_t; first : boolean; wire : wire_t; next : seqpos_t; done : boolean; end;

  -- client port
  port_up    : boolean;
  tx_up      : boolean;
  tx_core_up : boolean;
  pslot      : array [slot_t] of port_slot_t;
  busy       : boolean;
  busy_slot  : slot_t;
  command    : array [0..COMMANDS-1] of command_t;
  commands   : 0..COMMANDS;
  event      : array [0..EVENTS-1] of event_t;
  events     : 0..EVENTS;

  -- cycles since the last microsecond tick
  since_tick : 0..TICK_CYCLES;

  -- run budget
  requests   : 0..REQUESTS;
  losses     : 0..1;
  tx_resets  : 0..1;

function sat_add(a : age_t; b : 0..AGE_MAX) : age_t;
begin
  if a + b > AGE_MAX then return AGE_MAX; endif;
  return a + b;
end;

function min_level(a : -8..8) : level_t;
begin
  if a > DEPTH then return DEPTH; endif;
  assert a >= LEVEL_MIN "bucket level below its range";
  return a;
end;

function writes_range(k : kind_t) : boolean;
begin
  return k = K_ACCEPT | k = K_READER | k = K_RECOVER;
end;

function session_op(k : kind_t) : boolean;
begin
  return k != K_NONE & k != K_TX_DOWN;
end;

procedure clear_op(var o : op_t);
begin
  undefine o;
  o.kind := K_NONE;
end;

procedure clear_entry(s : slot_t);
begin
  undefine entry[s];
  entry[s].state := E_FREE;
end;

function frame_in_flight_count() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if (entry[s].state = E_BUILD & !entry[s].stale) | entry[s].state = E_READY
       | (entry[s].state = E_CANCEL & !entry[s].started) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function class_open(first : boolean) : boolean;
begin
  for s : slot_t do
    if entry[s].state = E_BUILD | entry[s].state = E_READY | entry[s].state = E_CANCEL then
      if entry[s].first = first then return false; endif;
    endif;
  endfor;
  return true;
end;

function free_slot_exists() : boolean;
begin
  for s : slot_t do
    if entry[s].state = E_FREE then return true; endif;
  endfor;
  return false;
end;

function first_free_slot() : slot_t;
begin
  for s : slot_t do
    if entry[s].state = E_FREE then return s; endif;
  endfor;
  error "no free slot";
end;

function ready_first(f : flags_t) : boolean;
begin
  return f.pending & f.first & !f.in_flight & !f.first_wait;
end;

function ready_cont(f : flags_t) : boolean;
begin
  return f.pending & !f.first & f.due & !f.in_flight;
end;

procedure push_event(k : kind_t; s : slot_t; w : wire_t);
begin
  assert events < EVENTS "port event FIFO overflow";
  event[events].kind := k;
  event[events].slot := s;
  event[events].wire := w;
  event[events].t_age := 0;
  events := events + 1;
end;

procedure pop_event();
begin
  for i : 0..EVENTS-2 do event[i] := event[i+1]; endfor;
  undefine event[EVENTS-1];
  events := events - 1;
end;

procedure push_command(c : boolean; s : slot_t; e : 0..FULL-LEVEL_MIN);
begin
  assert commands < COMMANDS "port command FIFO overflow";
  command[commands].cancel := c;
  command[commands].slot := s;
  if c then undefine command[commands].earliest; else command[commands].earliest := e; endif;
  commands := commands + 1;
end;

procedure pop_command();
begin
  for i : 0..COMMANDS-2 do command[i] := command[i+1]; endfor;
  undefine command[COMMANDS-1];
  commands := commands - 1;
end;

-- prepared frame of the session dropped by an accept or a port drop
procedure drop_frame(var f : flags_t);
begin
  for s : slot_t do
    if entry[s].state != E_FREE & !entry[s].stale then
      if entry[s].state = E_BUILD then
        entry[s].stale := true;
        entry[s].replaced := true;
        f.in_flight := false;
      elsif entry[s].state = E_READY & !entry[s].handed then
        entry[s].replaced := true;
        clear_entry(s);
        for r : boolean do
          if handoff[r].valid & handoff[r].slot = s then
            undefine handoff[r];
            handoff[r].valid := false;
          endif;
        endfor;
        f.in_flight := false;
      elsif entry[s].state = E_READY then
        entry[s].replaced := true;
        entry[s].state := E_CANCEL;
        cancel[s] := true;
      endif;
    endif;
  endfor;
end;

-- charge a frame, which must have started unless a TX reset hid whether it did
procedure charge(s : slot_t; by_recovery : boolean);
begin
  assert !entry[s].replaced | entry[s].started
    | (by_recovery & entry[s].prior = E_CANCEL & STRICT_REPLACED = 0)
    "a replaced frame is charged";
  entry[s].charged := true;
end;

-- S2: time
procedure stage_time(var o : op_t);
var last : age_t;
var lastv : ver_t;
var found : boolean;
var t : age_t;
begin
  found := false;
  for i : 3..STAGES-1 do
    if !found & session_op(stage[i].kind) then
      last := stage[i].last_new;
      lastv := stage[i].ver;
      found := true;
    endif;
  endfor;
  for i : 0..1 do
    if !found & written[i].valid then
      last := written[i].last;
      lastv := written[i].ver;
      found := true;
    endif;
  endfor;
  if !found then
    last := o.ram_last;
    lastv := o.ram_lastv;
  endif;
  assert lastv = o.ver + 1 "last_us taken from a stale source";

  if o.kind = K_START then t := o.t_age; else t := 0; endif;
  assert t <= 2 & (last < AGE_MAX | AGE_MAX - t >= DEPTH - LEVEL_MIN) "time difference lost to saturation";
  if t <= last then
    o.elapsed := last - t;
    o.last_new := t;
  else
    o.elapsed := 0;
    o.last_new := last;
  endif;
  undefine o.ram_last;
  undefine o.ram_lastv;
end;

-- S3 and S4: refill and level
procedure stage_level(var o : op_t);
var level : level_t;
var levelv : ver_t;
var found : boolean;
var filled : level_t;
var charge_bytes : 0..FULL;
var window : 0..4;
begin
  found := false;
  for i : 5..STAGES-1 do
    if !found & session_op(stage[i].kind) then
      level := stage[i].level_new;
      levelv := stage[i].ver;
      found := true;
    endif;
  endfor;
  if SHORT_LEVEL_BYPASS = 1 then window := 3; else window := 4; endif;
  for i : 0..3 do
    if !found & i < window & written[i].valid then
      level := written[i].level;
      levelv := written[i].ver;
      found := true;
    endif;
  endfor;
  if !found then
    level := o.ram_level;
    levelv := o.ram_levv;
  endif;
  assert levelv = o.ver + 1 "level taken from a stale source";

  filled := min_level(level + o.elapsed);
  charge_bytes := 0;
  if o.kind = K_START then
    assert filled >= o.wire "a session starts a frame that its bucket does not hold";
    charge_bytes := o.wire;
  elsif o.kind = K_RECOVER then
    if entry[o.slot].prior != E_START & entry[o.slot].handed & !entry[o.slot].charged then
      charge_bytes := entry[o.slot].wire;
    endif;
  endif;
  o.level_new := min_level(filled - charge_bytes);
  undefine o.elapsed;
  undefine o.ram_level;
  undefine o.ram_levv;
end;

-- S5: next_seq read for a dispatch (before the write at the same edge)
procedure stage_check(var o : op_t);
begin
  if o.kind = K_DISPATCH then
    o.seq_read := ram_seq;
  endif;
end;

-- S6: decide
procedure stage_decide(var o : op_t);
var f : flags_t;
var fv : ver_t;
var found : boolean;
var abort : boolean;
var committed : boolean;
var side_busy : boolean;
var s : slot_t;
var wait : 0..FULL-LEVEL_MIN;
begin
  if o.kind = K_TX_DOWN then
    for e : slot_t do
      if entry[e].state = E_BUILD then
        entry[e].stale := true;
      elsif entry[e].state = E_READY | entry[e].state = E_START | entry[e].state = E_CANCEL then
        entry[e].prior := entry[e].state;
        entry[e].state := E_RECOVER;
        entry[e].issued := false;
      endif;
      cancel[e] := false;
    endfor;
    for r : boolean do
      undefine handoff[r];
      handoff[r].valid := false;
    endfor;
    return;
  endif;

  found := false;
  if session_op(stage[7].kind) then
    f := stage[7].flags_new;
    fv := stage[7].ver;
    found := true;
  endif;
  for i : 0..5 do
    if !found & written[i].valid then
      f := written[i].flags;
      fv := written[i].ver;
      found := true;
    endif;
  endfor;
  if !found then
    f := o.ram_flags;
    fv := o.ram_flagv;
  endif;
  assert fv = o.ver + 1 "flags taken from a stale source";
  undefine o.ram_flags;
  undefine o.ram_flagv;

  committed := false;
  side_busy := false;
  o.range_wr := false;

  switch o.kind
  case K_START:
    s := o.slot;
    assert (entry[s].state = E_READY & entry[s].handed) | entry[s].state = E_CANCEL
      "START for a slot that holds no handed frame";
    entry[s].state := E_START;
    charge(s, false);
    cancel[s] := false;
    f.in_flight := false;

  case K_DONE:
    assert entry[o.slot].state = E_START "DONE for a slot that is not under way";
    clear_entry(o.slot);

  case K_CANCELLED:
    assert entry[o.slot].state = E_CANCEL "CANCELLED for a slot that is not cancelling";
    clear_entry(o.slot);
    f.in_flight := false;

  case K_READER:
    s := o.slot;
    assert entry[s].state = E_BUILD "reader result for a slot that is not being built";
    if (entry[s].stale | o.gen != f.gen | entry[s].gen != o.gen) & STALE_IGNORED = 0 then
      clear_entry(s);
      if o.gen = f.gen then f.in_flight := false; endif;
    elsif (o.first & o.level_new >= o.wire) | (!o.first & o.level_new + ALLOW >= o.wire) then
      entry[s].state := E_READY;
      entry[s].handed := false;
      entry[s].charged := false;
      entry[s].queued := false;
      entry[s].wire := o.wire;
      if o.level_new >= o.wire then wait := 0; else wait := o.wire - o.level_new; endif;
      side[1].valid := true;
      side[1].handoff := true;
      side[1].slot := s;
      side[1].first := o.first;
      side[1].wait := wait;
      side[1].age := o.last_new;
      side_busy := true;
      if o.first then f.first := false; endif;
      f.pending := !o.done;
      o.range_wr := true;
      o.range_val := o.next;
    else
      assert o.first "a continuation fails its guard after dispatch";
      clear_entry(s);
      f.in_flight := false;
      f.first_wait := true;
      f.wait_len := o.wire;
    endif;

  case K_ACCEPT:
    drop_frame(f);
    f.gen := (f.gen + 1) % GENS;
    f.pending := true;
    f.first := true;
    f.first_wait := false;
    o.range_wr := true;
    o.range_val := 0;

  case K_DISPATCH:
    abort := false;
    if NO_RANGE_ABORT = 0 then
      if session_op(stage[7].kind) & writes_range(stage[7].kind) then abort := true; endif;
      if written[0].valid & written[0].range then abort := true; endif;
    endif;
    if (o.first & ready_first(f) | !o.first & ready_cont(f)) & !abort & port_up & tx_core_up
       & !recovering & free_slot_exists() & class_open(o.first) & !job_valid & !result then
      assert !(session_op(stage[7].kind) & stage[7].range_wr) & !(written[0].valid & written[0].range_act)
        "dispatch read a stale next_seq";
      s := first_free_slot();
      entry[s].state := E_BUILD;
      entry[s].prior := E_FREE;
      entry[s].stale := false;
      entry[s].first := o.first;
      entry[s].handed := false;
      entry[s].charged := false;
      entry[s].queued := false;
      entry[s].issued := false;
      entry[s].gen := f.gen;
      undefine entry[s].wire;
      entry[s].seq := o.seq_read;
      entry[s].replaced := false;
      entry[s].started := false;
      f.in_flight := true;
      committed := true;
      job_valid := true;
      job.slot := s;
      job.gen := f.gen;
      job.first := o.first;
      job.seq := o.seq_read;
    endif;

  case K_EVALUATE:
    f.in_wheel := false;

  case K_DROP:
    drop_frame(f);
    f.gen := (f.gen + 1) % GENS;
    f.pending := false;
    f.first := false;
    f.first_wait := false;

  case K_RECOVER:
    s := o.slot;
    assert entry[s].state = E_RECOVER "recovery of a slot that is not recovering";
    if entry[s].prior != E_START & entry[s].handed & !entry[s].charged then
      charge(s, true);
    endif;
    if entry[s].prior != E_START then f.in_flight := false; endif;
    if entry[s].gen = f.gen & !entry[s].stale & entry[s].prior != E_CANCEL then
      f.pending := true;
      f.first := entry[s].first;
      f.first_wait := false;
      o.range_wr := true;
      o.range_val := entry[s].seq;
    endif;
    clear_entry(s);
  endswitch;

  -- due, first-frame wait and wheel insertion
  if committed then f.due := false; else f.due := o.level_new + ALLOW >= FULL; endif;
  if f.first_wait & o.kind != K_READER & o.level_new >= f.wait_len then f.first_wait := false; endif;
  if f.pending & !f.in_flight & (f.first ? f.first_wait : !f.due) & !f.in_wheel & !side_busy then
    side[1].valid := true;
    side[1].handoff := false;
    undefine side[1].slot;
    undefine side[1].first;
    undefine side[1].wait;
    undefine side[1].age;
    f.in_wheel := true;
  endif;
  o.flags_new := f;
end;

-- versions count the session operations issued since a value's producer
function older(v : ver_t) : ver_t;
begin
  if v + 1 >= VERSIONS then return VERSIONS - 1; endif;
  return v + 1;
end;

procedure age_all();
begin
  ram_lastv := older(ram_lastv);
  ram_levv := older(ram_levv);
  ram_flagv := older(ram_flagv);
  for i : 0..5 do
    if written[i].valid then written[i].ver := older(written[i].ver); endif;
  endfor;
  for i : 1..STAGES-1 do
    if session_op(stage[i].kind) then
      stage[i].ver := older(stage[i].ver);
      if !isundefined(stage[i].ram_lastv) then stage[i].ram_lastv := older(stage[i].ram_lastv); endif;
      if !isundefined(stage[i].ram_levv) then stage[i].ram_levv := older(stage[i].ram_levv); endif;
      if !isundefined(stage[i].ram_flagv) then stage[i].ram_flagv := older(stage[i].ram_flagv); endif;
    endif;
  endfor;
end;

procedure issue(var o : op_t);
begin
  clear_op(o);

  if down_req then
    o.kind := K_TX_DOWN;
    down_req := false;
    return;
  endif;

  if recovering then
    -- frames that were not under way go first, so the session ends at the oldest
    for pass : 0..1 do
      for s : slot_t do
        if o.kind = K_NONE & entry[s].state = E_RECOVER & !entry[s].issued
           & ((pass = 0) = (entry[s].prior != E_START)) then
          o.kind := K_RECOVER;
          o.slot := s;
          entry[s].issued := true;
        endif;
      endfor;
    endfor;
  endif;

  if o.kind = K_NONE & events > 0 & tx_core_up then
    o.kind := event[0].kind;
    o.slot := event[0].slot;
    if o.kind = K_START then
      o.wire := event[0].wire;
      o.t_age := event[0].t_age;
    endif;
    pop_event();
  endif;

  if o.kind = K_NONE & result then
    o.kind := K_READER;
    o.slot := res.slot;
    o.gen := res.gen;
    o.first := res.first;
    o.wire := res.wire;
    o.next := res.next;
    o.done := res.done;
    result := false;
    undefine res;
  endif;

  if o.kind = K_NONE & accept_req then
    o.kind := K_ACCEPT;
    accept_req := false;
  endif;

  if o.kind = K_NONE & proposal then
    o.kind := K_DISPATCH;
    o.first := bm_first;
    proposal := false;
  endif;

  if o.kind = K_NONE & wake then
    o.kind := K_EVALUATE;
    wake := false;
  endif;

  if o.kind = K_NONE & drop_req then
    o.kind := K_DROP;
    drop_req := false;
  endif;

  if session_op(o.kind) then
    age_all();
    o.ver := 0;
  endif;
end;

procedure restart();
var f : flags_t;
begin
  f.pending := false;
  f.first := false;
  f.in_flight := false;
  f.first_wait := false;
  f.due := true;
  f.in_wheel := false;
  f.gen := 0;
  f.wait_len := FULL;
  ram_last := AGE_MAX;
  ram_lastv := 0;
  ram_level := DEPTH;
  ram_levv := 0;
  ram_flags := f;
  ram_flagv := 0;
  ram_seq := 0;
  for i : 0..5 do
    undefine written[i];
    written[i].valid := false;
  endfor;
  for i : stage_t do clear_op(stage[i]); endfor;
  for i : 1..SIDE do
    undefine side[i];
    side[i].valid := false;
  endfor;
  bm_first := false;
  bm_cont := false;
  proposal := false;
  proposing := false;
  wheel := false;
  wake := false;
  accept_req := false;
  drop_req := false;
  down_req := false;
  recovering := false;
  for s : slot_t do
    clear_entry(s);
    cancel[s] := false;
    undefine pslot[s];
    pslot[s].loaded := false;
  endfor;
  for r : boolean do
    undefine handoff[r];
    handoff[r].valid := false;
  endfor;
  job_valid := false;
  undefine job;
  result := false;
  undefine res;
  port_up := true;
  tx_up := true;
  tx_core_up := true;
  busy := false;
  undefine busy_slot;
  undefine command;
  commands := 0;
  undefine event;
  events := 0;
  since_tick := 0;
  requests := 0;
  losses := 0;
  tx_resets := 0;
end;

startstate
begin
  restart();
end;

-- one core clock edge

rule "cycle"
  true
==>
var o : op_t;
var w : written_t;
var t : side_t;
begin
  -- side pipe output, checked before this cycle's decision
  t := side[SIDE];
  for i : 0..SIDE-2 do side[SIDE-i] := side[SIDE-1-i]; endfor;
  undefine side[1];
  side[1].valid := false;
  if t.valid then
    if t.handoff then
      -- hand-off only while the frame still waits for it
      if entry[t.slot].state = E_READY & !entry[t.slot].queued & !entry[t.slot].handed then
        assert !handoff[t.first].valid "hand-off queue overflow";
        entry[t.slot].queued := true;
        handoff[t.first].valid := true;
        handoff[t.first].slot := t.slot;
        if t.wait > t.age then
          handoff[t.first].earliest := t.wait - t.age;
        else
          handoff[t.first].earliest := 0;
        endif;
      endif;
    else
      wheel := true;
    endif;
  endif;

  -- combinational work of the stages that consume a field
  if session_op(stage[2].kind) then stage_time(stage[2]); endif;
  if session_op(stage[4].kind) then stage_level(stage[4]); endif;
  if session_op(stage[5].kind) then stage_check(stage[5]); endif;
  if stage[6].kind != K_NONE then stage_decide(stage[6]); endif;

  -- write at the end of S7, after the read of S0 and S5 at the same edge
  o := stage[0];
  if session_op(o.kind) then
    o.ram_last := ram_last;
    o.ram_lastv := ram_lastv;
    o.ram_level := ram_level;
    o.ram_levv := ram_levv;
    o.ram_flags := ram_flags;
    o.ram_flagv := ram_flagv;
  endif;

  undefine w;
  w.valid := false;
  if session_op(stage[7].kind) then
    ram_last := stage[7].last_new;
    ram_lastv := stage[7].ver;
    ram_level := stage[7].level_new;
    ram_levv := stage[7].ver;
    ram_flags := stage[7].flags_new;
    ram_flagv := stage[7].ver;
    bm_first := ready_first(stage[7].flags_new);
    bm_cont := ready_cont(stage[7].flags_new);
    w.valid := true;
    w.last := stage[7].last_new;
    w.level := stage[7].level_new;
    w.flags := stage[7].flags_new;
    w.ver := stage[7].ver;
    w.range := writes_range(stage[7].kind);
    w.range_act := stage[7].range_wr;
    if stage[7].range_wr then
      ram_seq := stage[7].range_val;
    endif;
  endif;
  if stage[7].kind = K_DISPATCH then proposing := false; endif;
  for i : 0..4 do written[5-i] := written[4-i]; endfor;
  written[0] := w;

  -- advance the stages and issue
  for i : 0..STAGES-2 do stage[STAGES-1-i] := stage[STAGES-2-i]; endfor;
  stage[1] := o;
  for i : 1..STAGES-1 do
    if session_op(stage[i].kind) then
      if i > 2 then undefine stage[i].ram_last; undefine stage[i].ram_lastv; endif;
      if i > 4 then undefine stage[i].ram_level; undefine stage[i].ram_levv; endif;
      if i > 6 then undefine stage[i].ram_flags; undefine stage[i].ram_flagv; endif;
    endif;
  endfor;
  issue(stage[0]);
  if since_tick < TICK_CYCLES then since_tick := since_tick + 1; endif;
  recovering := down_req;
  for s : slot_t do
    if entry[s].state = E_RECOVER then recovering := true; endif;
  endfor;
  for i : stage_t do
    if stage[i].kind = K_TX_DOWN | stage[i].kind = K_RECOVER then recovering := true; endif;
  endfor;

  -- scheduler proposes once the previous dispatch has left S7
  if !proposing & !proposal & port_up & tx_core_up & !recovering & !job_valid & !result
     & free_slot_exists() & (bm_first & class_open(true) | bm_cont & class_open(false)) then
    proposal := true;
    proposing := true;
  endif;
end;

-- environment

rule "microsecond tick"
  since_tick = TICK_CYCLES
==>
begin
  since_tick := 0;
  ram_last := sat_add(ram_last, 1);
  for i : stage_t do
    if session_op(stage[i].kind) then
      if i >= 1 & i <= 2 then stage[i].ram_last := sat_add(stage[i].ram_last, 1); endif;
      if i >= 3 then stage[i].last_new := sat_add(stage[i].last_new, 1); endif;
      if stage[i].kind = K_START & i <= 2 then stage[i].t_age := sat_add(stage[i].t_age, 1); endif;
    endif;
  endfor;
  for i : 0..5 do
    if written[i].valid then written[i].last := sat_add(written[i].last, 1); endif;
  endfor;
  for i : 1..SIDE do
    if side[i].valid & side[i].handoff then side[i].age := sat_add(side[i].age, 1); endif;
  endfor;
  for r : boolean do
    if handoff[r].valid & handoff[r].earliest > 0 then handoff[r].earliest := handoff[r].earliest - 1; endif;
  endfor;
  for i : 0..COMMANDS-1 do
    if i < commands & !command[i].cancel & command[i].earliest > 0 then
      command[i].earliest := command[i].earliest - 1;
    endif;
  endfor;
  for s : slot_t do
    if pslot[s].loaded & !pslot[s].started & pslot[s].earliest > 0 then
      pslot[s].earliest := pslot[s].earliest - 1;
    endif;
  endfor;
  for i : 0..EVENTS-1 do
    if i < events & event[i].kind = K_START then event[i].t_age := sat_add(event[i].t_age, 1); endif;
  endfor;
end;

rule "request arrives"
  requests < REQUESTS & port_up & !accept_req
==>
begin
  requests := requests + 1;
  accept_req := true;
end;

rule "wheel wakes the session"
  wheel & !wake
==>
begin
  wheel := false;
  wake := true;
end;

ruleset w : wire_t do
  rule "reader finishes its frame"
    job_valid & !result & (job.first | w = FULL)
  ==>
  begin
    result := true;
    res.slot := job.slot;
    res.gen := job.gen;
    res.first := job.first;
    res.wire := w;
    res.next := job.seq + 1;
    res.done := job.seq + 1 > LAST_SEQ;
    job_valid := false;
    undefine job;
  end;
endruleset;

ruleset r : boolean do
  rule "port takes a hand-off"
    handoff[r].valid & tx_up & tx_core_up & commands < COMMANDS & (!recovering | EARLY_HANDOFF = 1)
  ==>
  begin
    assert !entry[handoff[r].slot].replaced "a replaced frame is handed to the port";
    entry[handoff[r].slot].handed := true;
    push_command(false, handoff[r].slot, handoff[r].earliest);
    undefine handoff[r];
    handoff[r].valid := false;
  end;
endruleset;

ruleset s : slot_t do
  rule "port takes a cancel"
    cancel[s] & tx_up & tx_core_up & commands < COMMANDS & (!recovering | EARLY_HANDOFF = 1)
  ==>
  begin
    cancel[s] := false;
    push_command(true, s, 0);
  end;
endruleset;

rule "port command"
  commands > 0 & tx_up & events < EVENTS
==>
var c : command_t;
begin
  c := command[0];
  pop_command();
  if c.cancel then
    -- a cancel that finds its slot sending or empty lost the race
    if pslot[c.slot].loaded & !pslot[c.slot].started then
      undefine pslot[c.slot];
      pslot[c.slot].loaded := false;
      push_event(K_CANCELLED, c.slot, FULL);
    endif;
  else
    assert !pslot[c.slot].loaded "port slot loaded twice";
    pslot[c.slot].loaded := true;
    pslot[c.slot].started := false;
    pslot[c.slot].earliest := c.earliest;
  endif;
end;

ruleset s : slot_t do
  rule "port starts a frame"
    tx_up & !busy & pslot[s].loaded & !pslot[s].started & pslot[s].earliest = 0 & events < EVENTS
  ==>
  begin
    pslot[s].started := true;
    busy := true;
    busy_slot := s;
    if entry[s].state != E_FREE then entry[s].started := true; endif;
    push_event(K_START, s, entry[s].wire);
  end;
endruleset;

rule "port finishes a frame"
  tx_up & busy & events < EVENTS
==>
begin
  push_event(K_DONE, busy_slot, FULL);
  undefine pslot[busy_slot];
  pslot[busy_slot].loaded := false;
  busy := false;
  undefine busy_slot;
end;

rule "receive clock lost"
  PORT_LOSS = 1 & losses = 0 & port_up
==>
begin
  losses := 1;
  port_up := false;
  drop_req := true;
end;

rule "receive clock back"
  !port_up & !drop_req
==>
begin
  port_up := true;
end;

rule "TX domain reset"
  TX_RESETS = 1 & tx_resets = 0 & tx_up
==>
begin
  tx_resets := 1;
  tx_up := false;
  tx_core_up := false;
  down_req := true;
  recovering := true;
  for s : slot_t do
    undefine pslot[s];
    pslot[s].loaded := false;
  endfor;
  busy := false;
  undefine busy_slot;
  undefine command;
  commands := 0;
  undefine event;
  events := 0;
end;

rule "TX domain out of reset"
  !tx_up
==>
begin
  tx_up := true;
  tx_core_up := true;
end;

-- Once the run's requests are served and everything is idle, the model starts
-- over, so a state from which nothing can progress is reported as a deadlock.
rule "run complete"
  requests = REQUESTS & !ram_flags.pending & !ram_flags.in_flight & port_up & tx_up
  & !accept_req & !drop_req & !down_req & !recovering & !proposal & !proposing & !wake & !wheel
  & !job_valid & !result & !busy & commands = 0 & events = 0
  & forall i : stage_t do stage[i].kind = K_NONE endforall
  & forall i : 1..SIDE do !side[i].valid endforall
  & forall s : slot_t do entry[s].state = E_FREE & !cancel[s] endforall
  & !handoff[false].valid & !handoff[true].valid
==>
begin
  restart();
end;

invariant "one frame of the session between dispatch and start"
  frame_in_flight_count() <= 1;

invariant "a free slot is free at the port"
  forall s : slot_t do
    entry[s].state = E_FREE -> !pslot[s].loaded | pslot[s].started
  endforall;
