SHELL := /bin/bash
SIGNOFF ?= signoff
THREADS ?= 8

-include flow/flow.mk
-include flow/top.mk

.PHONY: ci test model lock bench-bank bench-top mutants early floorplan-check signoff clean

# the test command of the README
test: ci

ci:
	scripts/ci.sh

lock:
	$(SIGNOFF) run signoff/rsi_bank.toml --only lock --out build/signoff/lock_bank
	$(SIGNOFF) run signoff/rsi_index.toml --only lock --out build/signoff/lock_top

model:
	model/murphi/run.sh

clean:
	rm -rf build/*
