SHELL := /bin/bash
export PROJECT_ROOT := $(CURDIR)
BUILD := build
SIGNOFF := signoff

.PHONY: all test bench early ci check-floorplan model clean

all: test

# function checks on the rtl, both levels
test bench:
	$(SIGNOFF) run signoff/linosa_rmp.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/rmp_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_bank

include model/model.mk
include flow/flow.mk
include flow/top.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
