#!/usr/bin/env bash
set -uo pipefail

# RTL names the RTL folder. EXPECT is pass (every run passes, and every check fails once on a spoiled value) or
# defects (the held-commit sweep, the last-line error and the ring reset write fail, and so does a power-up).
work=${1:-build/own/port_bench}
rtl=${RTL:-rtl}
expect=${EXPECT:-pass}
jobs=${JOBS:-4}
seeds=${SEEDS:-8}
period=${PERIOD_NS:-0.833}
limit=${RUN_SECONDS:-300}
export TMPDIR=${TMPDIR:-/tmp}

case "$expect" in
  pass | defects) ;;
  *)
    echo "port bench: EXPECT must be pass or defects" >&2
    exit 2
    ;;
esac

# SOURCES
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2].rstrip("/") + "/" + name.split("/", 1)[1])
' "${DESIGN_JSON:-design.json}" "$rtl")
sources+=(tests/fourstate/icg_model.v tb/fakeram_256x64.v)
for file in "${sources[@]}" tb/dbf_ref_pkg.sv tests/ports/port_bench_pkg.sv tests/ports/port_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "port bench: missing $file" >&2
    exit 2
  fi
done

# BUILD
mkdir -p "$work/logs"
rm -f "$work"/logs/*.log
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --no-sched-zero-delay \
  --x-assign unique --x-initial unique -j "$jobs" --top-module port_tb -Mdir "$work/obj" \
  tb/dbf_ref_pkg.sv tests/ports/port_bench_pkg.sv "${sources[@]}" tests/ports/port_tb.sv > "$work/build.log" 2>&1; then
  grep '%Error' "$work/build.log" | head -20 >&2
  echo "port bench: build failed, see $work/build.log" >&2
  exit 2
fi
echo "port bench: built $rtl in $(( $(date +%s) - start )) s"

# RUN LIST
# Each line is a run name, the label that a spoiled run must report (or - for a plain run), and the plusargs.
runs=(
  "both_resets - +test=both_resets +part=sweep"
  "last_line_error - +test=last_line_error"
  "ring_reset_write - +test=ring_reset_write"
  "width_mix - +test=width_mix"
)
for order in clk_first ring_first; do
  for seed in $(seq 1 "$seeds"); do
    runs+=("power_up_${order}_$seed - +test=both_resets +part=power_up +order=$order +seed=$seed")
  done
done
if [ "$expect" = pass ]; then
  spoiled=(
    "both_resets golden shape ready errors busy pending_after pending commit"
    "last_line_error pending other seen cleared"
    "ring_reset_write readback busy quiet answer value"
    "width_mix stall frame repeat"
  )
  for entry in "${spoiled[@]}"; do
    read -r test labels <<< "$entry"
    runs+=("quick_$test - +test=$test +quick")
    for label in $labels; do
      runs+=("spoil_${test}_$label $label +test=$test +quick +corrupt=$label")
    done
  done
fi

# RUNS
run_one() {
  local name=$1
  shift
  local log=$work/logs/$name.log
  local seed=1
  local arg
  for arg in "$@"; do
    case "$arg" in +seed=*) seed=${arg#+seed=} ;; esac
  done
  local begin
  begin=$(date +%s)
  timeout "$limit" "$work/obj/Vport_tb" "$@" +period_ns="$period" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" +verilator+quiet > "$log" 2>&1
  echo "$(( $(date +%s) - begin ))" > "$work/logs/$name.seconds"
}

for entry in "${runs[@]}"; do
  read -r name label args <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  # shellcheck disable=SC2086
  run_one "$name" $args &
done
wait

# SUMMARY
failed=0
release_failures=0
power_up_failures=0
for entry in "${runs[@]}"; do
  read -r name label args <<< "$entry"
  log=$work/logs/$name.log
  seconds=$(cat "$work/logs/$name.seconds" 2>/dev/null || echo "?")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  first=$(grep -m1 '^ERROR' "$log")
  [ -z "$verdict" ] && first=${first:-$(tail -1 "$log")}
  case "$verdict" in "BENCH PASS") result=PASS ;; *) result=FAIL ;; esac

  if [ "$label" != - ]; then
    # a spoiled run must fail on the spoiled check
    if [ "$result" = FAIL ] && grep -q "^ERROR .* $label: " "$log"; then
      echo "ok    $name (${seconds} s): fails on $label as it must"
    else
      echo "wrong $name (${seconds} s): $result, no $label failure"
      failed=$((failed + 1))
    fi
    continue
  fi

  case "$name" in power_up_*) [ "$result" = FAIL ] && power_up_failures=$((power_up_failures + 1)) ;; esac
  if [ "$result" = PASS ]; then
    echo "PASS  $name (${seconds} s)"
  else
    echo "FAIL  $name (${seconds} s): ${first:-no verdict}"
  fi
  if [ "$expect" = defects ]; then
    case "$name" in
      both_resets | last_line_error | ring_reset_write)
        [ "$result" = FAIL ] && release_failures=$((release_failures + 1)) || failed=$((failed + 1)) ;;
      width_mix)
        [ "$result" = PASS ] || failed=$((failed + 1)) ;;
    esac
  elif [ "$result" = FAIL ]; then
    failed=$((failed + 1))
  fi
done
grep -h '^INFO .*points failed' "$work/logs/both_resets.log" "$work/logs/ring_reset_write.log" 2>/dev/null
grep -h '^FIGURE width_mix' "$work/logs/width_mix.log" 2>/dev/null

if [ "$expect" = defects ]; then
  echo "port bench: $release_failures of 3 defect runs fail, $power_up_failures power-up runs fail on $rtl"
  [ "$failed" -eq 0 ] && [ "$release_failures" -eq 3 ] && [ "$power_up_failures" -ge 1 ]
  exit
fi
echo "port bench: ${#runs[@]} runs on $rtl, $failed wrong"
[ "$failed" -eq 0 ]
