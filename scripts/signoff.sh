#!/usr/bin/env bash
# usage: scripts/signoff.sh [step ...], or --summary; with no argument every step runs in turn
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
results=build/signoff/results
logs=build/signoff/logs
all_steps=(rsi_bank rsi_index rsi_index_eco flat flat_eco layout layout_eco ir ir_eco scan scan_eco four_state)
mkdir -p "$results" "$logs"

# signoff gives exit 0 for PASS, OPEN and PARTIAL, so the verdict line is read too
verdict() {
  python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$1"
}

run_signoff() {
  local name=$1
  signoff run "signoff/$name.toml" -j "$threads" --out "build/signoff/$name"
  local status=$?
  [ -f "build/signoff/$name/report.json" ] || return 1
  echo "$name: $(verdict "build/signoff/$name/report.json")"
  [ "$status" -eq 0 ] && [ "$(verdict "build/signoff/$name/report.json")" = "PASS" ]
}

# The revision reads the base's bank, and changes no RTL, so the one four-state
# simulation serves both revisions.
run_step() {
  case $1 in
    rsi_bank|rsi_index|rsi_index_eco)
      run_signoff "$1" ;;
    flat)
      sta -no_splash -no_init -exit scripts/flat_timing.tcl ;;
    flat_eco)
      TOP_SIGNOFF=build/signoff/rsi_index_eco FLAT_REVISION_SDC=eco/result_link.sdc FLAT_WORK=build/own_checks/flat_timing_eco \
        sta -no_splash -no_init -exit scripts/flat_timing.tcl ;;
    layout)
      openroad -no_splash -no_init -threads 1 -exit scripts/layout_targets.tcl ;;
    layout_eco)
      TOP_DB=build/rsi_index_eco/6_final.odb LAYOUT_WORK=build/own_checks/layout_targets_eco \
        openroad -no_splash -no_init -threads 1 -exit scripts/layout_targets.tcl ;;
    ir)
      python3 scripts/ir_sum.py ;;
    ir_eco)
      python3 scripts/ir_sum.py --top build/signoff/rsi_index_eco --work build/own_checks/ir_sum_eco ;;
    scan)
      SCAN_CPUS=8,9 scripts/scan_flush.sh ;;
    scan_eco)
      SCAN_CPUS=10,11 SCAN_WORK=build/scan_checks/scan_flush_eco scripts/scan_flush.sh build/rsi_index_eco/6_final.v ;;
    four_state)
      SCAN_CPUS=12,13 scripts/four_state.sh ;;
    *)
      echo "unknown step $1"
      return 1 ;;
  esac
}

# Each step leaves its verdict in the results folder and exits 0, so that make goes on
# with the other steps. The summary fails on a failed or missing step.
if [ "${1:-}" = "--summary" ]; then
  failed=0
  for step in "${all_steps[@]}"; do
    if [ -f "$results/$step" ]; then
      cat "$results/$step"
      grep -q '^pass ' "$results/$step" || failed=1
    else
      echo "FAIL  $step: not run"
      failed=1
    fi
  done
  exit $failed
fi

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=("${all_steps[@]}")
fi
for step in "${steps[@]}"; do
  rm -f "$results/$step"
  started=$(date +%s)
  echo "=== $step, log in $logs/$step.log"
  if run_step "$step" > "$logs/$step.log" 2>&1; then
    outcome=pass
  else
    outcome=FAIL
  fi
  echo "$outcome  $step ($(( $(date +%s) - started )) s, ended $(date -u +%FT%TZ))" | tee "$results/$step"
done
if [ $# -eq 0 ]; then
  exec "$0" --summary
fi
