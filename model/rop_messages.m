-- Dispatch, return and drain messages of the reorder buffer, in any interleaving

const
  ROB_SIZE: 8;
  STRAY_LIMIT: 2;

  -- Environment switch and mutant switches, all false in the design
  STRAY_RETURNS: true;
  ALLOC_WHEN_FULL: false;
  MARKER_NOT_RETURNED: false;
  DRAIN_BEFORE_RETURN: false;
  ACCEPT_RETURNED: false;

type
  tag_t: 0..ROB_SIZE-1;
  count_t: 0..ROB_SIZE;
  seq_t: 0..ROB_SIZE;
  stray_t: 0..STRAY_LIMIT;

  entry_state_t: enum { FREE, OUTSTANDING, RETURNED };

  entry_t: record
    state: entry_state_t;
    marker: boolean;
    seq: seq_t;
    color: seq_t;
    sent: boolean;
  end;

  port_t: record
    valid: boolean;
    tag: tag_t;
    seq: seq_t;
  end;

  shader_t: record
    busy: boolean;
    color: seq_t;
  end;

var
  rob: array [tag_t] of entry_t;
  head: tag_t;
  tail: tag_t;
  count: count_t;
  port: port_t;
  shader: array [tag_t] of shader_t;
  stray: stray_t;
  drained: boolean;

-- Helpers

procedure free_entry(t: tag_t);
begin
  rob[t].state := FREE;
  undefine rob[t].marker;
  undefine rob[t].seq;
  undefine rob[t].color;
  undefine rob[t].sent;
end;

procedure lower_seq(var s: seq_t);
begin
  assert s > 0 "quad duplicated";
  s := s - 1;
end;

-- Sequence numbers are ghost data counted from the drain. The shader returns the
-- number it was sent as the color, and every number drops by one at each drain.
procedure renumber();
begin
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
end;

function may_allocate(): boolean;
begin
  return count < ROB_SIZE | ALLOC_WHEN_FULL;
end;

-- Dispatch: a quad pop allocates tag = tail and loads the port register

rule "pop quad"
  !port.valid & may_allocate()
==>
begin
  assert rob[tail].state = FREE "allocation into a live entry";
  rob[tail].state := OUTSTANDING;
  rob[tail].marker := false;
  rob[tail].seq := count;
  rob[tail].sent := false;
  undefine rob[tail].color;
  port.valid := true;
  port.tag := tail;
  port.seq := count;
  tail := (tail + 1) % ROB_SIZE;
  count := count + 1;
  drained := false;
end;

-- Dispatch: a marker pop allocates an entry that is returned at once

rule "pop marker"
  may_allocate()
==>
begin
  assert rob[tail].state = FREE "allocation into a live entry";
  if MARKER_NOT_RETURNED then
    rob[tail].state := OUTSTANDING;
    rob[tail].sent := false;
  else
    rob[tail].state := RETURNED;
    undefine rob[tail].sent;
  end;
  rob[tail].marker := true;
  rob[tail].seq := count;
  undefine rob[tail].color;
  tail := (tail + 1) % ROB_SIZE;
  count := count + 1;
  drained := false;
end;

-- Port handshake: the shader cluster takes the quad

rule "send"
  port.valid
==>
begin
  assert rob[port.tag].state = OUTSTANDING & !rob[port.tag].marker "sent an entry that is not a live quad";
  assert !rob[port.tag].sent "quad sent twice";
  assert !shader[port.tag].busy "tag owned by two quads";
  shader[port.tag].busy := true;
  shader[port.tag].color := port.seq;
  rob[port.tag].sent := true;
  port.valid := false;
  undefine port.tag;
  undefine port.seq;
  drained := false;
end;

-- Shaded return, in any order

ruleset t: tag_t do
rule "return"
  shader[t].busy
==>
begin
  assert rob[t].state = OUTSTANDING "return for a tag that is not outstanding";
  rob[t].state := RETURNED;
  rob[t].color := shader[t].color;
  shader[t].busy := false;
  undefine shader[t].color;
  drained := false;
end;
end;

-- Stray return from a faulty shader cluster, for a tag the buffer does not
-- expect. Its color is out of range for every live entry.

ruleset t: tag_t do
rule "stray return"
  STRAY_RETURNS & rob[t].state != OUTSTANDING
==>
begin
  if ACCEPT_RETURNED & rob[t].state = RETURNED & !rob[t].marker then
    rob[t].color := ROB_SIZE;
  elsif stray < STRAY_LIMIT then
    stray := stray + 1;
  end;
  drained := false;
end;
end;

-- Drain in issue order

rule "drain"
  count > 0 & (rob[head].state = RETURNED | (DRAIN_BEFORE_RETURN & rob[head].state = OUTSTANDING))
==>
begin
  assert rob[head].seq = 0 "drain out of issue order";
  if !rob[head].marker then
    assert rob[head].state = RETURNED "drained a quad before its return";
    assert rob[head].color = rob[head].seq "color written into another entry";
  end;
  free_entry(head);
  head := (head + 1) % ROB_SIZE;
  count := count - 1;
  renumber();
  drained := true;
end;

-- Reset

startstate "reset"
begin
  for t: tag_t do
    free_entry(t);
    shader[t].busy := false;
    undefine shader[t].color;
  end;
  head := 0;
  tail := 0;
  count := 0;
  port.valid := false;
  undefine port.tag;
  undefine port.seq;
  stray := 0;
  drained := false;
end;

-- Properties

invariant "live entries lie between head and tail"
  forall t: tag_t do
    (rob[t].state != FREE) = ((t + ROB_SIZE - head) % ROB_SIZE < count)
  end;

invariant "entry number is its distance from the head"
  forall t: tag_t do
    rob[t].state != FREE -> rob[t].seq = (t + ROB_SIZE - head) % ROB_SIZE
  end;

invariant "port holds an outstanding unsent quad"
  port.valid -> (rob[port.tag].state = OUTSTANDING & !rob[port.tag].sent);

invariant "each tag in the shader cluster is an outstanding sent quad"
  forall t: tag_t do
    shader[t].busy -> (rob[t].state = OUTSTANDING & rob[t].sent)
  end;

invariant "every outstanding quad is in the port or the shader cluster"
  forall t: tag_t do
    rob[t].state = OUTSTANDING ->
      (shader[t].busy | (port.valid & port.tag = t) | rob[t].marker)
  end;

liveness "the drain always retires again"
  drained;

-- Reachability

cover "reorder buffer full"
  count = ROB_SIZE;

cover "return ahead of the head"
  count > 1 & rob[head].state = OUTSTANDING &
  exists t: tag_t do rob[t].state = RETURNED & !rob[t].marker end;

cover "tags wrapped"
  count > 1 & tail < head;

cover "stray counter saturated"
  STRAY_RETURNS -> stray = STRAY_LIMIT;
