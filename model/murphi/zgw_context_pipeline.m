-- =============================================================================
-- zgw_context_pipeline.m
-- Context and counter read-modify-write pipelines, cycle by cycle
-- =============================================================================

const
  SLOTS       : 3;
  PARTS       : 3;
  INSTANCES   : 3;
  CAN_QUEUE   : 4;
  BUS_QUEUE   : 3;
  COUNTER_MOD : 4;
  UNSEEN      : 4;
  WINDOW      : 1;
  IDLE_INPUT  : PARTS;

  -- Seeded faults, set only by the negative runs
  FAULT_NO_CONTEXT_FORWARD   : false;
  FAULT_NO_READ_EDGE_FORWARD : false;
  FAULT_NO_COUNTER_FORWARD   : false;
  FAULT_KEEP_MAPPING         : false;

type
  slot_t     : 0..SLOTS-1;
  part_t     : 0..PARTS-1;
  input_t    : 0..PARTS;
  instance_t : 0..INSTANCES-1;
  id_t       : 0..1;
  counter_t  : 0..UNSEEN;

  -- A sum of terms is held as the set of (PDU, segment) terms in it
  sum_t : record
    term    : array [instance_t] of array [part_t] of boolean;
    garbage : boolean;
  end;

  end_t : record
    slot     : slot_t;
    instance : instance_t;
    part     : part_t;
    first    : boolean;
    complete : boolean;
  end;

  context_stage_t : record
    valid     : boolean;
    segment   : end_t;
    data      : sum_t;
    fwd_valid : boolean;
    fwd       : sum_t;
  end;

  counter_stage_t : record
    valid     : boolean;
    slot      : slot_t;
    instance  : instance_t;
    data      : counter_t;
    fwd_valid : boolean;
    fwd       : counter_t;
  end;

  slot_rec_t : record
    free    : boolean;
    mapped  : boolean;
    owner   : id_t;
    written : array [part_t] of boolean;
  end;

var
  -- Sources: instances 0 and 1 are two PDUs of ID 0 on sw_in, 2 is ID 1 on can_in
  sent        : array [instance_t] of array [part_t] of boolean;

  -- Slot table and CAN-FD end queue
  slots       : array [slot_t] of slot_rec_t;
  can_queue   : record count : 0..CAN_QUEUE; entry : array [0..CAN_QUEUE-1] of end_t; end;

  -- Context loop: stages 1 to 3 after the read, and the context memory
  context     : array [1..3] of context_stage_t;
  memory      : array [slot_t] of sum_t;

  -- Completion engine, verify decision and bus queue
  completion  : array [1..4] of counter_stage_t;
  bus_queue   : record count : 0..BUS_QUEUE; entry : array [0..BUS_QUEUE-1] of counter_stage_t; end;

  -- Egress: counter read, row read, row data, rewrite
  egress      : array [0..3] of counter_stage_t;

  -- Counter memory, receive and one bus, with its write buffer
  receive     : array [id_t] of counter_t;
  bus_counter : array [id_t] of counter_t;
  pending     : record valid : boolean; id : id_t; value : counter_t; end;

  -- Checks
  ghost_instance : array [slot_t] of instance_t;
  ghost_sum      : array [slot_t] of array [instance_t] of array [part_t] of boolean;
  newest_receive : array [id_t] of counter_t;
  newest_bus     : array [id_t] of counter_t;
  forwarded      : array [instance_t] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function id_of(instance : instance_t) : id_t;
begin
  if instance = 2 then return 1; else return 0; end;
end;

function counter_of(instance : instance_t) : counter_t;
begin
  if instance = 1 then return 1; else return 0; end;
end;

function counter_ok(received : counter_t; stored : counter_t) : boolean;
var difference : 0..COUNTER_MOD;
begin
  if stored = UNSEEN then return true; end;
  difference := (received + COUNTER_MOD - stored) % COUNTER_MOD;
  return difference >= 1 & difference <= WINDOW;
end;

function advance(value : counter_t) : counter_t;
begin
  if value >= COUNTER_MOD - 1 then return 0; else return value + 1; end;
end;

function all_sent(instance : instance_t) : boolean;
begin
  return forall p : part_t do sent[instance][p] end;
end;

function sw_instance() : instance_t;
begin
  if all_sent(0) then return 1; else return 0; end;
end;

function id_mapped(id : id_t) : boolean;
begin
  return exists sl : slot_t do slots[sl].mapped & slots[sl].owner = id end;
end;

function free_count() : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for sl : slot_t do
    if slots[sl].free then count := count + 1; end;
  end;
  return count;
end;

function new_slot(instance : instance_t; part : input_t) : 0..1;
begin
  if part = IDLE_INPUT then return 0; end;
  if id_mapped(id_of(instance)) then return 0; end;
  return 1;
end;

function can_send(instance : instance_t; part : input_t) : boolean;
begin
  if part = IDLE_INPUT then return true; end;
  return !sent[instance][part];
end;

-- A new PDU is sent only when a slot is free, so no segment is lost for want
-- of a slot here
function slots_available(sw_part : input_t; can_part : input_t) : boolean;
begin
  return new_slot(sw_instance(), sw_part) + new_slot(2, can_part) <= free_count();
end;

procedure empty_sum(var sum : sum_t);
begin
  for i : instance_t do
    for p : part_t do
      sum.term[i][p] := false;
    end;
  end;
  sum.garbage := false;
end;

procedure clear_context_stage(var stage : context_stage_t);
begin
  stage.valid := false;
  undefine stage.segment;
  undefine stage.data;
  stage.fwd_valid := false;
  undefine stage.fwd;
end;

procedure clear_counter_stage(var stage : counter_stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.instance;
  undefine stage.data;
  stage.fwd_valid := false;
  undefine stage.fwd;
end;

procedure release_slot(sl : slot_t);
begin
  slots[sl].free := true;
  slots[sl].mapped := false;
  undefine slots[sl].owner;
  for p : part_t do
    slots[sl].written[p] := false;
  end;
  undefine memory[sl];
  undefine ghost_instance[sl];
  undefine ghost_sum[sl];
end;

-- Segment end at _eop, with lookup and unmap in the slot table
procedure take_segment(instance : instance_t; part : part_t; var segment : end_t);
var found : boolean;
    id : id_t;
begin
  id := id_of(instance);
  found := false;
  for sl : slot_t do
    if !found & slots[sl].mapped then
      if slots[sl].owner = id then
        found := true;
        segment.slot := sl;
        segment.first := false;
      end;
    end;
  end;
  for sl : slot_t do
    if !found & slots[sl].free then
      found := true;
      slots[sl].free := false;
      slots[sl].mapped := true;
      slots[sl].owner := id;
      segment.slot := sl;
      segment.first := true;
    end;
  end;
  assert found "no slot for a segment";

  alias slot : slots[segment.slot] do
    assert !slot.written[part] "overlap in the slot table";
    slot.written[part] := true;
    segment.complete := forall p : part_t do slot.written[p] end;
    if segment.complete then
      for p : part_t do
        slot.written[p] := false;
      end;
      if !FAULT_KEEP_MAPPING then
        slot.mapped := false;
      end;
    end;
  end;
  segment.instance := instance;
  segment.part := part;
  sent[instance][part] := true;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  for i : instance_t do
    for p : part_t do
      sent[i][p] := false;
    end;
    forwarded[i] := false;
  end;

  for sl : slot_t do
    release_slot(sl);
  end;
  can_queue.count := 0;
  undefine can_queue.entry;

  for k := 1 to 3 do
    clear_context_stage(context[k]);
  end;
  for k := 1 to 4 do
    clear_counter_stage(completion[k]);
  end;
  for k := 0 to 3 do
    clear_counter_stage(egress[k]);
  end;
  bus_queue.count := 0;
  undefine bus_queue.entry;

  for id : id_t do
    receive[id] := UNSEEN;
    bus_counter[id] := UNSEEN;
    newest_receive[id] := UNSEEN;
    newest_bus[id] := UNSEEN;
  end;
  pending.valid := false;
  undefine pending.id;
  undefine pending.value;
end;

-- =============================================================================
-- One core clock cycle
-- =============================================================================

function egress_moves(row_turn : boolean) : boolean;
begin
  return egress[0].valid & !completion[1].valid & (!egress[1].valid | row_turn);
end;

ruleset sw_part : input_t; can_part : input_t; pop : boolean; row_turn : boolean do
  rule "core clock"
    can_send(sw_instance(), sw_part)
    & can_send(2, can_part)
    & slots_available(sw_part, can_part)
    & (can_part = IDLE_INPUT | can_queue.count < CAN_QUEUE)
    & (row_turn | egress[1].valid)
    & (!pop | (bus_queue.count > 0 & (!egress[0].valid | egress_moves(row_turn))))
  ==>
  var sw_end       : end_t;
      can_end      : end_t;
      entering     : context_stage_t;
      update_valid : boolean;
      update_slot  : slot_t;
      update_value : sum_t;
      finished     : counter_stage_t;
      decided      : boolean;
      decided_id   : id_t;
      decided_value : counter_t;
      rewritten    : boolean;
      rewrite_id   : id_t;
      rewrite_value : counter_t;
      verify_read  : boolean;
      egress_read  : boolean;
      port_busy    : boolean;
      value        : counter_t;
  begin
    clear_context_stage(entering);
    clear_counter_stage(finished);
    update_valid := false;
    decided := false;
    rewritten := false;

    -- Segment ends through the slot table
    if sw_part != IDLE_INPUT then
      take_segment(sw_instance(), sw_part, sw_end);
    end;
    if can_part != IDLE_INPUT then
      take_segment(2, can_part, can_end);
    end;

    -- Context stage arbitration, switch core first
    if sw_part != IDLE_INPUT then
      entering.valid := true;
      entering.segment := sw_end;
    elsif can_queue.count > 0 then
      entering.valid := true;
      entering.segment := can_queue.entry[0];
      for i := 0 to CAN_QUEUE - 2 do
        if i + 1 < can_queue.count then
          can_queue.entry[i] := can_queue.entry[i + 1];
        end;
      end;
      can_queue.count := can_queue.count - 1;
      undefine can_queue.entry[can_queue.count];
    end;
    if can_part != IDLE_INPUT then
      can_queue.entry[can_queue.count] := can_end;
      can_queue.count := can_queue.count + 1;
    end;

    -- Context read, sampled at the end of this cycle before the write lands
    if entering.valid & !entering.segment.first then
      if isundefined(memory[entering.segment.slot].garbage) then
        empty_sum(entering.data);
        entering.data.garbage := true;
      else
        entering.data := memory[entering.segment.slot];
      end;
    end;

    -- Context update and write-back in stage 3
    if context[3].valid then
      alias stage : context[3] do
        alias sl : stage.segment.slot do
          if stage.segment.first then
            empty_sum(update_value);
          elsif stage.fwd_valid then
            update_value := stage.fwd;
          else
            update_value := stage.data;
          end;
          update_value.term[stage.segment.instance][stage.segment.part] :=
            !update_value.term[stage.segment.instance][stage.segment.part];

          if isundefined(ghost_instance[sl]) then
            ghost_instance[sl] := stage.segment.instance;
            for i : instance_t do for p : part_t do ghost_sum[sl][i][p] := false; end; end;
          elsif ghost_instance[sl] != stage.segment.instance then
            ghost_instance[sl] := stage.segment.instance;
            for i : instance_t do for p : part_t do ghost_sum[sl][i][p] := false; end; end;
          end;
          ghost_sum[sl][stage.segment.instance][stage.segment.part] :=
            !ghost_sum[sl][stage.segment.instance][stage.segment.part];

          assert !update_value.garbage
                 & forall i : instance_t do forall p : part_t do
                     update_value.term[i][p] = ghost_sum[sl][i][p] end end
            "stored sum differs from the XOR of the terms of the PDU";

          memory[sl] := update_value;
          update_valid := true;
          update_slot := sl;

          if stage.segment.complete then
            assert forall i : instance_t do forall p : part_t do
                     update_value.term[i][p] = (i = stage.segment.instance) end end
              "completed sum is not the whole PDU";
            finished.valid := true;
            finished.slot := sl;
            finished.instance := stage.segment.instance;
          end;
        end;
      end;
    end;

    -- Forward the update to every later read of the same slot still in flight
    if update_valid & !FAULT_NO_CONTEXT_FORWARD then
      if entering.valid & !FAULT_NO_READ_EDGE_FORWARD then
        if entering.segment.slot = update_slot then
          cover "context forward at the read edge" true;
          entering.fwd_valid := true;
          entering.fwd := update_value;
        end;
      end;
      for k := 1 to 2 do
        if context[k].valid then
          if context[k].segment.slot = update_slot then
            cover "context forward in flight" true;
            cover "newer context update replaces an older forward" context[k].fwd_valid;
            context[k].fwd_valid := true;
            context[k].fwd := update_value;
          end;
        end;
      end;
    end;

    -- Verify decision
    if completion[4].valid then
      alias stage : completion[4] do
        alias id : id_of(stage.instance) do
          if stage.fwd_valid then value := stage.fwd; else value := stage.data; end;
          assert value = newest_receive[id] "receive counter read is not the newest value";
          if counter_ok(counter_of(stage.instance), value) then
            decided := true;
            decided_id := id;
            decided_value := counter_of(stage.instance);
            newest_receive[id] := decided_value;
            bus_queue.entry[bus_queue.count] := stage;
            bus_queue.count := bus_queue.count + 1;
          else
            release_slot(stage.slot);
          end;
        end;
      end;
    end;

    -- Egress rewrite with the new bus counter
    if egress[3].valid then
      alias stage : egress[3] do
        alias id : id_of(stage.instance) do
          if stage.fwd_valid then value := stage.fwd; else value := stage.data; end;
          assert value = newest_bus[id] "bus counter read is not the newest value";
          rewritten := true;
          rewrite_id := id;
          rewrite_value := advance(value);
          newest_bus[id] := rewrite_value;
          forwarded[stage.instance] := true;
          release_slot(stage.slot);
        end;
      end;
    end;

    -- Counter reads on port 1, verify first
    verify_read := completion[1].valid;
    egress_read := egress_moves(row_turn);
    if verify_read then
      alias stage : completion[1] do
        stage.data := receive[id_of(stage.instance)];
      end;
    end;
    if egress_read then
      alias stage : egress[0] do
        stage.data := bus_counter[id_of(stage.instance)];
        if pending.valid & !FAULT_NO_COUNTER_FORWARD then
          if pending.id = id_of(stage.instance) then
            cover "bus counter forwarded from the write buffer" true;
            stage.fwd_valid := true;
            stage.fwd := pending.value;
          end;
        end;
      end;
    end;

    -- Forward counter writes to reads still in flight
    if !FAULT_NO_COUNTER_FORWARD then
      if decided then
        for k := 1 to 3 do
          if completion[k].valid & (k > 1 | verify_read) then
            if id_of(completion[k].instance) = decided_id then
              cover "receive counter forwarded" true;
              completion[k].fwd_valid := true;
              completion[k].fwd := decided_value;
            end;
          end;
        end;
      end;
      if rewritten then
        for k := 0 to 2 do
          if egress[k].valid & (k > 0 | egress_read) then
            if id_of(egress[k].instance) = rewrite_id then
              cover "bus counter forwarded" true;
              egress[k].fwd_valid := true;
              egress[k].fwd := rewrite_value;
            end;
          end;
        end;
      end;
    end;

    -- Counter writes on port 0: verify first, egress through the write buffer
    port_busy := false;
    if decided then
      receive[decided_id] := decided_value;
      port_busy := true;
    end;
    if pending.valid & !port_busy then
      bus_counter[pending.id] := pending.value;
      pending.valid := false;
      undefine pending.id;
      undefine pending.value;
      port_busy := true;
    end;
    if rewritten then
      if port_busy then
        assert !pending.valid "counter write buffer overrun";
        cover "egress write waits in the write buffer" true;
        pending.valid := true;
        pending.id := rewrite_id;
        pending.value := rewrite_value;
      else
        bus_counter[rewrite_id] := rewrite_value;
      end;
    end;

    -- Advance the egress pipeline, which holds while a row turn or the port is refused
    if egress[1].valid & !row_turn then
      cover "egress waits for a row turn" true;
      clear_counter_stage(egress[3]);
      egress[3] := egress[2];
      clear_counter_stage(egress[2]);
    else
      egress[3] := egress[2];
      egress[2] := egress[1];
      clear_counter_stage(egress[1]);
    end;
    if egress[0].valid & !egress_read then
      cover "egress counter read waits" true;
    else
      if egress[0].valid then
        egress[1] := egress[0];
      end;
      clear_counter_stage(egress[0]);
      if pop then
        egress[0] := bus_queue.entry[0];
        egress[0].fwd_valid := false;
        undefine egress[0].fwd;
        undefine egress[0].data;
        for i := 0 to BUS_QUEUE - 2 do
          if i + 1 < bus_queue.count then
            bus_queue.entry[i] := bus_queue.entry[i + 1];
          end;
        end;
        bus_queue.count := bus_queue.count - 1;
        undefine bus_queue.entry[bus_queue.count];
      end;
    end;

    -- Advance the completion engine and the context loop
    completion[4] := completion[3];
    completion[3] := completion[2];
    completion[2] := completion[1];
    completion[1] := finished;
    context[3] := context[2];
    context[2] := context[1];
    context[1] := entering;
  end;
end;

-- =============================================================================
-- End of traffic
-- =============================================================================

function drained() : boolean;
begin
  return (forall i : instance_t do all_sent(i) end)
       & can_queue.count = 0 & bus_queue.count = 0 & !pending.valid
       & (forall k : 1..3 do !context[k].valid end)
       & (forall k : 1..4 do !completion[k].valid end)
       & (forall k : 0..3 do !egress[k].valid end);
end;

rule "traffic drained"
  drained()
==>
begin
  assert forall i : instance_t do forwarded[i] end "PDU not forwarded";
  assert forall sl : slot_t do slots[sl].free end "slot leaked after traffic";
end;

liveness "traffic can always drain"
  drained();

invariant "a PDU ID maps to at most one slot"
  forall i : slot_t do forall j : slot_t do
    (i != j & slots[i].mapped & slots[j].mapped) -> slots[i].owner != slots[j].owner
  end end;
