#!/usr/bin/env bash
# sign-off of both levels from the routed databases, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
started=$(date +%s)
results=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    results+=("pass  $name")
  else
    results+=("FAIL  $name")
  fi
}

# signoff gives exit 0 for PASS, OPEN and PARTIAL, so the verdict line is read too
verdict() {
  local report=$1
  python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$report"
}

run_signoff() {
  local name=$1
  signoff run "signoff/$name.toml" -j "$threads" --out "build/signoff/$name"
  local status=$?
  echo "$name: $(verdict "build/signoff/$name/report.json")"
  [ "$status" -eq 0 ] && [ "$(verdict "build/signoff/$name/report.json")" = "PASS" ]
}

step "rsi_bank signoff" run_signoff rsi_bank
step "rsi_index signoff" run_signoff rsi_index
step "rsi_index_eco signoff" run_signoff rsi_index_eco

# targets that signoff does not measure
step "flat timing" sta -no_splash -no_init -exit scripts/flat_timing.tcl
step "flat timing, revision" env TOP_SIGNOFF=build/signoff/rsi_index_eco FLAT_REVISION_SDC=eco/result_link.sdc \
  FLAT_WORK=build/own_checks/flat_timing_eco sta -no_splash -no_init -exit scripts/flat_timing.tcl
step "layout targets" openroad -no_splash -no_init -threads 1 -exit scripts/layout_targets.tcl
step "layout targets, revision" env TOP_DB=build/rsi_index_eco/6_final.odb LAYOUT_WORK=build/own_checks/layout_targets_eco \
  openroad -no_splash -no_init -threads 1 -exit scripts/layout_targets.tcl
step "summed IR drop" python3 scripts/ir_sum.py
step "summed IR drop, revision" python3 scripts/ir_sum.py --top build/signoff/rsi_index_eco --work build/own_checks/ir_sum_eco
step "scan flush" scripts/scan_flush.sh
step "scan flush, revision" env SCAN_WORK=build/scan_checks/scan_flush_eco scripts/scan_flush.sh build/rsi_index_eco/6_final.v
# The revision changes no RTL, so this one simulation serves both.
step "four-state reset" scripts/four_state.sh

echo "signoff time: $(( $(date +%s) - started )) s"
printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q '^FAIL'
