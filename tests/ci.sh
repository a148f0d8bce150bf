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

# An own check that misses while signoff/pending lists its key exits with 3:
# it is open and does not fail CI. One that can't run fails, listed or not.
verdict() {
  local name=$1 kind=$2 status=$3 took=$4 lead=$5
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "${lead}pass ($took s)"
    if [ "$kind" = own ]; then
      grep -h 'its row in signoff/pending must go' "$logs/$name.log" | sed 's/^/   | /'
    fi
  elif [ "$kind" = own ] && [ "$status" -eq 3 ]; then
    open_checks+=("$name")
    echo "${lead}OPEN ($took s): the check misses, and does not fail CI only because signoff/pending lists it:"
    grep -h -e ': MISS' -e "own check $name:" "$logs/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "${lead}FAIL ($took s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

own_check() {
  "$PYTHON" tests/checks/own_check.py --logs build/checks/logs "$1"
}

shown() {
  if [ "$1" = own ]; then
    echo "own check"
  else
    shift 2
    echo "$*"
  fi
}

# now KIND NAME COMMAND...: a step in this shell, reported as it ends
now() {
  local kind=$1 name=$2
  shift 2
  local start=$SECONDS status=0
  echo "== $name: $(shown "$kind" "$name" "$@")"
  "$@" >"$logs/$name.log" 2>&1 || status=$?
  verdict "$name" "$kind" "$status" $((SECONDS - start)) "   "
}

step() {
  now step "$@"
}

# Steps beside the main sequence run in lanes, each a background subshell.
# A lane's step writes its log and status, and collect reports them in the
# order that expect gave once every lane has ended.
beside_names=()

expect() {
  beside_names+=("$@")
}

# beside KIND NAME COMMAND...: a step of a lane
beside() {
  local kind=$1 name=$2
  shift 2
  local start=$SECONDS status=0
  echo "== $name (beside the next steps): $(shown "$kind" "$name" "$@")"
  rm -f "$logs/$name.status"
  "$@" >"$logs/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start)) $kind" >"$logs/$name.status"
}

collect() {
  wait
  local name status took kind
  for name in "${beside_names[@]}"; do
    status=1
    took=0
    kind=step
    if [ -f "$logs/$name.status" ]; then
      read -r status took kind <"$logs/$name.status"
    fi
    verdict "$name" "$kind" "$status" "$took" "== $name: "
  done
  beside_names=()
}

# listed NAME...: the names that the lists hold, in the order given
listed() {
  local name
  for name in "$@"; do
    if [[ " $own_checks $bad_cases " == *" $name "* ]]; then
      echo "$name"
    fi
  done
}

# checks HOW NAME...: each listed name, with HOW as now or beside
checks() {
  local how=$1 name
  shift
  for name in $(listed "$@"); do
    if [[ " $own_checks " == *" $name "* ]]; then
      "$how" own "$name" own_check "$name"
    else
      "$how" step "$name" make "$name"
    fi
  done
}

# The flow takes $threads cores and the function checks beside it
# $side_threads. After the flow its cores go to the early checks and the
# own checks, which fills the machine without oversubscribing it.
threads=${CI_THREADS:-8}
side_threads=${CI_SIDE_THREADS:-6}
early_threads=$(((side_threads + 2) / 3))
check_threads=$(((side_threads + 1) / 2))
export CHECK_THREADS=$threads
PYTHON=${PYTHON:-python3}

step lock signoff lock

# The function checks and the two-lane bench read the RTL and the testbench
# only, so they run beside the flow.
expect top-function slice-function
(
  beside step top-function signoff run signoff/opc_top.toml --only "${CI_TOP_CHECKS:-lock,design,bench,coverage,mutants}" \
    -j "$side_threads" --out build/signoff/ci_opc_top
  beside step slice-function signoff run signoff/opc_slice.toml --only lock,design,bench -j "$side_threads" \
    --out build/signoff/ci_opc_slice
) &
expect lanes2-bench
beside step lanes2-bench make bench-lanes2 &

step flow make THREADS="$threads" slice top
step timing make THREADS="$threads" slice-timing top-timing

# Early checks of the placed levels
expect slice-early
beside step slice-early signoff run signoff/opc_slice.toml --early build/opc_slice/place.def -j "$early_threads" \
  --out build/signoff/ci_opc_slice.early &
expect top-early
beside step top-early signoff run signoff/opc_top.toml --early build/opc_top/place.def -j "$early_threads" \
  --out build/signoff/ci_opc_top.early &

# Own checks and bad cases as make lists them
own_checks=$(make -s --no-print-directory own-check-names)
bad_cases=$(make -s --no-print-directory own-check-bad-names)
if [ -z "$own_checks" ] || [ -z "$bad_cases" ]; then
  failed=$((failed + 1))
  failures+=("own-check-names")
  echo "== own checks: make gave no list of them"
fi

# Netlist checks in two lanes. Every check's make rewrites the netlists and
# cell models, which lanes side by side must not do, so they are made once
# here and then held with -o. Shift power at the top reads the workload of
# one lane and the scan flush of the other, so it waits for both.
slice_lane="scan-flush-opc_slice shift-power-opc_slice"
top_lane="scan-flush-opc_top xprop-netlist"
last="shift-power-opc_top"
inputs="build/checks/opc_slice/netlist.v build/checks/opc_top/netlist.v build/checks/cells/cells.v"
lanes=()
if make $inputs >"$logs/check-inputs.log" 2>&1; then
  export GNUMAKEFLAGS="$(printf -- '-o %s ' $inputs)"
  export CHECK_THREADS=1
  expect $(listed $slice_lane)
  checks beside $slice_lane &
  lanes+=($!)
  expect $(listed $top_lane)
  checks beside $top_lane &
  lanes+=($!)
else
  # Each check then tries the netlists itself, so they run one by one.
  echo "== netlists and cell models for the own checks not made, see $logs/check-inputs.log"
  checks now $slice_lane $top_lane
fi
export CHECK_THREADS=$check_threads

step floorplan make slice-check top-check
step floorplan-bad make slice-check-bad top-check-bad
step legal make legal
step legal-bad make legal-bad
step routed make routed
step routed-bad make routed-bad
step equivalence make THREADS="$check_threads" eq
step reset-edge make reset-edge
step reset-edge-bad make reset-edge-bad

# The other own checks, then the bad cases, in the lists' order
rest=()
for name in $own_checks $bad_cases; do
  if [[ " $slice_lane $top_lane $last " != *" $name "* ]]; then
    rest+=("$name")
  fi
done
checks now "${rest[@]}"

if [ "${#lanes[@]}" -gt 0 ]; then
  wait "${lanes[@]}"
fi
checks now $last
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
