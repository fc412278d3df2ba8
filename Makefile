SHELL := /bin/bash
export PROJECT_ROOT := $(CURDIR)
BUILD := build
SIGNOFF := signoff

.PHONY: all test bench fourstate ci ci-function ci-flow model clean

all: test

# function checks on the rtl, both levels
test bench:
	$(SIGNOFF) run signoff/linosa_rmp.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/rmp_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_bank

# four-state simulation of the top after reset (Icarus)
fourstate:
	python3 scripts/fourstate_sim.py --out $(BUILD)/fourstate

# continuous integration: the function checks beside the flow through placement. The flow's stages must run in
# order, so the two halves run as separate makes with no shared job server.
ci:
	$(MAKE) ci-function > $(BUILD)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$function; checks=$$?; \
	cat $(BUILD)/ci-function.log; \
	test $$flow -eq 0 && test $$checks -eq 0

# the two levels side by side, each in its own folder
ci-function:
	$(SIGNOFF) run signoff/rmp_bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bank \
	  > $(BUILD)/ci-bank.log 2>&1 & bank=$$!; \
	$(SIGNOFF) run signoff/linosa_rmp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top; \
	top=$$?; wait $$bank; bank=$$?; cat $(BUILD)/ci-bank.log; \
	test $$top -eq 0 && test $$bank -eq 0

ci-flow:
	$(MAKE) bank-place
	$(MAKE) bank-check-placed bank-check-floorplan scan-check-bank bank-early
	$(MAKE) bank-views-placed
	$(MAKE) top-synth BANK_VIEWS=$(CURDIR)/$(BUILD)/flow/rmp_bank/views/placed
	$(MAKE) top-early-synth BANK_VIEWS=$(CURDIR)/$(BUILD)/flow/rmp_bank/views/placed

include model/model.mk
include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/scan.mk
include flow/signoff.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
