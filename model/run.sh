#!/bin/bash
# Murphi models: every design run must pass and every mutant must fail with its own error
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
threads=4
limit=300
mkdir -p "$build"

if ! command -v rumur >/dev/null; then
  echo "FAIL: rumur is not installed (apt package rumur)"
  exit 1
fi
echo "$(rumur --version)"

failures=0

# run NAME MODEL EXPECT [CONST=VALUE | --RUMUR-OPTION=VALUE ...]
# EXPECT is "pass" or the text of the error the run must report.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$build/$name.m"
  cp "$root/model/$model" "$source"

  # Constant overrides and generator options
  local pair key value
  local options=()
  for pair in "$@"; do
    if [ "${pair#--}" != "$pair" ]; then
      options+=("$pair")
      continue
    fi
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key: .*;" "$source"; then
      echo "FAIL  $name: no constant $key in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done

  # Generate and compile
  if ! rumur --threads $threads "${options[@]}" --output "$build/$name.c" "$source" >"$build/$name.gen.log" 2>&1; then
    echo "FAIL  $name: rumur could not generate the verifier (see $build/$name.gen.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
    echo "FAIL  $name: compile error (see $build/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  # Check
  local log="$build/$name.log" start status seconds states
  start=$(date +%s)
  timeout $limit "$build/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "FAIL  $name: no result within $limit s"
    failures=$((failures + 1))
    return
  fi
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS  $name: $states, ${seconds} s"
    else
      echo "FAIL  $name: $(grep -m1 -E 'Assertion failed|Invariant|violated|overflow|deadlock' "$log")"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q -- "$expect" "$log"; then
      echo "PASS  $name: caught \"$expect\", ${seconds} s"
    else
      echo "FAIL  $name: expected \"$expect\", got: $(grep -m1 -E 'Assertion failed|Invariant|violated|overflow|deadlock|No error found' "$log")"
      failures=$((failures + 1))
    fi
  fi
}

# Message model, design
run messages_rob8 rop_messages.m pass
run messages_rob4 rop_messages.m pass ROB_SIZE=4

# Message model, mutants
run messages_alloc_when_full rop_messages.m "allocation into a live entry" ALLOC_WHEN_FULL=true
run messages_marker_not_returned rop_messages.m "deadlock" MARKER_NOT_RETURNED=true
run messages_drain_before_return rop_messages.m "drained a quad before its return" DRAIN_BEFORE_RETURN=true
run messages_accept_returned rop_messages.m "color written into another entry" ACCEPT_RETURNED=true

# Stall model, design
run stall_rob4_queue3_tile4 rop_stall.m pass
run stall_rob4_queue3_tile2 rop_stall.m pass TILE_QUADS=2 SEQ_LIMIT=16
run stall_rob4_queue3_tile4_ready_waits rop_stall.m pass READY_WAITS_VALID=true
run stall_rob4_queue3_tile2_ready_waits rop_stall.m pass READY_WAITS_VALID=true TILE_QUADS=2 SEQ_LIMIT=16

# Stall model, thresholds one step too late
run stall_almost_full_late rop_stall.m "allocation into a full reorder buffer" ROB_ALMOST_FULL=4
run stall_high_water_late rop_stall.m "quad queue overflow" QUEUE_HIGH_WATER=3

# Stall model, mutants
run stall_level_in_stall rop_stall.m "liveness property \"the drain always retires again\" violated" LEVEL_IN_STALL=true --deadlock-detection=off
run stall_pop_ignores_port rop_stall.m "port register loaded before its handshake" POP_IGNORES_PORT=true
run stall_extra_stage rop_stall.m "stage advanced two edges after a quad was held" STALL_EXTRA_STAGE=true
run stall_write_held rop_stall.m "depth read not written on the next edge" WRITE_HELD_BY_STALL=true
run stall_ready_stalls_empty_port rop_stall.m "deadlock" READY_STALLS_EMPTY_PORT=true READY_WAITS_VALID=true
run stall_alloc_hold_pop rop_stall.m "deadlock" READY_STALLS_EMPTY_PORT=true ALLOC_HOLD_POP=true READY_WAITS_VALID=true

# State crossing model, release 1.1 design and release 1.0
run state_cdc rop_state_cdc.m pass --deadlock-detection=off
run state_cdc_release_1_0 rop_state_cdc.m "held word loaded while the core may sample it" CORE_RESET_IN_FABRIC=false --deadlock-detection=off
run state_cdc_release_1_0_lost_set rop_state_cdc.m "the last set written reaches the core\" violated" CORE_RESET_IN_FABRIC=false CHECK_LOAD_WHILE_SAMPLED=false --deadlock-detection=off

# State crossing model, mutants
run state_cdc_req_reset_by_fabric rop_state_cdc.m "held word loaded while the core may sample it" REQ_RESET_BY_FABRIC=true --deadlock-detection=off
run state_cdc_ack_sync_reset_by_fabric rop_state_cdc.m "held word loaded while the core may sample it" ACK_SYNC_RESET_BY_FABRIC=true --deadlock-detection=off
run state_cdc_core_reset_three_edges rop_state_cdc.m "held word loaded while the core may sample it" CORE_RESET_HCLK_EDGES=3 --deadlock-detection=off

# Larger state crossing model
run state_cdc_writes4_resets3 rop_state_cdc.m pass WRITES=4 FABRIC_RESETS=3 CORE_RESETS=3 --deadlock-detection=off

# Larger stall model, on request
if [ "${MODEL_LARGE:-0}" = 1 ]; then
  run stall_rob6_queue4_tile2 rop_stall.m pass ROB_SIZE=6 ROB_ALMOST_FULL=5 QUEUE_SIZE=4 QUEUE_HIGH_WATER=3 TILE_QUADS=2 SEQ_LIMIT=24
  run stall_rob6_queue4_tile2_ready_waits rop_stall.m pass ROB_SIZE=6 ROB_ALMOST_FULL=5 QUEUE_SIZE=4 QUEUE_HIGH_WATER=3 TILE_QUADS=2 SEQ_LIMIT=24 READY_WAITS_VALID=true
fi

if [ $failures -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
