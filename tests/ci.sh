#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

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

threads=${CI_THREADS:-8}

step lock signoff lock
step slice-function signoff run signoff/opc_slice.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_opc_slice
step top-function signoff run signoff/opc_top.toml --only "${CI_TOP_CHECKS:-lock,design,bench,coverage,mutants}" -j "$threads" --out build/signoff/ci_opc_top
step lanes2-bench make bench-lanes2
step flow make THREADS="$threads" slice top
step timing make THREADS="$threads" slice-timing top-timing
step slice-early signoff run signoff/opc_slice.toml --early build/opc_slice/place.def -j "$threads" --out build/signoff/ci_opc_slice.early
step top-early signoff run signoff/opc_top.toml --early build/opc_top/place.def -j "$threads" --out build/signoff/ci_opc_top.early
step floorplan make slice-check top-check
step floorplan-bad make slice-check-bad top-check-bad
step legal make legal
step legal-bad make legal-bad
step routed make routed
step routed-bad make routed-bad
step equivalence make THREADS="$threads" eq

for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
