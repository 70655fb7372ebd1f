#!/usr/bin/env bash
# usage: scripts/four_state.sh [--no-reset-bank N]
set -euo pipefail
cd "$(dirname "$0")/.."

plusargs=()
work=build/scan_checks/four_state
if [ "${1:-}" = "--no-reset-bank" ]; then
  bank=${2:?--no-reset-bank needs a bank number}
  plusargs+=("+no_reset_bank=$bank")
  work=build/scan_checks/four_state_no_reset_bank_$bank
fi
cpus=${SCAN_CPUS:-8,9}
rm -rf "$work"
mkdir -p "$work"
started=$(date +%s)

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# RTL, which Icarus 13 parses in full, although an X that an if or case resolves to one branch goes unseen
sources=(rtl/rsi_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rsi_pkg.sv$') tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v
  tb/rsi_four_state_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

taskset -c "$cpus" iverilog -g2012 -o "$work/sim.vvp" -s rsi_four_state_tb "${sources[@]}" > "$work/compile.log" 2>&1 ||
  { cat "$work/compile.log"; fail "compile"; }
taskset -c "$cpus" vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 ||
  { tail -n 20 "$work/sim.log"; fail "simulator error"; }

grep -v '^FOUR STATE' "$work/sim.log" || true
echo "run time: $(( $(date +%s) - started )) s"
grep -q '^FOUR STATE PASS$' "$work/sim.log" || fail "see $work/sim.log"
echo "FOUR STATE PASS"
