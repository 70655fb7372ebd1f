#!/usr/bin/env bash
# continuous-integration checks: function at both levels, the bank flow through
# global placement, early constraint checks and the floorplan check
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
started=$(date +%s)
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED"
  fi
}

# function checks
step "bank function" signoff run signoff/rsi_bank.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/signoff/ci_bank
step "top function" signoff run signoff/rsi_index.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

# bank flow through global placement
step "bank placement" make --no-print-directory bank-place THREADS="$threads"
step "bank early" signoff run signoff/rsi_bank.toml -j "$threads" --early build/flow_bank/3_place.odb --out build/signoff/ci_bank_early
step "bank floorplan" make --no-print-directory check-floorplan

# top synthesis for its early check
step "top synthesis" make --no-print-directory top-synth THREADS="$threads"
step "top early" signoff run signoff/rsi_index.toml -j "$threads" --early build/rsi_index/synth/1_synth.v --out build/signoff/ci_top_early

echo "ci time: $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
