const
  ROUND_TRIP : 3;
  CREDITS : 8;
  READ_QUEUE : 2;
  OLD_QUEUE : 2;
  WRITE_QUEUE : 2;
  PARK_QUEUE : CREDITS;
  ADDRESSES : CREDITS + 1;

  -- store forms
  --   0 separate read and write paths
  --   1 one command queue, a read only with room for its data
  --   2 one command queue, entries kept free for writes
  --   3 one command queue without either
  STORE : 0;
  STORE_QUEUE : 3;
  STORE_READS : 2;
  STORE_RETURN : 2;
  WRITE_ROOM : 1;

  -- rules that the specification leaves open
  DISPATCH_NEEDS_READ_ROOM : true;
  BYPASS_WAITS_FOR_PARK_READS : true;
  BYPASS_NEEDS_WRITE_ROOM : true;

type
  addr_t : 0..ADDRESSES-1;
  half_t : enum { WHOLE, FIRST, SECOND };
  command_kind_t : enum { READ, WRITE };

  result_t : record
    valid : boolean;
    half : half_t;
    addr : addr_t;
  end;

  ticket_t : record
    addr : addr_t;
    split : boolean;
  end;

  -- a blended word and the address that its old word came from
  blended_t : record
    valid : boolean;
    addr : addr_t;
    fresh : boolean;
    old : addr_t;
  end;

  command_t : record
    kind : command_kind_t;
    addr : addr_t;
  end;

var
  -- dispatch side
  fresh : boolean;
  next_addr : addr_t;
  second : result_t;
  flight : array [0..ROUND_TRIP-1] of result_t;
  credits_used : 0..CREDITS;

  -- averager
  in_word : result_t;
  merge : result_t;
  tickets : array [0..CREDITS-1] of ticket_t;
  ticket_count : 0..CREDITS;
  read_queue : array [0..READ_QUEUE-1] of addr_t;
  read_count : 0..READ_QUEUE;
  old_queue : array [0..OLD_QUEUE-1] of addr_t;
  old_count : 0..OLD_QUEUE;
  park : array [0..PARK_QUEUE-1] of addr_t;
  park_count : 0..PARK_QUEUE;
  park_read : array [0..1] of blended_t;
  write_queue : array [0..WRITE_QUEUE-1] of blended_t;
  write_count : 0..WRITE_QUEUE;
  next_write : addr_t;

  -- store
  store_reads : array [0..STORE_READS-1] of addr_t;
  store_read_count : 0..STORE_READS;
  store_queue : array [0..STORE_QUEUE-1] of command_t;
  store_count : 0..STORE_QUEUE;
  store_return : array [0..STORE_RETURN-1] of addr_t;
  store_return_count : 0..STORE_RETURN;

-- helpers

procedure clear_result(var r : result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_blended(var b : blended_t);
begin
  undefine b;
  b.valid := false;
end;

function reads_in_store_queue() : 0..STORE_QUEUE;
var n : 0..STORE_QUEUE;
begin
  n := 0;
  for i : 0..STORE_QUEUE-1 do
    if i < store_count then
      if store_queue[i].kind = READ then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- room for read data in the store
function return_room() : 1..STORE_RETURN;
begin
  if STORE <= 1 then
    return STORE_RETURN;
  end;
  return 1;
end;

function store_read_ready() : boolean;
begin
  switch STORE
  case 0:
    return store_read_count < STORE_READS;
  case 1:
    return store_count < STORE_QUEUE & reads_in_store_queue() + store_return_count < STORE_RETURN;
  case 2:
    return store_count < STORE_QUEUE - WRITE_ROOM;
  else
    return store_count < STORE_QUEUE;
  end;
end;

function store_write_ready() : boolean;
begin
  if STORE = 0 then
    return true;
  end;
  return store_count < STORE_QUEUE;
end;

function park_reads_in_flight() : 0..2;
var n : 0..2;
begin
  n := 0;
  for k : 0..1 do
    if park_read[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function averager_empty() : boolean;
begin
  return credits_used = 0 & !second.valid;
end;

procedure push_write(b : blended_t);
begin
  assert write_count < WRITE_QUEUE "write queue overflow";
  write_queue[write_count] := b;
  write_count := write_count + 1;
end;

procedure blend(addr : addr_t; var b : blended_t);
begin
  b.valid := true;
  b.addr := addr;
  b.fresh := fresh;
  if fresh then
    undefine b.old;
  else
    assert old_count > 0 "blend without an old word";
    b.old := old_queue[0];
    for k : 0..OLD_QUEUE-2 do
      if k + 1 < old_count then
        old_queue[k] := old_queue[k+1];
      end;
    end;
    undefine old_queue[old_count-1];
    old_count := old_count - 1;
  end;
end;

-- store handshakes and the store's own progress

procedure store_side(read_accept : boolean; write_accept : boolean; store_step : boolean; data_ready : boolean);
var c : command_t;
begin
  -- read data into the old-word queue
  if store_return_count > 0 & data_ready then
    old_queue[old_count] := store_return[0];
    old_count := old_count + 1;
    for k : 0..STORE_RETURN-2 do
      if k + 1 < store_return_count then
        store_return[k] := store_return[k+1];
      end;
    end;
    undefine store_return[store_return_count-1];
    store_return_count := store_return_count - 1;
  end;

  -- store moves one command on
  if store_step then
    if STORE = 0 then
      if store_read_count > 0 & store_return_count < return_room() then
        store_return[store_return_count] := store_reads[0];
        store_return_count := store_return_count + 1;
        for k : 0..STORE_READS-2 do
          if k + 1 < store_read_count then
            store_reads[k] := store_reads[k+1];
          end;
        end;
        undefine store_reads[store_read_count-1];
        store_read_count := store_read_count - 1;
      end;
    elsif store_count > 0 then
      c := store_queue[0];
      if c.kind = WRITE | store_return_count < return_room() then
        if c.kind = READ then
          store_return[store_return_count] := c.addr;
          store_return_count := store_return_count + 1;
        end;
        for k : 0..STORE_QUEUE-2 do
          if k + 1 < store_count then
            store_queue[k] := store_queue[k+1];
          end;
        end;
        undefine store_queue[store_count-1];
        store_count := store_count - 1;
      end;
    end;
  end;

  -- write request
  if write_accept then
    assert write_queue[0].addr = next_write "writes out of order";
    if write_queue[0].fresh then
      assert isundefined(write_queue[0].old) "fresh word blended with an old word";
    else
      assert write_queue[0].old = write_queue[0].addr "word blended with another word's old data";
    end;
    next_write := (next_write + 1) % ADDRESSES;
    if STORE != 0 then
      store_queue[store_count].kind := WRITE;
      store_queue[store_count].addr := write_queue[0].addr;
      store_count := store_count + 1;
    end;
    for k : 0..WRITE_QUEUE-2 do
      if k + 1 < write_count then
        write_queue[k] := write_queue[k+1];
      end;
    end;
    clear_blended(write_queue[write_count-1]);
    write_count := write_count - 1;
    assert credits_used > 0 "credit count below zero";
    credits_used := credits_used - 1;
  end;

  -- read request
  if read_accept then
    if STORE = 0 then
      store_reads[store_read_count] := read_queue[0];
      store_read_count := store_read_count + 1;
    else
      store_queue[store_count].kind := READ;
      store_queue[store_count].addr := read_queue[0];
      store_count := store_count + 1;
    end;
    for k : 0..READ_QUEUE-2 do
      if k + 1 < read_count then
        read_queue[k] := read_queue[k+1];
      end;
    end;
    undefine read_queue[read_count-1];
    read_count := read_count - 1;
  end;
end;

-- park read pipeline, result word, park write or read

procedure averager();
var w : result_t;
var addr : addr_t;
var parked_now : boolean;
var b : blended_t;
begin
  -- park read data register to the write queue
  if park_read[1].valid then
    push_write(park_read[1]);
  end;
  park_read[1] := park_read[0];
  clear_blended(park_read[0]);

  -- merge and ticket
  parked_now := false;
  w := in_word;
  if merge.valid then
    assert w.valid & w.half = SECOND "split halves not adjacent";
  end;
  if w.valid then
    assert ticket_count > 0 "result word without a ticket";
    assert tickets[0].addr = w.addr "result word out of dispatch order";
    if tickets[0].split & !merge.valid then
      assert w.half = FIRST "split ticket met a whole word";
      merge := w;
      w.valid := false;
    else
      clear_result(merge);
    end;
  end;

  if w.valid then
    addr := tickets[0].addr;
    for k : 0..CREDITS-2 do
      if k + 1 < ticket_count then
        tickets[k] := tickets[k+1];
      end;
    end;
    undefine tickets[ticket_count-1];
    ticket_count := ticket_count - 1;

    if park_count = 0
       & (fresh | old_count > 0)
       & (!BYPASS_WAITS_FOR_PARK_READS | park_reads_in_flight() = 0)
       & (!BYPASS_NEEDS_WRITE_ROOM | write_count + park_reads_in_flight() < WRITE_QUEUE) then
      blend(addr, b);
      push_write(b);
    else
      assert park_count < PARK_QUEUE "park queue overflow";
      park[park_count] := addr;
      park_count := park_count + 1;
      parked_now := true;
    end;
  end;

  -- park read when the single port is free, the old word is back and the write queue has room
  if !parked_now & park_count > 0 & (fresh | old_count > 0) & write_count + park_reads_in_flight() < WRITE_QUEUE then
    blend(park[0], park_read[0]);
    for k : 0..PARK_QUEUE-2 do
      if k + 1 < park_count then
        park[k] := park[k+1];
      end;
    end;
    undefine park[park_count-1];
    park_count := park_count - 1;
  end;
end;

-- dispatch, the round trip as a delay line

procedure dispatch(act : 0..2);
var r : result_t;
begin
  in_word := flight[ROUND_TRIP-1];
  for k : 0..ROUND_TRIP-2 do
    flight[ROUND_TRIP-1-k] := flight[ROUND_TRIP-2-k];
  end;
  clear_result(r);

  if second.valid then
    r := second;
    clear_result(second);
  elsif act != 0 then
    r.valid := true;
    r.addr := next_addr;
    tickets[ticket_count].addr := next_addr;
    tickets[ticket_count].split := act = 2;
    ticket_count := ticket_count + 1;
    credits_used := credits_used + 1;
    if !fresh then
      assert read_count < READ_QUEUE "read request lost";
      read_queue[read_count] := next_addr;
      read_count := read_count + 1;
    end;
    next_addr := (next_addr + 1) % ADDRESSES;
    if act = 2 then
      r.half := FIRST;
      second := r;
      second.half := SECOND;
    else
      r.half := WHOLE;
    end;
  end;
  flight[0] := r;
end;

function choice_ok(act : 0..2; sweep : boolean; read_accept : boolean; write_accept : boolean; store_step : boolean) : boolean;
begin
  if act != 0 then
    if second.valid | credits_used >= CREDITS then
      return false;
    end;
    if DISPATCH_NEEDS_READ_ROOM & !fresh & read_count >= READ_QUEUE then
      return false;
    end;
  end;
  if sweep & !(averager_empty() & act = 0) then
    return false;
  end;
  if read_accept & !(read_count > 0 & store_read_ready()) then
    return false;
  end;
  if write_accept & !(write_count > 0 & store_write_ready()) then
    return false;
  end;
  if read_accept & write_accept & STORE != 0 & store_count + 2 > STORE_QUEUE then
    return false;
  end;
  return true;
end;

ruleset act : 0..2; sweep : boolean; read_accept : boolean; write_accept : boolean; store_step : boolean do
  rule "cycle"
    choice_ok(act, sweep, read_accept, write_accept, store_step)
  ==>
  var data_ready : boolean;
  begin
    data_ready := old_count < OLD_QUEUE;
    averager();
    store_side(read_accept, write_accept, store_step, data_ready);
    dispatch(act);
    if sweep then
      fresh := !fresh;
    end;
  end;
end;

startstate
begin
  fresh := false;
  next_addr := 0;
  clear_result(second);
  for k : 0..ROUND_TRIP-1 do
    clear_result(flight[k]);
  end;
  credits_used := 0;
  clear_result(in_word);
  clear_result(merge);
  undefine tickets;
  ticket_count := 0;
  undefine read_queue;
  read_count := 0;
  undefine old_queue;
  old_count := 0;
  undefine park;
  park_count := 0;
  for k : 0..1 do
    clear_blended(park_read[k]);
  end;
  for k : 0..WRITE_QUEUE-1 do
    clear_blended(write_queue[k]);
  end;
  write_count := 0;
  next_write := 0;
  undefine store_reads;
  store_read_count := 0;
  undefine store_queue;
  store_count := 0;
  undefine store_return;
  store_return_count := 0;
end;

invariant "credits cover every word in the averager"
  credits_used = ticket_count + park_count + park_reads_in_flight() + write_count;

liveness "the averager drains"
  credits_used = 0 & read_count = 0 & old_count = 0 & store_count = 0 & store_read_count = 0 & store_return_count = 0;
