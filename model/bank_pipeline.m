-- one way per set and one region per set, so no region is ever replaced
const
  SET_COUNT: 2;
  LINE_COUNT: 2;
  BUFFER_SIZE: 2;
  UPDATE_COUNT: 2;

type
  region_t: scalarset(SET_COUNT);
  index_t: 0..LINE_COUNT - 1;
  slot_t: 0..BUFFER_SIZE - 1;
  depth_t: 0..BUFFER_SIZE;
  credit_t: 0..BUFFER_SIZE;
  update_slot_t: 0..UPDATE_COUNT - 1;
  bitmap_t: array [index_t] of boolean;

  entry_state_t: enum { FREE, WAITING, ACTIVE };
  stage_t: enum { COMPUTE, WRITE };

  entry_rec: record
    state: entry_state_t;
    region: region_t;
    mask: bitmap_t;
    value: bitmap_t;
  end;

  way_rec: record
    valid: boolean;
    bits: bitmap_t;
  end;

  notice_rec: record
    region: region_t;
    index: index_t;
    fill: boolean;
  end;

  lookup_rec: record
    region: region_t;
    index: index_t;
  end;

  result_rec: record
    region: region_t;
    index: index_t;
    buffer_hit: boolean;
    buffer_value: boolean;
    table_hit: boolean;
    table_bit: boolean;
  end;

  update_rec: record
    slot: slot_t;
    stage: stage_t;
    read_data: way_rec;
    write_data: way_rec;
  end;

var
  -- entries in age order, oldest at 0
  buffer: array [slot_t] of entry_rec;
  occupied: depth_t;
  table: array [region_t] of way_rec;
  -- updates in read order, oldest at 0
  updates: array [update_slot_t] of update_rec;

  b0: lookup_rec;
  b1: result_rec;
  notice: notice_rec;
  entered: notice_rec;

  credits: credit_t;
  credit_return: 0..3;
  backlog_waiting: boolean;
  withhold_phase: boolean;
  starved: 0..3;
  stalled: 0..3;

  -- value of the newest notice to each line that has entered the buffer
  reference: array [region_t] of bitmap_t;

function matches(n: notice_rec; r: region_t; i: index_t): boolean;
begin
  if isundefined(n.region) then
    return false;
  end;
  return n.region = r & n.index = i;
end;

function region_active(r: region_t): boolean;
begin
  return exists s: slot_t do buffer[s].state = ACTIVE & buffer[s].region = r end;
end;

function in_flight(): 0..UPDATE_COUNT;
var count: 0..UPDATE_COUNT;
begin
  count := 0;
  for u: update_slot_t do
    if !isundefined(updates[u].slot) then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate
begin
  for s: slot_t do
    undefine buffer[s];
    buffer[s].state := FREE;
  end;
  occupied := 0;

  -- the tag sweep clears valid bits only
  for r: region_t do
    undefine table[r];
    table[r].valid := false;
    for i: index_t do
      reference[r][i] := false;
    end;
  end;

  undefine updates;
  undefine b0;
  undefine b1;
  undefine notice;
  undefine entered;
  credits := BUFFER_SIZE;
  credit_return := 0;
  backlog_waiting := false;
  withhold_phase := false;
  starved := 0;
  stalled := 0;
end;

-- one clock cycle; the inputs are the top's lookup and backlog head
ruleset lookup_offered: boolean; lookup_region: region_t; lookup_index: index_t;
        arrival: boolean; notice_region: region_t; notice_index: index_t; fill: boolean do
  -- inputs that the cycle ignores take one value only
  rule "cycle"
    (lookup_offered | lookup_index = 0)
    & (backlog_waiting & credits > 0 | !fill & notice_index = 0)
    & (!backlog_waiting | credits > 0 | !arrival)
  ==>
  var
    port_free: boolean;
    result: boolean;
    expected: boolean;
    next_b1: result_rec;
    returns: 0..3;
    retiring: array [slot_t] of boolean;
    write_done: boolean;
    read_done: boolean;
    pick: slot_t;
    picked: boolean;
    target: slot_t;
    merged: boolean;
    engine_work: boolean;
    sending: boolean;
    withheld: boolean;
    next_notice: notice_rec;
    kept: depth_t;
    next_updates: array [update_slot_t] of update_rec;
    kept_updates: 0..UPDATE_COUNT;
  begin
    returns := 0;
    port_free := isundefined(b0.region);
    for s: slot_t do
      retiring[s] := false;
    end;

    -- B1: newest notice first, then the registered buffer result, then the SRAM
    if !isundefined(b1.region) then
      if matches(notice, b1.region, b1.index) then
        result := notice.fill;
      elsif matches(entered, b1.region, b1.index) then
        result := entered.fill;
      elsif b1.buffer_hit then
        result := b1.buffer_value;
      elsif b1.table_hit then
        result := b1.table_bit;
      else
        result := false;
      end;
      if matches(notice, b1.region, b1.index) then
        expected := notice.fill;
      else
        expected := reference[b1.region][b1.index];
      end;
      assert result = expected "lookup bit differs from the newest notice";
    end;

    -- B0: buffer compare, waiting over active; the SRAM captures the set
    undefine next_b1;
    if !isundefined(b0.region) then
      next_b1.region := b0.region;
      next_b1.index := b0.index;
      next_b1.buffer_hit := false;
      next_b1.buffer_value := false;
      for s: slot_t do
        if buffer[s].state = ACTIVE & !next_b1.buffer_hit then
          if buffer[s].region = b0.region & buffer[s].mask[b0.index] then
            next_b1.buffer_hit := true;
            next_b1.buffer_value := buffer[s].value[b0.index];
          end;
        end;
      end;
      for s: slot_t do
        if buffer[s].state = WAITING then
          if buffer[s].region = b0.region & buffer[s].mask[b0.index] then
            next_b1.buffer_hit := true;
            next_b1.buffer_value := buffer[s].value[b0.index];
          end;
        end;
      end;
      next_b1.table_hit := table[b0.region].valid;
      if next_b1.table_hit then
        next_b1.table_bit := table[b0.region].bits[b0.index];
      else
        next_b1.table_bit := false;
      end;
    end;

    -- oldest waiting entry whose set has no active entry
    picked := false;
    for s: slot_t do
      if !picked & buffer[s].state = WAITING then
        if !region_active(buffer[s].region) then
          pick := s;
          picked := true;
        end;
      end;
    end;
    engine_work := (picked & in_flight() < UPDATE_COUNT)
                 | (exists u: update_slot_t do !isundefined(updates[u].slot) & updates[u].stage = WRITE end);

    -- W in a free port cycle, older update first
    write_done := false;
    if port_free then
      for u: update_slot_t do
        if !write_done & !isundefined(updates[u].slot) then
          if updates[u].stage = WRITE then
            table[buffer[updates[u].slot].region] := updates[u].write_data;
            retiring[updates[u].slot] := true;
            undefine updates[u];
            returns := returns + 1;
            write_done := true;
          end;
        end;
      end;
    end;

    -- C: new bitmap from the read data and the entry as it is now
    for u: update_slot_t do
      if !isundefined(updates[u].slot) then
        if updates[u].stage = COMPUTE then
          target := updates[u].slot;
          if updates[u].read_data.valid then
            updates[u].write_data.valid := true;
            for i: index_t do
              if buffer[target].mask[i] then
                updates[u].write_data.bits[i] := buffer[target].value[i];
              else
                updates[u].write_data.bits[i] := updates[u].read_data.bits[i];
              end;
            end;
            updates[u].stage := WRITE;
            undefine updates[u].read_data;
          elsif exists i: index_t do buffer[target].mask[i] & buffer[target].value[i] end then
            updates[u].write_data.valid := true;
            for i: index_t do
              updates[u].write_data.bits[i] := buffer[target].mask[i] & buffer[target].value[i];
            end;
            updates[u].stage := WRITE;
            undefine updates[u].read_data;
          else
            -- evictions of a region not in the table retire without a write
            retiring[target] := true;
            undefine updates[u];
            returns := returns + 1;
          end;
        end;
      end;
    end;

    -- R in a free port cycle, at most two updates in flight
    read_done := false;
    if port_free & !write_done & picked then
      for u: update_slot_t do
        if !read_done & isundefined(updates[u].slot) then
          updates[u].slot := pick;
          updates[u].stage := COMPUTE;
          updates[u].read_data := table[buffer[pick].region];
          read_done := true;
        end;
      end;
    end;

    -- notice enters: merge into the waiting entry of its region, else take a new entry
    merged := false;
    if !isundefined(notice.region) then
      for s: slot_t do
        if !merged & buffer[s].state = WAITING then
          if buffer[s].region = notice.region then
            buffer[s].mask[notice.index] := true;
            buffer[s].value[notice.index] := notice.fill;
            merged := true;
            returns := returns + 1;
          end;
        end;
      end;
      reference[notice.region][notice.index] := notice.fill;
    end;
    if read_done then
      buffer[pick].state := ACTIVE;
    end;

    -- retire, keeping age order
    kept := 0;
    for s: slot_t do
      if buffer[s].state != FREE & !retiring[s] then
        buffer[kept] := buffer[s];
        for u: update_slot_t do
          if !isundefined(updates[u].slot) then
            if updates[u].slot = s then
              updates[u].slot := kept;
            end;
          end;
        end;
        kept := kept + 1;
      end;
    end;
    for s: slot_t do
      if s >= kept then
        undefine buffer[s];
        buffer[s].state := FREE;
      end;
    end;
    undefine next_updates;
    kept_updates := 0;
    for u: update_slot_t do
      if !isundefined(updates[u].slot) then
        next_updates[kept_updates] := updates[u];
        kept_updates := kept_updates + 1;
      end;
    end;
    updates := next_updates;

    if !isundefined(notice.region) & !merged then
      assert kept < BUFFER_SIZE "pending-update buffer overflow";
      buffer[kept].state := WAITING;
      buffer[kept].region := notice.region;
      for i: index_t do
        buffer[kept].mask[i] := i = notice.index;
        buffer[kept].value[i] := i = notice.index & notice.fill;
      end;
      kept := kept + 1;
    end;
    -- with the port free, an update retires within three cycles
    if kept < occupied + (merged | isundefined(notice.region) ? 0 : 1) then
      stalled := 0;
    elsif occupied > 0 & port_free then
      assert stalled < 2 "update engine makes no progress";
      stalled := stalled + 1;
    end;
    occupied := kept;

    -- top: credits, backlog head and withholding
    withheld := backlog_waiting & credits = 0 & withhold_phase;
    if backlog_waiting & credits = 0 & engine_work & !port_free then
      assert starved < 2 "update engine starved";
      starved := starved + 1;
    else
      starved := 0;
    end;
    if backlog_waiting & credits = 0 then
      withhold_phase := !withhold_phase;
    else
      withhold_phase := false;
    end;

    sending := backlog_waiting & credits > 0;
    undefine next_notice;
    if sending then
      next_notice.region := notice_region;
      next_notice.index := notice_index;
      next_notice.fill := fill;
    end;
    credits := credits + credit_return - (sending ? 1 : 0);
    credit_return := returns;
    if sending | !backlog_waiting then
      backlog_waiting := arrival;
    end;

    entered := notice;
    notice := next_notice;
    b1 := next_b1;
    if lookup_offered & !withheld then
      b0.region := lookup_region;
      b0.index := lookup_index;
    else
      undefine b0;
    end;
  end;
end;

invariant "credits, notices and entries add up to the buffer size"
  credits + (isundefined(notice.region) ? 0 : 1) + occupied + credit_return = BUFFER_SIZE;

invariant "two updates to one set in flight"
  forall u: update_slot_t do
    forall v: update_slot_t do
      u != v & !isundefined(updates[u].slot) & !isundefined(updates[v].slot)
        -> buffer[updates[u].slot].region != buffer[updates[v].slot].region
    end
  end;

invariant "region with two waiting entries"
  forall s: slot_t do
    forall t: slot_t do
      s != t & buffer[s].state = WAITING & buffer[t].state = WAITING
        -> buffer[s].region != buffer[t].region
    end
  end;
