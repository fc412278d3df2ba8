export PLATFORM = asap7
export DESIGN_NAME = rmp_bank
export DESIGN_NICKNAME = rmp_bank

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW_DIR = $(BANK_ROOT)/flow/bank
BANK_MACROS = fakeram_256x128 fakeram_256x64

export NUM_CORES = 6

# synthesis
BANK_RTL ?= $(addprefix $(BANK_ROOT)/rtl/, \
  rmp_pkg.sv \
  rmp_clock_gate.sv \
  rmp_collar_sp.sv \
  rmp_sram_tag.sv \
  rmp_sram_bitmap.sv \
  rmp_bank_pub.sv \
  rmp_bank_lookup.sv \
  rmp_bank_engine.sv \
  rmp_bank.sv)
export VERILOG_FILES = $(BANK_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BANK_ROOT)/flow/constraints/rmp_bank_func.sdc

export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the flow repairs both corners; the macros have a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# test controls stay free in the flow, so func, mbist and shift paths are all repaired
export FLOW_ALL_MODES = 1

# floorplan
BANK_OUTLINE = $(WORK_HOME)/floorplan/outline.mk
-include $(BANK_OUTLINE)
export POST_FLOORPLAN_TCL = $(BANK_ROOT)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# scan chains stitched in placement order once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(BANK_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 4

# Repair margins, in ps like the rest of the kit's timing, and in percent for slew and capacitance. Against the
# extraction of the first routed bank, the global-route estimate read hold slack up to 6.3 ps high at 1% of the
# endpoints and load slew up to 1.31 times low at 1% of the pins (one fanout-70 net at 1.24 times). Against the
# extraction of signoff 5, the placement estimate read hold slack high by at most 4.3 ps at 99% of the scan inputs and
# 4.1 ps at 99% of the other register and SRAM inputs (12.6 ps at most, on SRAM addresses). Hold keeps 6 ps, the
# spread of the estimates at 1% of the endpoints. The rest, and the about 5 ps that a bank loses in flat timing at
# the top, is repaired by the ECO stage against the extraction, to its own 5-ps margin. At 12 ps, as in release 1.1,
# nearly every input of the bank took a hold buffer more than the extraction needed (622 hold buffers, signoff 5;
# 358 in place of 574 at the clock tree of signoff 5's placement with 6 ps).
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 6
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# clock tree
export PRE_CTS_TCL = $(BANK_ROOT)/flow/common/pre_cts.tcl
export SRAM_CLOCK_PINS = fakeram_*/clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(BANK_ROOT)/flow/common/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
