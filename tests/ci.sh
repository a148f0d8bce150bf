#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()
open_checks=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

# Steps that run beside the others: each writes its log and its exit
# status, and collect reports them in order once they have all ended.
background_names=()
background() {
  local name=$1
  shift
  background_names+=("$name")
  echo "== $name (beside the next steps): $*"
  rm -f "$logs/$name.status"
  local start=$SECONDS
  "$@" >"$logs/$name.log" 2>&1
  echo "$? $((SECONDS - start))" >"$logs/$name.status"
}

collect() {
  wait
  local name status took
  for name in "${background_names[@]}"; do
    if [ -f "$logs/$name.status" ]; then
      read -r status took <"$logs/$name.status"
    else
      status=1
      took=0
    fi
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "== $name: pass ($took s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "== $name: FAIL ($took s), last lines of $logs/$name.log:"
      tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
    fi
  done
  background_names=()
}

# An own check that misses while signoff/pending lists its key is open and
# does not fail CI. One that can't run fails, listed or not.
own_step() {
  local name=$1
  local start=$SECONDS
  local status=0
  echo "== $name: own check"
  "$PYTHON" tests/checks/own_check.py --logs build/checks/logs "$name" >"$logs/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
    grep -h 'its row in signoff/pending must go' "$logs/$name.log" | sed 's/^/   | /'
  elif [ "$status" -eq 3 ]; then
    open_checks+=("$name")
    echo "   OPEN ($((SECONDS - start)) s): the check misses, and does not fail CI only because signoff/pending lists it:"
    grep -h -e ': MISS' -e "own check $name:" "$logs/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

# The flow takes $threads cores and the steps beside it $side_threads, so
# that together they fill the machine without oversubscribing it.
threads=${CI_THREADS:-8}
side_threads=${CI_SIDE_THREADS:-6}
export CHECK_THREADS=$threads
PYTHON=${PYTHON:-python3}

step lock signoff lock

# The function checks read the RTL and the testbench only, so they run one
# after another beside the flow.
(
  background slice-function signoff run signoff/opc_slice.toml --only lock,design,bench -j "$side_threads" \
    --out build/signoff/ci_opc_slice
  background top-function signoff run signoff/opc_top.toml --only "${CI_TOP_CHECKS:-lock,design,bench,coverage,mutants}" \
    -j "$side_threads" --out build/signoff/ci_opc_top
  background lanes2-bench make bench-lanes2
) &
background_names+=(slice-function top-function lanes2-bench)
step flow make THREADS="$threads" slice top
step timing make THREADS="$threads" slice-timing top-timing
collect

# The early checks of the placed levels run beside the checks that follow.
(
  background slice-early signoff run signoff/opc_slice.toml --early build/opc_slice/place.def -j "$side_threads" \
    --out build/signoff/ci_opc_slice.early
  background top-early signoff run signoff/opc_top.toml --early build/opc_top/place.def -j "$side_threads" \
    --out build/signoff/ci_opc_top.early
) &
background_names+=(slice-early top-early)
step floorplan make slice-check top-check
step floorplan-bad make slice-check-bad top-check-bad
step legal make legal
step legal-bad make legal-bad
step routed make routed
step routed-bad make routed-bad
step equivalence make THREADS="$threads" eq

# The project's own checks on the routed levels, then their bad cases
own_checks=$(make -s --no-print-directory own-check-names)
bad_cases=$(make -s --no-print-directory own-check-bad-names)
if [ -z "$own_checks" ] || [ -z "$bad_cases" ]; then
  failed=$((failed + 1))
  failures+=("own-check-names")
  echo "== own checks: make gave no list of them"
fi
for check in $own_checks; do
  own_step "$check"
done
for check in $bad_cases; do
  step "$check" make "$check"
done
collect

for name in "${open_checks[@]}"; do
  echo "open step: $name (a listed miss)"
done
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "CI took $((SECONDS / 60)) min"
echo "${#open_checks[@]} open, listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
