SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := check

BUILD := build
SIGNOFF := signoff run signoff/gab.toml

.PHONY: check bench bench-mutants mutants model signoff signoff-run early clean

# checks run on every landing; the bench side and the flow side run side by side under -j
check: bench-mutants flow-check early

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

model:
	MODEL_BUILD=$(BUILD)/model MODEL_THREADS=4 model/run.sh

# full sign-off from the committed files: flow to GDS, the command in both modes, own scripts
signoff: signoff-run signoff-scripts

signoff-run: $(BUILD)/gab/6_final.gds
	$(SIGNOFF) -j $(THREADS) --record --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
include scripts/four_state.mk
include scripts/signoff.mk
include scripts/views.mk
