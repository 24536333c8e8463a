-- State crossing from hclk to clk with both resets, one rule for each clock edge of either side

const
  WRITES: 3;
  FABRIC_RESETS: 2;
  CORE_RESETS: 2;

  -- Release 1.1: the fabric side of the handshake is reset by rst_n through a two-flop synchronizer on
  -- hclk, and not by ahb_hresetn; false gives release 1.0
  CORE_RESET_IN_FABRIC: true;

  -- rst_n is held low across at least this many hclk edges
  CORE_RESET_HCLK_EDGES: 4;

  -- Mutant switches, all false in the design
  REQ_RESET_BY_FABRIC: false;
  ACK_SYNC_RESET_BY_FABRIC: false;

  -- Off to look only for sets that never arrive
  CHECK_LOAD_WHILE_SAMPLED: true;

type
  -- 0 is the register defaults, 1..WRITES the sets written, WRITES+1 a word never loaded
  set_t: 0..WRITES+1;

var
  -- Environment
  hrst: boolean;
  hrst_taken: boolean;
  rst: boolean;
  rst_taken: boolean;
  rst_n_low: boolean;
  rst_n_changed: boolean;
  rst_n_edges: 0..CORE_RESET_HCLK_EDGES;
  rst_meta: boolean;
  rst_seen: boolean;
  writes: 0..WRITES;
  fabric_resets: 0..FABRIC_RESETS;
  core_resets: 0..CORE_RESETS;
  regs: set_t;
  last_written: set_t;
  last_was_write: boolean;
  last_was_core_reset: boolean;

  -- Fabric side
  req: boolean;
  dirty: boolean;
  held: set_t;
  ack_sync: boolean;
  ack_seen: boolean;
  has_state_sync: boolean;
  has_state_seen: boolean;

  -- Core side
  req_sync: boolean;
  req_seen: boolean;
  ack: boolean;
  state_valid: boolean;
  pending: set_t;

function handshake_reset(): boolean;
begin
  if CORE_RESET_IN_FABRIC then
    return rst_seen | (REQ_RESET_BY_FABRIC & hrst);
  else
    return hrst;
  end;
end;

function send_enabled(): boolean;
begin
  return !hrst & !handshake_reset() & (dirty | !has_state_seen) & !req & !ack_seen;
end;

function capture_enabled(): boolean;
begin
  return !rst & req_seen & !ack;
end;

procedure fabric_edge(write: boolean; late: boolean);
var
  send: boolean;
begin
  send := send_enabled();
  if send then
    held := regs;
  end;

  -- Registers
  if hrst then
    dirty := false;
    regs := 0;
    hrst_taken := true;
  elsif write then
    dirty := true;
    writes := writes + 1;
    regs := writes;
    last_written := writes;
    last_was_write := true;
    last_was_core_reset := false;
  elsif send then
    dirty := false;
  end;

  -- Handshake
  if handshake_reset() then
    req := false;
    ack_sync := true;
    ack_seen := true;
  else
    if send then
      req := true;
    elsif ack_seen then
      req := false;
    end;
    ack_seen := ack_sync;
    ack_sync := ack;
  end;
  if ACK_SYNC_RESET_BY_FABRIC & hrst then
    ack_sync := true;
    ack_seen := true;
  end;

  -- Status, reset by the fabric alone
  if hrst then
    has_state_sync := true;
    has_state_seen := true;
  else
    has_state_seen := has_state_sync;
    has_state_sync := state_valid;
  end;
  rst_seen := rst_meta;
  -- The first flop may resolve to its old value on the first edge after rst_n changed
  if !late then
    rst_meta := rst_n_low;
  end;
  rst_n_changed := false;
  if rst_n_low & rst_n_edges < CORE_RESET_HCLK_EDGES then
    rst_n_edges := rst_n_edges + 1;
  end;
end;

procedure core_edge();
begin
  if rst then
    ack := false;
    req_sync := false;
    req_seen := false;
    state_valid := false;
    pending := 0;
    rst_taken := true;
  else
    if capture_enabled() then
      assert held != WRITES + 1 "the core took a word that was never loaded";
      pending := held;
      state_valid := true;
    end;
    ack := req_seen;
    req_seen := req_sync;
    req_sync := req;
  end;
end;

-- Power-up: both resets asserted, nothing loaded
startstate "power-up"
begin
  hrst := true;
  hrst_taken := false;
  rst := true;
  rst_taken := false;
  rst_n_low := true;
  rst_n_changed := true;
  rst_n_edges := 0;
  rst_meta := false;
  rst_seen := false;
  writes := 0;
  fabric_resets := 0;
  core_resets := 0;
  regs := 0;
  last_written := 0;
  last_was_write := false;
  last_was_core_reset := false;
  req := false;
  dirty := false;
  held := WRITES + 1;
  ack_sync := false;
  ack_seen := false;
  has_state_sync := false;
  has_state_seen := false;
  req_sync := false;
  req_seen := false;
  ack := false;
  state_valid := false;
  pending := WRITES + 1;
end;

-- Clocks
rule "hclk edge"
  true ==> fabric_edge(false, false);
end;

rule "hclk edge with a register write"
  !hrst & writes < WRITES ==> fabric_edge(true, false);
end;

rule "hclk edge, rst_n synchronizer resolving late"
  rst_n_changed ==> fabric_edge(false, true);
end;

rule "clk edge"
  true ==> core_edge();
end;

-- Fabric reset, synchronous, held for at least one hclk edge
rule "fabric reset asserted"
  !hrst & fabric_resets < FABRIC_RESETS ==>
  hrst := true;
  hrst_taken := false;
  fabric_resets := fabric_resets + 1;
  last_was_write := false;
  last_was_core_reset := false;
end;

rule "fabric reset released"
  hrst & hrst_taken ==>
  hrst := false;
end;

-- Core reset: rst_n asserts the core's synchronizer at once and releases it after at least one clk
-- edge; the fabric side samples rst_n on hclk
rule "core reset asserted"
  !rst_n_low & core_resets < CORE_RESETS ==>
  rst_n_low := true;
  rst_n_changed := true;
  rst_n_edges := 0;
  rst := true;
  rst_taken := false;
  core_resets := core_resets + 1;
  last_was_write := false;
  last_was_core_reset := true;
end;

rule "rst_n released"
  rst_n_low & rst_taken & rst_n_edges = CORE_RESET_HCLK_EDGES ==>
  rst_n_low := false;
  rst_n_changed := true;
end;

rule "core side released"
  !rst_n_low & rst ==>
  rst := false;
end;

-- Safety
invariant "held word loaded while the core may sample it"
  !CHECK_LOAD_WHILE_SAMPLED | !(send_enabled() & capture_enabled());

-- Once the environment is quiet, the core ends with the last set written, or after a core reset with
-- the fabric's set
liveness "the last set written reaches the core"
  !(writes = WRITES & fabric_resets = FABRIC_RESETS & core_resets = CORE_RESETS & !hrst & !rst_n_low & !rst
    & !rst_meta & !rst_seen & last_was_write)
  | (state_valid & pending = last_written & !req & !ack);

liveness "the fabric's set reaches the core after a core reset"
  !(writes = WRITES & fabric_resets = FABRIC_RESETS & core_resets = CORE_RESETS & !hrst & !rst_n_low & !rst
    & !rst_meta & !rst_seen & last_was_core_reset)
  | (state_valid & pending = regs & !req & !ack);
