#!/usr/bin/env bash
# Builds the testbench at LANES = 2 from a copy of rtl/ and runs every run; exits 1 on a failure.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/tb_lanes2
period_ns=0.833
runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=sfu"
  "+test=bist"
  "+test=bist_fault"
  "+test=bist_traffic"
  "+test=bus"
  "+test=reset"
  "+test=rules"
)

rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i -E 's/(localparam int LANES = )[0-9]+;/\12;/' "$work/rtl/opc_pkg.sv"
if ! grep -q 'localparam int LANES = 2;' "$work/rtl/opc_pkg.sv"; then
  echo "LANES could not be set to 2 in the copy of opc_pkg.sv"
  exit 1
fi

sources=("$work/rtl/opc_pkg.sv" tb/opc_fault_pkg.sv models/*.sv)
for file in "$work"/rtl/*.sv; do
  [ "$file" = "$work/rtl/opc_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/opc_tb.sv)

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 --Mdir "$work/obj" \
  -I"$work/rtl" "${sources[@]}" --top-module opc_tb -o opc_tb >"$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log"
  exit 1
}

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$work/${name}.log"
  # shellcheck disable=SC2086
  if "$work/obj/opc_tb" $plusargs +period_ns=$period_ns >"$log" 2>&1 \
     && [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    echo "pass  $plusargs"
  else
    echo "FAIL  $plusargs ($log)"
    failed=1
  fi
done
exit $failed
