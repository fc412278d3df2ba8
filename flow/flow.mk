BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BANK_WORK = $(BANK_ROOT)/build/flow/rmp_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/rmp_bank/base
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/rmp_bank/eco
BANK_ECO_REPORTS = $(BANK_WORK)/reports/asap7/rmp_bank/eco
BANK_CONFIG = $(BANK_ROOT)/flow/bank/config.mk
BANK_PLACED = $(BANK_WORK)/rmp_bank_placed.odb
BANK_VIEWS = $(BANK_WORK)/views
BANK_FLOORPLAN = $(BANK_ROOT)/flow/common/floorplan.py
BANK_OPENROAD_PYTHON = openroad -python -exit -no_splash -threads 6

# The platform sets its own DONT_USE_CELLS after the design's, so the list goes on the command line. DFFHQx4 has no
# scan twin.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
  WORK_HOME=$(BANK_WORK) NUM_CORES=6 DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-eco bank-views bank-views-placed bank-timing \
  bank-check-floorplan bank-check-placed bank-early FORCE

bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK_PLACED)

# synthesis decides itself whether the rtl or the settings changed
$(BANK_RESULTS)/1_synth.odb: FORCE
	$(BANK_ORFS) synth
	grep -E "Number of cells|Chip area" $(BANK_WORK)/reports/asap7/rmp_bank/base/synth_stat.txt | tail -2

# floorplan, with the outline from the synthesized area and the macros and pins placed by query
$(BANK_WORK)/floorplan/outline.mk: $(BANK_RESULTS)/1_synth.odb $(BANK_FLOORPLAN)
	mkdir -p $(dir $@)
	$(BANK_OPENROAD_PYTHON) $(BANK_FLOORPLAN) outline $< $@

$(BANK_RESULTS)/2_1_floorplan.odb: $(BANK_WORK)/floorplan/outline.mk $(BANK_ROOT)/flow/common/scan_swap.tcl
	$(BANK_ORFS) do-2_1_floorplan

$(BANK_RESULTS)/2_2_floorplan_macro.odb: $(BANK_RESULTS)/2_1_floorplan.odb $(BANK_FLOORPLAN)
	$(BANK_OPENROAD_PYTHON) $(BANK_FLOORPLAN) place $< $@ $(BANK_ROOT)/flow/bank/pin_order.txt

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/2_2_floorplan_macro.odb $(BANK_ROOT)/flow/bank/pdn.tcl
	$(BANK_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement, then repair against the placed wires
$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb $(BANK_ROOT)/flow/common/scan_stitch.tcl
	$(BANK_ORFS) do-place

$(BANK_RESULTS)/3_6_place_repair_timing.odb: $(BANK_RESULTS)/3_place.odb
	$(BANK_ORFS) do-3_6_place_repair_timing

$(BANK_PLACED): $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_ROOT)/flow/common/supply_connect.tcl
	IN_DB=$< OUT_DB=$@ openroad -exit -no_splash -threads 6 $(BANK_ROOT)/flow/common/supply_connect.tcl

# clock tree, with the SRAM clock pins hung on the register leaves and the budgets read again
bank-cts: $(BANK_RESULTS)/4_cts.odb
$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(BANK_ROOT)/flow/common/pre_cts.tcl $(BANK_ROOT)/flow/common/post_cts.tcl
	$(BANK_ORFS) do-cts

# global and detailed routing, antenna repair and filler cells
bank-route: $(BANK_RESULTS)/5_route.odb
$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/4_cts.odb
	$(BANK_ORFS) do-route NUM_CORES=8

# final database, extraction, netlist and GDS
bank-final: $(BANK_RESULTS)/6_final.gds
$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/5_route.odb
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds

# The closure ECO on the routed bank, as a flow variant of its own: repair against the bank's extraction, the changed
# nets routed again, then the flow's final report, netlist, parasitics and GDS from the ECO database.
# Hold is repaired to 8 ps and slew to 14% under the 320-ps limit, so that the bank's figures stay within 2 ps of
# release 1.1's (+7.6 ps hold at FF, 273.4 ps data slew at SS): with the placement's hold margin at 6 ps, the ECO
# stage of signoff 6 repaired hold to 5 ps and sign-off read +4.1 ps, and its worst data slew came out at 289.1 ps.
bank-eco: $(BANK_ECO_RESULTS)/6_final.gds
$(BANK_ECO_RESULTS)/6_1_fill.odb: $(BANK_RESULTS)/6_final.gds $(BANK_ROOT)/flow/common/eco.tcl
	mkdir -p $(BANK_ECO_RESULTS) $(BANK_ECO_REPORTS)
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco NUM_CORES=8 \
	  ECO_INPUT=$(BANK_RESULTS)/6_final.odb ECO_SDC=$(BANK_ROOT)/flow/constraints/rmp_bank_func.sdc \
	  ECO_RESULTS=$(BANK_ECO_RESULTS) ECO_REPORTS=$(BANK_ECO_REPORTS) \
	  ECO_SLEW_MARGIN=14 ECO_CAP_MARGIN=0 ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=0
	cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/5_route.sdc
	cp $(BANK_RESULTS)/scan_chains.txt $(BANK_ECO_RESULTS)/scan_chains.txt
	cat $(BANK_ECO_REPORTS)/eco.rpt

$(BANK_ECO_RESULTS)/6_final.gds: $(BANK_ECO_RESULTS)/6_1_fill.odb
	$(BANK_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(BANK_ORFS) FLOW_VARIANT=eco do-gds

# legal cells and macros, every supply pin on a net, each supply net in one piece
bank-check-placed: $(BANK_PLACED)
	PLACED_DB=$(BANK_PLACED) openroad -exit -no_splash -threads 6 $(BANK_ROOT)/flow/common/check_placed.tcl

# setup and hold in each mode at both corners
bank-timing: $(BANK_PLACED)
	mkdir -p $(BANK_WORK)/timing
	for mode in func mbist shift; do for corner in slow fast; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/bank/report_modes.tcl CORNERS=$$corner BANK_MODE=$$mode \
	    BANK_DATABASE=$(BANK_PLACED) BANK_ROOT=$(BANK_ROOT) BANK_REPORTS=$(BANK_WORK)/timing \
	    RUN_LOG_NAME_STEM=timing_$${mode}_$$corner > /dev/null || exit 1; \
	  grep -E "^mode|^worst|^tns" $(BANK_WORK)/logs/asap7/rmp_bank/base/timing_$${mode}_$$corner.log; \
	done; done

# Timing views for the top, one corner a session, so that each keeps its own clock-to-output. The routed views
# carry the tree's insertion delay, and beside each a file of the registers' mean clock arrival from the clk port,
# to which the top balances its own registers. The placed views let the top start early.
bank-views: $(BANK_VIEWS)/rmp_bank_slow.lib $(BANK_VIEWS)/rmp_bank_fast.lib $(BANK_VIEWS)/rmp_bank_typical.lib
bank-views-placed: $(BANK_VIEWS)/placed/rmp_bank_slow.lib $(BANK_VIEWS)/placed/rmp_bank_fast.lib \
  $(BANK_VIEWS)/placed/rmp_bank_typical.lib

$(BANK_VIEWS)/rmp_bank_%.lib: $(BANK_ECO_RESULTS)/6_final.gds $(BANK_ROOT)/flow/bank/views.tcl
	mkdir -p $(BANK_VIEWS)
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/bank/views.tcl CORNERS=$* BANK_DATABASE=$(BANK_ECO_RESULTS)/6_final.odb \
	  BANK_SPEF=$(BANK_ECO_RESULTS)/6_final.spef BANK_VIEWS=$(BANK_VIEWS) RUN_LOG_NAME_STEM=views_$*

$(BANK_VIEWS)/placed/rmp_bank_%.lib: $(BANK_PLACED) $(BANK_ROOT)/flow/bank/views.tcl
	mkdir -p $(BANK_VIEWS)/placed
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_ROOT)/flow/bank/views.tcl CORNERS=$* BANK_DATABASE=$(BANK_PLACED) \
	  BANK_VIEWS=$(BANK_VIEWS)/placed RUN_LOG_NAME_STEM=views_placed_$*

bank-check-floorplan: $(BANK_PLACED)
	$(BANK_OPENROAD_PYTHON) $(BANK_ROOT)/scripts/check_floorplan.py $(BANK_PLACED)

bank-early: $(BANK_PLACED)
	cd $(BANK_ROOT) && signoff run signoff/rmp_bank.toml --early $(BANK_PLACED) --out build/flow/signoff_early

FORCE:
