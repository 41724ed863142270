SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := check

BUILD := build
SIGNOFF := signoff run signoff/gab.toml

.PHONY: check bench bench-mutants mutants model signoff early clean

# checks run on every landing
check: bench-mutants flow-check early

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants:
	$(SIGNOFF) --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

model:
	MODEL_BUILD=$(BUILD)/model MODEL_THREADS=4 model/run.sh

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
include scripts/four_state.mk
