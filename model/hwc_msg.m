-- ============================================================================
-- hwc_msg.m : message model of slot, fill and spill ordering
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NUM_LANES    : 2;
  READ_LANE    : 0;
  APPEND_LANE  : 1;
  NUM_SLOTS    : 2;
  NUM_FLOWS    : 3;
  NUM_BANKS    : 2;
  TAIL_LINES   : 2;
  RING_LINES   : 8;
  RETAIN_LINES : 4;
  SPILL_DEPTH  : 1;
  QUEUE_DEPTH  : 1;
  READ_DEPTH   : 3;

  -- request budgets
  READ_BUDGET    : 4;
  APPEND_BUDGET  : 3;
  COMMAND_BUDGET : 2;
  ERROR_BUDGET   : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t  : 0 .. NUM_LANES - 1;
  slot_t  : scalarset(NUM_SLOTS);
  flow_t  : scalarset(NUM_FLOWS);
  bank_t  : 0 .. NUM_BANKS - 1;
  line_t  : 0 .. RING_LINES - 1;
  avail_t : 0 .. TAIL_LINES;
  spill_n : 0 .. SPILL_DEPTH;
  queue_n : 0 .. QUEUE_DEPTH;
  read_n  : 0 .. READ_DEPTH;

  -- a line's data, with a flag that is cleared when a newer append of the line commits
  line_data_t : record
    flow    : flow_t;
    line    : line_t;
    current : boolean;
  end;

  context_t : record
    open     : boolean;
    end_line : line_t;
    has_slot : boolean;
    slot     : slot_t;
  end;

  slot_entry_t : record
    valid      : boolean;
    closing    : boolean;
    owner      : flow_t;
    end_line   : line_t;
    avail      : avail_t;
    fill_busy  : boolean;
    fill_end   : line_t;
    fill_beat  : boolean;
    fill_lines : avail_t;
    pending    : array [bank_t] of boolean;
  end;

  write_entry_t : record
    slot : slot_t;
    data : line_data_t;
    fill : boolean;
  end;

  write_queue_t : record
    count : queue_n;
    entry : array [0 .. QUEUE_DEPTH - 1] of write_entry_t;
  end;

  spill_entry_t : record
    flow    : flow_t;
    line    : line_t;
  end;

  spill_fifo_t : record
    count : spill_n;
    entry : array [0 .. SPILL_DEPTH - 1] of spill_entry_t;
  end;

  dram_kind_t : enum { FILL, REFETCH };

  dram_entry_t : record
    kind      : dram_kind_t;
    lane      : lane_t;
    slot      : slot_t;
    flow      : flow_t;
    line      : line_t;
    fill_end  : line_t;
    wait      : spill_n;
    ahead     : spill_n;
  end;

  dram_fifo_t : record
    count : read_n;
    entry : array [0 .. READ_DEPTH - 1] of dram_entry_t;
  end;

  lane_state_t : enum { IDLE, RD_HIT, RD_SLOW, RD_DRAM, AP_WAIT };

  -- ok_data: data was a right answer at some time since acceptance
  -- ok_old: a newer append of the line committed after that
  lane_entry_t : record
    state    : lane_state_t;
    flow     : flow_t;
    line     : line_t;
    slot     : slot_t;
    ok_error : boolean;
    ok_data  : boolean;
    ok_old   : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  reads_left    : 0 .. READ_BUDGET;
  appends_left  : 0 .. APPEND_BUDGET;
  commands_left : 0 .. COMMAND_BUDGET;
  errors_left   : 0 .. ERROR_BUDGET;
  close_wait    : boolean;
  close_flow    : flow_t;

  context       : array [flow_t] of context_t;
  slots         : array [slot_t] of slot_entry_t;
  newest        : slot_t;
  alloc_request : array [flow_t] of boolean;
  bank          : array [slot_t] of array [bank_t] of line_data_t;
  write_queue   : array [bank_t] of write_queue_t;
  spill         : spill_fifo_t;
  dram_read     : dram_fifo_t;
  lanes         : array [lane_t] of lane_entry_t;

  -- reference state
  ref_open    : array [flow_t] of boolean;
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

function head_group(end_line : line_t) : line_t;
begin
  return group_of((end_line + RING_LINES - 1) % RING_LINES);
end;

function in_tail_range(end_line : line_t; line : line_t) : boolean;
begin
  return group_of(line) = head_group(end_line);
end;

function is_read(state : lane_state_t) : boolean;
begin
  return state = RD_HIT | state = RD_SLOW | state = RD_DRAM;
end;

function same_line(data : line_data_t; flow : flow_t; line : line_t) : boolean;
begin
  return !isundefined(data.flow) & data.flow = flow & data.line = line;
end;

-- ----------------------------------------------------------------------------
-- Reference answers
-- ----------------------------------------------------------------------------

procedure observe(lane : lane_t);
var
  flow : flow_t;
  line : line_t;
begin
  if is_read(lanes[lane].state) then
    flow := lanes[lane].flow;
    line := lanes[lane].line;
    if !ref_open[flow] then
      lanes[lane].ok_error := true;
    elsif distance(ref_end[flow], line) >= RETAIN_LINES then
      lanes[lane].ok_error := true;
    elsif !isundefined(ref_pending[flow][line % NUM_BANKS])
          & ref_pending[flow][line % NUM_BANKS] = line then
      lanes[lane].ok_error := true;
    else
      lanes[lane].ok_data := true;
    end;
  end;
end;

procedure observe_all();
begin
  for lane : lane_t do
    observe(lane);
  end;
end;

procedure lane_idle(lane : lane_t);
begin
  undefine lanes[lane];
  lanes[lane].state := IDLE;
end;

procedure respond_error(lane : lane_t);
begin
  assert lanes[lane].ok_error "read answered with an error it must not give";
  lane_idle(lane);
end;

procedure respond_data(lane : lane_t; data : line_data_t);
begin
  assert !isundefined(data.flow) "read answered from a row never written";
  assert data.flow = lanes[lane].flow & data.line = lanes[lane].line
    "read answered with another line";
  assert lanes[lane].ok_data "read answered with data where an error is due";
  assert data.current | lanes[lane].ok_old "read answered with stale data";
  lane_idle(lane);
end;

-- A newer append of the line makes every copy in flight stale.
procedure supersede(flow : flow_t; line : line_t);
begin
  for s : slot_t do
    for b : bank_t do
      if same_line(bank[s][b], flow, line) then
        bank[s][b].current := false;
      end;
    end;
  end;
  for b : bank_t do
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i < write_queue[b].count & same_line(write_queue[b].entry[i].data, flow, line) then
        write_queue[b].entry[i].data.current := false;
      end;
    end;
  end;
  for lane : lane_t do
    if is_read(lanes[lane].state) & lanes[lane].flow = flow & lanes[lane].line = line then
      lanes[lane].ok_old := lanes[lane].ok_data;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Directory
-- ----------------------------------------------------------------------------

function matches(s : slot_t; flow : flow_t) : boolean;
begin
  return slots[s].valid & !slots[s].closing & slots[s].owner = flow;
end;

function has_match(flow : flow_t) : boolean;
begin
  return exists s : slot_t do matches(s, flow) end;
end;

function owns_valid(flow : flow_t) : boolean;
begin
  return exists s : slot_t do slots[s].valid & slots[s].owner = flow end;
end;

function line_pending(s : slot_t; line : line_t) : boolean;
begin
  return distance(slots[s].end_line, line) < NUM_BANKS
         & slots[s].pending[line % NUM_BANKS];
end;

function eligible(s : slot_t) : boolean;
begin
  if !slots[s].valid then
    return true;
  end;
  return !slots[s].fill_busy
         & (forall b : bank_t do !slots[s].pending[b] end)
         & (forall l : lane_t do
              !(lanes[l].state = RD_HIT & lanes[l].slot = s)
              & !(lanes[l].state = AP_WAIT & matches(s, lanes[l].flow))
            end);
end;

procedure compare(lane : lane_t; flow : flow_t; line : line_t);
var
  d : line_t;
begin
  lanes[lane].state := RD_SLOW;
  lanes[lane].flow := flow;
  lanes[lane].line := line;
  lanes[lane].ok_error := false;
  lanes[lane].ok_data := false;
  lanes[lane].ok_old := false;
  observe(lane);

  for s : slot_t do
    if matches(s, flow) then
      d := distance(slots[s].end_line, line);
      if d >= RETAIN_LINES then
        respond_error(lane);
      elsif d < slots[s].avail & in_tail_range(slots[s].end_line, line)
            & !line_pending(s, line) then
        lanes[lane].state := RD_HIT;
        lanes[lane].slot := s;
        newest := s;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push_write(b : bank_t; s : slot_t; data : line_data_t; fill : boolean);
var
  n : queue_n;
begin
  n := write_queue[b].count;
  assert n < QUEUE_DEPTH "bank write queue overflow";
  write_queue[b].entry[n].slot := s;
  write_queue[b].entry[n].data := data;
  write_queue[b].entry[n].fill := fill;
  write_queue[b].count := n + 1;
end;

-- Reference count of spills of the read's own lines that it must not overtake.
function covers(entry : dram_entry_t; flow : flow_t; line : line_t) : boolean;
begin
  if entry.flow != flow then
    return false;
  elsif entry.kind = REFETCH then
    return entry.line = line;
  end;
  return group_of(entry.line) = group_of(line)
         & distance(entry.fill_end, line) < RETAIN_LINES;
end;

procedure push_dram(kind : dram_kind_t; flow : flow_t; line : line_t; fill_end : line_t);
var
  n : read_n;
begin
  n := dram_read.count;
  assert n < READ_DEPTH "DRAM read queue overflow";
  undefine dram_read.entry[n];
  dram_read.entry[n].kind := kind;
  dram_read.entry[n].flow := flow;
  dram_read.entry[n].line := line;
  dram_read.entry[n].fill_end := fill_end;
  dram_read.entry[n].wait := spill.count;
  dram_read.entry[n].ahead := 0;
  for i : 0 .. SPILL_DEPTH - 1 do
    if i < spill.count & covers(dram_read.entry[n], spill.entry[i].flow, spill.entry[i].line) then
      dram_read.entry[n].ahead := dram_read.entry[n].ahead + 1;
    end;
  end;
  dram_read.count := n + 1;
end;

procedure pop_dram();
begin
  for i : 0 .. READ_DEPTH - 1 do
    if i + 1 < dram_read.count then
      dram_read.entry[i] := dram_read.entry[i + 1];
    end;
  end;
  dram_read.count := dram_read.count - 1;
  undefine dram_read.entry[dram_read.count];
end;

function spill_outstanding(flow : flow_t; line : line_t) : boolean;
begin
  return exists i : 0 .. SPILL_DEPTH - 1 do
           i < spill.count & spill.entry[i].flow = flow & spill.entry[i].line = line
         end;
end;

-- ----------------------------------------------------------------------------
-- Slot changes
-- ----------------------------------------------------------------------------

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].valid := false;
  for b : bank_t do
    slots[s].pending[b] := false;
    undefine bank[s][b];
  end;

  -- a waiting CLOSE completes with its slot
  if close_wait & !owns_valid(close_flow) then
    close_wait := false;
    undefine close_flow;
  end;
end;

procedure end_fill(s : slot_t);
begin
  slots[s].fill_busy := false;
  undefine slots[s].fill_end;
  undefine slots[s].fill_beat;
  undefine slots[s].fill_lines;
end;

procedure write_back(s : slot_t);
var
  owner : flow_t;
begin
  owner := slots[s].owner;
  context[owner].end_line := slots[s].end_line;
  context[owner].has_slot := false;
  undefine context[owner].slot;
end;

function victim_exists() : boolean;
begin
  return exists s : slot_t do eligible(s) end;
end;

procedure allocate(flow : flow_t);
var
  victim : slot_t;
  found  : boolean;
  e      : line_t;
begin
  alloc_request[flow] := false;
  if owns_valid(flow) | !context[flow].open then
    return;
  end;

  -- victim, invalid first
  found := false;
  for s : slot_t do
    if !found & !slots[s].valid then
      victim := s;
      found := true;
    end;
  end;
  for s : slot_t do
    if !found & s != newest & eligible(s) then
      victim := s;
      found := true;
    end;
  end;
  if !found then
    victim := newest;
  end;
  assert eligible(victim) "allocation without an eligible victim";

  if slots[victim].valid then
    write_back(victim);
    clear_slot(victim);
  end;

  -- new owner
  e := context[flow].end_line;
  slots[victim].valid := true;
  slots[victim].closing := false;
  slots[victim].owner := flow;
  slots[victim].end_line := e;
  slots[victim].avail := 0;
  context[flow].has_slot := true;
  context[flow].slot := victim;
  newest := victim;

  -- fill of the head group
  if e = 0 then
    slots[victim].fill_busy := false;
  else
    slots[victim].fill_busy := true;
    slots[victim].fill_end := e;
    slots[victim].fill_beat := true;
    slots[victim].fill_lines := 0;
    push_dram(FILL, flow, head_group(e) * NUM_BANKS, e);
    dram_read.entry[dram_read.count - 1].slot := victim;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
  reads_left := READ_BUDGET;
  appends_left := APPEND_BUDGET;
  commands_left := COMMAND_BUDGET;
  errors_left := ERROR_BUDGET;
  close_wait := false;
  undefine close_flow;
  undefine newest;
  for f : flow_t do
    context[f].open := true;
    context[f].end_line := 0;
    context[f].has_slot := false;
    undefine context[f].slot;
    alloc_request[f] := false;
    ref_open[f] := true;
    ref_end[f] := 0;
    for b : bank_t do
      undefine ref_pending[f][b];
    end;
  end;
  for s : slot_t do
    clear_slot(s);
  end;
  for b : bank_t do
    undefine write_queue[b];
    write_queue[b].count := 0;
  end;
  undefine spill;
  spill.count := 0;
  undefine dram_read;
  dram_read.count := 0;
  for l : lane_t do
    lane_idle(l);
  end;
end;

-- ----------------------------------------------------------------------------
-- Lanes and commands
-- ----------------------------------------------------------------------------

-- One lane reads and the other appends. Reads aim at the newest line, the
-- oldest tail line and a line behind the tail.
ruleset flow : flow_t; back : 0 .. 2 do
  rule "read request"
    reads_left > 0 & lanes[READ_LANE].state = IDLE
  ==>
  begin
    reads_left := reads_left - 1;
    compare(READ_LANE, flow, (ref_end[flow] + 2 * RING_LINES - 1 - back) % RING_LINES);
  end;
end;

ruleset flow : flow_t do
  rule "append request"
    appends_left > 0 & lanes[APPEND_LANE].state = IDLE
  ==>
  begin
    appends_left := appends_left - 1;
    lanes[APPEND_LANE].state := AP_WAIT;
    lanes[APPEND_LANE].flow := flow;
  end;
end;

ruleset flow : flow_t do
  rule "close"
    commands_left > 0 & !close_wait & context[flow].open
  ==>
  begin
    commands_left := commands_left - 1;
    context[flow].open := false;
    for s : slot_t do
      if matches(s, flow) then
        slots[s].closing := true;
      end;
    end;
    if owns_valid(flow) then
      close_wait := true;
      close_flow := flow;
    end;
    ref_open[flow] := false;
    for b : bank_t do
      undefine ref_pending[flow][b];
    end;
    observe_all();
  end;
end;

-- OPEN starts a new window at line 0.
ruleset flow : flow_t do
  rule "open"
    commands_left > 0 & !close_wait & !context[flow].open
  ==>
  begin
    commands_left := commands_left - 1;
    context[flow].open := true;
    context[flow].end_line := 0;
    context[flow].has_slot := false;
    undefine context[flow].slot;
    ref_open[flow] := true;
    ref_end[flow] := 0;
    observe_all();
  end;
end;

-- ----------------------------------------------------------------------------
-- Append commit
-- ----------------------------------------------------------------------------

ruleset lane : lane_t; s : slot_t do
  rule "append commit"
    lanes[lane].state = AP_WAIT
    & matches(s, lanes[lane].flow)
    & !slots[s].pending[slots[s].end_line % NUM_BANKS]
    & write_queue[slots[s].end_line % NUM_BANKS].count < QUEUE_DEPTH
    & spill.count < SPILL_DEPTH
  ==>
  var
    flow : flow_t;
    line : line_t;
    b    : bank_t;
    data : line_data_t;
  begin
    flow := lanes[lane].flow;
    line := slots[s].end_line;
    b := line % NUM_BANKS;
    lane_idle(lane);

    supersede(flow, line);
    data.flow := flow;
    data.line := line;
    data.current := true;

    slots[s].end_line := (line + 1) % RING_LINES;
    slots[s].pending[b] := true;
    if slots[s].avail < TAIL_LINES then
      slots[s].avail := slots[s].avail + 1;
    end;
    push_write(b, s, data, false);
    spill.entry[spill.count].flow := flow;
    spill.entry[spill.count].line := line;
    spill.count := spill.count + 1;

    ref_end[flow] := (line + 1) % RING_LINES;
    ref_pending[flow][b] := line;
    observe_all();
  end;
end;

ruleset lane : lane_t do
  rule "append miss"
    lanes[lane].state = AP_WAIT
    & !has_match(lanes[lane].flow)
    & !alloc_request[lanes[lane].flow]
  ==>
  begin
    if context[lanes[lane].flow].open then
      alloc_request[lanes[lane].flow] := true;
    else
      lane_idle(lane);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

ruleset lane : lane_t do
  rule "hit read"
    lanes[lane].state = RD_HIT
  ==>
  begin
    respond_data(lane, bank[lanes[lane].slot][lanes[lane].line % NUM_BANKS]);
  end;
end;

-- A write waits while a read that matched its row is in flight.
ruleset b : bank_t do
  rule "bank write"
    write_queue[b].count > 0
    & (forall l : lane_t do
         !(lanes[l].state = RD_HIT & lanes[l].slot = write_queue[b].entry[0].slot
           & lanes[l].line % NUM_BANKS = b)
       end)
  ==>
  var
    entry : write_entry_t;
  begin
    entry := write_queue[b].entry[0];
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i + 1 < write_queue[b].count then
        write_queue[b].entry[i] := write_queue[b].entry[i + 1];
      end;
    end;
    write_queue[b].count := write_queue[b].count - 1;
    undefine write_queue[b].entry[write_queue[b].count];

    assert slots[entry.slot].valid "bank write for a free slot";
    bank[entry.slot][b] := entry.data;
    if entry.fill then
      assert slots[entry.slot].fill_busy "fill write for a slot without a fill";
      slots[entry.slot].fill_lines := slots[entry.slot].fill_lines - 1;
      if !slots[entry.slot].fill_beat & slots[entry.slot].fill_lines = 0 then
        end_fill(entry.slot);
        slots[entry.slot].avail := TAIL_LINES;
      end;
    else
      assert slots[entry.slot].pending[b] "append write without a pending bit";
      slots[entry.slot].pending[b] := false;
      if !isundefined(ref_pending[entry.data.flow][b])
         & ref_pending[entry.data.flow][b] = entry.data.line then
        undefine ref_pending[entry.data.flow][b];
      end;
      observe_all();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Miss handler
-- ----------------------------------------------------------------------------

ruleset lane : lane_t do
  rule "slow read"
    lanes[lane].state = RD_SLOW
  ==>
  var
    flow : flow_t;
    line : line_t;
    e    : line_t;
  begin
    flow := lanes[lane].flow;
    line := lanes[lane].line;

    -- the context's end is stale while the flow holds a slot
    e := context[flow].end_line;
    if context[flow].has_slot then
      e := slots[context[flow].slot].end_line;
    end;

    if !context[flow].open then
      respond_error(lane);
    elsif distance(e, line) >= RETAIN_LINES then
      respond_error(lane);
    elsif context[flow].has_slot & line_pending(context[flow].slot, line) then
      respond_error(lane);
    else
      push_dram(REFETCH, flow, line, e);
      dram_read.entry[dram_read.count - 1].lane := lane;
      lanes[lane].state := RD_DRAM;
      if !context[flow].has_slot then
        alloc_request[flow] := true;
      end;
    end;
  end;
end;

ruleset flow : flow_t do
  rule "allocate"
    alloc_request[flow]
    & (owns_valid(flow) | !context[flow].open | victim_exists())
  ==>
  begin
    allocate(flow);
  end;
end;

ruleset s : slot_t do
  rule "release"
    slots[s].valid & slots[s].closing & eligible(s)
  ==>
  begin
    write_back(s);
    clear_slot(s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Spill and fill engine, AXI4 slave
-- ----------------------------------------------------------------------------

-- The slave answers reads in order, and may answer one ahead of a write
-- whose response is still outstanding.
ruleset axi_error : boolean do
  rule "read data"
    dram_read.count > 0 & dram_read.entry[0].wait = 0
    & (dram_read.entry[0].kind = FILL ->
         forall b : bank_t do write_queue[b].count < QUEUE_DEPTH end)
    & !(axi_error & errors_left = 0)
  ==>
  var
    entry : dram_entry_t;
    data  : line_data_t;
    s     : slot_t;
    line  : line_t;
  begin
    entry := dram_read.entry[0];
    pop_dram();
    assert entry.ahead = 0 "DRAM read overtakes a spill of its line";
    if axi_error then
      errors_left := errors_left - 1;
    end;

    if entry.kind = REFETCH then
      assert lanes[entry.lane].state = RD_DRAM "refetch data for a lane that is not waiting";
      if axi_error then
        cover "a refetch ends with an AXI4 error" true;
        lanes[entry.lane].ok_error := true;
        respond_error(entry.lane);
      else
        data.flow := entry.flow;
        data.line := entry.line;
        data.current := !spill_outstanding(entry.flow, entry.line);
        respond_data(entry.lane, data);
      end;
    else
      s := entry.slot;
      assert slots[s].valid & slots[s].fill_busy "fill data for a slot without a fill";
      if axi_error then
        cover "a fill ends with an AXI4 error" true;
        slots[s].closing := true;
        end_fill(s);
      else
        for k : bank_t do
          line := entry.line + k;
          cover "a fill skips a line appended during the fill"
            in_tail_range(slots[s].end_line, line)
            & distance(slots[s].fill_end, line) >= RETAIN_LINES
            & distance(slots[s].end_line, line) < RETAIN_LINES;
          cover "a fill skips a line outside the tail range"
            !in_tail_range(slots[s].end_line, line)
            & distance(slots[s].fill_end, line) < RETAIN_LINES;
          if in_tail_range(slots[s].end_line, line)
             & distance(slots[s].fill_end, line) < RETAIN_LINES then
            data.flow := entry.flow;
            data.line := line;
            data.current := !spill_outstanding(entry.flow, line);
            push_write(k, s, data, true);
            slots[s].fill_lines := slots[s].fill_lines + 1;
          end;
        end;
        slots[s].fill_beat := false;
        if slots[s].fill_lines = 0 then
          end_fill(s);
          slots[s].avail := TAIL_LINES;
        end;
      end;
    end;
  end;
end;

rule "write response"
  spill.count > 0
==>
begin
  for i : 0 .. READ_DEPTH - 1 do
    if i < dram_read.count
       & covers(dram_read.entry[i], spill.entry[0].flow, spill.entry[0].line)
       & dram_read.entry[i].ahead > 0 then
      dram_read.entry[i].ahead := dram_read.entry[i].ahead - 1;
    end;
  end;
  for i : 0 .. SPILL_DEPTH - 1 do
    if i + 1 < spill.count then
      spill.entry[i] := spill.entry[i + 1];
    end;
  end;
  spill.count := spill.count - 1;
  undefine spill.entry[spill.count];
  for i : 0 .. READ_DEPTH - 1 do
    if i < dram_read.count & dram_read.entry[i].wait > 0 then
      dram_read.entry[i].wait := dram_read.entry[i].wait - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Drained
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  return reads_left = 0 & appends_left = 0 & commands_left = 0
         & (forall l : lane_t do lanes[l].state = IDLE end)
         & (forall f : flow_t do !alloc_request[f] end)
         & (forall s : slot_t do !(slots[s].valid & slots[s].closing) end)
         & (forall b : bank_t do write_queue[b].count = 0 end)
         & dram_read.count = 0 & spill.count = 0 & !close_wait;
end;

-- Keeps the drained state from counting as stuck.
rule "quiet"
  drained()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "an owner holds at most one slot"
  forall s1 : slot_t do forall s2 : slot_t do
    (s1 != s2 & slots[s1].valid & slots[s2].valid) -> slots[s1].owner != slots[s2].owner
  end end;

invariant "context slot field agrees with the directory"
  forall f : flow_t do
    context[f].has_slot -> (slots[context[f].slot].valid & slots[context[f].slot].owner = f)
  end;

-- The checker finds stuck states itself. This also finds a loop that never
-- lets the block drain.
liveness "the block drains"
  drained();

-- ----------------------------------------------------------------------------
-- Cases that must be reached
-- ----------------------------------------------------------------------------

cover "a refetch waits for a spill"
  dram_read.count > 0 & dram_read.entry[0].kind = REFETCH & dram_read.entry[0].ahead > 0;

cover "a CLOSE waits for its slot"
  close_wait;

cover "a miss waits for an eligible victim"
  exists f : flow_t do alloc_request[f] & !owns_valid(f) & context[f].open end
  & !victim_exists();

cover "a bank write waits for a hit on its row"
  exists b : bank_t do exists l : lane_t do
    write_queue[b].count > 0 & lanes[l].state = RD_HIT
    & lanes[l].slot = write_queue[b].entry[0].slot & lanes[l].line % NUM_BANKS = b
  end end;

cover "a hit on the oldest tail line while its row is replaced"
  exists l : lane_t do
    lanes[l].state = RD_HIT
    & exists b : bank_t do
        write_queue[b].count > 0 & !write_queue[b].entry[0].fill
        & write_queue[b].entry[0].slot = lanes[l].slot
        & lanes[l].line % NUM_BANKS = b
      end
  end;

cover "an append waits while its slot's flow is closing"
  exists l : lane_t do
    lanes[l].state = AP_WAIT
    & exists s : slot_t do slots[s].valid & slots[s].closing & slots[s].owner = lanes[l].flow end
  end;
