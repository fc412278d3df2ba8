SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BANK_RESULTS = $(SCAN_ROOT)/build/flow/rmp_bank/results/asap7/rmp_bank/eco
SCAN_TOP_RESULTS = $(SCAN_ROOT)/build/flow/linosa_rmp/results/asap7/linosa_rmp/eco2
SCAN_OPENROAD_PYTHON = openroad -python -exit -no_splash -threads 4

# chains are checked on the placed databases unless told otherwise
SCAN_BANK_DB ?= $(SCAN_ROOT)/build/flow/rmp_bank/rmp_bank_placed.odb
SCAN_TOP_DB ?= $(SCAN_ROOT)/build/flow/linosa_rmp/results/asap7/linosa_rmp/base/3_6_place_repair_timing.odb

# the shift simulation runs on the final netlists
SCAN_BANK_NETLIST ?= $(SCAN_BANK_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v
SCAN_CHAIN_LIST ?= $(SCAN_TOP_RESULTS)/scan_chains.txt
SCAN_SHIFT_WORK ?= $(SCAN_ROOT)/build/scan/shift
SCAN_SHIFT_RESULT ?= $(SCAN_SHIFT_WORK)/scan_shift.txt
# a chain number here ties that chain's lockup latch input low, so the run must fail
SCAN_SHIFT_BREAK_CHAIN ?=

# MBIST through the TAP on the same joined netlists
MBIST_JOINED_WORK ?= $(SCAN_ROOT)/build/scan/mbist
MBIST_JOINED_RESULT ?= $(MBIST_JOINED_WORK)/mbist_joined.txt
MBIST_JOINED_OPTIONS ?=

.PHONY: scan-check-bank scan-check-top scan-shift mbist-joined

scan-check-bank:
	$(SCAN_OPENROAD_PYTHON) $(SCAN_ROOT)/scripts/check_scan_chains.py $(SCAN_BANK_DB) --chains 4

# the top's chains are traced through the bank's own database
scan-check-top:
	$(SCAN_OPENROAD_PYTHON) $(SCAN_ROOT)/scripts/check_scan_chains.py $(SCAN_TOP_DB) --partition $(SCAN_BANK_DB) \
	  --chains 16

scan-shift:
	mkdir -p $(SCAN_SHIFT_WORK)
	$(or $(PYTHON_EXE),python3) $(SCAN_ROOT)/scripts/scan_shift.py --top $(SCAN_TOP_NETLIST) \
	  --partition $(SCAN_BANK_NETLIST) --chains $(SCAN_CHAIN_LIST) --work $(SCAN_SHIFT_WORK) --out $(SCAN_SHIFT_RESULT) \
	  $(if $(SCAN_SHIFT_BREAK_CHAIN),--break-chain $(SCAN_SHIFT_BREAK_CHAIN))

mbist-joined:
	mkdir -p $(MBIST_JOINED_WORK)
	$(or $(PYTHON_EXE),python3) $(SCAN_ROOT)/scripts/mbist_joined.py --top $(SCAN_TOP_NETLIST) \
	  --partition $(SCAN_BANK_NETLIST) --work $(MBIST_JOINED_WORK) --out $(MBIST_JOINED_RESULT) $(MBIST_JOINED_OPTIONS)
