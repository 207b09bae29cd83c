#!/bin/bash
# Murphi protocol model checks

set -u

# take the thread count and work folder from the environment if set
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$work"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done

failures=0
runs=0

# copy a model with some of its constants overridden
configure() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$target"
  for setting in "$@"; do
    local name=${setting%%=*} value=${setting#*=}
    if ! grep -q -E "^  $name: " "$target"; then
      echo "FAIL: $(basename "$source") has no constant $name"
      return 1
    fi
    sed -i -E "s/^(  $name: )[^;]*;/\1$value;/" "$target"
  done
}

# build and run one configuration
# expect is "pass" or a piece of the violation message that must appear
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  local base=$work/$name
  runs=$((runs + 1))
  printf '%-34s ' "$name"
  if ! configure "$source" "$base.m" "$@"; then
    failures=$((failures + 1))
    return
  fi
  if ! rumur --threads "$threads" --deadlock-detection off --pack-state off \
       --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1; then
    echo "FAIL: rumur could not translate the model (see $base.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.gcc.log" 2>&1; then
    echo "FAIL: the verifier did not compile (see $base.gcc.log)"
    failures=$((failures + 1))
    return
  fi

  local start status
  start=$(date +%s%N)
  timeout "$limit" "$base" > "$base.log" 2>&1
  status=$?

  # pick the state count and the first violation out of the log
  local summary seconds message violation
  summary=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$base.log" | tail -1 \
            | sed -E 's/^\s+//; s/ in [0-9]+s\.$//')
  seconds=$(( ($(date +%s%N) - start) / 1000000000 ))
  violation='Assertion failed|invariant .* failed|liveness property .* violated|error:|read of undefined'
  message=$(grep -m1 -E "$violation" "$base.log" | sed -E 's/^\s+//; s/^[^ ]+\.m:[0-9.-]+: //')

  if [ "$status" -eq 124 ]; then
    echo "FAIL: ran past $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$base.log"; then
      printf 'pass  %s in %d s\n' "$summary" "$seconds"
    else
      echo "FAIL: ${message:-verifier exited with status $status} (see $base.log)"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q -F "$expect" "$base.log"; then
      printf 'violation as expected after %s in %d s\n' "${summary:-0 states}" "$seconds"
    else
      echo "FAIL: expected \"$expect\", got ${message:-no violation} (see $base.log)"
      failures=$((failures + 1))
    fi
  fi
}

messages=$here/koala_messages.m
pipeline=$here/koala_bank_pipeline.m

run_messages() {
  echo "== koala_messages.m: every rule applied"
  check messages_two_leaves "$messages" pass \
    MIDDLES=1 LEAVES_PER_MIDDLE=2 REQUEST_BUDGET=3 RESET_BUDGET=0 ATTACKS=0
  check messages_two_middles "$messages" pass \
    MIDDLES=2 LEAVES_PER_MIDDLE=1 REQUEST_BUDGET=2 RESET_BUDGET=0 ATTACKS=0
  check messages_attack_reset "$messages" pass \
    MIDDLES=1 LEAVES_PER_MIDDLE=2 REQUEST_BUDGET=2 RESET_BUDGET=1 ATTACKS=1

  echo "== koala_messages.m: each rule left out in turn"
  local leaves="MIDDLES=1 LEAVES_PER_MIDDLE=2 REQUEST_BUDGET=3 RESET_BUDGET=0 ATTACKS=0"
  local middles="MIDDLES=2 LEAVES_PER_MIDDLE=1 REQUEST_BUDGET=2 RESET_BUDGET=0 ATTACKS=0"
  check without_read_after_write "$messages" "request failed with no line tampered" \
    $leaves READ_AFTER_WRITE=0
  check without_channel_before_fetch "$messages" "memory holds the newest lines when idle" \
    $leaves CHANNEL_WRITE_BEFORE_FETCH=0
  check without_channel_after_writeback "$messages" "memory holds the newest lines when idle" \
    $leaves CHANNEL_WRITE_AFTER_WRITEBACK=0
  check without_touch_never_joins "$messages" "deadlock" \
    $leaves TOUCH_NEVER_JOINS=0
  check without_station_taken_at_miss "$messages" "request failed with no line tampered" \
    $leaves STATION_TAKEN_AT_MISS=0
  check without_station_gives_line_up "$messages" "ownership: at most one trusted copy" \
    $leaves STATION_GIVES_LINE_UP=0
  check without_fill_never_waits "$messages" "deadlock: the engine drains" \
    $middles FILL_NEVER_WAITS=0
}

run_pipeline() {
  echo "== koala_bank_pipeline.m: every rule applied"
  check pipeline_cold "$pipeline" pass \
    NODES=2 WAYS=1 REGISTERS=1 REQUESTS=3 WARM_WAYS=0
  check pipeline_warm_two "$pipeline" pass \
    NODES=2 WAYS=2 REGISTERS=1 REQUESTS=4 WARM_WAYS=2
  check pipeline_warm_three "$pipeline" pass \
    NODES=3 WAYS=2 REGISTERS=2 REQUESTS=3 WARM_WAYS=2

  echo "== koala_bank_pipeline.m: each rule left out in turn"
  local cold="NODES=2 WAYS=1 REGISTERS=1 REQUESTS=3 WARM_WAYS=0"
  local warm="NODES=2 WAYS=2 REGISTERS=1 REQUESTS=3 WARM_WAYS=2"
  check without_first_replay_after_install "$pipeline" "hold count below the queued replays" \
    $cold FIRST_REPLAY_AFTER_INSTALL=0
  check without_block_turns_cycle3 "$pipeline" "old format or major" \
    $cold BLOCK_TURNS_CYCLE3=0
  check without_late_join_breaks_round "$pipeline" "order: request served out of arrival order" \
    $cold LATE_JOIN_BREAKS_ROUND=0
  check without_clean_register_no_pin "$pipeline" "deadlock" \
    $cold CLEAN_REGISTER_NO_PIN=0
  check without_register_kept_for_readers "$pipeline" "request read a stale line" \
    $warm REGISTER_KEPT_FOR_READERS=0
}

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(messages pipeline)
fi
for model in "${models[@]}"; do
  case $model in
    messages) run_messages ;;
    pipeline) run_pipeline ;;
    *) echo "FAIL: unknown model $model"; failures=$((failures + 1)) ;;
  esac
done

echo "$((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
