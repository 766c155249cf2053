#!/bin/bash
# Sign-off of the final layout: the signoff command and the project's own scripts beside it
#   scripts/signoff.sh [--record | --scripts-only]
# Every step runs even when an earlier one fails, and the summary lists each.
# --scripts-only runs the project's scripts alone, beside a signoff run
# started by hand.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
layout=build/layout/results/asap7/brehat_cfu/base
out=build/signoff-scripts
cores=${NUM_CORES:-8}
record=()
command=1
case "${1:-}" in
  --record) record=(--record) ;;
  --scripts-only) command=0 ;;
  "") ;;
  *) echo "signoff.sh: unknown option $1" >&2; exit 2 ;;
esac
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local start status
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    printf '%-14s PASS  %5d s  %s\n' "$name" $(($(date +%s) - start)) "$out/$name.log" | tee -a "$summary"
  else
    printf '%-14s FAIL  %5d s  %s (exit %d)\n' "$name" $(($(date +%s) - start)) "$out/$name.log" $status | tee -a "$summary"
    failed=1
  fi
}

# The command, both modes and every check group, with the project's own
# scripts beside it
# Each of its tools loads the whole block, so it runs at most
# eight at a time on a 48 GB machine.
if [ $command -eq 1 ]; then
  signoff run signoff/brehat_cfu.toml -j $((cores < 8 ? cores : 8)) --out build/signoff "${record[@]}" > "$out/signoff.log" 2>&1 &
  signoff_job=$!
  start_signoff=$(date +%s)
fi

# Scan shift through every chain of the final netlist, in the order that
# the tree stage stitched
step scan-shift scripts/scan_shift.sh "$layout/6_final.odb" "$layout/scan_chains.txt"

# No control output unknown after reset, on the final netlist
step four-state env FOUR_STATE_BUILD=build/four_state_final scripts/four_state.sh --netlist "$layout/6_final.v"

# Vt shares and typical leakage
step vt-leakage env VT_DB="$layout/6_final.odb" VT_REPORT="$out/vt_leakage.txt" \
  openroad -exit -no_init -no_splash scripts/vt_leakage.tcl

# Insertion delay and skew with extracted parasitics
step clock env CLOCK_DB="$layout/6_final.odb" CLOCK_SPEF="$layout/6_final.spef" CLOCK_REPORT="$out/clock.txt" \
  openroad -exit -no_init -no_splash -threads 2 scripts/clock_report.tcl

# The same at FF, for the chip's clock balancing at the fast corner
step clock-ff env CLOCK_CORNER=FF CLOCK_DB="$layout/6_final.odb" CLOCK_SPEF="$layout/6_final.spef" \
  CLOCK_REPORT="$out/clock_ff.txt" openroad -exit -no_init -no_splash -threads 2 scripts/clock_report.tcl

# Paths from scan_en at the shift period, which neither sign-off mode times,
# setup and hold at both corners, and every SE pin within 1 ns of the port
step scan-enable env SCAN_ENABLE_ARRIVAL_PS=1000 TIMING_DB="$layout/6_final.odb" TIMING_SPEF="$layout/6_final.spef" \
  TIMING_REPORT="$out/scan_enable.txt" openroad -exit -no_init -no_splash -threads 2 scripts/scan_enable_timing.tcl
step scan-enable-ff env TIMING_CORNER=FF SCAN_ENABLE_ARRIVAL_PS=1000 TIMING_DB="$layout/6_final.odb" TIMING_SPEF="$layout/6_final.spef" \
  TIMING_REPORT="$out/scan_enable_ff.txt" openroad -exit -no_init -no_splash -threads 2 scripts/scan_enable_timing.tcl

# Outline, pin sides, macros, chains and utilization of the final database
step outline env CHECK_LAYOUT="$layout/6_final.odb" \
  openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl

# Hand-off views
step views python3 scripts/check_views.py build/views

# Port arcs of the views against the budgets outside the block, from each
# corner's mean register arrival
port_timing() {
  local report=$1
  shift
  local mean
  mean=$(awk '$1 == "registers" { print $4 }' "$report")
  if [ -z "$mean" ]; then
    echo "port_timing: no register arrivals in $report"
    return 1
  fi
  python3 scripts/port_timing.py --latency "$mean" "$@" build/views
}
step port-timing port_timing "$out/clock.txt"
step port-timing-ff port_timing "$out/clock_ff.txt" --corner ff

# The command's verdict; OPEN exits 0 like PASS, so the verdict line decides
if [ $command -eq 1 ]; then
  wait $signoff_job
  status=$?
  verdict=$(grep -E '^SIGNOFF ' "$out/signoff.log" | tail -1)
  result=FAIL
  if [ $status -eq 0 ] && [[ $verdict == "SIGNOFF PASS" || $verdict == "SIGNOFF PASS "* ]]; then
    result=PASS
  else
    failed=1
  fi
  printf '%-14s %s  %5d s  %s (exit %d)\n' signoff $result $(($(date +%s) - start_signoff)) "${verdict:-no verdict}" $status | tee -a "$summary"
fi

if [ $failed -ne 0 ]; then
  echo "SIGNOFF SCRIPTS: a step failed, see $summary"
  exit 1
fi
if [ $command -eq 0 ]; then
  echo "SIGNOFF SCRIPTS: every step passed, the signoff command was not run"
else
  echo "SIGNOFF SCRIPTS: every step passed"
fi
