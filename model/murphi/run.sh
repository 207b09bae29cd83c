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

messages=$here/koala_messages.m
pipeline=$here/koala_bank_pipeline.m

# Configurations, one a line: name, model, expected result, constants.
# The expected result is "pass" or a pattern (grep -E) that the violation must match.
leaves="MIDDLES=1 LEAVES_PER_MIDDLE=2 REQUEST_BUDGET=3 RESET_BUDGET=0 ATTACKS=0"
leaves_short="MIDDLES=1 LEAVES_PER_MIDDLE=2 REQUEST_BUDGET=2 RESET_BUDGET=0 ATTACKS=0"
middles="MIDDLES=2 LEAVES_PER_MIDDLE=1 REQUEST_BUDGET=2 RESET_BUDGET=0 ATTACKS=0"
attack="MIDDLES=1 LEAVES_PER_MIDDLE=2 REQUEST_BUDGET=2 RESET_BUDGET=1 ATTACKS=1"
message_runs=(
  "messages_two_leaves|$messages|pass|$leaves"
  "messages_two_middles|$messages|pass|$middles"
  "messages_attack_reset|$messages|pass|$attack"
  "without_read_after_write|$messages|request failed with no line tampered|$leaves READ_AFTER_WRITE=0"
  "without_channel_before_fetch|$messages|memory holds the newest lines|$leaves CHANNEL_WRITE_BEFORE_FETCH=0"
  "without_channel_after_writeback|$messages|memory holds the newest lines|$leaves CHANNEL_WRITE_AFTER_WRITEBACK=0"
  "without_touch_never_joins|$messages|deadlock|$leaves_short TOUCH_NEVER_JOINS=0"
  "without_station_taken_at_miss|$messages|request failed with no line tampered|$leaves STATION_TAKEN_AT_MISS=0"
  "without_station_gives_line_up|$messages|ownership|$leaves STATION_GIVES_LINE_UP=0"
  "without_inclusion|$messages|deadlock: the engine drains|$middles INCLUSION=0"
  "without_refused_install_drops|$messages|deadlock|$middles REFUSED_INSTALL_DROPS=0"
  "fill_never_waits_instead|$messages|pass|$middles INCLUSION=0 FILL_NEVER_WAITS=1"
)

cold="NODES=2 WAYS=1 REGISTERS=1 REQUESTS=3 WARM_WAYS=0"
cold_short="NODES=2 WAYS=1 REGISTERS=1 REQUESTS=2 WARM_WAYS=0"
warm="NODES=2 WAYS=2 REGISTERS=1 REQUESTS=3 WARM_WAYS=2"
warm_long="NODES=2 WAYS=2 REGISTERS=1 REQUESTS=4 WARM_WAYS=2"
warm_three="NODES=3 WAYS=2 REGISTERS=2 REQUESTS=3 WARM_WAYS=2"
pipeline_runs=(
  "pipeline_cold|$pipeline|pass|$cold"
  "pipeline_warm_two|$pipeline|pass|$warm_long"
  "pipeline_warm_three|$pipeline|pass|$warm_three"
  "without_first_replay_after_install|$pipeline|hold count below the queued replays|$cold FIRST_REPLAY_AFTER_INSTALL=0"
  "without_block_turns_cycle3|$pipeline|old format or major|$cold BLOCK_TURNS_CYCLE3=0"
  "without_late_join_breaks_round|$pipeline|served out of arrival order|$cold LATE_JOIN_BREAKS_ROUND=0"
  "without_clean_register_no_pin|$pipeline|deadlock|$cold_short CLEAN_REGISTER_NO_PIN=0"
  "without_register_kept_for_readers|$pipeline|read a stale line|no line|$warm REGISTER_KEPT_FOR_READERS=0"
)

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
      echo "$(basename "$source") has no constant $name" > "$target.error"
      return 1
    fi
    sed -i -E "s/^(  $name: )[^;]*;/\1$value;/" "$target"
  done
}

# translate and compile one configuration, leaving a .error file if that fails
build() {
  local name=$1 source=$2 settings=$3
  local base=$work/$name
  rm -f "$base" "$base.error"
  configure "$source" "$base.m" $settings || return
  if ! rumur --threads "$threads" --deadlock-detection off --pack-state off \
       --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1; then
    echo "rumur could not translate the model (see $base.rumur.log)" > "$base.error"
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.gcc.log" 2>&1; then
    echo "the verifier did not compile (see $base.gcc.log)" > "$base.error"
  fi
}

# run one built configuration and judge it
check() {
  local name=$1 expect=$2
  local base=$work/$name
  runs=$((runs + 1))
  printf '%-36s ' "$name"
  if [ -f "$base.error" ] || [ ! -x "$base" ]; then
    echo "FAIL: $(cat "$base.error" 2> /dev/null || echo 'not built')"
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
    if [ "$status" -ne 0 ] && grep -q -E "$expect" "$base.log"; then
      printf 'violation as expected after %s in %d s\n' "${summary:-0 states}" "$seconds"
    else
      echo "FAIL: expected \"$expect\", got ${message:-no violation} (see $base.log)"
      failures=$((failures + 1))
    fi
  fi
}

# build a model's configurations, as many at once as there are threads, then run them
run_model() {
  local title=$1
  shift
  local entry name source expect settings
  echo "== $title: building $# configurations"
  for entry in "$@"; do
    IFS='|' read -r name source expect settings <<< "$entry"
    settings=${entry##*|}
    while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    build "$name" "$source" "$settings" &
  done
  wait
  echo "== $title: checking"
  for entry in "$@"; do
    name=${entry%%|*}
    expect=${entry#*|}
    expect=${expect#*|}
    expect=${expect%|*}
    check "$name" "$expect"
  done
}

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(messages pipeline)
fi
for model in "${models[@]}"; do
  began=$(date +%s)
  case $model in
    messages) run_model koala_messages.m "${message_runs[@]}" ;;
    pipeline) run_model koala_bank_pipeline.m "${pipeline_runs[@]}" ;;
    *) echo "FAIL: unknown model $model"; failures=$((failures + 1)) ;;
  esac
  echo "== $model took $(( $(date +%s) - began )) s"
done

echo "$((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
