-- =============================================================================
-- zgw_messages.m
-- Segment, completion, slot and counter messages
-- =============================================================================

const
  STREAMS       : 2;
  IDS           : 2;
  SLOTS         : 2;
  PARTS         : 2;
  BUSES         : 2;
  BUS_LIMIT     : 1;
  CHANNEL_DEPTH : 2;
  CONTEXT_DEPTH : 4;
  WRITE_DEPTH   : 2;
  COUNTER_MOD   : 4;
  UNSEEN        : 4;
  WINDOW        : 1;
  REPLAY        : 2;
  SEQUENCES     : 4;

  -- Seeded faults, set only by the negative runs
  FAULT_KEEP_MAPPING       : false;
  FAULT_NO_COUNTER_FORWARD : false;

type
  stream_t   : 0..STREAMS-1;
  id_t       : 0..IDS-1;
  slot_t     : scalarset(SLOTS);
  part_t     : 0..PARTS-1;
  bus_t      : 0..BUSES-1;
  entry_t    : 0..BUSES;
  gen_t      : 0..1;
  counter_t  : 0..UNSEEN;
  instance_t : 0..REPLAY+1;
  sequence_t : 0..SEQUENCES;

  segment_t : record
    id   : id_t;
    gen  : gen_t;
    part : part_t;
  end;

  slot_state_t : enum { FREE, OPEN, DROPPED, DONE, VERIFY, HELD, RELEASE };

  slot_rec_t : record
    state    : slot_state_t;
    mapped   : boolean;
    owner    : id_t;
    stream   : stream_t;
    written  : array [part_t] of boolean;
    data     : array [part_t] of gen_t;
    segments : 0..PARTS;
    open     : boolean;
    inflight : 0..PARTS;
    summed   : array [part_t] of boolean;
    sum_gen  : array [part_t] of gen_t;
    pending  : array [bus_t] of boolean;
    sequence : sequence_t;
  end;

  stream_mode_t : enum { IDLE, RECEIVING, DISCARD };

  stream_rec_t : record
    mode    : stream_mode_t;
    slot    : slot_t;
    segment : segment_t;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    entry : array [0..CHANNEL_DEPTH-1] of segment_t;
  end;

  end_t : record
    slot     : slot_t;
    part     : part_t;
    gen      : gen_t;
    first    : boolean;
    complete : boolean;
  end;

  descriptor_t : record
    slot    : slot_t;
    id      : id_t;
    counter : counter_t;
    crc_ok  : boolean;
  end;

  write_t : record
    id    : id_t;
    entry : entry_t;
    value : counter_t;
  end;

var
  -- Sources
  instance  : array [id_t] of instance_t;
  sent      : array [id_t] of array [part_t] of boolean;
  chosen    : array [id_t] of stream_t;
  channel   : array [stream_t] of channel_t;

  -- Slot table and ingress
  slots     : array [slot_t] of slot_rec_t;
  streams   : array [stream_t] of stream_rec_t;

  -- Context, ring, buses, releases
  ends      : record count : 0..CONTEXT_DEPTH; entry : array [0..CONTEXT_DEPTH-1] of end_t; end;
  ring      : record count : 0..SLOTS; entry : array [0..SLOTS-1] of descriptor_t; end;
  queue     : array [bus_t] of record count : 0..BUS_LIMIT; entry : array [0..BUS_LIMIT-1] of slot_t; end;
  releases  : record count : 0..SLOTS; entry : array [0..SLOTS-1] of slot_t; end;

  -- Counter memory and its write-back queue
  counters  : array [id_t] of array [entry_t] of counter_t;
  writes    : record count : 0..WRITE_DEPTH; entry : array [0..WRITE_DEPTH-1] of write_t; end;

  -- Checks
  accepted     : array [id_t] of array [gen_t] of boolean;
  next_seq     : array [stream_t] of sequence_t;
  last_sent    : array [bus_t] of array [stream_t] of sequence_t;
  last_counter : array [id_t] of array [bus_t] of counter_t;

-- =============================================================================
-- Rules of the specification
-- =============================================================================

function instance_limit(id : id_t) : instance_t;
begin
  if id = 0 then return REPLAY + 1; else return 1; end;
end;

function gen_of(index : instance_t) : gen_t;
begin
  if index = REPLAY then return REPLAY - 1; else return index; end;
end;

function routed(id : id_t; bus : bus_t) : boolean;
begin
  return id = 0 | bus = 0;
end;

function counter_ok(received : counter_t; stored : counter_t) : boolean;
var difference : 0..COUNTER_MOD;
begin
  if received = UNSEEN then return false; end;
  if stored = UNSEEN then return true; end;
  difference := (received + COUNTER_MOD - stored) % COUNTER_MOD;
  return difference >= 1 & difference <= WINDOW;
end;

function advance(value : counter_t) : counter_t;
begin
  if value >= COUNTER_MOD - 1 then return 0; else return value + 1; end;
end;

function read_counter(id : id_t; entry : entry_t) : counter_t;
var value : counter_t;
begin
  value := counters[id][entry];
  if !FAULT_NO_COUNTER_FORWARD then
    for i := 0 to WRITE_DEPTH - 1 do
      if i < writes.count then
        if writes.entry[i].id = id & writes.entry[i].entry = entry then
          value := writes.entry[i].value;
        end;
      end;
    end;
  end;
  return value;
end;

-- =============================================================================
-- Slot helpers
-- =============================================================================

function id_mapped(id : id_t) : boolean;
begin
  return exists sl : slot_t do slots[sl].mapped & slots[sl].owner = id end;
end;

function any_free() : boolean;
begin
  return exists sl : slot_t do slots[sl].state = FREE end;
end;

procedure free_slot(sl : slot_t);
begin
  slots[sl].state := FREE;
  slots[sl].mapped := false;
  slots[sl].open := false;
  slots[sl].inflight := 0;
  slots[sl].segments := 0;
  undefine slots[sl].owner;
  undefine slots[sl].stream;
  undefine slots[sl].sequence;
  for p : part_t do
    slots[sl].written[p] := false;
    slots[sl].summed[p] := false;
    undefine slots[sl].data[p];
    undefine slots[sl].sum_gen[p];
  end;
  for b : bus_t do
    slots[sl].pending[b] := false;
  end;
end;

procedure free_if_unreferenced(sl : slot_t);
begin
  if slots[sl].state = DROPPED & !slots[sl].open & slots[sl].inflight = 0 then
    free_slot(sl);
  end;
end;

procedure drop_slot(sl : slot_t);
begin
  slots[sl].state := DROPPED;
  slots[sl].mapped := false;
  for s : stream_t do
    if streams[s].mode = RECEIVING then
      if streams[s].slot = sl then
        streams[s].mode := DISCARD;
      end;
    end;
  end;
  free_if_unreferenced(sl);
end;

procedure send_release(sl : slot_t);
begin
  slots[sl].state := RELEASE;
  releases.entry[releases.count] := sl;
  releases.count := releases.count + 1;
end;

procedure idle_stream(s : stream_t);
begin
  streams[s].mode := IDLE;
  undefine streams[s].slot;
  undefine streams[s].segment;
end;

procedure pop_channel(s : stream_t);
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i + 1 < channel[s].count then
      channel[s].entry[i] := channel[s].entry[i + 1];
    end;
  end;
  channel[s].count := channel[s].count - 1;
  undefine channel[s].entry[channel[s].count];
end;

procedure write_counter(id : id_t; entry : entry_t; value : counter_t);
begin
  writes.entry[writes.count].id := id;
  writes.entry[writes.count].entry := entry;
  writes.entry[writes.count].value := value;
  writes.count := writes.count + 1;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  for id : id_t do
    instance[id] := 0;
    undefine chosen[id];
    for p : part_t do
      sent[id][p] := false;
    end;
    for e : entry_t do
      counters[id][e] := UNSEEN;
    end;
    for g : gen_t do
      accepted[id][g] := false;
    end;
    for b : bus_t do
      last_counter[id][b] := UNSEEN;
    end;
  end;

  for s : stream_t do
    channel[s].count := 0;
    undefine channel[s].entry;
    idle_stream(s);
    next_seq[s] := 0;
    for b : bus_t do
      undefine last_sent[b][s];
    end;
  end;

  for sl : slot_t do
    free_slot(sl);
  end;

  ends.count := 0;
  undefine ends.entry;
  ring.count := 0;
  undefine ring.entry;
  releases.count := 0;
  undefine releases.entry;
  writes.count := 0;
  undefine writes.entry;
  for b : bus_t do
    queue[b].count := 0;
    undefine queue[b].entry;
  end;
end;

-- =============================================================================
-- Sources
-- =============================================================================

-- A source sends every segment of one PDU of an ID, in any order, before it
-- starts the next PDU of that ID. The PDU after the second of ID 0 is an exact
-- replay of it.
ruleset id : id_t; p : part_t; s : stream_t do
  rule "source sends segment"
    instance[id] < instance_limit(id)
    & !sent[id][p]
    & channel[s].count < CHANNEL_DEPTH
    & (isundefined(chosen[id]) | (!isundefined(chosen[id]) & chosen[id] = s))
  ==>
  begin
    alias tail : channel[s].entry[channel[s].count] do
      tail.id := id;
      tail.gen := gen_of(instance[id]);
      tail.part := p;
    end;
    channel[s].count := channel[s].count + 1;
    sent[id][p] := true;
    chosen[id] := s;

    if forall q : part_t do sent[id][q] end then
      instance[id] := instance[id] + 1;
      undefine chosen[id];
      for q : part_t do
        sent[id][q] := false;
      end;
    end;
  end;
end;

-- =============================================================================
-- Ingress and slot table
-- =============================================================================

ruleset s : stream_t; sl : slot_t do
  rule "sop finds open slot"
    streams[s].mode = IDLE
    & channel[s].count > 0
    & slots[sl].mapped
    & slots[sl].owner = channel[s].entry[0].id
  ==>
  var head : segment_t;
  begin
    head := channel[s].entry[0];
    pop_channel(s);

    if slots[sl].stream != s then
      cover "segment discarded, ID open on the other stream" true;
    else
      assert slots[sl].state = OPEN "segment start on a slot that is not open";
      streams[s].mode := RECEIVING;
      streams[s].slot := sl;
      streams[s].segment := head;
      slots[sl].open := true;
    end;
  end;

  rule "sop takes free slot"
    streams[s].mode = IDLE
    & channel[s].count > 0
    & !id_mapped(channel[s].entry[0].id)
    & slots[sl].state = FREE
  ==>
  var head : segment_t;
  begin
    head := channel[s].entry[0];
    pop_channel(s);

    slots[sl].state := OPEN;
    slots[sl].mapped := true;
    slots[sl].owner := head.id;
    slots[sl].stream := s;
    slots[sl].open := true;
    streams[s].mode := RECEIVING;
    streams[s].slot := sl;
    streams[s].segment := head;
  end;
end;

ruleset s : stream_t do
  rule "sop finds no slot"
    streams[s].mode = IDLE
    & channel[s].count > 0
    & !id_mapped(channel[s].entry[0].id)
    & !any_free()
  ==>
  begin
    cover "segment discarded for want of a slot" true;
    pop_channel(s);
  end;

  rule "eop"
    streams[s].mode != IDLE & ends.count < CONTEXT_DEPTH
  ==>
  var sl : slot_t;
      p : part_t;
      complete : boolean;
  begin
    sl := streams[s].slot;

    if streams[s].mode = DISCARD then
      assert slots[sl].state = DROPPED "discarded segment on a live slot";
      slots[sl].open := false;
      idle_stream(s);
      free_if_unreferenced(sl);
    else
      assert slots[sl].state = OPEN "segment end on a slot that is not open";
      p := streams[s].segment.part;
      if slots[sl].written[p] then
        cover "overlap drops the PDU" true;
        slots[sl].open := false;
        idle_stream(s);
        drop_slot(sl);
      else
        slots[sl].written[p] := true;
        slots[sl].data[p] := streams[s].segment.gen;
        complete := forall q : part_t do slots[sl].written[q] end;

        alias tail : ends.entry[ends.count] do
          tail.slot := sl;
          tail.part := p;
          tail.gen := streams[s].segment.gen;
          tail.first := slots[sl].segments = 0;
          tail.complete := complete;
        end;
        ends.count := ends.count + 1;
        slots[sl].segments := slots[sl].segments + 1;
        slots[sl].inflight := slots[sl].inflight + 1;

        if complete then
          slots[sl].state := DONE;
          if !FAULT_KEEP_MAPPING then
            slots[sl].mapped := false;
          end;
        end;
        slots[sl].open := false;
        idle_stream(s);
      end;
    end;
  end;
end;

ruleset sl : slot_t do
  rule "age limit reached"
    slots[sl].state = OPEN
  ==>
  begin
    cover "PDU aged with a segment open" slots[sl].open;
    drop_slot(sl);
  end;
end;

-- =============================================================================
-- Context and completion
-- =============================================================================

rule "context takes segment end"
  ends.count > 0
==>
var e : end_t;
    crc_ok : boolean;
begin
  e := ends.entry[0];
  for i := 0 to CONTEXT_DEPTH - 2 do
    if i + 1 < ends.count then
      ends.entry[i] := ends.entry[i + 1];
    end;
  end;
  ends.count := ends.count - 1;
  undefine ends.entry[ends.count];

  alias slot : slots[e.slot] do
    assert slot.state = OPEN | slot.state = DONE | slot.state = DROPPED
      "segment end for a slot that holds no PDU";
    assert slot.inflight > 0 "segment end not counted in flight";

    if e.first then
      for p : part_t do
        slot.summed[p] := false;
        undefine slot.sum_gen[p];
      end;
    end;
    slot.summed[e.part] := !slot.summed[e.part];
    slot.sum_gen[e.part] := e.gen;
    slot.inflight := slot.inflight - 1;

    if e.complete then
      assert slot.state = DONE "completion of a slot that is not complete";
      crc_ok := forall p : part_t do
                  slot.summed[p] & slot.written[p]
                  & slot.sum_gen[p] = slot.data[p]
                  & slot.data[p] = slot.data[0]
                end;
      alias tail : ring.entry[ring.count] do
        tail.slot := e.slot;
        tail.id := slot.owner;
        tail.counter := slot.data[0];
        tail.crc_ok := crc_ok;
      end;
      ring.count := ring.count + 1;
      slot.state := VERIFY;
      slot.sequence := next_seq[slot.stream];
      next_seq[slot.stream] := next_seq[slot.stream] + 1;
    else
      free_if_unreferenced(e.slot);
    end;
  end;
end;

-- =============================================================================
-- Verify
-- =============================================================================

rule "verify decides"
  ring.count > 0 & writes.count < WRITE_DEPTH
==>
var d : descriptor_t;
    stored : counter_t;
begin
  d := ring.entry[0];
  for i := 0 to SLOTS - 2 do
    if i + 1 < ring.count then
      ring.entry[i] := ring.entry[i + 1];
    end;
  end;
  ring.count := ring.count - 1;
  undefine ring.entry[ring.count];

  alias slot : slots[d.slot] do
    assert slot.state = VERIFY "descriptor for a slot not waiting for verify";
    stored := read_counter(d.id, 0);
    cover "receive counter forwarded from a pending write" stored != counters[d.id][0];
    cover "mixed PDU dropped for CRC" !d.crc_ok;
    cover "replay rejected" d.crc_ok & accepted[d.id][slot.data[0]] & !counter_ok(d.counter, stored);

    if !d.crc_ok | !counter_ok(d.counter, stored) then
      send_release(d.slot);
    else
      assert !accepted[d.id][slot.data[0]] "replay accepted";
      accepted[d.id][slot.data[0]] := true;
      write_counter(d.id, 0, d.counter);

      for b : bus_t do
        cover "bus limit drop" routed(d.id, b) & queue[b].count = BUS_LIMIT;
        if routed(d.id, b) & queue[b].count < BUS_LIMIT then
          queue[b].entry[queue[b].count] := d.slot;
          queue[b].count := queue[b].count + 1;
          slot.pending[b] := true;
        end;
      end;
      if exists b : bus_t do slot.pending[b] end then
        slot.state := HELD;
      else
        send_release(d.slot);
      end;
    end;
  end;
end;

-- =============================================================================
-- Egress
-- =============================================================================

ruleset b : bus_t do
  rule "egress sends"
    queue[b].count > 0 & writes.count < WRITE_DEPTH
  ==>
  var sl : slot_t;
      value : counter_t;
  begin
    sl := queue[b].entry[0];
    for i := 0 to BUS_LIMIT - 1 do
      if i + 1 < queue[b].count then
        queue[b].entry[i] := queue[b].entry[i + 1];
      end;
    end;
    queue[b].count := queue[b].count - 1;
    undefine queue[b].entry[queue[b].count];

    alias slot : slots[sl] do
      assert slot.state = HELD & slot.pending[b] "egress of a slot not queued";
      assert forall p : part_t do slot.data[p] = slot.data[0] end "forwarded PDU mixes two PDUs";
      assert accepted[slot.owner][slot.data[0]] "forwarded PDU was not accepted";

      if !isundefined(last_sent[b][slot.stream]) then
        assert slot.sequence > last_sent[b][slot.stream] "bus order differs from completion order";
      end;
      last_sent[b][slot.stream] := slot.sequence;

      cover "same ID sent twice on one bus" last_counter[slot.owner][b] != UNSEEN;
      value := advance(read_counter(slot.owner, b + 1));
      assert value = advance(last_counter[slot.owner][b]) "egress counter repeated or skipped";
      last_counter[slot.owner][b] := value;
      write_counter(slot.owner, b + 1, value);

      slot.pending[b] := false;
      if !exists c : bus_t do slot.pending[c] end then
        send_release(sl);
      end;
    end;
  end;

  rule "egress time-out flushes queue"
    queue[b].count > 0
  ==>
  begin
    cover "time-out flush" true;
    for i := 0 to BUS_LIMIT - 1 do
      if i < queue[b].count then
        alias slot : slots[queue[b].entry[i]] do
          assert slot.state = HELD & slot.pending[b] "flush of a slot not queued";
          slot.pending[b] := false;
          if !exists c : bus_t do slot.pending[c] end then
            send_release(queue[b].entry[i]);
          end;
        end;
      end;
    end;
    queue[b].count := 0;
    undefine queue[b].entry;
  end;
end;

-- =============================================================================
-- Slot release and counter write-back
-- =============================================================================

rule "slot table takes release"
  releases.count > 0
==>
var sl : slot_t;
begin
  sl := releases.entry[0];
  for i := 0 to SLOTS - 2 do
    if i + 1 < releases.count then
      releases.entry[i] := releases.entry[i + 1];
    end;
  end;
  releases.count := releases.count - 1;
  undefine releases.entry[releases.count];

  assert slots[sl].state = RELEASE "release of a slot that is not held";
  free_slot(sl);
end;

rule "counter write-back"
  writes.count > 0
==>
begin
  counters[writes.entry[0].id][writes.entry[0].entry] := writes.entry[0].value;
  for i := 0 to WRITE_DEPTH - 2 do
    if i + 1 < writes.count then
      writes.entry[i] := writes.entry[i + 1];
    end;
  end;
  writes.count := writes.count - 1;
  undefine writes.entry[writes.count];
end;

-- =============================================================================
-- End of traffic
-- =============================================================================

function traffic_done() : boolean;
begin
  return (forall id : id_t do instance[id] = instance_limit(id) end)
       & (forall s : stream_t do channel[s].count = 0 & streams[s].mode = IDLE end)
       & ends.count = 0 & ring.count = 0 & releases.count = 0 & writes.count = 0
       & (forall b : bus_t do queue[b].count = 0 end)
       & (forall sl : slot_t do slots[sl].state != OPEN end);
end;

rule "traffic drained"
  traffic_done()
==>
begin
  assert forall sl : slot_t do slots[sl].state = FREE end "slot leaked after traffic";
end;

-- =============================================================================
-- Invariants
-- =============================================================================

function references(sl : slot_t) : 0..16;
var count : 0..16;
begin
  count := 0;
  for s : stream_t do
    if streams[s].mode != IDLE then
      if streams[s].slot = sl then count := count + 1; end;
    end;
  end;
  for i := 0 to CONTEXT_DEPTH - 1 do
    if i < ends.count then
      if ends.entry[i].slot = sl then count := count + 1; end;
    end;
  end;
  for i := 0 to SLOTS - 1 do
    if i < ring.count then
      if ring.entry[i].slot = sl then count := count + 1; end;
    end;
    if i < releases.count then
      if releases.entry[i] = sl then count := count + 1; end;
    end;
  end;
  for b : bus_t do
    for i := 0 to BUS_LIMIT - 1 do
      if i < queue[b].count then
        if queue[b].entry[i] = sl then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

invariant "an ID maps to at most one open slot"
  forall i : slot_t do forall j : slot_t do
    (i != j & slots[i].mapped & slots[j].mapped) -> slots[i].owner != slots[j].owner
  end end;

invariant "a free slot is never referenced"
  forall sl : slot_t do
    slots[sl].state = FREE -> references(sl) = 0
  end;

invariant "a held slot is queued exactly where pending"
  forall sl : slot_t do forall b : bus_t do
    slots[sl].state = HELD ->
      (slots[sl].pending[b] = exists i : 0..BUS_LIMIT-1 do
                                 i < queue[b].count & queue[b].entry[i] = sl end)
  end end;

invariant "every busy slot has a message that moves it on"
  forall sl : slot_t do
    (slots[sl].state = DONE    -> slots[sl].inflight > 0)
  & (slots[sl].state = DROPPED -> (slots[sl].open | slots[sl].inflight > 0))
  & (slots[sl].state = VERIFY  -> exists i : 0..SLOTS-1 do i < ring.count & ring.entry[i].slot = sl end)
  & (slots[sl].state = HELD    -> exists b : bus_t do slots[sl].pending[b] end)
  & (slots[sl].state = RELEASE -> exists i : 0..SLOTS-1 do i < releases.count & releases.entry[i] = sl end)
  end;
