export PLATFORM = asap7
export DESIGN_NAME = linosa_rmp
export DESIGN_NICKNAME = linosa_rmp

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_DIR)/../..)

# sources and macros
# the bank's own sources stay out: it is a hardened macro here
TOP_SOURCES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json; \
  bank = set(json.load(open("$(PROJECT_ROOT)/designs/rmp_bank.json"))["files"]) - {"rtl/rmp_pkg.sv", "rtl/rmp_clock_gate.sv"}; \
  print(" ".join(f for f in json.load(open("$(PROJECT_ROOT)/design.json"))["files"] if f not in bank))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(TOP_SOURCES))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/linosa_rmp_func.sdc

BANK_VIEWS ?= $(PROJECT_ROOT)/build/flow/rmp_bank/views
REGFILES = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(BANK_VIEWS)/rmp_bank.lef $(foreach m,$(REGFILES),$(PLATFORM_DIR)/lef/$(m).lef)
REGFILE_LIBS = $(foreach m,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS = $(BANK_VIEWS)/rmp_bank_slow.lib $(REGFILE_LIBS)

# corners: synthesis maps at the slow one, the flow repairs at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/rmp_bank_slow.lib $(REGFILE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/rmp_bank_fast.lib $(REGFILE_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/rmp_bank_typical.lib $(REGFILE_LIBS)
export ASAP7_USE_VT = LVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# the stock adder map brings in HAxp5, a weak cell that the dont-use list otherwise bars
export ADDER_MAP_FILE =

# test controls stay free in the flow, so func, mbist and shift paths are all repaired
export FLOW_ALL_MODES = 1

# floorplan
export FLOORPLAN_DEF = $(OBJECTS_DIR)/floorplan.def
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/regions.tcl

# scan flops after floorplan; the TAP and the reset synchronizer stay out of the chains
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE = u_tap/* u_reset_sync/*

# placement
export PLACE_DENSITY = 0.55

# 16 chains stitched in placement order once the flops have their places, each through one bank chain
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 16
BANK_CHAINS ?= $(PROJECT_ROOT)/build/flow/rmp_bank/results/asap7/rmp_bank/base/scan_chains.txt
export SCAN_PARTITION_CHAINS = $(BANK_CHAINS)
# the placement improver moves fenced cells out of their region (DPL-0008)
export ENABLE_DPO = 0
export SKIP_REPORT_METRICS ?= 1

# repair margins, in ps like the rest of the kit's timing
# Setup is repaired 15 ps past zero: the snoop ingress to tracker queue paths were repaired to zero against
# global-route wires and then missed by 50 ps at sign-off (top route 1)
export SETUP_SLACK_MARGIN = 15
# Hold keeps 8 ps. Against the extraction of signoff 5, the placement estimate read hold slack high by at most
# 5.6 ps at 99% of the scan inputs, 8.1 ps at 99% of the other register inputs and 9.6 ps at 99% of the register files'
# inputs. On the long nets into the banks it read up to 36 ps high (17.7 ps at the median of the MBIST inputs, 19.6 ps
# at 99% of the lookup and notice inputs); those are left to the ECO stage, which repairs hold against the extraction.
# The 20 ps of release 1.1, set for those nets, gave nearly every scan hop a buffer: 2,888 endpoints and 2,831 hold
# buffers at the clock tree of signoff 5's placement, against 380 and 473 with 8 ps.
export HOLD_SLACK_MARGIN = 8
# Slew and load are repaired with a margin: against estimated wires the repair met the limits, and the extracted
# top then had 89 pins over the 320 ps slew limit, by up to 44% on the router's long nets (top route 1)
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# clock tree: a trunk of the project's own to a tap in each band of registers and to the banks, a tree on each
# band's net, and the bands balanced against each other and against the banks' insertion delay from their views
export PRE_CTS_TCL = $(TOP_DIR)/clock_bands.tcl
export SRAM_CLOCK_PINS = fakeregfile_*/wclk fakeregfile_*/rclk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_DIR)/clock_balance.tcl

# routing: signals to M7, power alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final.tcl

# final: the bank's own layout is merged, and the register files have none
BANK_GDS ?= $(PROJECT_ROOT)/build/flow/rmp_bank/results/asap7/rmp_bank/eco/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
