const
  TILES : 2;
  EQ_DELAY_0 : 2;
  LT : 2;
  READ_STAGES : 1;
  T_SEG : 2;
  CREDITS : 3;
  WORDS_MAX : 2;
  SLOTS : 3;
  WRITE_TAIL : TILES + 2;
  RESET_HOLD : 2;
  RESET_LAG : 1;
  RESET_END : TILES + RESET_LAG + RESET_HOLD + 1;

  -- false frees a gap's older fan as soon as the gap's own words are back
  IN_ORDER_RELEASE : true;

type
  tile_t : 0..TILES-1;
  slot_t : 0..SLOTS-1;
  seq_t : 0..1;
  fan_id_t : 0..2;
  count_t : 0..CREDITS;
  kind_t : enum { SEG, FU };
  half_t : enum { WHOLE, FIRST, SECOND };
  sched_t : enum { IDLE, WAIT, SEND_FU, WALK };

  -- fan and slots of a segment are ghost fields, the tile takes its own from the frame update
  command_t : record
    valid : boolean;
    kind : kind_t;
    tile : tile_t;
    half : half_t;
    seq : seq_t;
    fan : fan_id_t;
    slot_a : slot_t;
    slot_b : slot_t;
  end;

  frame_t : record
    valid : boolean;
    fan : fan_id_t;
    slot_a : slot_t;
    slot_b : slot_t;
  end;

  word_t : record
    valid : boolean;
    half : half_t;
    seq : seq_t;
    slot_a : slot_t;
    slot_b : slot_t;
  end;

  ticket_t : record
    seq : seq_t;
    split : boolean;
    fan : fan_id_t;
    slot_a : slot_t;
    slot_b : slot_t;
  end;

  fan_t : record
    slot : slot_t;
    first : boolean;
    id : fan_id_t;
    scanned : boolean;
  end;

var
  reset_age : 0..RESET_END;

  -- dispatch bus and tiles
  sd_top : command_t;
  sd : array [tile_t] of command_t;
  equalizer : array [0..EQ_DELAY_0-1] of command_t;
  frame : array [tile_t] of frame_t;
  tile_busy : array [tile_t] of 0..T_SEG-1;
  pipe : array [tile_t] of array [0..LT-1] of word_t;
  vr : array [tile_t] of word_t;

  -- averager
  av_in : word_t;
  merge : word_t;
  tickets : array [0..CREDITS-1] of ticket_t;
  ticket_count : count_t;
  write_count : count_t;

  -- scheduler and arbiter
  arb_busy : array [tile_t] of 0..T_SEG-1;
  second : command_t;
  seq_next : seq_t;
  sched : sched_t;
  sched_fan : fan_id_t;
  words_left : 0..WORDS_MAX;

  -- frame geometry
  fans : array [0..SLOTS-1] of fan_t;
  fan_count : 0..SLOTS;
  filling : boolean;
  fill_slot : slot_t;
  fill_first : boolean;
  fan_id_next : fan_id_t;
  write_tail : array [slot_t] of 0..WRITE_TAIL;
  in_flight : array [fan_id_t] of count_t;

-- helpers

procedure clear_command(var c : command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_frame(var f : frame_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_tile(t : tile_t);
begin
  clear_command(sd[t]);
  clear_frame(frame[t]);
  tile_busy[t] := 0;
  clear_word(vr[t]);
  for k : 0..LT-1 do
    clear_word(pipe[t][k]);
  end;
  if t = 0 then
    for k : 0..EQ_DELAY_0-1 do
      clear_command(equalizer[k]);
    end;
  end;
end;

procedure clear_tiles();
begin
  for t : tile_t do
    clear_tile(t);
  end;
end;

procedure clear_top();
begin
  clear_command(sd_top);
  clear_word(av_in);
  clear_word(merge);
  undefine tickets;
  ticket_count := 0;
  write_count := 0;
  for t : tile_t do
    arb_busy[t] := 0;
  end;
  clear_command(second);
  seq_next := 0;
  sched := IDLE;
  undefine sched_fan;
  words_left := 0;
  undefine fans;
  fan_count := 0;
  filling := false;
  undefine fill_slot;
  undefine fill_first;
  fan_id_next := 0;
  for s : slot_t do
    write_tail[s] := 0;
  end;
  for f : fan_id_t do
    in_flight[f] := 0;
  end;
end;

function top_in_reset() : boolean;
begin
  return reset_age >= 1 & reset_age <= RESET_HOLD;
end;

function fan_pos(id : fan_id_t) : 0..SLOTS;
begin
  for i : 0..SLOTS-1 do
    if i < fan_count then
      if fans[i].id = id then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

function slot_used(s : slot_t) : boolean;
begin
  if filling then
    if fill_slot = s then
      return true;
    end;
  end;
  for i : 0..SLOTS-1 do
    if i < fan_count then
      if fans[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_slot() : slot_t;
begin
  for s : slot_t do
    if !slot_used(s) then
      return s;
    end;
  end;
  error "no free slot";
end;

-- a slot that an outstanding ticket or the current gap reads
function slot_read(s : slot_t) : boolean;
var p : 0..SLOTS;
begin
  for i : 0..CREDITS-1 do
    if i < ticket_count then
      if tickets[i].slot_a = s | tickets[i].slot_b = s then
        return true;
      end;
    end;
  end;
  if sched = SEND_FU | sched = WALK then
    p := fan_pos(sched_fan);
    if fans[p].slot = s | fans[p+1].slot = s then
      return true;
    end;
  end;
  return false;
end;

function averager_empty() : boolean;
begin
  return ticket_count = 0 & !merge.valid & write_count = 0 & !second.valid;
end;

function credit_free() : boolean;
begin
  return ticket_count + write_count < CREDITS;
end;

-- the oldest gap not yet scanned, as the position of its older fan
function next_gap() : 0..SLOTS;
begin
  for i : 0..SLOTS-2 do
    if i + 1 < fan_count then
      if !fans[i].scanned & !fans[i+1].first then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

function can_release(i : 0..SLOTS-1) : boolean;
begin
  if i + 1 >= fan_count then
    return false;
  end;
  if IN_ORDER_RELEASE & i != 0 then
    return false;
  end;
  if !fans[i+1].first then
    return fans[i].scanned & in_flight[fans[i].id] = 0;
  end;
  if i = 0 then
    return true;
  end;
  if fans[i].first then
    return true;
  end;
  return fans[i-1].scanned & in_flight[fans[i-1].id] = 0;
end;

procedure remove_fan(i : 0..SLOTS-1);
begin
  for k : 0..SLOTS-2 do
    if k >= i & k + 1 < fan_count then
      fans[k] := fans[k+1];
    end;
  end;
  undefine fans[fan_count-1];
  fan_count := fan_count - 1;
end;

function filter(c : command_t; t : tile_t) : command_t;
var r : command_t;
begin
  r := c;
  if c.valid then
    if c.kind = SEG & c.tile < t then
      clear_command(r);
    end;
  end;
  return r;
end;

function take(c : command_t; t : tile_t) : command_t;
var r : command_t;
begin
  r := c;
  if c.valid then
    if c.kind = SEG & c.tile != t then
      clear_command(r);
    end;
  end;
  return r;
end;

function present(t : tile_t) : command_t;
begin
  if t = 0 then
    return equalizer[EQ_DELAY_0-1];
  end;
  return take(sd[t], t);
end;

-- merge, ticket match and write-back

procedure averager(write_accept : boolean);
var w : word_t;
var f : fan_id_t;
begin
  if write_accept then
    assert write_count > 0 "write accepted with none pending";
    write_count := write_count - 1;
  end;

  w := av_in;
  if merge.valid then
    assert w.valid "first half of a split pair without its second half";
    assert w.half = SECOND & w.seq = merge.seq "split halves not adjacent";
  end;
  if w.valid then
    assert ticket_count > 0 "result word without a ticket";
    assert tickets[0].seq = w.seq "result word out of dispatch order";
    if tickets[0].split then
      if merge.valid then
        clear_word(merge);
      else
        assert w.half = FIRST "split ticket met a whole word";
        merge := w;
        return;
      end;
    else
      assert w.half = WHOLE "whole-word ticket met a split half";
    end;

    f := tickets[0].fan;
    in_flight[f] := in_flight[f] - 1;
    for k : 0..CREDITS-2 do
      if k + 1 < ticket_count then
        tickets[k] := tickets[k+1];
      end;
    end;
    undefine tickets[ticket_count-1];
    ticket_count := ticket_count - 1;
    write_count := write_count + 1;
  end;
end;

-- result stations, lanes, equalizer and dispatch stations

procedure tiles();
var c : command_t;
var w : word_t;
begin
  for t : tile_t do
    if t + 1 < TILES then
      w := vr[t+1];
      if pipe[t][LT-1].valid then
        assert !w.valid "two result words meet in one station";
        w := pipe[t][LT-1];
      end;
      vr[t] := w;
    else
      vr[t] := pipe[t][LT-1];
    end;
  end;

  for t : tile_t do
    for k : 0..LT-2 do
      pipe[t][LT-1-k] := pipe[t][LT-2-k];
    end;
    clear_word(pipe[t][0]);
    if tile_busy[t] > 0 then
      tile_busy[t] := tile_busy[t] - 1;
    end;

    c := present(t);
    if c.valid then
      if c.kind = FU then
        frame[t].valid := true;
        frame[t].fan := c.fan;
        frame[t].slot_a := c.slot_a;
        frame[t].slot_b := c.slot_b;
      else
        assert frame[t].valid "segment without a frame update";
        assert frame[t].fan = c.fan "segment reads another gap's frame update";
        assert tile_busy[t] = 0 "segment reaches a busy tile";
        assert write_tail[frame[t].slot_a] = 0 & write_tail[frame[t].slot_b] = 0 "segment reads a fan whose last writes are in flight";
        tile_busy[t] := T_SEG - 1;
        pipe[t][0].valid := true;
        pipe[t][0].half := c.half;
        pipe[t][0].seq := c.seq;
        pipe[t][0].slot_a := frame[t].slot_a;
        pipe[t][0].slot_b := frame[t].slot_b;
      end;
    end;
  end;

  for k : 0..READ_STAGES-1 do
    for t : tile_t do
      if pipe[t][k].valid then
        assert !filling | (fill_slot != pipe[t][k].slot_a & fill_slot != pipe[t][k].slot_b) "slot written while a segment reads it";
      end;
    end;
  end;

  for k : 0..EQ_DELAY_0-2 do
    equalizer[EQ_DELAY_0-1-k] := equalizer[EQ_DELAY_0-2-k];
  end;
  equalizer[0] := take(sd[0], 0);

  for k : 0..TILES-2 do
    sd[TILES-1-k] := filter(sd[TILES-2-k], TILES-1-k);
  end;
  sd[0] := sd_top;
end;

-- scheduler and arbiter

procedure push_ticket(c : command_t; split : boolean);
begin
  tickets[ticket_count].seq := c.seq;
  tickets[ticket_count].split := split;
  tickets[ticket_count].fan := c.fan;
  tickets[ticket_count].slot_a := c.slot_a;
  tickets[ticket_count].slot_b := c.slot_b;
  ticket_count := ticket_count + 1;
  in_flight[c.fan] := in_flight[c.fan] + 1;
end;

procedure scheduler(act : 0..3; words : 0..WORDS_MAX);
var c : command_t;
var p : 0..SLOTS;
begin
  for t : tile_t do
    if arb_busy[t] > 0 then
      arb_busy[t] := arb_busy[t] - 1;
    end;
  end;
  clear_command(c);

  if second.valid then
    c := second;
    clear_command(second);
    arb_busy[c.tile] := T_SEG - 1;
    sd_top := c;
    return;
  end;

  switch sched
  case IDLE:
    p := next_gap();
    if p < SLOTS then
      sched_fan := fans[p].id;
      words_left := words;
      if fans[p].first then
        sched := WAIT;
      elsif words = 0 then
        fans[p].scanned := true;
        undefine sched_fan;
      else
        sched := SEND_FU;
      end;
    end;

  case WAIT:
    if averager_empty() then
      if words_left = 0 then
        p := fan_pos(sched_fan);
        fans[p].scanned := true;
        sched := IDLE;
        undefine sched_fan;
      else
        sched := SEND_FU;
      end;
    end;

  case SEND_FU:
    p := fan_pos(sched_fan);
    c.valid := true;
    c.kind := FU;
    c.fan := sched_fan;
    c.slot_a := fans[p].slot;
    c.slot_b := fans[p+1].slot;
    sched := WALK;

  case WALK:
    if act != 0 then
      p := fan_pos(sched_fan);
      c.valid := true;
      c.kind := SEG;
      c.seq := seq_next;
      c.fan := sched_fan;
      c.slot_a := fans[p].slot;
      c.slot_b := fans[p+1].slot;
      seq_next := (seq_next + 1) % 2;
      if act = 3 then
        c.tile := 0;
        c.half := FIRST;
        second := c;
        second.tile := 1;
        second.half := SECOND;
        push_ticket(c, true);
      else
        c.tile := act - 1;
        c.half := WHOLE;
        push_ticket(c, false);
      end;
      arb_busy[c.tile] := T_SEG - 1;
      words_left := words_left - 1;
      if words_left = 0 then
        fans[p].scanned := true;
        sched := IDLE;
        undefine sched_fan;
      end;
    end;
  end;

  sd_top := c;
end;

-- fans into free slots and releases

procedure geometry(fan_event : 0..3);
var s : slot_t;
var released : boolean;
begin
  for x : slot_t do
    if write_tail[x] > 0 then
      write_tail[x] := write_tail[x] - 1;
    end;
  end;

  released := false;
  for i : 0..SLOTS-1 do
    if !released & i < fan_count then
      if can_release(i) then
        remove_fan(i);
        released := true;
      end;
    end;
  end;

  switch fan_event
  case 1, 2:
    s := free_slot();
    assert !slot_read(s) "fan written into a slot that a segment reads";
    filling := true;
    fill_slot := s;
    fill_first := fan_event = 2 | fan_count = 0;
  case 3:
    fans[fan_count].slot := fill_slot;
    fans[fan_count].first := fill_first;
    fans[fan_count].id := fan_id_next;
    fans[fan_count].scanned := false;
    fan_count := fan_count + 1;
    fan_id_next := (fan_id_next + 1) % 3;
    write_tail[fill_slot] := WRITE_TAIL;
    filling := false;
    undefine fill_slot;
    undefine fill_first;
  end;
end;

-- choices the environment and the walkers make in a cycle

function choice_ok(act : 0..3; words : 0..WORDS_MAX; fan_event : 0..3; write_accept : boolean) : boolean;
begin
  if top_in_reset() then
    return act = 0 & words = 0 & fan_event = 0 & !write_accept;
  end;
  if write_accept & write_count = 0 then
    return false;
  end;
  if words != 0 & !(sched = IDLE & next_gap() < SLOTS & !second.valid) then
    return false;
  end;
  if act != 0 then
    if sched != WALK | second.valid | !credit_free() then
      return false;
    end;
    if act = 3 then
      if arb_busy[0] != 0 | arb_busy[1] > 1 then
        return false;
      end;
    elsif arb_busy[act-1] != 0 then
      return false;
    end;
  end;
  switch fan_event
  case 1:
    return !filling & fan_count > 0 & exists x : slot_t do !slot_used(x) end;
  case 2:
    return !filling & exists x : slot_t do !slot_used(x) end;
  case 3:
    return filling & fan_count < SLOTS;
  end;
  return true;
end;

ruleset act : 0..3; words : 0..WORDS_MAX; fan_event : 0..3; write_accept : boolean do
  rule "cycle"
    choice_ok(act, words, fan_event, write_accept)
  ==>
  var in_reset : boolean;
  begin
    in_reset := top_in_reset();
    if in_reset then
      clear_word(av_in);
    else
      averager(write_accept);
      av_in := vr[0];
    end;

    tiles();

    if in_reset then
      clear_command(sd_top);
    else
      scheduler(act, words);
      geometry(fan_event);
    end;

    if reset_age > 0 then
      for t : tile_t do
        if reset_age >= t + 1 + RESET_LAG & reset_age <= t + RESET_LAG + RESET_HOLD then
          clear_tile(t);
        end;
      end;
      if reset_age = RESET_END then
        reset_age := 0;
      else
        reset_age := reset_age + 1;
      end;
    end;
  end;
end;

rule "rst_n asserted"
  true
==>
begin
  clear_top();
  reset_age := 1;
end;

startstate
begin
  clear_top();
  clear_tiles();
  reset_age := 0;
end;

invariant "credits within bounds"
  ticket_count + write_count <= CREDITS;

liveness "every gap drains and a fan can enter"
  sched = IDLE & next_gap() = SLOTS & averager_empty() & !filling & exists x : slot_t do !slot_used(x) end;
