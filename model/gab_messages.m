-- requester, target and a remote source of atomics on one 64-byte line

const
  TAGS: 2;
  ENTRIES: 2;
  IDS: 2;
  CREDITS: 2;
  NETWORK_DEPTH: 3;
  READS: 1;
  STORES: 1;
  ATOMICS: 1;
  RESETS: 1;
  SERIALS: 6;
  VERSIONS: 6;
  ATOMICS_IN_FLIGHT: 2;
  QUEUE_DEPTH: 2;

  -- the router keeps a request packet together by holding the target's input for its source
  PACKET_LOCK: true;
  -- a router end that is reset closes a packet that its source left open
  LOCK_RELEASE_ON_RESET: true;
  -- set to false to drop a rule of the target and see the model fail
  ATOMIC_READ_WAITS: true;
  ATOMIC_CHECK: true;

type
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  index_t: 0..1;
  id_t: 0..IDS-1;
  epoch_t: 0..1;
  serial_t: 0..SERIALS;
  version_t: 0..VERSIONS;
  value_t: 0..3;
  credit_t: 0..CREDITS;
  source_t: enum { REQUESTER, REMOTE };
  opcode_t: enum { READ, STORE64, FETCH_ADD, READ_DATA, READ_ERROR, STORE_ACK, STORE_ERROR,
                   ATOMIC_DATA, ATOMIC_ERROR };

  flit_t: record
    opcode: opcode_t;
    source: source_t;
    index: index_t;
    first: boolean;
    last: boolean;
    epoch: epoch_t;
    serial: serial_t;
    version: version_t;
  end;

  channel_t: record
    network: array [0..NETWORK_DEPTH-1] of flit_t;
    network_count: 0..NETWORK_DEPTH;
    credit: credit_t;
    buffer: array [0..CREDITS-1] of flit_t;
    buffer_count: credit_t;
    to_grant: credit_t;
  end;

  slot_phase_t: enum { FREE, SENDING, WAITING, DONE, HELD };

  read_t: record
    phase: slot_phase_t;
    id: id_t;
    serial: serial_t;
    halves: 0..2;
    failed: boolean;
    timed_out: boolean;
    floor: version_t;
    version: version_t;
  end;

  store_t: record
    phase: slot_phase_t;
    serial: serial_t;
    flits_sent: 0..3;
    failed: boolean;
    timed_out: boolean;
    version: version_t;
  end;

  work_phase_t: enum { QUEUED, MEMORY_READ, MEMORY_WRITE, RESPOND };

  work_t: record
    opcode: opcode_t;
    source: source_t;
    index: index_t;
    epoch: epoch_t;
    serial: serial_t;
    phase: work_phase_t;
    read_done: boolean;
    write_done: boolean;
    old_value: value_t;
    version: version_t;
  end;

var
  -- requester
  epoch: epoch_t;
  requester_open: boolean;
  tags: array [tag_t] of read_t;
  entries: array [entry_t] of store_t;
  read_order: array [id_t] of array [0..TAGS-1] of tag_t;
  read_order_count: array [id_t] of 0..TAGS;
  store_order: array [0..ENTRIES-1] of entry_t;
  store_order_count: 0..ENTRIES;
  sender_busy: boolean;
  sender_entry: entry_t;
  requester_resets: 0..RESETS;
  reads_left: 0..READS;
  stores_left: 0..STORES;
  next_serial: serial_t;
  completed_version: version_t;

  -- remote source of atomics
  atomics_left: 0..ATOMICS;
  atomics_waiting: 0..ATOMICS;

  -- router and channels
  request_channel: channel_t;
  response_channel: channel_t;
  remote_request_count: 0..ATOMICS;
  locked_source: source_t;

  -- target
  target_open: boolean;
  target_resets: 0..RESETS;
  packet_open: boolean;
  packet: flit_t;
  packet_flits: 0..3;
  queue: array [0..QUEUE_DEPTH-1] of work_t;
  queue_count: 0..QUEUE_DEPTH;
  atomics_in_flight: 0..ATOMICS_IN_FLIGHT;
  memory_value: value_t;
  memory_version: version_t;
  memory_writes: array [0..QUEUE_DEPTH-1] of serial_t;
  memory_write_count: 0..QUEUE_DEPTH;

procedure channel_push(var channel: channel_t; flit: flit_t);
begin
  if channel.network_count = NETWORK_DEPTH then error "network depth exceeded"; endif;
  channel.network[channel.network_count] := flit;
  channel.network_count := channel.network_count + 1;
end;

procedure channel_deliver(var channel: channel_t);
begin
  if channel.buffer_count = CREDITS then error "flit sent without a credit"; endif;
  channel.buffer[channel.buffer_count] := channel.network[0];
  channel.buffer_count := channel.buffer_count + 1;
  channel.credit := channel.credit - 1;
  for i: 0..NETWORK_DEPTH-2 do
    if i + 1 < channel.network_count then
      channel.network[i] := channel.network[i + 1];
    endif;
  endfor;
  channel.network_count := channel.network_count - 1;
  undefine channel.network[channel.network_count];
end;

procedure channel_take(var channel: channel_t);
begin
  for i: 0..CREDITS-2 do
    if i + 1 < channel.buffer_count then
      channel.buffer[i] := channel.buffer[i + 1];
    endif;
  endfor;
  channel.buffer_count := channel.buffer_count - 1;
  undefine channel.buffer[channel.buffer_count];
  channel.to_grant := channel.to_grant + 1;
end;

-- the receiver end and the router end are reset together
procedure channel_reset(var channel: channel_t);
begin
  undefine channel.buffer;
  channel.buffer_count := 0;
  channel.credit := 0;
  channel.to_grant := CREDITS;
end;

function flit(opcode: opcode_t; source: source_t; index: index_t; first: boolean; last: boolean;
              flit_epoch: epoch_t; serial: serial_t; version: version_t): flit_t;
var result: flit_t;
begin
  result.opcode := opcode;
  result.source := source;
  result.index := index;
  result.first := first;
  result.last := last;
  result.epoch := flit_epoch;
  result.serial := serial;
  result.version := version;
  return result;
end;

function in_flight_for(source: source_t; serial: serial_t): boolean;
begin
  return (exists i: 0..NETWORK_DEPTH-1 do
            i < request_channel.network_count & request_channel.network[i].serial = serial endexists)
       | (exists i: 0..CREDITS-1 do
            i < request_channel.buffer_count & request_channel.buffer[i].serial = serial endexists)
       | (exists i: 0..NETWORK_DEPTH-1 do
            i < response_channel.network_count & response_channel.network[i].serial = serial endexists)
       | (exists i: 0..CREDITS-1 do
            i < response_channel.buffer_count & response_channel.buffer[i].serial = serial endexists)
       | (exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].serial = serial endexists)
       | (packet_open & packet.serial = serial);
end;

procedure new_serial(var serial: serial_t);
begin
  if next_serial = SERIALS then error "serial budget exceeded"; endif;
  next_serial := next_serial + 1;
  serial := next_serial;
end;

procedure retire_read(id: id_t);
var t: tag_t;
begin
  t := read_order[id][0];
  if TAGS > 1 then
    for i: 0..TAGS-2 do
      if i + 1 < read_order_count[id] then read_order[id][i] := read_order[id][i + 1]; endif;
    endfor;
  endif;
  read_order_count[id] := read_order_count[id] - 1;
  undefine read_order[id][read_order_count[id]];
  if !tags[t].failed & tags[t].version < tags[t].floor then
    error "read returns a value older than a completed write";
  endif;
  if tags[t].timed_out then
    tags[t].phase := HELD;
  else
    undefine tags[t];
    tags[t].phase := FREE;
  endif;
end;

procedure retire_store();
var e: entry_t;
begin
  e := store_order[0];
  if ENTRIES > 1 then
    for i: 0..ENTRIES-2 do
      if i + 1 < store_order_count then store_order[i] := store_order[i + 1]; endif;
    endfor;
  endif;
  store_order_count := store_order_count - 1;
  undefine store_order[store_order_count];
  if !entries[e].failed & entries[e].version > completed_version then
    completed_version := entries[e].version;
  endif;
  if entries[e].timed_out then
    entries[e].phase := HELD;
  else
    undefine entries[e];
    entries[e].phase := FREE;
  endif;
end;

procedure queue_remove(i: 0..QUEUE_DEPTH-1);
begin
  for j: 0..QUEUE_DEPTH-2 do
    if j >= i & j + 1 < queue_count then queue[j] := queue[j + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- memory writes complete in AW order, all on one AWID
procedure memory_write_issue(serial: serial_t);
begin
  memory_writes[memory_write_count] := serial;
  memory_write_count := memory_write_count + 1;
end;

procedure queue_add(request: flit_t);
var work: work_t;
begin
  if queue_count = QUEUE_DEPTH then error "target queue overflow"; endif;
  undefine work;
  work.opcode := request.opcode;
  work.source := request.source;
  work.index := request.index;
  work.epoch := request.epoch;
  work.serial := request.serial;
  work.phase := QUEUED;
  work.read_done := false;
  work.write_done := false;
  queue[queue_count] := work;
  queue_count := queue_count + 1;
end;

startstate
begin
  epoch := 0;
  requester_open := false;
  for t: tag_t do undefine tags[t]; tags[t].phase := FREE; endfor;
  for e: entry_t do undefine entries[e]; entries[e].phase := FREE; endfor;
  undefine read_order;
  for id: id_t do read_order_count[id] := 0; endfor;
  undefine store_order;
  store_order_count := 0;
  sender_busy := false;
  undefine sender_entry;
  requester_resets := 0;
  reads_left := READS;
  stores_left := STORES;
  next_serial := 0;
  completed_version := 0;
  atomics_left := ATOMICS;
  atomics_waiting := 0;
  undefine request_channel;
  request_channel.network_count := 0;
  channel_reset(request_channel);
  undefine response_channel;
  response_channel.network_count := 0;
  channel_reset(response_channel);
  remote_request_count := 0;
  undefine locked_source;
  target_open := false;
  target_resets := 0;
  packet_open := false;
  undefine packet;
  packet_flits := 0;
  undefine queue;
  queue_count := 0;
  atomics_in_flight := 0;
  memory_value := 0;
  memory_version := 0;
  undefine memory_writes;
  memory_write_count := 0;
end;

-- opening after reset, then one credit per rule

rule "requester opens"
  !requester_open
==>
begin
  requester_open := true;
end;

rule "target opens"
  !target_open
==>
begin
  target_open := true;
end;

rule "requester grants a response credit"
  requester_open & response_channel.to_grant > 0
==>
begin
  response_channel.to_grant := response_channel.to_grant - 1;
  response_channel.credit := response_channel.credit + 1;
end;

rule "target grants a request credit"
  target_open & request_channel.to_grant > 0
==>
begin
  request_channel.to_grant := request_channel.to_grant - 1;
  request_channel.credit := request_channel.credit + 1;
end;

-- CPU port

ruleset id: id_t; t: tag_t do
rule "CPU read accepted"
  requester_open & reads_left > 0 & tags[t].phase = FREE
  & (t = 0 | tags[0].phase != FREE)
==>
begin
  reads_left := reads_left - 1;
  tags[t].phase := SENDING;
  tags[t].id := id;
  new_serial(tags[t].serial);
  tags[t].halves := 0;
  tags[t].failed := false;
  tags[t].timed_out := false;
  tags[t].floor := completed_version;
  read_order[id][read_order_count[id]] := t;
  read_order_count[id] := read_order_count[id] + 1;
end;
endruleset;

ruleset e: entry_t do
rule "CPU write accepted"
  requester_open & stores_left > 0 & entries[e].phase = FREE
  & (e = 0 | entries[0].phase != FREE)
==>
begin
  stores_left := stores_left - 1;
  entries[e].phase := SENDING;
  new_serial(entries[e].serial);
  entries[e].flits_sent := 0;
  entries[e].failed := false;
  entries[e].timed_out := false;
  store_order[store_order_count] := e;
  store_order_count := store_order_count + 1;
end;
endruleset;

-- request out: packets whole, a read never inside a store

ruleset t: tag_t do
rule "READ sent"
  requester_open & tags[t].phase = SENDING & !sender_busy
  & request_channel.network_count < NETWORK_DEPTH
  & (!PACKET_LOCK | isundefined(locked_source) | locked_source = REQUESTER)
==>
begin
  channel_push(request_channel, flit(READ, REQUESTER, t, true, true, epoch, tags[t].serial, 0));
  tags[t].phase := WAITING;
  if PACKET_LOCK then undefine locked_source; endif;
end;
endruleset;

ruleset e: entry_t do
rule "STORE64 flit sent"
  requester_open & entries[e].phase = SENDING & (!sender_busy | sender_entry = e)
  & request_channel.network_count < NETWORK_DEPTH
  & (!PACKET_LOCK | isundefined(locked_source) | locked_source = REQUESTER)
==>
var n: 0..3;
begin
  n := entries[e].flits_sent;
  channel_push(request_channel,
               flit(STORE64, REQUESTER, e, n = 0, n = 2, epoch, entries[e].serial, 0));
  entries[e].flits_sent := n + 1;
  if PACKET_LOCK then
    if n = 2 then undefine locked_source; else locked_source := REQUESTER; endif;
  endif;
  if n = 2 then
    sender_busy := false;
    undefine sender_entry;
    entries[e].phase := WAITING;
  else
    sender_busy := true;
    sender_entry := e;
  endif;
end;
endruleset;

rule "remote source sends FETCH_ADD"
  atomics_left > 0 & request_channel.network_count < NETWORK_DEPTH
  & (!PACKET_LOCK | isundefined(locked_source))
==>
var serial: serial_t;
begin
  atomics_left := atomics_left - 1;
  atomics_waiting := atomics_waiting + 1;
  new_serial(serial);
  channel_push(request_channel, flit(FETCH_ADD, REMOTE, 0, true, true, 0, serial, 0));
end;

-- router

rule "router delivers a request flit"
  request_channel.network_count > 0 & request_channel.credit > 0
==>
begin
  channel_deliver(request_channel);
end;

rule "router delivers a response flit"
  response_channel.network_count > 0 & response_channel.credit > 0
==>
begin
  channel_deliver(response_channel);
end;

-- requester core reset

rule "requester core reset"
  requester_resets < RESETS
  & !exists i: 0..NETWORK_DEPTH-1 do
      i < response_channel.network_count & response_channel.network[i].epoch != epoch endexists
==>
begin
  requester_resets := requester_resets + 1;
  epoch := 1 - epoch;
  requester_open := false;
  for t: tag_t do undefine tags[t]; tags[t].phase := FREE; endfor;
  for e: entry_t do undefine entries[e]; entries[e].phase := FREE; endfor;
  undefine read_order;
  for id: id_t do read_order_count[id] := 0; endfor;
  undefine store_order;
  store_order_count := 0;
  sender_busy := false;
  undefine sender_entry;
  channel_reset(response_channel);
  if LOCK_RELEASE_ON_RESET & !isundefined(locked_source) then
    if locked_source = REQUESTER then undefine locked_source; endif;
  endif;
end;

-- requester response handling

rule "requester takes a response flit"
  response_channel.buffer_count > 0
==>
var f: flit_t;
begin
  f := response_channel.buffer[0];
  channel_take(response_channel);
  if f.epoch = epoch then
    switch f.opcode
    case READ_DATA, READ_ERROR:
      alias r: tags[f.index] do
        if r.phase = WAITING then
          if r.serial != f.serial then error "response matched to another read"; endif;
          if f.opcode = READ_ERROR then
            r.failed := true;
            r.phase := DONE;
          else
            if f.first & r.halves = 1 | !f.first & r.halves = 0 then
              error "read data half out of order";
            endif;
            r.halves := r.halves + 1;
            r.version := f.version;
            if r.halves = 2 then r.phase := DONE; endif;
          endif;
        elsif r.phase = FREE | r.phase = SENDING then
          error "read response for a tag with no request in the network";
        endif;
      endalias;
    case STORE_ACK, STORE_ERROR:
      alias s: entries[f.index] do
        if s.phase = WAITING then
          if s.serial != f.serial then error "acknowledgement matched to another store"; endif;
          s.failed := f.opcode = STORE_ERROR;
          s.version := f.version;
          s.phase := DONE;
        elsif s.phase = FREE | s.phase = SENDING then
          error "acknowledgement for an entry with no request in the network";
        endif;
      endalias;
    else
      error "request opcode on the response channel";
    endswitch;
  endif;
end;

ruleset t: tag_t do
rule "read times out"
  tags[t].phase = WAITING
==>
begin
  tags[t].timed_out := true;
  tags[t].failed := true;
  tags[t].phase := DONE;
end;

rule "timed-out tag released"
  tags[t].phase = HELD & !in_flight_for(REQUESTER, tags[t].serial)
==>
begin
  undefine tags[t];
  tags[t].phase := FREE;
end;
endruleset;

ruleset e: entry_t do
rule "write times out"
  entries[e].phase = WAITING
==>
begin
  entries[e].timed_out := true;
  entries[e].failed := true;
  entries[e].phase := DONE;
end;

rule "timed-out entry released"
  entries[e].phase = HELD & !in_flight_for(REQUESTER, entries[e].serial)
==>
begin
  undefine entries[e];
  entries[e].phase := FREE;
end;
endruleset;

ruleset id: id_t do
rule "R burst to the CPU"
  read_order_count[id] > 0 & tags[read_order[id][0]].phase = DONE
==>
begin
  retire_read(id);
end;
endruleset;

rule "B to the CPU"
  store_order_count > 0 & entries[store_order[0]].phase = DONE
==>
begin
  retire_store();
end;

-- target request decode

rule "target takes a request flit"
  target_open & request_channel.buffer_count > 0
  & (queue_count < QUEUE_DEPTH | !request_channel.buffer[0].last)
==>
var f: flit_t;
begin
  f := request_channel.buffer[0];
  channel_take(request_channel);
  switch f.opcode
  case READ, FETCH_ADD:
    if !f.first | !f.last then error "one-flit request with bad framing"; endif;
    packet_open := false;
    undefine packet;
    packet_flits := 0;
    queue_add(f);
  case STORE64:
    if f.first then
      packet_open := true;
      packet := f;
      packet_flits := 1;
    elsif packet_open & packet.serial != f.serial then
      error "body flit joins another packet";
    elsif packet_open then
      packet_flits := packet_flits + 1;
      if f.last then
        if packet_flits != 3 then error "STORE64 of the wrong length"; endif;
        packet_open := false;
        undefine packet;
        packet_flits := 0;
        queue_add(f);
      endif;
    endif;
  else
    error "response opcode on the request channel";
  endswitch;
end;

-- target issue in arrival order, memory and responses

ruleset i: 0..QUEUE_DEPTH-1 do
rule "target issues a request"
  i < queue_count & queue[i].phase = QUEUED
  & forall j: 0..QUEUE_DEPTH-1 do j < i -> queue[j].phase != QUEUED endforall
  & (atomics_in_flight = 0 | !ATOMIC_CHECK)
  & (queue[i].opcode != FETCH_ADD | atomics_in_flight < ATOMICS_IN_FLIGHT)
==>
begin
  if queue[i].opcode = STORE64 then
    queue[i].phase := MEMORY_WRITE;
    memory_write_issue(queue[i].serial);
  else
    queue[i].phase := MEMORY_READ;
  endif;
  if queue[i].opcode = FETCH_ADD then
    atomics_in_flight := atomics_in_flight + 1;
  endif;
end;

rule "memory serves a read"
  i < queue_count & queue[i].phase = MEMORY_READ & !queue[i].read_done
  & (queue[i].opcode != FETCH_ADD | !ATOMIC_READ_WAITS
     | forall j: 0..QUEUE_DEPTH-1 do
         (j < i & queue[j].opcode != READ) -> queue[j].write_done endforall)
==>
begin
  queue[i].old_value := memory_value;
  queue[i].version := memory_version;
  queue[i].read_done := true;
  if queue[i].opcode = FETCH_ADD then
    queue[i].phase := MEMORY_WRITE;
    memory_write_issue(queue[i].serial);
  else
    queue[i].phase := RESPOND;
  endif;
end;

rule "memory serves a write"
  i < queue_count & queue[i].phase = MEMORY_WRITE & !queue[i].write_done
  & memory_write_count > 0 & memory_writes[0] = queue[i].serial
==>
begin
  for j: 0..QUEUE_DEPTH-2 do
    if j + 1 < memory_write_count then memory_writes[j] := memory_writes[j + 1]; endif;
  endfor;
  memory_write_count := memory_write_count - 1;
  undefine memory_writes[memory_write_count];
  if queue[i].opcode = FETCH_ADD then
    if memory_version != queue[i].version then error "atomic is not serializable"; endif;
    memory_value := (queue[i].old_value + 1) % 4;
  else
    memory_value := (queue[i].serial) % 4;
  endif;
  if memory_version = VERSIONS then error "version budget exceeded"; endif;
  memory_version := memory_version + 1;
  queue[i].version := memory_version;
  queue[i].write_done := true;
  queue[i].phase := RESPOND;
  if queue[i].opcode = FETCH_ADD then
    atomics_in_flight := atomics_in_flight - 1;
  endif;
end;

rule "target sends a response"
  i < queue_count & queue[i].phase = RESPOND
  & (queue[i].source = REMOTE
     | response_channel.network_count + (queue[i].opcode = READ ? 2 : 1) <= NETWORK_DEPTH)
==>
begin
  alias w: queue[i] do
    switch w.opcode
    case READ:
      channel_push(response_channel, flit(READ_DATA, REQUESTER, w.index, true, false, w.epoch, w.serial, w.version));
      channel_push(response_channel, flit(READ_DATA, REQUESTER, w.index, false, true, w.epoch, w.serial, w.version));
    case STORE64:
      channel_push(response_channel, flit(STORE_ACK, REQUESTER, w.index, true, true, w.epoch, w.serial, w.version));
    case FETCH_ADD:
      atomics_waiting := atomics_waiting - 1;
    endswitch;
  endalias;
  queue_remove(i);
end;
endruleset;

rule "target core reset"
  target_resets < RESETS
==>
begin
  target_resets := target_resets + 1;
  target_open := false;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].source = REMOTE then atomics_waiting := atomics_waiting - 1; endif;
    endif;
  endfor;
  for i: 0..CREDITS-1 do
    if i < request_channel.buffer_count then
      if request_channel.buffer[i].source = REMOTE then atomics_waiting := atomics_waiting - 1; endif;
    endif;
  endfor;
  packet_open := false;
  undefine packet;
  packet_flits := 0;
  undefine queue;
  queue_count := 0;
  atomics_in_flight := 0;
  undefine memory_writes;
  memory_write_count := 0;
  channel_reset(request_channel);
end;

rule "quiescent"
  reads_left = 0 & stores_left = 0 & atomics_left = 0 & atomics_waiting = 0
  & request_channel.network_count = 0 & response_channel.network_count = 0
  & request_channel.buffer_count = 0 & response_channel.buffer_count = 0
  & queue_count = 0 & requester_open & target_open
  & request_channel.to_grant = 0 & response_channel.to_grant = 0
  & (forall t: tag_t do tags[t].phase = FREE endforall)
  & (forall e: entry_t do entries[e].phase = FREE endforall)
==>
begin
end;

invariant "one request per tag"
  forall t: tag_t do
    tags[t].phase != FREE -> (tags[t].phase = HELD
      | exists i: 0..TAGS-1 do
          i < read_order_count[tags[t].id] & read_order[tags[t].id][i] = t endexists)
  endforall;

invariant "one request per store entry"
  forall e: entry_t do
    (entries[e].phase != FREE & entries[e].phase != HELD)
    -> exists i: 0..ENTRIES-1 do i < store_order_count & store_order[i] = e endexists
  endforall;

invariant "credits match the receive buffer"
  request_channel.credit + request_channel.buffer_count + request_channel.to_grant <= CREDITS
  & response_channel.credit + response_channel.buffer_count + response_channel.to_grant <= CREDITS;
