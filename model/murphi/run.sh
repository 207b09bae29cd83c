#!/bin/bash
# Murphi protocol model checks

set -u

# take the thread count and work folder from the environment if set
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
traces=${MODEL_TRACES:-0}
limit=300
memory_kb=$((1536 * 1024))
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
# IN-1: both ways of set 0 hold middle nodes that count a leaf cached in set 1,
# and leaf 4 installs into set 0. Two ways, one level of middle nodes and a warm
# start stand for the design's four ways, levels 1 to 3 and earlier traffic,
# since the stall needs only every way counting a child that no install evicts.
full_set="MIDDLES=2 LEAVES_PER_MIDDLE=2 REQUEST_BUDGET=1 RESET_BUDGET=0 ATTACKS=0 SETS=2 SHARED_LEAF=4 WARM=1"
# RV28-1: leaves 4, 5 and 7 all install into the full set 0, and a table of
# four entries (a walk of two, one for victims and one for a shallow leaf, as
# six are in the design) holds the three refused leaves.
three_refused="MIDDLES=2 LEAVES_PER_MIDDLE=3 SLOTS=3 REQUESTS=3 REQUEST_BUDGET=3 RESET_BUDGET=0 ATTACKS=0 SETS=2 SHARED_LATER=1 WARM=1 WARM_DIRTY=0 REQUEST_LEAVES=176 REQUEST_IN_ORDER=1 VERIFY_SLOT_ZERO=1 ENTRIES=4 PURGE=1"
# Two refused leaves in any order, with clean or dirty warm lines, in a table of
# three entries.
two_refused="MIDDLES=2 LEAVES_PER_MIDDLE=2 REQUEST_BUDGET=2 RESET_BUDGET=0 ATTACKS=0 SETS=2 SHARED_LATER=1 WARM=1 REQUEST_LEAVES=80 VERIFY_SLOT_ZERO=1 ENTRIES=3 PURGE=1"
# RV28-2: leaf 4 parks and gives its count of A1 back, the walk of leaf 6 puts
# A3 in A1's way, and A1, fetched again for leaf 4, is refused in set 0.
parent_refused="MIDDLES=3 LEAVES_PER_MIDDLE=1 SLOTS=3 REQUEST_BUDGET=2 RESET_BUDGET=0 ATTACKS=0 SETS=2 SHARED_LEAF=4 WARM=2 WARM_DIRTY=0 REQUEST_LEAVES=80 VERIFY_SLOT_ZERO=1 PURGE=1"
# The rules of the refusals as they stood before the design review of parked
# nodes without entries (RP-1 to RP-4).
before_rp="UNNAMED_KEEPS_COUNT=0 QUIET_INSTALL=0 TURN_PARKS=0 ORPHANS_APART=0"
# RP-1: set 0 holds A1 and its leaf 3, which a stream of hits keeps busy until
# the stream ends, at any step. Leaves 4 and 5 of A1 install into set 0 and are
# refused without a named way, and leaf 6, whose parent A2 is not cached, takes
# an entry as a shallow leaf, in a table of four.
busy_refused="MIDDLES=2 LEAVES_PER_MIDDLE=3 SLOTS=3 REQUESTS=3 REQUEST_BUDGET=3 RESET_BUDGET=0 ATTACKS=0 SETS=2 SHARED_LEAF=3 SHARED_LATER=1 WARM=3 WARM_DIRTY=0 BUSY_LEAF=3 REQUEST_LEAVES=112 REQUEST_IN_ORDER=1 VERIFY_SLOT_ZERO=1 ENTRIES=4 PURGE=1 PARKING=2"
# RP-2: the same set and a verify of leaf 4 alone, with a stream that never ends.
busy_stream="MIDDLES=2 LEAVES_PER_MIDDLE=3 SLOTS=3 REQUESTS=1 REQUEST_BUDGET=1 RESET_BUDGET=0 ATTACKS=0 SETS=2 SHARED_LEAF=3 SHARED_LATER=1 WARM=3 WARM_DIRTY=0 BUSY_LEAF=3 BUSY_ENDS=0 REQUEST_LEAVES=16 REQUEST_IN_ORDER=1 VERIFY_SLOT_ZERO=1 ENTRIES=4 PURGE=1 PARKING=2"
# RP-4: set 0 holds A1 and A2, each counting its first leaf, leaves 5 and 7
# under them take entries and wait for the margin of their lookups, and A3,
# fetched for leaf 8, installs into set 0, in a table of five.
turn_excluded="MIDDLES=3 LEAVES_PER_MIDDLE=2 SLOTS=3 REQUESTS=3 REQUEST_BUDGET=3 RESET_BUDGET=0 ATTACKS=0 SETS=2 WARM=4 WARM_DIRTY=0 REQUEST_LEAVES=416 REQUEST_IN_ORDER=1 VERIFY_SLOT_ZERO=1 ENTRIES=5 PURGE=1 PARKING=2"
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
  "inclusion_stall|$messages|every request completes. violated|$full_set PURGE=0"
  "purge_frees_the_set|$messages|pass|$full_set PURGE=1 PARKING=2"
  "without_named_way_moves|$messages|every request completes. violated|$full_set PURGE=1 PARKING=2 NAMED_WAY_MOVES=0"
  "without_turn_walks_again|$messages|every request completes. violated|$full_set PURGE=1 PARKING=2 TURN_WALKS_AGAIN=0"
  "parked_in_entries|$messages|every request completes. violated|$three_refused PARKING=1"
  "parked_without_entries|$messages|pass|$three_refused PARKING=2"
  "two_parked_without_entries|$messages|pass|$two_refused PARKING=2"
  "parent_parked_in_entry|$messages|every request completes. violated|$parent_refused PARKING=1"
  "parent_parked_without_entry|$messages|pass|$parent_refused PARKING=2"
  "unnamed_refusals_in_entries|$messages|every request completes. violated|$busy_refused $before_rp"
  "unnamed_refusals_keep_counts|$messages|pass|$busy_refused"
  "busy_way_refuses|$messages|every request completes. violated|$busy_stream $before_rp"
  "quiet_install|$messages|pass|$busy_stream"
  "turn_holder_spins|$messages|every request completes. violated|$turn_excluded $before_rp"
  "turn_holder_parks|$messages|pass|$turn_excluded"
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
passed=0

# copy a model with some of its constants overridden
configure() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$target"
  for setting in "$@"; do
    local name=${setting%%=*} value=${setting#*=}
    if ! grep -q -E "^  $name: " "$target"; then
      echo "$(basename "$source") has no constant $name"
      return 1
    fi
    sed -i -E "s/^(  $name: )[^;]*;/\1$value;/" "$target"
  done
}

# translate and compile one configuration, leaving a .error file if that fails
compile() {
  local base=$1 trace=$2
  if ! rumur --threads 1 --deadlock-detection off --pack-state off --counterexample-trace "$trace" \
       --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1; then
    echo "rumur could not translate the model (see $base.rumur.log)" > "$base.error"
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.gcc.log" 2>&1; then
    echo "the verifier did not compile (see $base.gcc.log)" > "$base.error"
  fi
}

# Keep a verifier whose configured model, trace setting and tools are unchanged,
# since the compiles take about half of the time of a full run.
build() {
  local base=$1 source=$2 settings=$3 trace=$4 stamp
  rm -f "$base.error"
  if ! configure "$source" "$base.next.m" $settings > "$base.error"; then
    return
  fi
  rm -f "$base.error"
  stamp="$(rumur --version 2>&1) $(gcc --version | head -1) trace $trace $(sha256sum < "$base.next.m")"
  if [ -x "$base" ] && [ -f "$base.stamp" ] && [ "$(cat "$base.stamp")" = "$stamp" ]; then
    rm -f "$base.next.m"
    return
  fi
  rm -f "$base" "$base.stamp"
  mv "$base.next.m" "$base.m"
  compile "$base" "$trace"
  [ -f "$base.error" ] || echo "$stamp" > "$base.stamp"
}

# run one built configuration and print its verdict
check() {
  local base=$1 expect=$2
  if [ -f "$base.error" ] || [ ! -x "$base" ]; then
    echo "FAIL: $(cat "$base.error" 2> /dev/null || echo 'not built')"
    return
  fi

  # limit the verifier's address space, so that a model grown too large fails instead of swapping
  local start status
  start=$(date +%s%N)
  (ulimit -v "$memory_kb"; timeout "$limit" "$base") > "$base.log" 2>&1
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
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$base.log"; then
      printf 'pass  %s in %d s\n' "$summary" "$seconds"
    else
      echo "FAIL: ${message:-verifier exited with status $status} (see $base.log)"
    fi
  else
    if [ "$status" -ne 0 ] && grep -q -E "$expect" "$base.log"; then
      printf 'violation as expected after %s in %d s\n' "${summary:-0 states}" "$seconds"
    else
      echo "FAIL: expected \"$expect\", got ${message:-no violation} (see $base.log)"
    fi
  fi
}

# Build and check one configuration, leaving its verdict in a .result file.
# Verifiers are built without counterexample traces, which halves the compile
# time, and one with an unexpected verdict is built again with its trace and
# run again, so that its log shows the trace.
job() {
  local entry=$1 name rest source expect base verdict
  name=${entry%%|*}
  rest=${entry#*|}
  source=${rest%%|*}
  expect=${rest#*|}
  expect=${expect%|*}
  base=$work/$name
  if [ "$traces" -eq 1 ]; then
    build "$base" "$source" "${entry##*|}" diff
  else
    build "$base" "$source" "${entry##*|}" off
  fi
  verdict=$(check "$base" "$expect")
  if [ "$traces" -ne 1 ] && [ "${verdict#FAIL}" != "$verdict" ] && [ ! -f "$base.error" ]; then
    build "$base" "$source" "${entry##*|}" diff
    verdict=$(check "$base" "$expect")
  fi
  echo "$verdict" > "$base.result.next"
  mv "$base.result.next" "$base.result"
}

# start with the pipeline model, whose two longest checks then run side by side
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(pipeline messages)
fi
entries=()
for model in "${models[@]}"; do
  case $model in
    messages) entries+=("${message_runs[@]}") ;;
    pipeline) entries+=("${pipeline_runs[@]}") ;;
    *) echo "FAIL: unknown model $model"; failures=$((failures + 1)) ;;
  esac
done

# Run as many configurations at once as there are threads, each verifier on one
# thread, because the final deadlock pass of a verifier runs on one thread anyway.
began=$(date +%s)
for entry in "${entries[@]}"; do
  rm -f "$work/${entry%%|*}.result"
done
echo "== building and checking ${#entries[@]} configurations, $threads at a time"
(
  for entry in "${entries[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    job "$entry" &
  done
  wait
) &
pool=$!

# print each verdict as it comes in
declare -A printed=()
reported=0
while [ "$reported" -lt ${#entries[@]} ]; do
  running=0
  kill -0 "$pool" 2> /dev/null && running=1
  for entry in "${entries[@]}"; do
    name=${entry%%|*}
    if [ -n "${printed[$name]:-}" ]; then
      continue
    fi
    if [ -f "$work/$name.result" ]; then
      verdict=$(cat "$work/$name.result")
    elif [ "$running" -eq 0 ]; then
      verdict='FAIL: no verdict'
    else
      continue
    fi
    printed[$name]=1
    reported=$((reported + 1))
    printf '%-36s %s\n' "$name" "$verdict"
    case $verdict in
      FAIL*) failures=$((failures + 1)) ;;
      *) passed=$((passed + 1)) ;;
    esac
  done
  if [ "$reported" -lt ${#entries[@]} ]; then
    sleep 1
  fi
done
wait
echo "== ${#entries[@]} configurations took $(( $(date +%s) - began )) s"

echo "$passed passed, $failures failed"
[ "$failures" -eq 0 ] && [ "$passed" -eq ${#entries[@]} ]
