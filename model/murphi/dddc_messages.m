const
  LINES: 1;
  TAGS: 2;
  DEMAND_SLOTS: 2;
  CORRECTED_SLOTS: 2;
  SLOTS: DEMAND_SLOTS + CORRECTED_SLOTS;
  RECENT_ENTRIES: 2;
  DEPTH: 2;
  VERSIONS: 14;

  FIX_RECENT_ROOM: true;

type
  line_t: 0..LINES-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  recent_t: 0..RECENT_ENTRIES-1;
  version_t: 0..VERSIONS-1;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  order_t: 0..SLOTS-1;
  order_count_t: 0..SLOTS;
  slot_state_t: enum { FREE, WAITING, ANNOUNCED };
  entry_state_t: enum { IDLE, ISSUED, CORRECTING, RETURNING };

  slot_r: record
    state: slot_state_t;
    line: line_t;
    version: version_t;
  end;

  -- tracker entries are indexed by the scheduler's tag
  entry_r: record
    state: entry_state_t;
    line: line_t;
    scrub: boolean;
    stale: boolean;
    version: version_t;
    correctable: boolean;
  end;

  recent_r: record
    valid: boolean;
    line: line_t;
    version: version_t;
    noticed: boolean;
    reads_ahead: 0..DEPTH;
  end;

  read_r: record
    tag: tag_t;
    line: line_t;
    scrub: boolean;
  end;

  dram_r: record
    write: boolean;
    line: line_t;
  end;

  data_r: record
    line: line_t;
    version: version_t;
  end;

  announce_r: record
    slot: slot_t;
    line: line_t;
    version: version_t;
    noticed: boolean;
  end;

var
  memory: array [line_t] of version_t;

  -- fabric
  fab_wr_full: boolean;
  fab_wr: data_r;
  fab_expect: array [tag_t] of boolean;

  -- codec
  slots: array [slot_t] of slot_r;
  order: array [order_t] of slot_t;
  order_count: order_count_t;
  tracker: array [tag_t] of entry_r;
  issue_queue: array [position_t] of tag_t;
  issue_count: depth_t;
  recent: array [recent_t] of recent_r;
  cmd_wq_full: boolean;
  cmd_wq: announce_r;
  fab_rd_full: boolean;
  fab_rd_tag: tag_t;

  -- scheduler
  tag_busy: array [tag_t] of boolean;
  credit: array [tag_t] of boolean;
  pending: array [order_t] of announce_r;
  pending_count: order_count_t;

  -- channels
  cmd_rd: array [position_t] of read_r;
  cmd_rd_count: depth_t;
  cmd_wr: array [position_t] of slot_t;
  cmd_wr_count: depth_t;
  dram: array [position_t] of dram_r;
  dram_count: depth_t;
  dfi_rd: array [position_t] of version_t;
  dfi_rd_count: depth_t;
  dfi_wr: array [position_t] of data_r;
  dfi_wr_count: depth_t;

function is_corrected(s: slot_t): boolean;
begin
  return s >= DEMAND_SLOTS;
end;

function held_by_scheduler(s: slot_t): boolean;
begin
  if cmd_wq_full then
    if cmd_wq.slot = s then return true; end;
  end;
  for i: order_t do
    if i < pending_count then
      if pending[i].slot = s then return true; end;
    end;
  end;
  for i: position_t do
    if i < cmd_wr_count then
      if cmd_wr[i] = s then return true; end;
    end;
  end;
  return false;
end;

function in_order(s: slot_t): boolean;
begin
  for i: order_t do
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

function recent_free(): boolean;
begin
  return exists r: recent_t do !recent[r].valid end;
end;

function free_slot_of(corrected: boolean): boolean;
begin
  return exists s: slot_t do is_corrected(s) = corrected & slots[s].state = FREE end;
end;

function first_free_slot(corrected: boolean): slot_t;
begin
  for s: slot_t do
    if is_corrected(s) = corrected & slots[s].state = FREE then return s; end;
  end;
  error "no free slot";
end;

-- the scheduler holds back a read of a line with an announced write it already knows
function read_allowed(l: line_t): boolean;
begin
  return !exists i: order_t do i < pending_count & pending[i].noticed & pending[i].line = l end;
end;

function dram_reads(): depth_t;
var
  count: depth_t;
begin
  count := 0;
  for i: position_t do
    if i < dram_count then
      if !dram[i].write then count := count + 1; end;
    end;
  end;
  return count;
end;

function dram_writes(): depth_t;
begin
  return dram_count - dram_reads();
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].line;
  undefine slots[s].version;
end;

procedure clear_entry(t: tag_t);
begin
  tracker[t].state := IDLE;
  undefine tracker[t].line;
  undefine tracker[t].scrub;
  undefine tracker[t].stale;
  undefine tracker[t].version;
  undefine tracker[t].correctable;
end;

procedure clear_recent(r: recent_t);
begin
  recent[r].valid := false;
  undefine recent[r].line;
  undefine recent[r].version;
  undefine recent[r].noticed;
  undefine recent[r].reads_ahead;
end;

procedure remove_order(s: slot_t);
var
  found: boolean;
begin
  found := false;
  for i: order_t do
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
  order[order_count] := s;
  order_count := order_count + 1;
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
  for i: position_t do
    if i < dfi_wr_count then
      if dfi_wr[i].version > top then top := dfi_wr[i].version; end;
    end;
  end;
  return top;
end;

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
  if fab_wr_full then used[fab_wr.version] := true; end;
  for s: slot_t do
    if slots[s].state != FREE then used[slots[s].version] := true; end;
  end;
  for t: tag_t do
    if tracker[t].state = CORRECTING | tracker[t].state = RETURNING then used[tracker[t].version] := true; end;
  end;
  for r: recent_t do
    if recent[r].valid then used[recent[r].version] := true; end;
  end;
  if cmd_wq_full then used[cmd_wq.version] := true; end;
  for i: order_t do
    if i < pending_count then used[pending[i].version] := true; end;
  end;
  for i: position_t do
    if i < dfi_rd_count then used[dfi_rd[i]] := true; end;
    if i < dfi_wr_count then used[dfi_wr[i].version] := true; end;
  end;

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
  if fab_wr_full then fab_wr.version := rank[fab_wr.version]; end;
  for s: slot_t do
    if slots[s].state != FREE then slots[s].version := rank[slots[s].version]; end;
  end;
  for t: tag_t do
    if tracker[t].state = CORRECTING | tracker[t].state = RETURNING then
      tracker[t].version := rank[tracker[t].version];
    end;
  end;
  for r: recent_t do
    if recent[r].valid then recent[r].version := rank[recent[r].version]; end;
  end;
  if cmd_wq_full then cmd_wq.version := rank[cmd_wq.version]; end;
  for i: order_t do
    if i < pending_count then pending[i].version := rank[pending[i].version]; end;
  end;
  for i: position_t do
    if i < dfi_rd_count then dfi_rd[i] := rank[dfi_rd[i]]; end;
    if i < dfi_wr_count then dfi_wr[i].version := rank[dfi_wr[i].version]; end;
  end;
end;

startstate
begin
  for l: line_t do
    memory[l] := 0;
  end;
  fab_wr_full := false;
  undefine fab_wr;
  for t: tag_t do
    fab_expect[t] := false;
    clear_entry(t);
    tag_busy[t] := false;
    credit[t] := false;
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  undefine order;
  order_count := 0;
  undefine issue_queue;
  issue_count := 0;
  for r: recent_t do
    clear_recent(r);
  end;
  cmd_wq_full := false;
  undefine cmd_wq;
  fab_rd_full := false;
  undefine fab_rd_tag;
  undefine pending;
  pending_count := 0;
  undefine cmd_rd;
  cmd_rd_count := 0;
  undefine cmd_wr;
  cmd_wr_count := 0;
  undefine dram;
  dram_count := 0;
  undefine dfi_rd;
  dfi_rd_count := 0;
  undefine dfi_wr;
  dfi_wr_count := 0;
end;

-- fabric

ruleset l: line_t do
rule "fabric sends a demand write"
  !fab_wr_full
==>
begin
  fab_wr_full := true;
  fab_wr.line := l;
  fab_wr.version := newest() + 1;
  renumber();
end;
end;

rule "fabric takes a read return"
  fab_rd_full
==>
begin
  assert fab_expect[fab_rd_tag] "read return that the fabric does not expect";
  fab_expect[fab_rd_tag] := false;
  assert tracker[fab_rd_tag].state = RETURNING "read return from an idle tracker entry";
  clear_entry(fab_rd_tag);
  credit[fab_rd_tag] := true;
  fab_rd_full := false;
  undefine fab_rd_tag;
  renumber();
end;

-- codec

rule "codec accepts a demand write"
  fab_wr_full & free_slot_of(false) & (!FIX_RECENT_ROOM | recent_free())
==>
var
  l: line_t;
  found: boolean;
begin
  l := fab_wr.line;

  -- queued corrected writes of the line are cancelled
  for s: slot_t do
    if is_corrected(s) & slots[s].state = WAITING then
      if slots[s].line = l then
        cover "queued corrected write cancelled" true;
        clear_slot(s);
        remove_order(s);
      end;
    end;
  end;

  -- reads of the line in flight are stale
  for t: tag_t do
    if tracker[t].state != IDLE then
      if tracker[t].line = l then tracker[t].stale := true; end;
    end;
  end;

  found := false;
  for r: recent_t do
    if !found & !recent[r].valid then
      found := true;
      recent[r].valid := true;
      recent[r].line := l;
      recent[r].version := fab_wr.version;
      recent[r].noticed := false;
      recent[r].reads_ahead := 0;
    end;
  end;

  store(first_free_slot(false), l, fab_wr.version);
  fab_wr_full := false;
  undefine fab_wr;
end;

rule "codec takes a read command"
  cmd_rd_count > 0
==>
var
  t: tag_t;
begin
  t := cmd_rd[0].tag;
  assert tracker[t].state = IDLE "read command on a busy tracker entry";
  tracker[t].state := ISSUED;
  tracker[t].line := cmd_rd[0].line;
  tracker[t].scrub := cmd_rd[0].scrub;
  tracker[t].stale := recent_hit(cmd_rd[0].line);
  if tracker[t].stale then cover "read starts stale" true; end;
  issue_queue[issue_count] := t;
  issue_count := issue_count + 1;

  for r: recent_t do
    if recent[r].valid then
      if recent[r].noticed & recent[r].reads_ahead > 0 then
        recent[r].reads_ahead := recent[r].reads_ahead - 1;
      end;
    end;
  end;

  for i: position_t do
    if i > 0 & i < cmd_rd_count then cmd_rd[i - 1] := cmd_rd[i]; end;
  end;
  cmd_rd_count := cmd_rd_count - 1;
  undefine cmd_rd[cmd_rd_count];
end;

-- a clean or uncorrectable line is never written back, so both are one case here
ruleset correctable: boolean do
rule "codec takes DFI read data"
  dfi_rd_count > 0
==>
var
  t: tag_t;
begin
  assert issue_count > 0 "DFI read data with no outstanding read";
  t := issue_queue[0];
  assert tracker[t].state = ISSUED "DFI read data for an entry that is not waiting";
  tracker[t].state := CORRECTING;
  tracker[t].version := dfi_rd[0];
  tracker[t].correctable := correctable;

  for i: position_t do
    if i > 0 & i < issue_count then issue_queue[i - 1] := issue_queue[i]; end;
    if i > 0 & i < dfi_rd_count then dfi_rd[i - 1] := dfi_rd[i]; end;
  end;
  issue_count := issue_count - 1;
  undefine issue_queue[issue_count];
  dfi_rd_count := dfi_rd_count - 1;
  undefine dfi_rd[dfi_rd_count];
end;
end;

ruleset t: tag_t do
rule "codec line leaves the correction stage"
  tracker[t].state = CORRECTING & (tracker[t].scrub | !fab_rd_full)
==>
begin
  if tracker[t].correctable & !tracker[t].stale then
    if free_slot_of(true) then
      cover "write-back queued" true;
      store(first_free_slot(true), tracker[t].line, tracker[t].version);
    else
      cover "write-back dropped" true;
    end;
  end;

  if tracker[t].scrub then
    clear_entry(t);
    credit[t] := true;
  else
    tracker[t].state := RETURNING;
    fab_rd_full := true;
    fab_rd_tag := t;
  end;
  renumber();
end;
end;

rule "codec loads cmd_wq"
  !cmd_wq_full & order_count > 0
==>
var
  s: slot_t;
begin
  s := order[0];
  slots[s].state := ANNOUNCED;
  cmd_wq_full := true;
  cmd_wq.slot := s;
  cmd_wq.line := slots[s].line;
  cmd_wq.version := slots[s].version;
  cmd_wq.noticed := false;
  remove_order(s);
end;

rule "codec reads a slot for DFI"
  cmd_wr_count > 0 & dfi_wr_count < DEPTH
==>
var
  s: slot_t;
begin
  s := cmd_wr[0];
  assert slots[s].state = ANNOUNCED "cmd_wr names a slot that is not announced";
  dfi_wr[dfi_wr_count].line := slots[s].line;
  dfi_wr[dfi_wr_count].version := slots[s].version;
  dfi_wr_count := dfi_wr_count + 1;
  clear_slot(s);

  for i: position_t do
    if i > 0 & i < cmd_wr_count then cmd_wr[i - 1] := cmd_wr[i]; end;
  end;
  cmd_wr_count := cmd_wr_count - 1;
  undefine cmd_wr[cmd_wr_count];
end;

-- the two-cycle reaction time: the set keeps a write until the scheduler knows it
-- and every read command sent before that has reached the codec
ruleset r: recent_t do
rule "codec releases a recent write"
  recent[r].valid & recent[r].noticed & recent[r].reads_ahead = 0
==>
begin
  clear_recent(r);
end;
end;

-- scheduler

ruleset t: tag_t; l: line_t; scrub: boolean do
rule "scheduler issues a read"
  !tag_busy[t] & !credit[t] & cmd_rd_count < DEPTH & dram_count < DEPTH & read_allowed(l)
==>
begin
  tag_busy[t] := true;
  if !scrub then fab_expect[t] := true; end;
  cmd_rd[cmd_rd_count].tag := t;
  cmd_rd[cmd_rd_count].line := l;
  cmd_rd[cmd_rd_count].scrub := scrub;
  cmd_rd_count := cmd_rd_count + 1;
  dram[dram_count].write := false;
  dram[dram_count].line := l;
  dram_count := dram_count + 1;
end;
end;

ruleset t: tag_t do
rule "scheduler takes a credit"
  credit[t]
==>
begin
  assert tag_busy[t] "credit for a tag that is not in use";
  tag_busy[t] := false;
  credit[t] := false;
end;
end;

rule "scheduler takes an announcement"
  cmd_wq_full
==>
begin
  for i: order_t do
    if i < pending_count then
      assert pending[i].slot != cmd_wq.slot "announcement of a slot the scheduler still holds";
    end;
  end;
  pending[pending_count] := cmd_wq;
  pending_count := pending_count + 1;
  cmd_wq_full := false;
  undefine cmd_wq;
end;

ruleset i: order_t do
rule "scheduler notices an announcement"
  i < pending_count & !pending[i].noticed
==>
begin
  pending[i].noticed := true;
  if !is_corrected(pending[i].slot) then
    for r: recent_t do
      if recent[r].valid then
        if recent[r].version = pending[i].version & !recent[r].noticed then
          recent[r].noticed := true;
          recent[r].reads_ahead := cmd_rd_count;
        end;
      end;
    end;
  end;
end;
end;

rule "scheduler issues the oldest write"
  pending_count > 0 & cmd_wr_count < DEPTH & dram_count < DEPTH & pending[0].noticed
==>
begin
  cmd_wr[cmd_wr_count] := pending[0].slot;
  cmd_wr_count := cmd_wr_count + 1;
  dram[dram_count].write := true;
  dram[dram_count].line := pending[0].line;
  dram_count := dram_count + 1;

  for i: order_t do
    if i > 0 & i < pending_count then pending[i - 1] := pending[i]; end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

-- DRAM and PHY

-- DFI data come at least eight cycles after cmd_rd, so the codec has taken the command
rule "DRAM reads"
  dram_count > 0 & dfi_rd_count < DEPTH & dram_reads() > cmd_rd_count & !dram[0].write
==>
begin
  dfi_rd[dfi_rd_count] := memory[dram[0].line];
  dfi_rd_count := dfi_rd_count + 1;
  for i: position_t do
    if i > 0 & i < dram_count then dram[i - 1] := dram[i]; end;
  end;
  dram_count := dram_count - 1;
  undefine dram[dram_count];
end;

rule "DRAM writes"
  dfi_wr_count > 0 & dram_count > 0 & dram[0].write
==>
begin
  assert dfi_wr[0].line = dram[0].line "slot data written to another line";
  assert dfi_wr[0].version >= memory[dram[0].line] "a write replaces newer data in memory";
  memory[dram[0].line] := dfi_wr[0].version;

  for i: position_t do
    if i > 0 & i < dram_count then dram[i - 1] := dram[i]; end;
    if i > 0 & i < dfi_wr_count then dfi_wr[i - 1] := dfi_wr[i]; end;
  end;
  dram_count := dram_count - 1;
  undefine dram[dram_count];
  dfi_wr_count := dfi_wr_count - 1;
  undefine dfi_wr[dfi_wr_count];
  renumber();
end;

invariant "DFI write data without a write command"
  dfi_wr_count <= dram_writes();

invariant "announced slot freed"
  forall s: slot_t do held_by_scheduler(s) -> slots[s].state = ANNOUNCED end;

invariant "slot lost"
  forall s: slot_t do
    (slots[s].state = WAITING -> in_order(s))
    & (slots[s].state = ANNOUNCED -> held_by_scheduler(s))
  end;

liveness "drained"
  !fab_wr_full & !fab_rd_full & !cmd_wq_full & order_count = 0 & pending_count = 0
  & cmd_rd_count = 0 & cmd_wr_count = 0 & dram_count = 0 & dfi_rd_count = 0 & dfi_wr_count = 0
  & (forall s: slot_t do slots[s].state = FREE end)
  & (forall t: tag_t do tracker[t].state = IDLE & !tag_busy[t] & !credit[t] end)
  & (forall r: recent_t do !recent[r].valid end);
