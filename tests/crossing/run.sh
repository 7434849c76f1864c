#!/usr/bin/env bash
# usage: tests/crossing/run.sh [run ...], where a run is its plusargs, e.g. "+kind=update +delay_bit=1"
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BMD_CROSSING_BUILD:-build/crossing}
period_ns=${BMD_CROSSING_PERIOD_NS:-13.333}
delay_ns=${BMD_CROSSING_DELAY_NS:-$period_ns}
cases=${BMD_TB_CASES:-tests/cases}

runs=(
  "+kind=update +delay_bit=0"
  "+kind=update +delay_bit=1"
  "+kind=update +delay_bit=2"
  "+kind=update +delay_bit=3"
  "+kind=reset +delay_bit=0"
  "+kind=reset +delay_bit=1"
  "+kind=reset +delay_bit=2"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

fail_all() {
  echo "FAIL $*"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}

# a copy of the RTL whose ring shadow reaches the clk side through the delay
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail_all "design.json has no file list"
rm -rf "$build/src"
mkdir -p "$build/src" "$build/logs"
copies=()
for file in $rtl; do
  mkdir -p "$build/src/$(dirname "$file")"
  cp "$file" "$build/src/$file" || fail_all "missing $file"
  copies+=("$build/src/$file")
done
python3 tests/crossing/split_shadow.py rtl/bmd.sv "$build/src/rtl/bmd.sv" || fail_all "rtl/bmd.sv not split"

sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
if ! verilator --binary --timing -j 4 --top-module crossing_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -I"$build/src/rtl" -Itb --Mdir "$build/obj" -o crossing_tb \
    "${copies[@]}" tests/crossing/crossing_delay.sv "$sram" tb/cells.v \
    tests/crossing/crossing_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  fail_all "build (see $build/logs/build.log)"
fi

passed=0
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$(echo "$name" | tr '=,/' '___').log"
  timeout 600 "$build/obj/crossing_tb" $run +delay_ns=$delay_ns +cases=$cases \
    +period_ns=$period_ns +verilator+rand+reset+2 +verilator+seed+$index > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  summary=$(grep '^crossing: .* points ' "$log" | sed 's/^crossing: //')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name: $summary"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 '^ERROR\|^%Error' "$log")
    echo "FAIL $name: ${first:-$last (exit $status)}"
    [ -n "$summary" ] && echo "     $summary"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
