-- ============================================================================
-- hwc_pipe.m : cycle model of the directory and read pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NUM_LANES    : 2;
  NUM_SLOTS    : 2;
  NUM_FLOWS    : 3;
  NUM_BANKS    : 2;
  TAIL_LINES   : 2;
  RING_LINES   : 8;
  RETAIN_LINES : 4;
  QUEUE_DEPTH  : 2;
  MAX_AGE      : 1;
  ALLOC_DEPTH  : 4;
  START_END    : 2;

  -- requests at the lane pins, reads and appends together
  REQUEST_BUDGET : 4;

  -- request codes: none, then reads by lane, flow and distance, then appends
  NUM_BACK      : 2;
  READ_CODES    : NUM_LANES * NUM_FLOWS * NUM_BACK;
  APPEND_CODES  : NUM_LANES * NUM_FLOWS;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t  : 0 .. NUM_LANES - 1;
  slot_t  : 0 .. NUM_SLOTS - 1;
  flow_t  : 0 .. NUM_FLOWS - 1;
  bank_t  : 0 .. NUM_BANKS - 1;
  line_t  : 0 .. RING_LINES - 1;
  avail_t : 0 .. TAIL_LINES;
  age_t   : 0 .. MAX_AGE;
  queue_n : 0 .. QUEUE_DEPTH;
  alloc_n : 0 .. ALLOC_DEPTH;
  stage_t : 2 .. 4;

  line_data_t : record
    flow : flow_t;
    line : line_t;
  end;

  class_t : enum { HIT, SLOW, ERR };

  compare_t : record
    class : class_t;
    slot  : slot_t;
  end;

  -- L0: request register at the pins
  l0_t : record
    valid : boolean;
    flow  : flow_t;
    line  : line_t;
  end;

  -- L1: registered compare, recomputed while the read waits
  l1_t : record
    valid  : boolean;
    flow   : flow_t;
    line   : line_t;
    result : compare_t;
    waited : boolean;
  end;

  -- L2 to L4: granted reads on their way to the response register
  stage_reg_t : record
    valid : boolean;
    hit   : boolean;
    slot  : slot_t;
  end;

  slow_t : record
    valid : boolean;
    done  : boolean;
  end;

  append_reg_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  lane_hw_t : record
    l0       : l0_t;
    l1       : l1_t;
    stage    : array [stage_t] of stage_reg_t;
    slow     : slow_t;
    append   : append_reg_t;
  end;

  slot_hw_t : record
    valid      : boolean;
    owner      : flow_t;
    end_line   : line_t;
    avail      : avail_t;
    pending    : array [bank_t] of boolean;
    fill_busy  : boolean;
    fill_wait  : boolean;
    fill_end   : line_t;
    fill_lines : avail_t;
  end;

  write_t : record
    slot : slot_t;
    data : line_data_t;
    fill : boolean;
  end;

  queue_t : record
    count : queue_n;
    age   : age_t;
    entry : array [0 .. QUEUE_DEPTH - 1] of write_t;
  end;

  alloc_t : record
    valid : boolean;
    flow  : flow_t;
    slot  : slot_t;
  end;

  alloc_fifo_t : record
    count : alloc_n;
    flow  : array [0 .. ALLOC_DEPTH - 1] of flow_t;
  end;

  hw_t : record
    lanes       : array [lane_t] of lane_hw_t;
    slots       : array [slot_t] of slot_hw_t;
    bank        : array [slot_t] of array [bank_t] of line_data_t;
    queue       : array [bank_t] of queue_t;
    older       : slot_t;
    bank_turn   : array [bank_t] of lane_t;
    append_turn : lane_t;
    alloc_fifo  : alloc_fifo_t;
    alloc_prev  : alloc_t;
    ctx_end     : array [flow_t] of line_t;
    ctx_slot    : array [flow_t] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  hw           : hw_t;
  write_age    : age_t;
  pins         : 0 .. READ_CODES + APPEND_CODES;
  pins_set     : boolean;
  requests_left : 0 .. REQUEST_BUDGET;
  finished     : boolean;

  -- reference state
  ref_end     : array [flow_t] of line_t;
  ref_pending : array [flow_t] of array [bank_t] of line_t;

-- ----------------------------------------------------------------------------
-- Line arithmetic
-- ----------------------------------------------------------------------------

function distance(end_line : line_t; line : line_t) : line_t;
begin
  return (end_line + 2 * RING_LINES - 1 - line) % RING_LINES;
end;

function group_of(line : line_t) : line_t;
begin
  return line / NUM_BANKS;
end;

function in_tail_range(end_line : line_t; line : line_t) : boolean;
begin
  return group_of(line) = group_of((end_line + RING_LINES - 1) % RING_LINES);
end;

function other_slot(s : slot_t) : slot_t;
begin
  return 1 - s;
end;

function other_lane(l : lane_t) : lane_t;
begin
  return 1 - l;
end;

-- ----------------------------------------------------------------------------
-- Directory compare and eligibility, from the state at the start of a cycle
-- ----------------------------------------------------------------------------

function compare(cur : hw_t; flow : flow_t; line : line_t) : compare_t;
var
  result : compare_t;
  d      : line_t;
begin
  result.class := SLOW;
  undefine result.slot;
  for s : slot_t do
    if cur.slots[s].valid & cur.slots[s].owner = flow then
      d := distance(cur.slots[s].end_line, line);
      if d >= RETAIN_LINES then
        result.class := ERR;
      elsif d < cur.slots[s].avail & in_tail_range(cur.slots[s].end_line, line)
            & !(d < NUM_BANKS & cur.slots[s].pending[line % NUM_BANKS]) then
        result.class := HIT;
        result.slot := s;
      end;
    end;
  end;
  return result;
end;

function matching_slot(cur : hw_t; flow : flow_t) : boolean;
begin
  return exists s : slot_t do cur.slots[s].valid & cur.slots[s].owner = flow end;
end;

-- The victim of the previous cycle waits for its new entry.
function reserved(cur : hw_t; s : slot_t) : boolean;
begin
  return cur.alloc_prev.valid & cur.alloc_prev.slot = s;
end;

function eligible(cur : hw_t; s : slot_t) : boolean;
begin
  if reserved(cur, s) then
    return false;
  elsif !cur.slots[s].valid then
    return true;
  end;
  return !cur.slots[s].fill_busy
         & (forall b : bank_t do !cur.slots[s].pending[b] end)
         & (forall l : lane_t do
              !(cur.lanes[l].l0.valid & cur.lanes[l].l0.flow = cur.slots[s].owner)
              & !(cur.lanes[l].l1.valid & cur.lanes[l].l1.result.class = HIT
                & cur.lanes[l].l1.result.slot = s)
              & (forall k : stage_t do
                   !(cur.lanes[l].stage[k].valid & cur.lanes[l].stage[k].hit
                     & cur.lanes[l].stage[k].slot = s)
                 end)
              & !(cur.lanes[l].append.valid & cur.lanes[l].append.flow = cur.slots[s].owner)
            end);
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure queue_pop(var q : queue_t);
begin
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure queue_push(var q : queue_t; s : slot_t; flow : flow_t; line : line_t; fill : boolean);
begin
  assert q.count < QUEUE_DEPTH "bank write queue overflow";
  q.entry[q.count].slot := s;
  q.entry[q.count].data.flow := flow;
  q.entry[q.count].data.line := line;
  q.entry[q.count].fill := fill;
  q.count := q.count + 1;
end;

-- A slow read sends its own request. An append asks again every cycle it
-- waits, so its request is dropped while one for its flow is queued.
procedure alloc_request(flow : flow_t; once : boolean);
begin
  if !(once & exists i : 0 .. ALLOC_DEPTH - 1 do
                i < hw.alloc_fifo.count & hw.alloc_fifo.flow[i] = flow
              end) then
    assert hw.alloc_fifo.count < ALLOC_DEPTH "allocation queue overflow";
    hw.alloc_fifo.flow[hw.alloc_fifo.count] := flow;
    hw.alloc_fifo.count := hw.alloc_fifo.count + 1;
  end;
end;

procedure fill_finish(s : slot_t);
begin
  hw.slots[s].fill_busy := false;
  hw.slots[s].avail := TAIL_LINES;
  undefine hw.slots[s].fill_wait;
  undefine hw.slots[s].fill_end;
  undefine hw.slots[s].fill_lines;
end;

-- ----------------------------------------------------------------------------
-- Start states: both slots held by flows 0 and 1 with CTRL.WRITE_AGE at 1,
-- or only slot 0 held by flow 0 with CTRL.WRITE_AGE at 0. A held slot has
-- lines 0 and 1.
-- ----------------------------------------------------------------------------

ruleset valid_slots : 1 .. NUM_SLOTS do
startstate "warm"
  undefine hw;
  write_age := valid_slots - 1;
  for l : lane_t do
    hw.lanes[l].l0.valid := false;
    hw.lanes[l].l1.valid := false;
    hw.lanes[l].l1.waited := false;
    for k : stage_t do
      hw.lanes[l].stage[k].valid := false;
    end;
    hw.lanes[l].slow.valid := false;
    hw.lanes[l].append.valid := false;
  end;
  for s : slot_t do
    hw.slots[s].valid := s < valid_slots;
    if s < valid_slots then
      hw.slots[s].owner := s;
      hw.slots[s].end_line := START_END;
      hw.slots[s].avail := TAIL_LINES;
      hw.slots[s].fill_busy := false;
      for b : bank_t do
        hw.slots[s].pending[b] := false;
        hw.bank[s][b].flow := s;
        hw.bank[s][b].line := b;
      end;
    end;
  end;
  for b : bank_t do
    hw.queue[b].count := 0;
    hw.queue[b].age := 0;
    hw.bank_turn[b] := 0;
  end;
  hw.older := 0;
  hw.append_turn := 0;
  hw.alloc_fifo.count := 0;
  hw.alloc_prev.valid := false;
  for f : flow_t do
    hw.ctx_end[f] := START_END;
    hw.ctx_slot[f] := f < valid_slots;
    ref_end[f] := START_END;
    for b : bank_t do
      undefine ref_pending[f][b];
    end;
  end;
  requests_left := REQUEST_BUDGET;
  finished := false;
  pins := 0;
  pins_set := false;
end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- The lane pins for the next edge: 0 for none, then a read, then an append.
-- Once the budget is spent the cycle runs without this step, so that a
-- stuck block shows as a state that repeats itself.
ruleset request : 0 .. READ_CODES + APPEND_CODES do
  rule "pins"
    !pins_set & requests_left > 0
  ==>
  begin
    pins := request;
    pins_set := true;
  end;
end;

-- slow_done: a lane's refetch returns. fill_pick: the slot whose fill beat
-- arrives, or NUM_SLOTS for none.
ruleset slow_done0 : boolean; slow_done1 : boolean; fill_pick : 0 .. NUM_SLOTS do
  rule "cycle"
    !finished & (pins_set | requests_left = 0)
    & (slow_done0 -> (hw.lanes[0].slow.valid & !hw.lanes[0].slow.done))
    & (slow_done1 -> (hw.lanes[1].slow.valid & !hw.lanes[1].slow.done))
    & (fill_pick < NUM_SLOTS -> (hw.slots[fill_pick].valid & hw.slots[fill_pick].fill_busy
                                 & hw.slots[fill_pick].fill_wait))
  ==>
  var
    cur         : hw_t;
    req_lane    : lane_t;
    req_flow    : flow_t;
    req_back    : 0 .. NUM_BACK - 1;
    is_read     : boolean;
    is_append   : boolean;
    result      : array [lane_t] of compare_t;
    stalled     : array [lane_t] of boolean;
    granted     : array [lane_t] of boolean;
    advance     : array [lane_t] of boolean;
    leave_slow  : array [lane_t] of boolean;
    l1_free     : array [lane_t] of boolean;
    l0_free     : array [lane_t] of boolean;
    write_grant : array [bank_t] of boolean;
    asking      : array [lane_t] of boolean;
    blocked     : boolean;
    winner      : lane_t;
    found       : boolean;
    commit_lane : lane_t;
    commit_slot : slot_t;
    committed   : boolean;
    victim      : slot_t;
    allocated   : boolean;
    flow        : flow_t;
    line        : line_t;
    s           : slot_t;
    b           : bank_t;
    entry       : write_t;
    e           : line_t;
    lane        : lane_t;
    request     : 0 .. READ_CODES + APPEND_CODES;
  begin
    cur := hw;
    request := pins;
    pins := 0;
    pins_set := false;

    -- decode the request
    is_read := request >= 1 & request <= READ_CODES;
    is_append := request > READ_CODES;
    if is_read then
      req_lane := (request - 1) / (NUM_FLOWS * NUM_BACK);
      req_flow := ((request - 1) / NUM_BACK) % NUM_FLOWS;
      req_back := (request - 1) % NUM_BACK;
    elsif is_append then
      req_lane := (request - READ_CODES - 1) / NUM_FLOWS;
      req_flow := (request - READ_CODES - 1) % NUM_FLOWS;
    end;

    -- L1 compare, recomputed while the read waits
    for l : lane_t do
      alias l1 : cur.lanes[l].l1 do
        stalled[l] := cur.lanes[l].slow.valid;
        if l1.valid then
          if l1.waited then
            result[l] := compare(cur, l1.flow, l1.line);
            cover "a waiting hit turns slow" l1.result.class = HIT & result[l].class = SLOW;
          else
            result[l] := l1.result;
          end;
        else
          undefine result[l];
        end;
        asking[l] := l1.valid & !stalled[l] & result[l].class = HIT;
      end;
      granted[l] := false;
    end;

    -- bank arbitration
    for bb : bank_t do
      write_grant[bb] := false;
      alias q : cur.queue[bb] do
        blocked := q.count > 0 & exists l : lane_t do
                     cur.lanes[l].l1.valid & result[l].class = HIT
                     & result[l].slot = q.entry[0].slot
                     & cur.lanes[l].l1.line % NUM_BANKS = bb
                   end;
        found := false;
        for l : lane_t do
          if asking[l] & cur.lanes[l].l1.line % NUM_BANKS = bb then
            found := true;
          end;
        end;
        if q.count > 0 & !blocked & (!found | q.age >= write_age) then
          write_grant[bb] := true;
          cover "an aged write wins over a read" found;
        elsif found then
          winner := cur.bank_turn[bb];
          if !(asking[winner] & cur.lanes[winner].l1.line % NUM_BANKS = bb) then
            winner := other_lane(winner);
          end;
          granted[winner] := true;
          cover "a write is held by a hit on its row" blocked;
          cover "two lanes ask for one bank"
            asking[other_lane(winner)]
            & cur.lanes[other_lane(winner)].l1.line % NUM_BANKS = bb;
          hw.bank_turn[bb] := other_lane(winner);
        end;
      end;
    end;

    -- granted reads read their row
    for l : lane_t do
      if granted[l] then
        alias l1 : cur.lanes[l].l1 do
          s := result[l].slot;
          b := l1.line % NUM_BANKS;
          assert !isundefined(cur.bank[s][b].flow) "hit reads a row never written";
          assert cur.bank[s][b].flow = l1.flow & cur.bank[s][b].line = l1.line
            "hit reads another line";
          assert distance(ref_end[l1.flow], l1.line) < RETAIN_LINES
            "hit on a line outside the retained history";
          assert isundefined(ref_pending[l1.flow][b]) | ref_pending[l1.flow][b] != l1.line
            "hit on an append still being written";
        end;
      end;
    end;

    -- bank writes
    for bb : bank_t do
      if write_grant[bb] then
        entry := cur.queue[bb].entry[0];
        queue_pop(hw.queue[bb]);
        hw.queue[bb].age := 0;
        s := entry.slot;
        assert cur.slots[s].valid "bank write for a free slot";
        if entry.fill then
          assert cur.slots[s].fill_busy "fill write for a slot without a fill";
          if in_tail_range(cur.slots[s].end_line, entry.data.line) then
            hw.bank[s][bb] := entry.data;
          else
            cover "a fill line is dropped outside the tail range" true;
          end;
          hw.slots[s].fill_lines := hw.slots[s].fill_lines - 1;
          if hw.slots[s].fill_lines = 0 & !cur.slots[s].fill_wait then
            fill_finish(s);
          end;
        else
          assert cur.slots[s].pending[bb] "append write without a pending bit";
          hw.bank[s][bb] := entry.data;
          hw.slots[s].pending[bb] := false;
          if !isundefined(ref_pending[entry.data.flow][bb])
             & ref_pending[entry.data.flow][bb] = entry.data.line then
            undefine ref_pending[entry.data.flow][bb];
          end;
        end;
      elsif cur.queue[bb].count > 0 & cur.queue[bb].age < write_age then
        hw.queue[bb].age := cur.queue[bb].age + 1;
      end;
    end;

    -- L1 departures
    for l : lane_t do
      alias l1 : cur.lanes[l].l1 do
        advance[l] := l1.valid & !stalled[l] & (granted[l] | result[l].class = ERR);
        leave_slow[l] := l1.valid & !stalled[l] & result[l].class = SLOW;
        l1_free[l] := !l1.valid | advance[l] | leave_slow[l];
        l0_free[l] := !cur.lanes[l].l0.valid | l1_free[l];
      end;
    end;

    -- lane pipelines
    for l : lane_t do
      alias ln : hw.lanes[l] do

        -- response register, the slow response once L2 to L4 are empty
        if !cur.lanes[l].stage[4].valid & cur.lanes[l].slow.valid & cur.lanes[l].slow.done
           & !cur.lanes[l].stage[2].valid & !cur.lanes[l].stage[3].valid then
          ln.slow.valid := false;
          cover "a slow response follows hits in L3 and L4" cur.lanes[l].l1.valid;
          undefine ln.slow.done;
        end;

        -- L2 to L4
        ln.stage[4] := cur.lanes[l].stage[3];
        ln.stage[3] := cur.lanes[l].stage[2];
        undefine ln.stage[2];
        ln.stage[2].valid := false;
        if advance[l] then
          ln.stage[2].valid := true;
          ln.stage[2].hit := result[l].class = HIT;
          if result[l].class = HIT then
            ln.stage[2].slot := result[l].slot;
          end;
        end;

        -- slow entry
        if leave_slow[l] then
          ln.slow.valid := true;
          ln.slow.done := false;
          if !matching_slot(cur, cur.lanes[l].l1.flow) then
            alloc_request(cur.lanes[l].l1.flow, false);
          end;
        end;

        -- L1 from L0, compare of the L0 read
        if l1_free[l] then
          undefine ln.l1;
          ln.l1.valid := false;
          ln.l1.waited := false;
          if cur.lanes[l].l0.valid then
            ln.l1.valid := true;
            ln.l1.flow := cur.lanes[l].l0.flow;
            ln.l1.line := cur.lanes[l].l0.line;
            ln.l1.result := compare(cur, cur.lanes[l].l0.flow, cur.lanes[l].l0.line);
          end;
        else
          ln.l1.result := result[l];
          ln.l1.waited := true;
        end;

        -- L0 from the pins
        if l0_free[l] then
          undefine ln.l0;
          ln.l0.valid := false;
          if is_read & req_lane = l then
            flow := req_flow;
            ln.l0.valid := true;
            ln.l0.flow := flow;
            ln.l0.line := (ref_end[flow] + 2 * RING_LINES - 1 - req_back) % RING_LINES;
            requests_left := requests_left - 1;
          end;
        end;
      end;
    end;

    for l : lane_t do
      if slow_done0 & l = 0 | slow_done1 & l = 1 then
        hw.lanes[l].slow.done := true;
      end;
    end;

    -- append commit, one a cycle by rotating priority
    committed := false;
    for k : lane_t do
      lane := (cur.append_turn + k) % NUM_LANES;
      alias ap : cur.lanes[lane].append do
        if !committed & ap.valid then
          for ss : slot_t do
            if cur.slots[ss].valid & cur.slots[ss].owner = ap.flow
               & !cur.slots[ss].pending[cur.slots[ss].end_line % NUM_BANKS]
               & cur.queue[cur.slots[ss].end_line % NUM_BANKS].count < QUEUE_DEPTH then
              committed := true;
              commit_lane := lane;
              commit_slot := ss;
            end;
          end;
        end;
      end;
    end;
    if committed then
      s := commit_slot;
      flow := cur.lanes[commit_lane].append.flow;
      line := cur.slots[s].end_line;
      b := line % NUM_BANKS;
      hw.slots[s].end_line := (line + 1) % RING_LINES;
      hw.slots[s].pending[b] := true;
      if cur.slots[s].avail < TAIL_LINES then
        hw.slots[s].avail := cur.slots[s].avail + 1;
      end;
      queue_push(hw.queue[b], s, flow, line, false);
      hw.lanes[commit_lane].append.valid := false;
      undefine hw.lanes[commit_lane].append.flow;
      hw.append_turn := other_lane(commit_lane);
      ref_end[flow] := (line + 1) % RING_LINES;
      ref_pending[flow][b] := line;
    end;

    -- appends without a slot ask for one
    for l : lane_t do
      if cur.lanes[l].append.valid & !matching_slot(cur, cur.lanes[l].append.flow)
         & !(cur.alloc_prev.valid & cur.alloc_prev.flow = cur.lanes[l].append.flow) then
        alloc_request(cur.lanes[l].append.flow, true);
      end;
    end;

    -- new append at the pins
    if is_append then
      if !cur.lanes[req_lane].append.valid | (committed & commit_lane = req_lane) then
        hw.lanes[req_lane].append.valid := true;
        hw.lanes[req_lane].append.flow := req_flow;
        requests_left := requests_left - 1;
      end;
    end;

    -- fill beat
    if fill_pick < NUM_SLOTS then
      s := fill_pick;
      e := cur.slots[s].fill_end;
      found := true;
      for k : bank_t do
        line := group_of((e + RING_LINES - 1) % RING_LINES) * NUM_BANKS + k;
        if distance(e, line) < RETAIN_LINES
           & hw.queue[k].count >= QUEUE_DEPTH then
          found := false;
        end;
      end;
      if found then
        hw.slots[s].fill_wait := false;
        for k : bank_t do
          line := group_of((e + RING_LINES - 1) % RING_LINES) * NUM_BANKS + k;
          if distance(e, line) < RETAIN_LINES then
            queue_push(hw.queue[k], s, cur.slots[s].owner, line, true);
            hw.slots[s].fill_lines := hw.slots[s].fill_lines + 1;
          end;
        end;
      end;
    end;

    -- entry write of the previous cycle's allocation
    if cur.alloc_prev.valid then
      s := cur.alloc_prev.slot;
      flow := cur.alloc_prev.flow;
      e := cur.ctx_end[flow];
      undefine hw.slots[s];
      hw.slots[s].valid := true;
      hw.slots[s].owner := flow;
      hw.slots[s].end_line := e;
      hw.slots[s].avail := 0;
      for bb : bank_t do
        hw.slots[s].pending[bb] := false;
      end;
      hw.slots[s].fill_busy := true;
      hw.slots[s].fill_wait := true;
      hw.slots[s].fill_end := e;
      hw.slots[s].fill_lines := 0;
      hw.ctx_slot[flow] := true;
    end;

    -- allocation, one a cycle
    allocated := false;
    if cur.alloc_fifo.count > 0 then
      flow := cur.alloc_fifo.flow[0];
      if matching_slot(cur, flow) | (cur.alloc_prev.valid & cur.alloc_prev.flow = flow) then
        found := true;
        cover "a miss merges with the previous cycle's allocation"
          !matching_slot(cur, flow);
      else
        found := false;
        for ss : slot_t do
          if !found & !cur.slots[ss].valid & !reserved(cur, ss) then
            victim := ss;
            found := true;
          end;
        end;
        if !found & eligible(cur, cur.older) then
          victim := cur.older;
          found := true;
        end;
        if !found & eligible(cur, other_slot(cur.older)) then
          victim := other_slot(cur.older);
          found := true;
        end;
        allocated := found;
        cover "a miss waits for an eligible slot" !found;
      end;
      if found then
        for i : 0 .. ALLOC_DEPTH - 1 do
          if i + 1 < hw.alloc_fifo.count then
            hw.alloc_fifo.flow[i] := hw.alloc_fifo.flow[i + 1];
          end;
        end;
        hw.alloc_fifo.count := hw.alloc_fifo.count - 1;
        undefine hw.alloc_fifo.flow[hw.alloc_fifo.count];
      end;
    end;
    undefine hw.alloc_prev;
    hw.alloc_prev.valid := false;
    if allocated then
      if cur.alloc_prev.valid then
        assert victim != cur.alloc_prev.slot "two misses in consecutive cycles take one victim";
      end;
      cover "allocations in consecutive cycles" cur.alloc_prev.valid;
      if cur.slots[victim].valid then
        hw.ctx_end[cur.slots[victim].owner] := hw.slots[victim].end_line;
        hw.ctx_slot[cur.slots[victim].owner] := false;
      end;
      undefine hw.slots[victim];
      hw.slots[victim].valid := false;
      for bb : bank_t do
        undefine hw.bank[victim][bb];
      end;
      hw.older := other_slot(victim);
      hw.alloc_prev.valid := true;
      hw.alloc_prev.flow := flow;
      hw.alloc_prev.slot := victim;
    end;

    -- hits mark their slot newest
    for l : lane_t do
      if granted[l] then
        hw.older := other_slot(result[l].slot);
      end;
    end;
  end;
end;

-- Toggles once every budget is spent and the block is idle, so that only a
-- stuck state repeats itself.
rule "idle"
  requests_left = 0 & !pins_set
  & (forall l : lane_t do
       !hw.lanes[l].l0.valid & !hw.lanes[l].l1.valid & !hw.lanes[l].slow.valid
       & !hw.lanes[l].append.valid
       & (forall k : stage_t do !hw.lanes[l].stage[k].valid end)
     end)
  & (forall bb : bank_t do hw.queue[bb].count = 0 end)
  & (forall s : slot_t do !(hw.slots[s].valid & hw.slots[s].fill_busy) end)
  & hw.alloc_fifo.count = 0 & !hw.alloc_prev.valid
==>
begin
  finished := !finished;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "an owner holds at most one slot"
  forall s1 : slot_t do forall s2 : slot_t do
    (s1 != s2 & hw.slots[s1].valid & hw.slots[s2].valid) -> hw.slots[s1].owner != hw.slots[s2].owner
  end end
  & forall s : slot_t do
    (hw.alloc_prev.valid & hw.slots[s].valid) -> hw.slots[s].owner != hw.alloc_prev.flow
  end;

invariant "a slot's end is its owner's end"
  forall s : slot_t do
    hw.slots[s].valid -> hw.slots[s].end_line = ref_end[hw.slots[s].owner]
  end;
