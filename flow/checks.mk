CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks

# final databases of the flow, and the netlists and parasitics that sign-off extracts from them
CHECK_TOP_DB ?= $(CHECKS_ROOT)/build/flow/linosa_rmp/results/asap7/linosa_rmp/eco2/6_final.odb
CHECK_BANK_DB ?= $(CHECKS_ROOT)/build/flow/rmp_bank/results/asap7/rmp_bank/eco/6_final.odb
CHECK_BANK_VIEWS ?= $(CHECKS_ROOT)/build/flow/rmp_bank/views
CHECK_TOP_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/linosa_rmp
CHECK_BANK_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/rmp_bank
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_BANK_NETLIST ?= $(CHECK_BANK_SIGNOFF)/layout/final.v
CHECK_TOP_PARASITICS ?= $(CHECK_TOP_SIGNOFF)/parasitics
CHECK_BANK_PARASITICS ?= $(CHECK_BANK_SIGNOFF)/parasitics

.PHONY: checks check-flat-timing check-active-paths check-design check-cells

# every check runs, and the target fails if any of them failed
checks:
	status=0; \
	$(MAKE) check-flat-timing || status=1; \
	$(MAKE) check-active-paths || status=1; \
	$(MAKE) check-design || status=1; \
	$(MAKE) check-cells || status=1; \
	exit $$status

# setup and hold across the hierarchy, every mode at both corners
check-flat-timing:
	FLAT_REPORTS=$(CHECKS_OUT)/flat_timing TOP_NETLIST=$(CHECK_TOP_NETLIST) BANK_NETLIST=$(CHECK_BANK_NETLIST) \
	  TOP_PARASITICS=$(CHECK_TOP_PARASITICS) BANK_PARASITICS=$(CHECK_BANK_PARASITICS) \
	  sta -no_splash -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl

# the MBIST active register into the copies that the collars read, at each level in the at-speed modes, and in mbist
# each copy to the pins of the macros behind its collars
check-active-paths:
	ACTIVE_REPORTS=$(CHECKS_OUT)/active_paths TOP_NETLIST=$(CHECK_TOP_NETLIST) BANK_NETLIST=$(CHECK_BANK_NETLIST) \
	  TOP_PARASITICS=$(CHECK_TOP_PARASITICS) BANK_PARASITICS=$(CHECK_BANK_PARASITICS) BANK_VIEWS=$(CHECK_BANK_VIEWS) \
	  sta -no_splash -exit $(CHECKS_ROOT)/scripts/active_paths.tcl

# cell and macro counts, SLVT share, utilization, pin sides and clock figures of both levels
check-design:
	mkdir -p $(CHECKS_OUT)
	openroad -python -exit -no_splash -threads 2 $(CHECKS_ROOT)/scripts/check_design.py \
	  $(CHECK_TOP_DB) $(CHECK_BANK_DB) --bank-views=$(CHECK_BANK_VIEWS) \
	  --top-parasitics=$(CHECK_TOP_PARASITICS) --bank-parasitics=$(CHECK_BANK_PARASITICS) \
	  > $(CHECKS_OUT)/design.txt 2>&1; status=$$?; cat $(CHECKS_OUT)/design.txt; exit $$status

# cells of each level by class, and the hold buffers by the endpoints that they serve
check-cells:
	mkdir -p $(CHECKS_OUT)
	openroad -python -exit -no_splash -threads 2 $(CHECKS_ROOT)/scripts/cell_classes.py $(CHECK_BANK_DB) $(CHECK_TOP_DB) \
	  --bank-netlist $(CHECKS_ROOT)/build/flow/rmp_bank/results/asap7/rmp_bank/base/1_2_yosys.v \
	  --top-netlist $(CHECKS_ROOT)/build/flow/linosa_rmp/results/asap7/linosa_rmp/base/1_2_yosys.v \
	  > $(CHECKS_OUT)/cells.txt 2>&1; status=$$?; cat $(CHECKS_OUT)/cells.txt; exit $$status
