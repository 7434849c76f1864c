#!/bin/bash
# crosstalk checks of one level's final layout on sign-off's parasitics
# usage: check.sh glitch|delay|factor BUILD PARASITICS OUT
# PNR names the router's command; PYTHON the interpreter
# SI_FACTOR sets the late side's coupling factor (2 for delay, 3 for factor); SI_PATHS lists that many worst
# paths of each delay check, and SI_PATHS_OF times those of an earlier run's folder instead
set -u
check=$1
build=$2
parasitics=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
: "${PNR:?PNR names the router}"
python=${PYTHON:-python3}
factor=${SI_FACTOR:-2}
# the speed grade's functional constraints (BMD_GRADE 75 or 80), which the timer sessions take from the settings
grade=${BMD_GRADE:-75}
func_sdc=constraints/bmd_func.sdc
[ "$grade" = 75 ] || func_sdc=constraints/bmd${grade}_func.sdc
declare -A spef=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)
# delay: setup and hold at the slow and the fast corner in both modes
checks="setup:func:ss hold:func:ff setup:shift:ss hold:shift:ff hold:func:ss hold:shift:ss setup:func:ff setup:shift:ff"

rm -rf "$out"
mkdir -p "$out"
for corner in ss tt ff; do
  if [ ! -s "$parasitics/${spef[$corner]}.spef" ]; then
    echo "crosstalk $check: FAIL, no parasitics $parasitics/${spef[$corner]}.spef (run sign-off first)"
    exit 2
  fi
done
if [ ! -f "$build/6_final.odb" ]; then
  echo "crosstalk $check: FAIL, no layout $build/6_final.odb"
  exit 2
fi

# one timer session; its log is kept and a failed session fails the check
session() {
  local task=$1 mode=$2 corner=$3 result=$4
  shift 4
  env BMD_BUILD="$build" BMD_CORNER=$corner BMD_MODE=$mode BMD_SI_TASK=$task BMD_SI_FACTOR=$factor \
    BMD_SI_SPEF="$parasitics/${spef[$corner]}.spef" BMD_SI_OUT="$result" "$@" \
    $PNR flow/si/timing.tcl > "$result.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^crosstalk timing: ' "$result.log" || grep -q '^crosstalk timing: ERROR' "$result.log"; then
    echo "crosstalk $check: FAIL, the timer stopped on $task of $mode at $corner, see $result.log"
    return 1
  fi
}

# four sessions at a time
parallel() {
  local failed=0 pids=() job
  while read -r job; do
    eval "$job" &
    pids+=($!)
    if [ ${#pids[@]} -ge 4 ]; then
      wait "${pids[0]}" || failed=1
      pids=("${pids[@]:1}")
    fi
  done
  for job in "${pids[@]}"; do wait "$job" || failed=1; done
  return $failed
}

cd "$root"
if [ "$check" = glitch ]; then
  for corner in ss tt ff; do
    for mode in func shift free; do
      echo "session slews $mode $corner $out/slews_${mode}_$corner.tsv"
    done
  done | parallel || exit 2
  args=()
  for corner in ss tt ff; do
    args+=(--spef "$corner=$parasitics/${spef[$corner]}.spef")
    for mode in func shift free; do args+=(--slews "$corner=$out/slews_${mode}_$corner.tsv"); done
  done
  $python flow/si/glitch.py "${args[@]}" --hold flow/si/hold.tsv --limits flow/si/limits.tsv --transfer flow/si/transfer.tsv \
    --sdc "$func_sdc" --report "$out/glitch.rpt" --level-name "$(basename "$build")" --cases "$out/cases.json" --nets "$out/nets.tsv"
  status=$?
  [ $status -eq 2 ] && exit 2

  # the bound against transistor-level runs of the worst victim of each class, corner and level
  $python flow/si/validate.py --cases "$out/cases.json" --spef "ss=$parasitics/${spef[ss]}.spef" \
    --spef "ff=$parasitics/${spef[ff]}.spef" --out "$out/spice" --report "$out/validate.rpt" --jobs 4 | tail -n 1
  validated=${PIPESTATUS[0]}
  [ $validated -ne 0 ] && status=$validated
  grep '^glitch check: ' "$out/glitch.rpt"
  exit $status
fi

# the delay check's worst paths timed again with the late side's coupling at another factor: a measurement
# that fails only where a run or its report fails
if [ "$check" = factor ]; then
  measured=${SI_FACTOR:-3}
  count=${SI_PATHS:-20}
  for run in 2 "$measured"; do
    if [ "$run" = 2 ]; then
      SI_FACTOR=2 SI_PATHS=$count SI_PATHS_OF= "$here/check.sh" delay "$build" "$parasitics" "$out/x2" > "$out/x2.log"
    else
      SI_FACTOR=$run SI_PATHS=$count SI_PATHS_OF="$out/x2" "$here/check.sh" delay "$build" "$parasitics" "$out/x$run" > "$out/x$run.log"
    fi
    status=$?
    if [ $status -gt 1 ]; then
      tail -n 3 "$out/x$run.log"
      echo "crosstalk factor: FAIL, the delay check with coupling x$run stopped (exit $status), see $out/x$run.log"
      exit 2
    fi
  done
  $python flow/si/factor.py --reference "$out/x2" --measured "$out/x$measured" --factor "$measured" --count "$count" \
    --checks "$checks" --level "$(basename "$build")" --report "$out/report.txt" || exit 2
  exit 0
fi

if [ "$check" != delay ]; then
  echo "crosstalk: FAIL, unknown check $check"
  exit 2
fi

# a bound session lists its own worst paths or an earlier run's, and a windows session times those again
listing() {
  [ -n "${SI_PATHS:-}" ] || return 0
  local list="$out/paths_bound_${kind}_${mode}_$corner.tsv"
  if [ -n "${SI_PATHS_OF:-}" ]; then
    list="$SI_PATHS_OF/paths_bound_${kind}_${mode}_$corner.tsv"
  elif [ "$1" = bound ]; then
    echo "BMD_SI_PATHS=$list BMD_SI_PATH_COUNT=$SI_PATHS"
    return 0
  fi
  echo "BMD_SI_PATHS=$out/paths_$1_${kind}_${mode}_$corner.tsv BMD_SI_PATHS_OF=$list"
}

# the plain bound first: coupling twice on the late side and none on the early side
for item in $checks; do
  IFS=: read -r kind mode corner <<< "$item"
  echo "session delay $mode $corner $out/bound_${kind}_${mode}_$corner.rpt BMD_SI_CHECK=$kind $(listing bound)"
done | parallel || exit 2
for pair in func:ss func:ff shift:ss shift:ff; do
  mode=${pair%%:*}; corner=${pair#*:}
  echo "session windows $mode $corner $out/windows_${mode}_$corner.tsv"
done | parallel || exit 2

# where the plain bound misses, the windows of the same timing refine it
status=0
summary=()
for item in $checks; do
  IFS=: read -r kind mode corner <<< "$item"
  bound=$(sed -n 's/^worst \(setup\|hold\) slack \(-\?[0-9.]*\) ns$/\2/p' "$out/bound_${kind}_${mode}_$corner.rpt")
  if [ -z "$bound" ]; then
    echo "crosstalk delay: FAIL, no worst slack in $out/bound_${kind}_${mode}_$corner.rpt"
    exit 2
  fi
  if awk -v s="$bound" 'BEGIN { exit !(s >= 0) }'; then
    summary+=("$kind $mode $corner: $bound ns (bound)")
    continue
  fi
  for side in late early; do
    [ -s "$out/${side}_${mode}_$corner.spef" ] && continue
    $python flow/si/couple.py --spef "$parasitics/${spef[$corner]}.spef" --out "$out/${side}_${mode}_$corner.spef" --side $side \
      --windows "$out/windows_${mode}_$corner.tsv" --report "$out/${side}_${mode}_$corner.txt" --factor "$factor" > /dev/null || {
      echo "crosstalk delay: FAIL, the coupling of $mode at $corner could not be written"; exit 2; }
  done
  session delay $mode $corner "$out/windows_${kind}_${mode}_$corner.rpt" BMD_SI_CHECK=$kind BMD_SI_LATE="$out/late_${mode}_$corner.spef" \
    BMD_SI_EARLY="$out/early_${mode}_$corner.spef" $(listing windows) || exit 2
  refined=$(sed -n 's/^worst \(setup\|hold\) slack \(-\?[0-9.]*\) ns$/\2/p' "$out/windows_${kind}_${mode}_$corner.rpt")
  if [ -z "$refined" ]; then
    echo "crosstalk delay: FAIL, no worst slack in $out/windows_${kind}_${mode}_$corner.rpt"
    exit 2
  fi
  summary+=("$kind $mode $corner: $bound ns (bound), $refined ns (windows)")
  awk -v s="$refined" 'BEGIN { exit !(s >= 0) }' || status=1
done
rm -f "$out"/late_*.spef "$out"/early_*.spef
{
  echo "crosstalk delay $(basename "$build")$([ "$factor" = 2 ] || echo ", coupling x$factor late")"
  printf '%s\n' "${summary[@]}"
} > "$out/delay.rpt"
cat "$out/delay.rpt"
if [ $status -ne 0 ]; then
  echo "crosstalk delay: FAIL, negative slack with the coupling bound"
else
  echo "crosstalk delay: PASS"
fi
exit $status
