-- tag and reorder pipeline of gab_tags and gab_reorder, one rule per clk_core edge

const
  TAGS: 2;
  IDS: 1;
  MAX_BEATS: 2;

  -- false gives the ORT port of the plan as written, which overflows its write buffer
  ORT_WRITE_PRIORITY: true;

  -- false picks the tag of a completing flit at the edge that takes the flit, one edge
  -- before the write-hold register writes it to the slot
  EVENT_REGISTER_BYPASS: true;

type
  tag_t: 0..TAGS-1;
  id_t: 0..IDS-1;
  beats_t: 1..MAX_BEATS;
  half_t: 0..1;
  generation_t: 0..1;
  count_t: 0..TAGS;
  phase_t: enum { FREE, WAITING, COMPLETE, READOUT, TIMEOUT_HOLD };

  ort_entry_t: record
    id: id_t;
    beats: beats_t;
    failed: boolean;
    generation: generation_t;
  end;

  request_t: record
    tag: tag_t;
    entry: ort_entry_t;
  end;

  held_write_t: record
    tag: tag_t;
    half: half_t;
    generation: generation_t;
  end;

  beat_state_t: record
    tag: tag_t;
    id: id_t;
    beats: beats_t;
  end;

  event_t: enum { NO_EVENT, DATA_0, DATA_1, READ_ERROR, TIMEOUT, RELEASE };

var
  phase: array [tag_t] of phase_t;
  generation: array [tag_t] of generation_t;
  owner: array [tag_t] of ort_entry_t;
  sent: array [tag_t] of boolean;
  arrived: array [tag_t] of array [half_t] of boolean;
  timed_out: array [tag_t] of boolean;
  slave_error: array [tag_t] of boolean;
  head: array [tag_t] of boolean;
  link: array [tag_t] of tag_t;
  tail: array [id_t] of tag_t;
  next_tag: tag_t;

  stage_take: request_t;
  stage_entry: request_t;

  ort: array [tag_t] of ort_entry_t;
  ort_buffer: request_t;

  slot: array [tag_t] of array [half_t] of generation_t;
  hold: held_write_t;

  picked: tag_t;
  read_out: beat_state_t;
  serializer: beat_state_t;

  order: array [id_t] of array [0..TAGS-1] of tag_t;
  order_count: array [id_t] of count_t;

-- the length of a picked read is known only from its ORT read, so picks are two edges apart
function serializer_free(): boolean;
begin
  if !isundefined(picked) then return false; endif;
  if !isundefined(read_out.tag) then return read_out.beats <= 2; endif;
  if !isundefined(serializer.tag) then return serializer.beats <= 3; endif;
  return true;
end;

-- a response flit completes its tag at the edge that takes it, and the event register
-- offers the tag to the pick from the next edge
function complete_now(t: tag_t; event: event_t; event_tag: tag_t): boolean;
begin
  if phase[t] = COMPLETE then return true; endif;
  if phase[t] != WAITING then return false; endif;
  if !isundefined(stage_entry.tag) then
    if stage_entry.tag = t & stage_entry.entry.failed then return true; endif;
  endif;
  if event_tag != t then return false; endif;
  if event = TIMEOUT then return true; endif;
  if EVENT_REGISTER_BYPASS then return false; endif;
  if event = READ_ERROR then return true; endif;
  if !isundefined(hold.tag) then return false; endif;
  if event = DATA_0 then return arrived[t][1]; endif;
  if event = DATA_1 then return arrived[t][0]; endif;
  return false;
end;

-- a held ORT write that meets a new one goes first and the read waits an edge
function read_stalls(): boolean;
begin
  return ORT_WRITE_PRIORITY & !isundefined(picked) & !isundefined(ort_buffer.tag)
         & !isundefined(stage_entry.tag);
end;

function slot_read(): boolean;
begin
  return !isundefined(picked) & !read_stalls();
end;

-- the station stalls while a slot read keeps the write-hold register
function station_ready(): boolean;
begin
  return isundefined(hold.tag) | !slot_read();
end;

function can_pick(t: tag_t; event: event_t; event_tag: tag_t): boolean;
begin
  return head[t] & complete_now(t, event, event_tag) & serializer_free() & !read_stalls();
end;

function event_allowed(event: event_t; t: tag_t): boolean;
begin
  switch event
  case NO_EVENT: return t = 0;
  case DATA_0: return phase[t] = WAITING & sent[t] & !arrived[t][0] & station_ready();
  case DATA_1: return phase[t] = WAITING & sent[t] & !arrived[t][1] & station_ready();
  case READ_ERROR: return phase[t] = WAITING & sent[t] & !arrived[t][0] & !arrived[t][1] & station_ready();
  case TIMEOUT: return phase[t] = WAITING & sent[t];
  case RELEASE: return phase[t] = TIMEOUT_HOLD;
  endswitch;
end;

procedure free_tag(t: tag_t);
begin
  phase[t] := FREE;
  undefine owner[t];
  sent[t] := false;
  arrived[t][0] := false;
  arrived[t][1] := false;
  timed_out[t] := false;
  slave_error[t] := false;
end;

procedure pop_order(id: id_t; t: tag_t);
begin
  if order_count[id] = 0 then error "R beat for an ID with no read outstanding"; endif;
  if order[id][0] != t then error "per-ID read order broken"; endif;
  for i: 0..TAGS-2 do
    if isundefined(order[id][i + 1]) then
      undefine order[id][i];
    else
      order[id][i] := order[id][i + 1];
    endif;
  endfor;
  undefine order[id][TAGS-1];
  order_count[id] := order_count[id] - 1;
end;

startstate
begin
  for t: tag_t do
    phase[t] := FREE;
    generation[t] := 0;
    undefine owner[t];
    sent[t] := false;
    arrived[t][0] := false;
    arrived[t][1] := false;
    timed_out[t] := false;
    slave_error[t] := false;
    head[t] := false;
    undefine link[t];
    undefine ort[t];
    undefine slot[t];
  endfor;
  for id: id_t do
    undefine tail[id];
    undefine order[id];
    order_count[id] := 0;
  endfor;
  next_tag := 0;
  undefine stage_take;
  undefine stage_entry;
  undefine ort_buffer;
  undefine hold;
  undefine picked;
  undefine read_out;
  undefine serializer;
end;

ruleset request: 0..2 * IDS * MAX_BEATS; event: event_t; event_tag: tag_t; choice: tag_t do
rule "clock edge"
  event_allowed(event, event_tag)
  & (request = 0 | !isundefined(next_tag))
  & (can_pick(choice, event, event_tag)
     | (choice = 0 & !exists t: tag_t do can_pick(t, event, event_tag) endexists))
==>
var
  new_request: request_t;
  pick_tag: tag_t;
  read_tag: tag_t;
  sram_read: boolean;
  ort_data: ort_entry_t;
  half_data: array [half_t] of generation_t;
  serializer_empty: boolean;
  port_busy: boolean;
  last: tag_t;
  half: half_t;
begin
  -- decode the inputs of this edge
  if request != 0 then
    new_request.tag := next_tag;
    new_request.entry.id := (request - 1) / (2 * MAX_BEATS);
    new_request.entry.beats := ((request - 1) / 2) % MAX_BEATS + 1;
    new_request.entry.failed := (request - 1) % 2 = 1;
  else
    undefine new_request;
  endif;
  if can_pick(choice, event, event_tag) then
    pick_tag := choice;
  else
    undefine pick_tag;
  endif;
  sram_read := slot_read();

  -- serializer sends one beat
  serializer_empty := isundefined(serializer.tag);
  if !serializer_empty then
    if serializer.beats = 1 then
      last := serializer.tag;
      pop_order(serializer.id, last);
      if timed_out[last] then
        phase[last] := TIMEOUT_HOLD;
      else
        free_tag(last);
      endif;
      undefine serializer;
      serializer_empty := true;
    else
      serializer.beats := serializer.beats - 1;
    endif;
  endif;

  -- slot register loads the last edge's read
  if !isundefined(read_out.tag) then
    if !serializer_empty then error "read data arrives while the serializer is busy"; endif;
    serializer := read_out;
    undefine read_out;
  endif;

  -- ORT and slot read of the tag picked at the last edge
  if sram_read then
    read_tag := picked;
    if !isundefined(ort_buffer.tag) & ort_buffer.tag = read_tag then
      ort_data := ort_buffer.entry;
    elsif isundefined(ort[read_tag].id) then
      error "ORT read of a tag never written";
    else
      ort_data := ort[read_tag];
    endif;
    if ort_data.id != owner[read_tag].id | ort_data.beats != owner[read_tag].beats
       | ort_data.failed != owner[read_tag].failed | ort_data.generation != generation[read_tag] then
      error "ORT read returns another request's entry";
    endif;
    if !isundefined(hold.tag) & hold.tag = read_tag then
      error "slot read meets its flit in the write-hold register";
    endif;
    if !slave_error[read_tag] then
      for h: half_t do
        if isundefined(slot[read_tag][h]) then
          error "slot read of a half never written";
        else
          half_data[h] := slot[read_tag][h];
        endif;
        if half_data[h] != generation[read_tag] then error "slot read returns another tag's data"; endif;
      endfor;
    endif;
    read_out.tag := read_tag;
    read_out.id := ort_data.id;
    read_out.beats := ort_data.beats;
    undefine picked;
  endif;

  -- ORT port: the read wins over a write, and a held write goes ahead of a new one
  port_busy := sram_read;
  if !isundefined(ort_buffer.tag) & !port_busy then
    ort[ort_buffer.tag] := ort_buffer.entry;
    undefine ort_buffer;
    port_busy := true;
  endif;
  if !isundefined(stage_entry.tag) then
    if port_busy then
      if !isundefined(ort_buffer.tag) then error "ORT write buffer overflow"; endif;
      ort_buffer := stage_entry;
    else
      ort[stage_entry.tag] := stage_entry.entry;
    endif;
  endif;

  -- write-hold register to the slot, then the response flit into the register
  if !isundefined(hold.tag) & !sram_read then
    slot[hold.tag][hold.half] := hold.generation;
    undefine hold;
  endif;
  if event = DATA_0 | event = DATA_1 then
    if event = DATA_0 then half := 0; else half := 1; endif;
    if !isundefined(hold.tag) then error "write-hold register overwritten"; endif;
    arrived[event_tag][half] := true;
    hold.tag := event_tag;
    hold.half := half;
    hold.generation := generation[event_tag];
    if arrived[event_tag][0] & arrived[event_tag][1] then
      phase[event_tag] := COMPLETE;
      sent[event_tag] := false;
    endif;
  endif;
  if event = READ_ERROR then
    phase[event_tag] := COMPLETE;
    slave_error[event_tag] := true;
    sent[event_tag] := false;
  endif;
  if event = TIMEOUT then
    phase[event_tag] := COMPLETE;
    sent[event_tag] := false;
    timed_out[event_tag] := true;
    slave_error[event_tag] := true;
  endif;
  if event = RELEASE then
    free_tag(event_tag);
  endif;

  -- request leg: edge 3 issues the ORT write and the flit, edge 1 takes the tag
  if !isundefined(stage_entry.tag) then
    if stage_entry.entry.failed then
      phase[stage_entry.tag] := COMPLETE;
      slave_error[stage_entry.tag] := true;
    else
      sent[stage_entry.tag] := true;
    endif;
  endif;
  stage_entry := stage_take;

  -- head pick and per-ID successor
  if !isundefined(pick_tag) then
    phase[pick_tag] := READOUT;
    head[pick_tag] := false;
    picked := pick_tag;
    if !isundefined(link[pick_tag]) then
      head[link[pick_tag]] := true;
      undefine link[pick_tag];
    else
      undefine tail[owner[pick_tag].id];
    endif;
  endif;

  if request != 0 then
    alias t: new_request.tag; id: new_request.entry.id do
      if phase[t] != FREE then error "tag taken twice"; endif;
      phase[t] := WAITING;
      generation[t] := 1 - generation[t];
      new_request.entry.generation := generation[t];
      owner[t] := new_request.entry;
      if isundefined(tail[id]) then
        head[t] := true;
      else
        link[tail[id]] := t;
      endif;
      tail[id] := t;
      order[id][order_count[id]] := t;
      order_count[id] := order_count[id] + 1;
      stage_take := new_request;
    endalias;
  else
    undefine stage_take;
  endif;

  -- registered next-free tag
  undefine next_tag;
  for t: tag_t do
    if isundefined(next_tag) & phase[t] = FREE then next_tag := t; endif;
  endfor;
end;
endruleset;

invariant "a free tag is in no table"
  forall t: tag_t do
    phase[t] = FREE -> (!head[t] & isundefined(link[t]) & !sent[t])
  endforall;

invariant "the head of an ID is its oldest read not yet picked"
  forall t: tag_t do
    head[t] -> (phase[t] != FREE
      & exists i: 0..TAGS-1 do
          i < order_count[owner[t].id] & order[owner[t].id][i] = t
          & forall j: 0..TAGS-1 do j < i -> phase[order[owner[t].id][j]] = READOUT endforall
        endexists)
  endforall;

invariant "every tag in use holds a read outstanding in its ID"
  forall t: tag_t do
    (phase[t] != FREE & phase[t] != TIMEOUT_HOLD)
    -> exists i: 0..TAGS-1 do i < order_count[owner[t].id] & order[owner[t].id][i] = t endexists
  endforall;

liveness "every read completes and every tag is freed"
  forall t: tag_t do phase[t] = FREE endforall;
