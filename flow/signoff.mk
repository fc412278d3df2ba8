SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF = $(SIGNOFF_ROOT)/build/handoff
HANDOFF_BANK_RESULTS = $(SIGNOFF_ROOT)/build/flow/rmp_bank/results/asap7/rmp_bank/eco
HANDOFF_TOP_RESULTS = $(SIGNOFF_ROOT)/build/flow/linosa_rmp/results/asap7/linosa_rmp/eco2
HANDOFF_BANK_VIEWS = $(SIGNOFF_ROOT)/build/flow/rmp_bank/views

.PHONY: handoff signoff signoff-bank signoff-top signoff-scripts signoff-sims

# Views for chip integration: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the pin order,
# and for the bank its registers' mean clock arrival per corner, against which the top balances its tree.
# The kit's extraction rules have one corner, so the three SPEF files hold the same extraction. The Liberty views get
# their supply pins as pg_pins on the way.
handoff: bank-eco bank-views top-eco top-views top-power-sources
	mkdir -p $(HANDOFF)/rmp_bank $(HANDOFF)/linosa_rmp
	cp $(HANDOFF_BANK_RESULTS)/6_final.gds $(HANDOFF)/rmp_bank/rmp_bank.gds
	cp $(HANDOFF_BANK_RESULTS)/6_final.v $(HANDOFF)/rmp_bank/rmp_bank.v
	for corner in slow fast typical; do cp $(HANDOFF_BANK_RESULTS)/6_final.spef $(HANDOFF)/rmp_bank/rmp_bank_$$corner.spef; done
	cp $(HANDOFF_BANK_VIEWS)/rmp_bank.lef $(HANDOFF_BANK_RESULTS)/scan_chains.txt $(HANDOFF)/rmp_bank/
	cp $(HANDOFF_BANK_VIEWS)/rmp_bank_slow_insertion.txt $(HANDOFF_BANK_VIEWS)/rmp_bank_fast_insertion.txt \
	  $(HANDOFF_BANK_VIEWS)/rmp_bank_typical_insertion.txt $(HANDOFF)/rmp_bank/
	for corner in slow fast typical; do $(or $(PYTHON_EXE),python3) $(SIGNOFF_ROOT)/scripts/liberty_pg_pins.py \
	  $(HANDOFF_BANK_VIEWS)/rmp_bank_$$corner.lib $(HANDOFF)/rmp_bank/rmp_bank_$$corner.lib || exit 1; done
	cp $(SIGNOFF_ROOT)/flow/constraints/rmp_bank_*.sdc $(SIGNOFF_ROOT)/flow/bank/pin_order.txt $(HANDOFF)/rmp_bank/
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/linosa_rmp/linosa_rmp.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/linosa_rmp/linosa_rmp.v
	for corner in slow fast typical; do cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF)/linosa_rmp/linosa_rmp_$$corner.spef; done
	cp $(SIGNOFF_ROOT)/build/flow/linosa_rmp/views/linosa_rmp.lef $(HANDOFF_TOP_RESULTS)/scan_chains.txt $(HANDOFF)/linosa_rmp/
	for corner in slow fast typical; do $(or $(PYTHON_EXE),python3) $(SIGNOFF_ROOT)/scripts/liberty_pg_pins.py \
	  $(SIGNOFF_ROOT)/build/flow/linosa_rmp/views/linosa_rmp_$$corner.lib $(HANDOFF)/linosa_rmp/linosa_rmp_$$corner.lib \
	  || exit 1; done
	cp $(SIGNOFF_ROOT)/flow/constraints/linosa_rmp_*.sdc $(HANDOFF)/linosa_rmp/

# The whole sign-off: the command on each level, then the project's own scripts. Every step runs, and the target
# fails if any did. Steps that read different results run side by side: the bank's run beside the top's flow, and
# the simulations on the final netlists beside the top's run. The checks read the top's run, so they come after it.
# Each background step writes its log under build/signoff, printed when it ends.
SIGNOFF_LOGS = $(SIGNOFF_ROOT)/build/signoff/logs

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) bank-eco bank-views || exit 1; \
	$(MAKE) signoff-bank > $(SIGNOFF_LOGS)/signoff-bank.log 2>&1 & bank=$$!; \
	$(MAKE) handoff || status=1; \
	$(MAKE) signoff-sims > $(SIGNOFF_LOGS)/signoff-sims.log 2>&1 & sims=$$!; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	wait $$bank || status=1; cat $(SIGNOFF_LOGS)/signoff-bank.log; \
	wait $$sims || status=1; cat $(SIGNOFF_LOGS)/signoff-sims.log; \
	exit $$status

# A whole run records its main figures in runs/signoff.csv, which is committed with the layout that gave them.
SIGNOFF_RECORD ?= --record

signoff-bank:
	cd $(SIGNOFF_ROOT) && signoff run signoff/rmp_bank.toml $(SIGNOFF_RECORD)

signoff-top:
	cd $(SIGNOFF_ROOT) && signoff run signoff/linosa_rmp.toml $(SIGNOFF_RECORD)

# the project's scripts alone, on results that are already built
signoff-scripts:
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) signoff-sims || status=1; \
	exit $$status

# the chain trace and the simulations on the final databases and netlists
signoff-sims:
	status=0; \
	$(MAKE) scan-check-top SCAN_BANK_DB=$(HANDOFF_BANK_RESULTS)/6_final.odb \
	  SCAN_TOP_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) mbist-joined || status=1; \
	$(MAKE) fourstate || status=1; \
	exit $$status
