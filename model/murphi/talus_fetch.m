-- ----------------------------------------------------------------------------
-- talus_fetch.m   Fetch pipeline against tag state, cycle by cycle
-- ----------------------------------------------------------------------------

const
  LINE_COUNT  : 4;
  TAG_COUNT   : 2;
  WAY_COUNT   : 1;
  QUEUE_SIZE  : 8;
  CORE_RESETS : 1;

type
  line_t  : 0..LINE_COUNT-1;
  tag_t   : 0..TAG_COUNT-1;
  bank_t  : 0..1;
  way_t   : 0..WAY_COUNT-1;
  pair_t  : 0..1;
  count_t : 0..QUEUE_SIZE;

  fetch_mode_t : enum { FETCH_IDLE, FETCH_RUN, FETCH_WAIT };
  miss_state_t : enum { MISS_IDLE, MISS_REQUEST, MISS_BEAT0, MISS_BEAT1, MISS_WRITE1 };
  half_t       : enum { LOW_HALF, HIGH_HALF };

  -- Data halves hold the tag of the line written into them and are undefined
  -- once the way is invalidated.
  way_entry_t : record
    valid : boolean;
    tag   : tag_t;
    low   : tag_t;
    high  : tag_t;
  end;

  read_result_t : record
    hit    : boolean;
    good   : boolean;
    victim : way_t;
    by_pointer : boolean;
  end;

var
  -- R
  redirect_valid  : boolean;
  redirect_target : line_t;

  -- F1 and fetch control
  fetch_mode : fetch_mode_t;
  fetch_next : line_t;

  -- F2
  read_valid  : boolean;
  read_single : boolean;
  read_line   : line_t;
  read_result : array [pair_t] of read_result_t;

  -- W, line pair register
  pair_present : array [pair_t] of boolean;
  pair_good    : array [pair_t] of boolean;
  pair_line    : line_t;

  -- line queue
  queue_count   : count_t;
  queue_expects : line_t;

  -- arrays
  cache       : array [bank_t] of array [way_t] of way_entry_t;
  round_robin : array [bank_t] of way_t;
  core_enable : boolean;

  -- miss control and fill buffer
  miss_state     : miss_state_t;
  miss_line      : line_t;
  miss_way       : way_t;
  miss_by_pointer : boolean;
  fill_enabled   : boolean;
  victim_write   : boolean;
  refill_held    : boolean;
  refill_half    : half_t;
  buffer_line     : line_t;
  buffer_low      : boolean;
  buffer_high     : boolean;
  buffer_complete : boolean;

  -- walk
  walk_pending : boolean;
  walk_running : boolean;

  core_resets_left : 0..CORE_RESETS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function line_after(line : line_t; step : 0..LINE_COUNT) : line_t;
begin
  return (line + step) % LINE_COUNT;
end;

function bank_of(line : line_t) : bank_t;
begin
  return line % 2;
end;

function tag_of(line : line_t) : tag_t;
begin
  return line / 2;
end;

function buffer_match(line : line_t) : boolean;
begin
  return buffer_complete & buffer_line = line;
end;

-- Tag and data macros of the line's bank, sampled at the read edge
function read_line_state(line : line_t) : read_result_t;
var
  result : read_result_t;
  found  : boolean;
begin
  result.hit := false;
  result.good := true;
  for w : way_t do
    alias entry : cache[bank_of(line)][w] do
      if core_enable & entry.valid & entry.tag = tag_of(line) then
        result.hit := true;
        if isundefined(entry.low) | isundefined(entry.high) then
          result.good := false;
        elsif entry.low != entry.tag | entry.high != entry.tag then
          result.good := false;
        end;
      end;
    end;
  end;

  found := false;
  for w : way_t do
    if !found & !cache[bank_of(line)][w].valid then
      result.victim := w;
      found := true;
    end;
  end;
  result.by_pointer := !found;
  if !found then
    result.victim := round_robin[bank_of(line)];
  end;
  return result;
end;

procedure invalidate_way(bank : bank_t; w : way_t);
begin
  cache[bank][w].valid := false;
  undefine cache[bank][w].tag;
  undefine cache[bank][w].low;
  undefine cache[bank][w].high;
end;

procedure clear_buffer();
begin
  buffer_complete := false;
  buffer_low := false;
  buffer_high := false;
  undefine buffer_line;
end;

procedure clear_read();
begin
  read_valid := false;
  read_single := false;
  undefine read_line;
  for i : pair_t do
    undefine read_result[i];
  end;
end;

procedure clear_pair();
begin
  for i : pair_t do
    pair_present[i] := false;
    pair_good[i] := false;
  end;
  undefine pair_line;
end;

procedure reset_core();
begin
  redirect_valid := false;
  undefine redirect_target;
  fetch_mode := FETCH_IDLE;
  undefine fetch_next;
  clear_read();
  clear_pair();
  queue_count := 0;
  undefine queue_expects;
  for b : bank_t do
    round_robin[b] := 0;
  end;
  core_enable := false;

  -- L2 drops the request and the beats it owes
  miss_state := MISS_IDLE;
  undefine miss_line;
  undefine miss_way;
  miss_by_pointer := false;
  fill_enabled := false;
  victim_write := false;
  refill_held := false;
  undefine refill_half;
  clear_buffer();

  walk_pending := true;
  walk_running := false;
end;

-- ----------------------------------------------------------------------------
-- Power-up
-- ----------------------------------------------------------------------------

-- Bank 0 way 0 powers up valid with a torn line, so a read ahead of the
-- reset walk is caught.
startstate "power up"
begin
  reset_core();
  for b : bank_t do
    for w : way_t do
      invalidate_way(b, w);
    end;
  end;
  cache[0][0].valid := true;
  cache[0][0].tag := 0;
  cache[0][0].low := 0;
  cache[0][0].high := 1;
  core_resets_left := CORE_RESETS;
end;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: no redirect or one to line 0 or line 3, lines
-- consumed by the boundary loop, whether L2 moves (miss_ready or
-- refill_valid), the synchronized enable and an invalidate start pulse.
ruleset redirect_in : 0..2;
        consumed    : 0..2;
        l2_moves    : boolean;
        enable_in   : boolean;
        inval_in    : boolean do
rule "clock"
  consumed <= queue_count
& (l2_moves -> miss_state = MISS_REQUEST | miss_state = MISS_BEAT0 | miss_state = MISS_BEAT1)
& (inval_in -> !walk_pending)
==>
var
  flush       : boolean;
  port_busy   : boolean;
  walk_busy   : boolean;
  miss_found  : boolean;
  missing     : line_t;
  missing_at  : pair_t;
  requested   : boolean;
  in_flight   : 0..4;
  issue       : boolean;
  single      : boolean;
  free        : count_t;
  present     : array [pair_t] of boolean;
  good        : array [pair_t] of boolean;
  line        : line_t;
begin
  flush := redirect_valid;
  free := QUEUE_SIZE - queue_count;
  in_flight := 0;
  if read_valid then
    in_flight := in_flight + 1;
    if !read_single then
      in_flight := in_flight + 1;
    end;
  end;
  for i : pair_t do
    if pair_present[i] then
      in_flight := in_flight + 1;
    end;
  end;
  port_busy := walk_running | (fill_enabled & (victim_write | refill_held));
  walk_busy := walk_pending | walk_running;
  miss_found := false;
  requested := false;

  -- W: append the line pair to the queue
  if !flush then
    for i : pair_t do
      if pair_present[i] then
        line := line_after(pair_line, i);
        assert line = queue_expects "line out of order";
        assert pair_good[i] "line differs from memory";
        assert queue_count < QUEUE_SIZE "line queue overrun";
        queue_count := queue_count + 1;
        queue_expects := line_after(line, 1);
      end;
    end;
  end;
  queue_count := queue_count - consumed;

  -- F2: tag compare and fill buffer match
  clear_pair();
  if read_valid & !flush then
    for i : pair_t do
      line := line_after(read_line, i);
      if read_result[i].hit then
        present[i] := true;
        good[i] := read_result[i].good;
      elsif buffer_match(line) then
        present[i] := true;
        good[i] := buffer_low & buffer_high;
      else
        present[i] := false;
        good[i] := false;
      end;
    end;
    present[1] := present[1] & present[0] & !read_single;

    for i : pair_t do
      pair_present[i] := present[i];
      pair_good[i] := present[i] & good[i];
    end;
    if present[0] then
      pair_line := read_line;
    end;

    if !present[0] | (!read_single & !present[1]) then
      miss_found := true;
      if present[0] then
        missing_at := 1;
      else
        missing_at := 0;
      end;
      missing := line_after(read_line, missing_at);
    end;
  end;

  -- Miss request for the oldest missing line
  if miss_found then
    fetch_mode := FETCH_WAIT;
    fetch_next := missing;
    if miss_state = MISS_IDLE & !walk_busy then
      miss_state := MISS_REQUEST;
      miss_line := missing;
      miss_way := read_result[missing_at].victim;
      miss_by_pointer := read_result[missing_at].by_pointer;
      requested := true;
    end;
  end;

  -- Replay once the fill and any walk are over
  if fetch_mode = FETCH_WAIT & !miss_found & miss_state = MISS_IDLE & !walk_busy then
    fetch_mode := FETCH_RUN;
  end;

  -- Redirect restarts the stream
  if flush then
    fetch_mode := FETCH_RUN;
    fetch_next := redirect_target;
    queue_expects := redirect_target;
    queue_count := 0;
  end;

  -- F1: issue a read on credit from the registered counts, a pair with
  -- room for two lines and line L alone with room for one
  issue := fetch_mode = FETCH_RUN & !miss_found & !port_busy & !walk_busy;
  single := false;
  if !flush then
    issue := issue & free >= in_flight + 1;
    single := free < in_flight + 2;
  end;

  clear_read();
  if issue then
    read_valid := true;
    read_single := single;
    read_line := fetch_next;
    for i : pair_t do
      read_result[i] := read_line_state(line_after(fetch_next, i));
    end;
    if single then
      fetch_next := line_after(fetch_next, 1);
    else
      fetch_next := line_after(fetch_next, 2);
    end;
  end;

  -- Fill writes into the victim and the fill buffer
  if refill_held then
    if refill_half = LOW_HALF then
      buffer_low := true;
      if fill_enabled then
        cache[bank_of(miss_line)][miss_way].low := tag_of(miss_line);
      end;
    else
      buffer_high := true;
      buffer_complete := true;
      if fill_enabled then
        cache[bank_of(miss_line)][miss_way].high := tag_of(miss_line);
        cache[bank_of(miss_line)][miss_way].tag := tag_of(miss_line);
        cache[bank_of(miss_line)][miss_way].valid := true;
      end;
      miss_state := MISS_IDLE;
      undefine miss_line;
      undefine miss_way;
      miss_by_pointer := false;
      fill_enabled := false;
    end;
    refill_held := false;
    undefine refill_half;
  end;

  if victim_write then
    if fill_enabled then
      invalidate_way(bank_of(miss_line), miss_way);
    end;
    victim_write := false;
  end;

  -- L2 handshakes of the cycle
  if l2_moves then
    if miss_state = MISS_REQUEST & !requested then
      miss_state := MISS_BEAT0;
      fill_enabled := core_enable;
      victim_write := true;
      if core_enable & miss_by_pointer then
        round_robin[bank_of(miss_line)] := (miss_way + 1) % WAY_COUNT;
      end;
      clear_buffer();
      buffer_line := miss_line;
    elsif miss_state = MISS_BEAT0 then
      refill_held := true;
      refill_half := LOW_HALF;
      miss_state := MISS_BEAT1;
    elsif miss_state = MISS_BEAT1 then
      refill_held := true;
      refill_half := HIGH_HALF;
      miss_state := MISS_WRITE1;
    end;
  end;

  -- Walk, one set per bank
  if walk_running then
    for b : bank_t do
      for w : way_t do
        invalidate_way(b, w);
      end;
    end;
    clear_buffer();
    walk_running := false;
  elsif walk_pending & miss_state = MISS_IDLE & !requested then
    walk_pending := false;
    walk_running := true;
  end;
  if inval_in then
    walk_pending := true;
  end;

  -- R and the enable synchronizer
  if redirect_in > 0 then
    redirect_valid := true;
    redirect_target := (redirect_in - 1) * 3;
  else
    redirect_valid := false;
    undefine redirect_target;
  end;
  core_enable := enable_in;

  if fetch_mode = FETCH_IDLE then
    undefine fetch_next;
    undefine queue_expects;
  end;
  if miss_state = MISS_IDLE then
    miss_by_pointer := false;
  end;
end;
end;

rule "core reset"
  core_resets_left > 0
==>
begin
  reset_core();
  core_resets_left := core_resets_left - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tag written only after beat 1"
  walk_pending | walk_running
| forall b : bank_t do forall w : way_t do
    cache[b][w].valid
    -> (!isundefined(cache[b][w].low) & !isundefined(cache[b][w].high)
        & cache[b][w].low = cache[b][w].tag & cache[b][w].high = cache[b][w].tag)
  end end;

invariant "fill buffer complete only with both halves"
  buffer_complete -> (buffer_low & buffer_high);

invariant "refill held only during a fill"
  refill_held -> miss_state = MISS_BEAT1 | miss_state = MISS_WRITE1;

liveness "a line enters the queue again"
  pair_present[0] & !redirect_valid;

liveness "miss control returns to idle"
  miss_state = MISS_IDLE;

liveness "walk ends"
  !walk_pending & !walk_running;
