-- Stall pipeline from depth read issue to the drain, one rule firing per clock cycle

const
  ROB_SIZE: 4;
  ROB_ALMOST_FULL: 3;
  QUEUE_SIZE: 3;
  QUEUE_HIGH_WATER: 2;
  TILE_QUADS: 4;
  SEQ_LIMIT: 24;

  -- Shader cluster that raises disp_ready only while disp_valid is high
  READY_WAITS_VALID: false;

  -- Mutant switches, all false in the design
  LEVEL_IN_STALL: false;
  POP_IGNORES_PORT: false;
  STALL_EXTRA_STAGE: false;
  WRITE_HELD_BY_STALL: false;
  READY_STALLS_EMPTY_PORT: false;
  ALLOC_HOLD_POP: false;

type
  tag_t: 0..ROB_SIZE-1;
  count_t: 0..ROB_SIZE;
  level_t: 0..QUEUE_SIZE;
  slot_t: 0..QUEUE_SIZE-1;
  quads_t: 0..TILE_QUADS;
  seq_t: 0..SEQ_LIMIT;

  -- raster item: 0 none, 1 marker, 2+k tile with k visible quads
  source_t: 0..TILE_QUADS+2;
  -- drain side: 0 waits, 1 takes the head, 2 waits with color_conflict
  drain_in_t: 0..2;
  -- shader return: a tag, or ROB_SIZE for none
  return_t: 0..ROB_SIZE;

  entry_state_t: enum { FREE, OUTSTANDING, RETURNED };

  item_t: record
    marker: boolean;
    quads: quads_t;
    seq: seq_t;
  end;

  stage_t: record
    valid: boolean;
    item: item_t;
  end;

  port_t: record
    valid: boolean;
    tag: tag_t;
    seq: seq_t;
  end;

  entry_t: record
    state: entry_state_t;
    marker: boolean;
    seq: seq_t;
    color: seq_t;
    sent: boolean;
  end;

  shader_t: record
    busy: boolean;
    color: seq_t;
  end;

var
  stall_q: boolean;
  alloc_hold_q: boolean;
  fill_q: boolean;
  read_stage: stage_t;
  vis_stage: stage_t;
  queue: array [slot_t] of item_t;
  level: level_t;
  port: port_t;
  rob: array [tag_t] of entry_t;
  head: tag_t;
  tail: tag_t;
  count: count_t;
  shader: array [tag_t] of shader_t;
  next_seq: seq_t;
  held_prev: boolean;
  drained: boolean;

-- Helpers

function drain_valid(): boolean;
begin
  return count > 0 & rob[head].state = RETURNED;
end;

function issue_open(): boolean;
begin
  return !stall_q & !fill_q & !read_stage.valid;
end;

function return_ok(r: return_t): boolean;
begin
  if r = ROB_SIZE then
    return true;
  end;
  return shader[r].busy;
end;

procedure lower_seq(var s: seq_t);
begin
  assert s > 0 "quad duplicated";
  s := s - 1;
end;

procedure free_entry(t: tag_t);
begin
  rob[t].state := FREE;
  undefine rob[t].marker;
  undefine rob[t].seq;
  undefine rob[t].color;
  undefine rob[t].sent;
end;

procedure shift_queue();
begin
  for i: slot_t do
    if i < QUEUE_SIZE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_SIZE - 1];
  level := level - 1;
end;

-- Sequence numbers are ghost data. Each quad or marker takes the next number
-- when its depth read is issued, and every number drops by one when the drain
-- retires an entry, so the head must always hold 0 and no number grows with time.
procedure renumber();
begin
  if read_stage.valid & !isundefined(read_stage.item.seq) then
    lower_seq(read_stage.item.seq);
  end;
  if vis_stage.valid then
    lower_seq(vis_stage.item.seq);
  end;
  for i: slot_t do
    if i < level then
      lower_seq(queue[i].seq);
    end;
  end;
  if port.valid then
    lower_seq(port.seq);
  end;
  for t: tag_t do
    if rob[t].state != FREE then
      lower_seq(rob[t].seq);
    end;
    if rob[t].state = RETURNED & !rob[t].marker then
      lower_seq(rob[t].color);
    end;
    if shader[t].busy then
      lower_seq(shader[t].color);
    end;
  end;
  lower_seq(next_seq);
end;

-- One clock cycle

ruleset ready: boolean; drain_in: drain_in_t; ret: return_t; source: source_t do
rule "cycle"
  (drain_in = 0 | drain_valid()) & (source = 0 | issue_open()) & return_ok(ret) &
  (!READY_WAITS_VALID | !ready | port.valid)
==>
var
  almost_full: boolean;
  conflict: boolean;
  take: boolean;
  handshake: boolean;
  held: boolean;
  pop: boolean;
  issue: boolean;
  write: boolean;
  full: boolean;
  level_old: level_t;
  item: item_t;
  t: tag_t;
begin
  -- Combinational signals from the registers and inputs
  almost_full := count >= ROB_ALMOST_FULL;
  conflict := drain_in = 2;
  take := drain_in = 1;
  handshake := port.valid & ready;
  if POP_IGNORES_PORT then
    pop := !stall_q & level > 0;
  elsif !ALLOC_HOLD_POP then
    pop := !stall_q & level > 0 & (!port.valid | ready);
  elsif port.valid then
    pop := !stall_q & level > 0 & ready;
  else
    pop := !alloc_hold_q & level > 0;
  end;
  held := port.valid & !ready;
  issue := source != 0;
  full := count = ROB_SIZE;
  level_old := level;

  -- Freeze two edges after a quad is held at the port
  if held_prev then
    assert !pop & !issue "stage advanced two edges after a quad was held";
  end;

  -- The depth SRAM writes on the edge after every read
  write := read_stage.valid & !(WRITE_HELD_BY_STALL & stall_q);
  assert read_stage.valid -> write "depth read not written on the next edge";
  assert !(issue & read_stage.valid) "depth read issued on its own write edge";

  -- Shader return
  if ret != ROB_SIZE then
    assert rob[ret].state = OUTSTANDING "return for a tag that is not outstanding";
    rob[ret].state := RETURNED;
    rob[ret].color := shader[ret].color;
    shader[ret].busy := false;
    undefine shader[ret].color;
  end;

  -- Drain
  drained := take;
  if take then
    assert rob[head].seq = 0 "drain out of issue order";
    if !rob[head].marker then
      assert rob[head].sent "drained a quad that was never sent";
      assert rob[head].color = rob[head].seq "color written into another entry";
    end;
    free_entry(head);
    head := (head + 1) % ROB_SIZE;
    count := count - 1;
  end;

  -- Port handshake
  if handshake then
    t := port.tag;
    assert rob[t].state = OUTSTANDING & !rob[t].sent "quad sent twice";
    assert !shader[t].busy "tag owned by two quads";
    shader[t].busy := true;
    shader[t].color := port.seq;
    rob[t].sent := true;
    port.valid := false;
    undefine port.tag;
    undefine port.seq;
  end;

  -- Pop and tag allocation
  if pop then
    assert !full "allocation into a full reorder buffer";
    assert rob[tail].state = FREE "allocation into a live entry";
    item := queue[0];
    rob[tail].marker := item.marker;
    rob[tail].seq := item.seq;
    if item.marker then
      rob[tail].state := RETURNED;
      shift_queue();
    else
      assert !port.valid "port register loaded before its handshake";
      rob[tail].state := OUTSTANDING;
      rob[tail].sent := false;
      port.valid := true;
      port.tag := tail;
      port.seq := item.seq;
      if item.quads = 1 then
        shift_queue();
      else
        queue[0].quads := item.quads - 1;
        queue[0].seq := item.seq + 1;
      end;
    end;
    tail := (tail + 1) % ROB_SIZE;
    count := count + 1;
  end;

  -- Queue push from the registered pass mask
  if vis_stage.valid then
    assert level_old < QUEUE_SIZE "quad queue overflow";
    queue[level] := vis_stage.item;
    level := level + 1;
  end;

  -- Depth write and pass mask register, always on the edge after the read
  if write & (read_stage.item.marker | read_stage.item.quads > 0) then
    vis_stage := read_stage;
  else
    vis_stage.valid := false;
    undefine vis_stage.item;
  end;

  -- Depth read issue
  if issue then
    read_stage.valid := true;
    read_stage.item.marker := source = 1;
    if source = 1 then
      read_stage.item.quads := 0;
      read_stage.item.seq := next_seq;
      next_seq := next_seq + 1;
    else
      read_stage.item.quads := source - 2;
      if source = 2 then
        undefine read_stage.item.seq;
      else
        read_stage.item.seq := next_seq;
        next_seq := next_seq + source - 2;
      end;
    end;
  else
    read_stage.valid := false;
    undefine read_stage.item;
  end;

  -- Registered stall and fill
  if STALL_EXTRA_STAGE then
    stall_q := held_prev | almost_full | conflict;
  elsif READY_STALLS_EMPTY_PORT then
    stall_q := !ready | almost_full | conflict;
  else
    stall_q := held | almost_full | conflict | (LEVEL_IN_STALL & level_old >= QUEUE_HIGH_WATER);
  end;

  -- The allocation hold is the stall without its disp_ready source
  if ALLOC_HOLD_POP then
    alloc_hold_q := almost_full | conflict;
  end;

  fill_q := level_old >= QUEUE_HIGH_WATER;
  held_prev := held;

  if take then
    renumber();
  end;
end;
end;

-- Reset

startstate "reset"
begin
  stall_q := true;
  alloc_hold_q := true;
  fill_q := false;
  read_stage.valid := false;
  undefine read_stage.item;
  vis_stage.valid := false;
  undefine vis_stage.item;
  undefine queue;
  level := 0;
  port.valid := false;
  undefine port.tag;
  undefine port.seq;
  for t: tag_t do
    free_entry(t);
    shader[t].busy := false;
    undefine shader[t].color;
  end;
  head := 0;
  tail := 0;
  count := 0;
  next_seq := 0;
  held_prev := false;
  drained := false;
end;

-- Properties

invariant "count matches live entries"
  (count = (tail + ROB_SIZE - head) % ROB_SIZE) | (count = ROB_SIZE & head = tail);

invariant "port holds an outstanding unsent quad"
  port.valid -> (rob[port.tag].state = OUTSTANDING & !rob[port.tag].sent);

invariant "every sent quad is in the shader until it returns"
  forall t: tag_t do
    (rob[t].state = OUTSTANDING & !isundefined(rob[t].sent) & rob[t].sent) = shader[t].busy
  end;

invariant "live entries lie between head and tail"
  forall t: tag_t do
    (rob[t].state != FREE) = ((t + ROB_SIZE - head) % ROB_SIZE < count)
  end;

liveness "the drain always retires again"
  drained;

-- Reachability of the limits, so that neither threshold is set early

cover "reorder buffer full"
  count = ROB_SIZE;

cover "quad queue full"
  level = QUEUE_SIZE;

cover "port register held after disp_ready low"
  port.valid & held_prev;
