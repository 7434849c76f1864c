#!/usr/bin/env bash
# usage: tests/netlist/scan_check.sh NETLIST FOLDER
set -u

netlist=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
sources=(
  "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$netlist"
  "$root/tests/netlist/scan_shift_tb.sv"
)

fail() {
  echo "scan-check: FAIL $*"
  exit 1
}

for file in "${sources[@]}"; do
  test -f "$file" || fail "missing $file"
done
command -v verilator > /dev/null || fail "no verilator on PATH"
mkdir -p "$out"

# chains traced from scan_in to scan_out
python3 "$root/tests/netlist/scan_chains.py" --settings "$root/flow/settings.tcl" \
  --lengths "$out/lengths.hex" "$netlist" > "$out/chains.txt" 2>&1
status=$?
grep '^FAULT' "$out/chains.txt"
test $status -eq 0 || fail "$(grep -c '^FAULT' "$out/chains.txt") faults in the traced chains of $netlist"

# the build is redone only when a source or the simulator changes; optimization is off because the run is short
stamp=$( (verilator --version; cat "${sources[@]}") | sha256sum | cut -c1-16)
if [ "$(cat "$out/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj"
  verilator --binary --timing -j 4 --top-module scan_shift_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL '-DUNIT_DELAY=#0' \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --Mdir "$out/obj" -o scan_shift_tb "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; fail "build failed, see $out/build.log"; }
  echo "$stamp" > "$out/obj/stamp"
fi

# both clocks at 50 ns, from a random start state
timeout 600 "$out/obj/scan_shift_tb" +lengths="$out/lengths.hex" +verilator+rand+reset+2 \
  > "$out/run.log" 2>&1
status=$?
grep -E '^(ERROR|%Error)' "$out/run.log"
last=$(grep -E '^SCAN (PASS|FAIL)' "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "${last%% *}" != SCAN ] || [ "$(echo "$last" | cut -d' ' -f2)" != PASS ] \
    || grep -q '^ERROR\|%Error' "$out/run.log"; then
  fail "${last:-no result (exit $status)}, see $out/run.log"
fi
flops=$(sed -n 's/^scan flops: \([0-9]*\),.*/\1/p' "$out/chains.txt")
echo "scan-check: PASS 9 chains, $flops scan flops, ${last#SCAN PASS 9 chains, }, on $netlist"
