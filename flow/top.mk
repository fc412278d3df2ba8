TOP_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOP_ROOT := $(abspath $(dir $(TOP_MK))/..)
TOP_WORK ?= $(TOP_ROOT)/build/flow/linosa_rmp
TOP_RESULTS = $(TOP_WORK)/results/asap7/linosa_rmp/base
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/linosa_rmp/base
BANK_VIEWS ?= $(TOP_ROOT)/build/flow/rmp_bank/views

# DFFHQx4 has no scan twin; the platform resets DONT_USE_CELLS unless it comes from the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-timing top-early top-early-synth

top-synth:
	$(TOP_FLOW) synth

$(TOP_OBJECTS)/floorplan.def: $(TOP_RESULTS)/1_synth.odb $(TOP_ROOT)/flow/top/floorplan.py $(TOP_ROOT)/flow/top/regions.tcl \
  $(TOP_ROOT)/flow/top/pdn.tcl
	mkdir -p $(TOP_OBJECTS)
	openroad -no_init -threads 4 -python -exit $(TOP_ROOT)/flow/top/floorplan.py $< $(TOP_OBJECTS)
	rm -f $(TOP_RESULTS)/2_*

top-floorplan: top-synth
	$(MAKE) --no-print-directory -f $(TOP_MK) $(TOP_OBJECTS)/floorplan.def
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place place_repair_timing

# clock tree with the register files hung on the register trunk, routing, and the final layout with the banks merged
top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# setup and hold in each mode at both corners
top-timing:
	mkdir -p $(TOP_WORK)/timing
	for mode in func mbist shift; do for corner in slow fast; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_modes.tcl CORNERS=$$corner TOP_MODE=$$mode \
	    TOP_DATABASE=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_ROOT=$(TOP_ROOT) TOP_REPORTS=$(TOP_WORK)/timing \
	    RUN_LOG_NAME_STEM=timing_$${mode}_$$corner > /dev/null || exit 1; \
	  grep -E "^mode|^worst|^tns" $(TOP_WORK)/logs/asap7/linosa_rmp/base/timing_$${mode}_$$corner.log; \
	done; done

top-early:
	cd $(TOP_ROOT) && signoff run signoff/linosa_rmp.toml -D bank_views=$(BANK_VIEWS) --early $(TOP_RESULTS)/3_6_place_repair_timing.odb --out $(TOP_WORK)/signoff_early

top-early-synth:
	cd $(TOP_ROOT) && signoff run signoff/linosa_rmp.toml -D bank_views=$(BANK_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_WORK)/signoff_early_synth
