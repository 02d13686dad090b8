const
  LINES: 1;
  TRACKER_ENTRIES: 2;
  DEMAND_SLOTS: 2;
  CORRECTED_SLOTS: 2;
  SLOTS: DEMAND_SLOTS + CORRECTED_SLOTS;
  RECENT_ENTRIES: 2;
  VERSIONS: 12;

  -- phase 1 is the cycle after cmd_rd, DFI data come in phase 8 and the line exits in phase 16
  EXIT_PHASE: 16;
  REACTION_CYCLES: 2;

  FIX_EXIT_RAW_COMPARE: true;
  FIX_CANCEL_WINS: true;
  FIX_RECENT_ROOM: true;

type
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..TRACKER_ENTRIES-1;
  recent_t: 0..RECENT_ENTRIES-1;
  version_t: 0..VERSIONS-1;
  phase_t: 1..EXIT_PHASE;
  position_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  slot_state_t: enum { FREE, WAITING, ANNOUNCED, READING };

  slot_r: record
    state: slot_state_t;
    line: line_t;
    version: version_t;
  end;

  entry_r: record
    valid: boolean;
    line: line_t;
    version: version_t;
    stale: boolean;
    phase: phase_t;
  end;

  recent_r: record
    valid: boolean;
    line: line_t;
    version: version_t;
    released: boolean;
    hold: 0..3;
  end;

  write_r: record
    slot: slot_t;
    line: line_t;
    version: version_t;
    age: 1..REACTION_CYCLES;
  end;

var
  memory: array [line_t] of version_t;

  -- codec
  slots: array [slot_t] of slot_r;
  order: array [position_t] of slot_t;
  order_count: count_t;
  tracker: array [entry_t] of entry_r;
  demand_valid: boolean;
  demand_line: line_t;
  demand_version: version_t;
  recent: array [recent_t] of recent_r;
  fab_wr_ready: boolean;
  cmd_wq_valid: boolean;
  cmd_wq_slot: slot_t;
  cmd_wq_line: line_t;
  cmd_wq_version: version_t;
  cmd_rd_credit: boolean;

  -- scheduler
  credits: 0..TRACKER_ENTRIES;
  cmd_wq_ready: boolean;
  cmd_rd_valid: boolean;
  cmd_rd_line: line_t;
  cmd_wr_valid: boolean;
  cmd_wr: write_r;
  pending: array [position_t] of write_r;
  pending_count: count_t;

function is_corrected(s: slot_t): boolean;
begin
  return s >= DEMAND_SLOTS;
end;

function held_by_scheduler(s: slot_t): boolean;
begin
  if cmd_wq_valid then
    if cmd_wq_slot = s then return true; end;
  end;
  if cmd_wr_valid then
    if cmd_wr.slot = s then return true; end;
  end;
  for i: position_t do
    if i < pending_count then
      if pending[i].slot = s then return true; end;
    end;
  end;
  return false;
end;

function in_order(s: slot_t): boolean;
begin
  for i: position_t do
    if i < order_count then
      if order[i] = s then return true; end;
    end;
  end;
  return false;
end;

function recent_hit(l: line_t): boolean;
begin
  return exists r: recent_t do recent[r].valid & recent[r].line = l end;
end;

-- the scheduler holds back a read of a line with an announced write it has known for two cycles
function read_allowed(l: line_t): boolean;
begin
  for i: position_t do
    if i < pending_count then
      if pending[i].line = l & pending[i].age >= REACTION_CYCLES then return false; end;
    end;
  end;
  return true;
end;

function read_allowed_late(l: line_t): boolean;
begin
  for i: position_t do
    if i < pending_count then
      if pending[i].line = l then return false; end;
    end;
  end;
  return true;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].line;
  undefine slots[s].version;
end;

procedure clear_entry(e: entry_t);
begin
  tracker[e].valid := false;
  undefine tracker[e].line;
  undefine tracker[e].version;
  undefine tracker[e].stale;
  undefine tracker[e].phase;
end;

procedure clear_recent(r: recent_t);
begin
  recent[r].valid := false;
  undefine recent[r].line;
  undefine recent[r].version;
  undefine recent[r].released;
  undefine recent[r].hold;
end;

procedure push_order(s: slot_t);
begin
  assert order_count < SLOTS "announcement order overflow";
  order[order_count] := s;
  order_count := order_count + 1;
end;

procedure remove_order(s: slot_t);
var
  found: boolean;
begin
  found := false;
  for i: position_t do
    if i < order_count then
      if found then
        order[i - 1] := order[i];
      elsif order[i] = s then
        found := true;
      end;
    end;
  end;
  if found then
    order_count := order_count - 1;
    undefine order[order_count];
  end;
end;

procedure store(s: slot_t; l: line_t; v: version_t);
begin
  assert slots[s].state = FREE & !held_by_scheduler(s) "slot reused while announced";
  slots[s].state := WAITING;
  slots[s].line := l;
  slots[s].version := v;
  push_order(s);
end;

-- versions only need their order, so they are renumbered densely each cycle
procedure renumber();
var
  used: array [version_t] of boolean;
  rank: array [version_t] of version_t;
  next: 0..VERSIONS;
begin
  for v: version_t do
    used[v] := false;
  end;
  for l: line_t do
    used[memory[l]] := true;
  end;
  for s: slot_t do
    if slots[s].state != FREE then used[slots[s].version] := true; end;
  end;
  for e: entry_t do
    if tracker[e].valid then used[tracker[e].version] := true; end;
  end;
  for r: recent_t do
    if recent[r].valid then used[recent[r].version] := true; end;
  end;
  for i: position_t do
    if i < pending_count then used[pending[i].version] := true; end;
  end;
  if demand_valid then used[demand_version] := true; end;
  if cmd_wq_valid then used[cmd_wq_version] := true; end;
  if cmd_wr_valid then used[cmd_wr.version] := true; end;

  next := 0;
  for v: version_t do
    if used[v] then
      rank[v] := next;
      next := next + 1;
    end;
  end;

  for l: line_t do
    memory[l] := rank[memory[l]];
  end;
  for s: slot_t do
    if slots[s].state != FREE then slots[s].version := rank[slots[s].version]; end;
  end;
  for e: entry_t do
    if tracker[e].valid then tracker[e].version := rank[tracker[e].version]; end;
  end;
  for r: recent_t do
    if recent[r].valid then recent[r].version := rank[recent[r].version]; end;
  end;
  for i: position_t do
    if i < pending_count then pending[i].version := rank[pending[i].version]; end;
  end;
  if demand_valid then demand_version := rank[demand_version]; end;
  if cmd_wq_valid then cmd_wq_version := rank[cmd_wq_version]; end;
  if cmd_wr_valid then cmd_wr.version := rank[cmd_wr.version]; end;
end;

function newest(): version_t;
var
  top: version_t;
begin
  top := 0;
  for l: line_t do
    if memory[l] > top then top := memory[l]; end;
  end;
  for s: slot_t do
    if slots[s].state != FREE then
      if slots[s].version > top then top := slots[s].version; end;
    end;
  end;
  if demand_valid then
    if demand_version > top then top := demand_version; end;
  end;
  return top;
end;

startstate
begin
  for l: line_t do
    memory[l] := 0;
  end;
  for s: slot_t do
    free_slot(s);
  end;
  for i: position_t do
    undefine order[i];
    undefine pending[i];
  end;
  order_count := 0;
  for e: entry_t do
    clear_entry(e);
  end;
  demand_valid := false;
  undefine demand_line;
  undefine demand_version;
  for r: recent_t do
    clear_recent(r);
  end;
  fab_wr_ready := true;
  cmd_wq_valid := false;
  undefine cmd_wq_slot;
  undefine cmd_wq_line;
  undefine cmd_wq_version;
  cmd_rd_credit := false;

  credits := TRACKER_ENTRIES;
  cmd_wq_ready := false;
  cmd_rd_valid := false;
  undefine cmd_rd_line;
  cmd_wr_valid := false;
  undefine cmd_wr;
  pending_count := 0;
end;

-- one rule is one clock cycle, reading the values of cycle c and setting those of cycle c+1
ruleset
  fab_wr_valid: boolean;
  fab_wr_line: line_t;
  next_rd_valid: boolean;
  next_rd_line: line_t;
  next_wr_valid: boolean;
  next_wq_ready: boolean
do
rule "cycle"
  (!next_rd_valid | (credits > 0 & read_allowed(next_rd_line)))
  & (!next_wr_valid | pending_count > 0)
==>
var
  accept: boolean;
  handshake: boolean;
  exiting: boolean;
  exit_entry: entry_t;
  exit_line: line_t;
  exit_version: version_t;
  writeback: boolean;
  writeback_slot: slot_t;
  cancel: array [slot_t] of boolean;
  load: boolean;
  head: slot_t;
  demand_slot: slot_t;
  found: boolean;
  new_version: version_t;
  free_demand: 0..DEMAND_SLOTS;
  recent_count: 0..RECENT_ENTRIES;
  stall: boolean;
  ready: boolean;
  first_entry: array [entry_t] of boolean;
  first_hit: array [entry_t] of boolean;
  s: slot_t;
  cmd_rd_credit_in: boolean;
begin
  accept := fab_wr_valid & fab_wr_ready;
  cmd_rd_credit_in := cmd_rd_credit;
  handshake := cmd_wq_valid & cmd_wq_ready;
  new_version := newest() + 1;

  -- exit decision, cycle 8 of the line
  exiting := false;
  for e: entry_t do
    if tracker[e].valid then
      if tracker[e].phase = EXIT_PHASE then
        exiting := true;
        exit_entry := e;
      end;
    end;
  end;
  writeback := false;
  if exiting then
    exit_line := tracker[exit_entry].line;
    exit_version := tracker[exit_entry].version;
    writeback := !tracker[exit_entry].stale;
    if tracker[exit_entry].stale then cover "stale line at exit" true; end;
    if accept & fab_wr_line = exit_line then cover "demand write in the exit cycle" true; end;
    if demand_valid then
      if demand_line = exit_line then writeback := false; end;
    end;
    if FIX_EXIT_RAW_COMPARE & accept & fab_wr_line = exit_line then
      writeback := false;
    end;
    if writeback then
      found := false;
      for c: slot_t do
        if is_corrected(c) & !found & slots[c].state = FREE then
          found := true;
          writeback_slot := c;
        end;
      end;
      -- a write-back without a free corrected slot is dropped and counted
      if !found then cover "write-back dropped" true; end;
      writeback := found;
    end;
  end;

  -- cancel on the raw port address
  for c: slot_t do
    cancel[c] := false;
    if accept & is_corrected(c) & slots[c].state = WAITING then
      cancel[c] := slots[c].line = fab_wr_line;
    end;
  end;

  -- cmd_wq output register load
  load := false;
  if (!cmd_wq_valid | handshake) & order_count > 0 then
    head := order[0];
    load := !(FIX_CANCEL_WINS & cancel[head]);
    if cancel[head] then cover "cancel meets load" true; end;
  end;

  -- fab_wr_ready for the next cycle
  free_demand := 0;
  for d: slot_t do
    if !is_corrected(d) & slots[d].state = FREE then free_demand := free_demand + 1; end;
  end;
  recent_count := 0;
  for r: recent_t do
    if recent[r].valid then recent_count := recent_count + 1; end;
  end;
  -- a write-back stores in the next cycle and takes its store cycle from the fabric
  stall := writeback;
  ready := !stall & free_demand >= 1 + (demand_valid ? 1 : 0) + (accept ? 1 : 0);
  if FIX_RECENT_ROOM then
    ready := ready & recent_count + (accept ? 1 : 0) + 1 <= RECENT_ENTRIES;
  end;

  for e: entry_t do
    first_entry[e] := false;
    first_hit[e] := false;
    if tracker[e].valid then
      if tracker[e].phase = 1 then
        first_entry[e] := true;
        first_hit[e] := recent_hit(tracker[e].line);
        if first_hit[e] then cover "read starts stale" true; end;
      end;
    end;
  end;

  -- DFI write of the slot named in cycle c
  for c: slot_t do
    if slots[c].state = READING then free_slot(c); end;
  end;
  if cmd_wr_valid then
    s := cmd_wr.slot;
    assert slots[s].state = ANNOUNCED "cmd_wr names a slot that is not announced";
    assert slots[s].line = cmd_wr.line & slots[s].version = cmd_wr.version "slot data differ from the announcement";
    assert slots[s].version >= memory[cmd_wr.line] "a write replaces newer data in memory";
    memory[cmd_wr.line] := slots[s].version;
    if is_corrected(s) then cover "corrected write reaches memory" true; end;
    slots[s].state := READING;
  end;

  -- scheduler write queue
  for i: position_t do
    if i < pending_count then
      if pending[i].age < REACTION_CYCLES then pending[i].age := pending[i].age + 1; end;
    end;
  end;
  if next_wr_valid then
    cmd_wr_valid := true;
    cmd_wr := pending[0];
    for i: position_t do
      if i > 0 & i < pending_count then pending[i - 1] := pending[i]; end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
  else
    cmd_wr_valid := false;
    undefine cmd_wr;
  end;
  if handshake then
    pending[pending_count].slot := cmd_wq_slot;
    pending[pending_count].line := cmd_wq_line;
    pending[pending_count].version := cmd_wq_version;
    pending[pending_count].age := 1;
    pending_count := pending_count + 1;
  end;

  -- recent-write set release
  for r: recent_t do
    if recent[r].valid then
      if recent[r].released then
        if recent[r].hold = 1 then
          clear_recent(r);
        else
          recent[r].hold := recent[r].hold - 1;
        end;
      end;
    end;
  end;
  if handshake & !is_corrected(cmd_wq_slot) then
    for r: recent_t do
      if recent[r].valid then
        if !recent[r].released & recent[r].version = cmd_wq_version then
          recent[r].released := true;
          recent[r].hold := 3;
        end;
      end;
    end;
  end;

  -- cmd_wq register
  if load then
    cmd_wq_valid := true;
    cmd_wq_slot := head;
    cmd_wq_line := slots[head].line;
    cmd_wq_version := slots[head].version;
    slots[head].state := ANNOUNCED;
    remove_order(head);
  elsif handshake then
    cmd_wq_valid := false;
    undefine cmd_wq_slot;
    undefine cmd_wq_line;
    undefine cmd_wq_version;
  end;

  -- cancelled entries free their slots
  for c: slot_t do
    if cancel[c] then
      cover "queued corrected write cancelled" true;
      free_slot(c);
      remove_order(c);
    end;
  end;

  -- tracker
  for e: entry_t do
    if tracker[e].valid then
      if exiting & e = exit_entry then
        clear_entry(e);
      else
        if demand_valid then
          if demand_line = tracker[e].line then tracker[e].stale := true; end;
        end;
        if first_entry[e] & first_hit[e] then tracker[e].stale := true; end;
        tracker[e].phase := tracker[e].phase + 1;
      end;
    end;
  end;
  if cmd_rd_valid then
    found := false;
    for e: entry_t do
      if !found & !tracker[e].valid & !(exiting & e = exit_entry) then
        found := true;
        tracker[e].valid := true;
        tracker[e].line := cmd_rd_line;
        tracker[e].version := memory[cmd_rd_line];
        tracker[e].stale := false;
        tracker[e].phase := 1;
      end;
    end;
    assert found "cmd_rd with no free tracker entry";
  end;
  cmd_rd_credit := exiting;

  -- corrected write stored at the exit edge
  if writeback then
    assert !demand_valid "demand and corrected writes stored in one cycle";
    store(writeback_slot, exit_line, exit_version);
  end;

  -- demand write stored two cycles after acceptance
  if demand_valid then
    found := false;
    for d: slot_t do
      if !is_corrected(d) & !found & slots[d].state = FREE then
        found := true;
        demand_slot := d;
      end;
    end;
    assert found "demand write with no free slot";
    store(demand_slot, demand_line, demand_version);
  end;
  if accept then
    demand_valid := true;
    demand_line := fab_wr_line;
    demand_version := new_version;
    found := false;
    for r: recent_t do
      if !found & !recent[r].valid then
        found := true;
        recent[r].valid := true;
        recent[r].line := fab_wr_line;
        recent[r].version := new_version;
        recent[r].released := false;
        undefine recent[r].hold;
      end;
    end;
    -- without the room check a write that finds the set full is not recorded
    assert found | !FIX_RECENT_ROOM "recent-write set overflow";
  else
    demand_valid := false;
    undefine demand_line;
    undefine demand_version;
  end;
  fab_wr_ready := ready;

  -- scheduler registers
  credits := credits - (next_rd_valid ? 1 : 0) + (cmd_rd_credit_in ? 1 : 0);
  cmd_rd_valid := next_rd_valid;
  if next_rd_valid & !read_allowed_late(next_rd_line) then cover "read inside the reaction time" true; end;
  if next_rd_valid then
    cmd_rd_line := next_rd_line;
  else
    undefine cmd_rd_line;
  end;
  cmd_wq_ready := next_wq_ready;

  renumber();
end;
end;

-- slot bookkeeping
invariant "announced slot freed"
  forall s: slot_t do held_by_scheduler(s) -> slots[s].state = ANNOUNCED end;

invariant "slot lost"
  forall s: slot_t do
    (slots[s].state = WAITING -> in_order(s))
    & (slots[s].state = ANNOUNCED -> held_by_scheduler(s))
  end;

invariant "order names a waiting slot"
  forall i: position_t do i < order_count -> slots[order[i]].state = WAITING end;

liveness "drained"
  order_count = 0 & pending_count = 0 & !cmd_wq_valid & !cmd_wr_valid & !demand_valid & !cmd_rd_valid
  & fab_wr_ready
  & (forall s: slot_t do slots[s].state = FREE end)
  & (forall e: entry_t do !tracker[e].valid end)
  & (forall r: recent_t do !recent[r].valid end);
