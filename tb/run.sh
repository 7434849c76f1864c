#!/usr/bin/env bash
# usage: tb/run.sh [run ...], where a run is its plusargs, e.g. "+test=stalls +seed=2"
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BMD_TB_BUILD:-build/tb}
period_ns=${BMD_TB_PERIOD_NS:-13.333}
cases=${BMD_TB_CASES:-tests/cases}
start_state=2
if [ "${BMD_TB_START:-random}" = zero ]; then
  start_state=0
fi
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

runs=(
  "+test=tokens"
  "+test=errors"
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=resets"
  "+test=ring"
  "+test=review"
  "+test=reserved"
  "+test=table"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
if [ -z "$rtl" ]; then
  rtl="rtl/bmd_pkg.sv $(ls rtl/*.sv | grep -v bmd_pkg.sv | tr '\n' ' ')"
fi

mkdir -p "$build/logs"
if ! verilator --binary --timing -j 4 --top-module bmd_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -Irtl -Itb --Mdir "$build/obj" -o bmd_tb \
    $rtl "$sram" tb/cells.v tb/bmd_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "FAIL build (see $build/logs/build.log)"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$(echo "$name" | tr '=,/' '___').log"
  start=$(date +%s.%N)
  # a random start state by default, as the gate-level runs have
  timeout 120 "$build/obj/bmd_tb" $run +cases=$cases +period_ns=$period_ns \
    +verilator+rand+reset+$start_state +verilator+seed+$index > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-22s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 '^ERROR\|^%Error' "$log")
    printf 'FAIL %-22s %6.1f s  %s\n' "$name" "$seconds" "${first:-$last (exit $status)}"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
