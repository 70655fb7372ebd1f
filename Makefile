SHELL := /bin/bash
SIGNOFF ?= signoff
THREADS ?= 8

-include flow/flow.mk
-include flow/top.mk

.PHONY: ci test model lock bench-bank bench-top mutants early floorplan-check signoff own-checks-faults clean

# the test command of the README
test: ci

ci:
	scripts/ci.sh

lock:
	$(SIGNOFF) run signoff/rsi_bank.toml --only lock --out build/signoff/lock_bank
	$(SIGNOFF) run signoff/rsi_index.toml --only lock --out build/signoff/lock_top

model:
	model/murphi/run.sh

# every level from a clean checkout to GDS, then the sign-off runs and own checks
# Each step starts once the levels that it reads are built, so with make -j2 the bank's
# sign-off runs beside the top's build and the base's beside the revision's. A step
# records its verdict and lets make go on, and the summary fails on any failed step.
SIGNOFF_STEPS := rsi_bank rsi_index rsi_index_eco flat flat_eco layout layout_eco ir ir_eco scan scan_eco four_state
.PHONY: signoff-results $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff: $(addprefix signoff-,$(SIGNOFF_STEPS))
	scripts/signoff.sh --summary

signoff-results:
	rm -rf build/signoff/results

signoff-rsi_bank: signoff-results bank
signoff-rsi_index: signoff-results top
signoff-rsi_index_eco: signoff-results eco
signoff-flat signoff-ir: signoff-rsi_bank signoff-rsi_index
signoff-flat_eco signoff-ir_eco: signoff-rsi_bank signoff-rsi_index_eco
signoff-layout signoff-scan: signoff-results bank top
signoff-layout_eco signoff-scan_eco: signoff-results bank eco
signoff-four_state: signoff-results

$(addprefix signoff-,$(SIGNOFF_STEPS)):
	scripts/signoff.sh $(@:signoff-%=%)

# each own check must fail on a bad input
own-checks-faults:
	mkdir -p build/own_checks/faults
	! FLAT_FAULT=1 FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK=build/own_checks/faults sta -no_splash -no_init -exit scripts/flat_timing.tcl > build/own_checks/faults/flat.log
	grep -q '^FAIL  flat func/slow  [0-9]* unannotated' build/own_checks/faults/flat.log
	! LAYOUT_FAULT=1 LAYOUT_WORK=build/own_checks/faults openroad -no_splash -no_init -threads 1 -exit scripts/layout_targets.tcl > build/own_checks/faults/layout.log
	grep -q '^FAIL  channels' build/own_checks/faults/layout.log
	! python3 scripts/ir_sum.py --fault --work build/own_checks/faults > build/own_checks/faults/ir.log
	grep -q '^FAIL  VDD g_bank\[0\]' build/own_checks/faults/ir.log

clean:
	rm -rf build/*

# scan shift through every chain of the routed hierarchy, and a reset simulation in four states
.PHONY: scan-flush scan-flush-bad four-state four-state-bad

scan-flush:
	scripts/scan_flush.sh

# one scan input of chain 5 cut: the run must fail on that chain alone
scan-flush-bad:
	mkdir -p build/scan_checks
	! scripts/scan_flush.sh --break-chain 5 > build/scan_checks/break_chain.log 2>&1
	grep -qx "failed chains: 5" build/scan_checks/break_chain.log

four-state:
	scripts/four_state.sh

# bank 3 left out of reset: only its outputs may fail
four-state-bad:
	mkdir -p build/scan_checks
	! scripts/four_state.sh --no-reset-bank 3 > build/scan_checks/no_reset_bank.log 2>&1
	grep -q "^bank 3 clr_busy .*FAIL" build/scan_checks/no_reset_bank.log
	! grep "FAIL (" build/scan_checks/no_reset_bank.log | grep -v "^bank 3 "
