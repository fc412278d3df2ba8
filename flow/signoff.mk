SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF = $(SIGNOFF_ROOT)/build/handoff
HANDOFF_BANK_RESULTS = $(SIGNOFF_ROOT)/build/flow/rmp_bank/results/asap7/rmp_bank/base
HANDOFF_TOP_RESULTS = $(SIGNOFF_ROOT)/build/flow/linosa_rmp/results/asap7/linosa_rmp/base
HANDOFF_BANK_VIEWS = $(SIGNOFF_ROOT)/build/flow/rmp_bank/views

.PHONY: handoff signoff signoff-bank signoff-top signoff-scripts

# views for chip integration: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and the pin order
handoff: bank-final bank-views top-final top-power-sources
	mkdir -p $(HANDOFF)/rmp_bank $(HANDOFF)/linosa_rmp
	cp $(HANDOFF_BANK_RESULTS)/6_final.gds $(HANDOFF)/rmp_bank/rmp_bank.gds
	cp $(HANDOFF_BANK_RESULTS)/6_final.v $(HANDOFF)/rmp_bank/rmp_bank.v
	cp $(HANDOFF_BANK_RESULTS)/6_final.spef $(HANDOFF)/rmp_bank/rmp_bank.spef
	cp $(HANDOFF_BANK_VIEWS)/rmp_bank.lef $(HANDOFF_BANK_VIEWS)/rmp_bank_*.lib $(HANDOFF)/rmp_bank/
	cp $(SIGNOFF_ROOT)/flow/constraints/rmp_bank_*.sdc $(SIGNOFF_ROOT)/flow/bank/pin_order.txt $(HANDOFF)/rmp_bank/
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/linosa_rmp/linosa_rmp.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/linosa_rmp/linosa_rmp.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF)/linosa_rmp/linosa_rmp.spef
	cp $(SIGNOFF_ROOT)/flow/constraints/linosa_rmp_*.sdc $(HANDOFF)/linosa_rmp/

# The whole sign-off: the command on each level, the partition first, then the project's own scripts. Every step
# runs, and the target fails if any did.
signoff: handoff
	status=0; \
	$(MAKE) signoff-bank || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# A whole run records its main figures in runs/signoff.csv, which is committed with the layout that gave them.
SIGNOFF_RECORD ?= --record

signoff-bank:
	cd $(SIGNOFF_ROOT) && signoff run signoff/rmp_bank.toml $(SIGNOFF_RECORD)

signoff-top:
	cd $(SIGNOFF_ROOT) && signoff run signoff/linosa_rmp.toml $(SIGNOFF_RECORD)

signoff-scripts:
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) scan-check-top SCAN_BANK_DB=$(HANDOFF_BANK_RESULTS)/6_final.odb \
	  SCAN_TOP_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) fourstate || status=1; \
	exit $$status
