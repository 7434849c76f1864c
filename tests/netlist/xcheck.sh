#!/usr/bin/env bash
# usage: tests/netlist/xcheck.sh NETLIST FOLDER SIMULATOR...
# the simulator command reads the file list FOLDER/files.f and runs the top reset_x_tb
set -u

netlist=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
sources=(
  "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$(realpath -m "$netlist")"
  "$root/tests/netlist/reset_x_tb.sv"
)

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

for file in "${sources[@]}"; do
  test -f "$file" || fail "missing $file"
done
test $# -gt 0 || fail "no simulator command"
command -v "$1" > /dev/null || fail "no $1 on PATH"
mkdir -p "$out"

# every flop and latch starts unknown
printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#0' "${sources[@]}" > "$out/files.f"
timeout 900 "$@" > "$out/run.log" 2>&1
status=$?
grep -E '^ERROR' "$out/run.log"
last=$(grep -E '^XCHECK (PASS|FAIL)' "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "${last#XCHECK PASS}" = "$last" ] || grep -q '^ERROR' "$out/run.log"; then
  unknown=$(sed -n 's/^ERROR \([^ ]*\) is .*/\1/p' "$out/run.log" | tr '\n' ' ')
  fail "${unknown:+unknown: $unknown}(exit $status), see $out/run.log"
fi
echo "xcheck: PASS ${last#XCHECK PASS }, on $netlist"
