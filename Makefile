SHELL := /bin/bash
export PROJECT_ROOT := $(CURDIR)
BUILD := build
SIGNOFF := signoff

.PHONY: all test bench ci ci-function ci-flow model clean

all: test

# function checks on the rtl, both levels
test bench:
	$(SIGNOFF) run signoff/linosa_rmp.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/rmp_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_bank

# continuous integration: function checks and the flow through placement, side by side
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(SIGNOFF) run signoff/linosa_rmp.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top
	$(SIGNOFF) run signoff/rmp_bank.toml --only lock,design,bench --out $(BUILD)/signoff/ci_bank

ci-flow:
	$(MAKE) bank-place
	$(MAKE) bank-check-placed bank-check-floorplan bank-early
	$(MAKE) bank-views
	$(MAKE) top-synth
	$(MAKE) top-early-synth

include model/model.mk
include flow/flow.mk
include flow/top.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
