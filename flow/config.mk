export DESIGN_NAME = andrias_lpm
export DESIGN_NICKNAME = andrias_lpm
export PLATFORM = asap7

# SOURCES
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export REPO_DIR := $(abspath $(FLOW_DIR)/..)
export VERILOG_FILES ?= $(REPO_DIR)/rtl/lpm_pkg.sv $(filter-out %/lpm_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(REPO_DIR)/constraints/andrias_lpm.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
-include $(REPO_DIR)/build/grade/grade.mk

# MACROS
export NODE_MACROS ?= 12
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT comes first because the first flavour gives the flops, ties, taps and
# clock buffers. SLVT is kept out of synthesis and reached only by the
# resizer's Vt swap on failing paths, which holds it under a quarter of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SYNTH_EXCLUDED_VT = SL

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
# State registers keep the RTL's encoding. Recoded to one-hot, the engine's
# return registers had no counterpart in the RTL for the register-by-register
# comparison, which then failed every register they feed.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 1
export ADDER_MAP_FILE =
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# The outline is fixed at the RTL freeze: die 437.51 x 245.16 um, core of
# 892 rows and 14 table memories with seven channels of 21.168 um (aspect
# 1.80). FLOORPLAN_UTILIZATION is the starting utilization that the floorplan
# check expects of the synthesized netlist in that core.
export MACRO_CHANNEL = 21.168
export CORE_ROWS = 892
export FLOORPLAN_UTILIZATION = 52
export MINIMUM_CHANNEL = 14
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Scan flops are swapped in before the grid, while the rows are still free
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
# Routability mode stays off: the global route estimate leaves no overflow
# with 5% of the resources used, and its cell inflation only spreads the
# logic of each trie step.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Each level stage's registers are held in the channel of its macros through
# global placement, which keeps the trie steps short. They are released
# afterwards, and the chains are stitched by location ahead of repair_design,
# which then buffers scan_en and the chain nets.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stage_anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# LATER STAGES
# The project's SDC is read again after the tree, and the scan swap reads it
# in the floorplan. Clock nets are routed from M6 up.
export PROJECT_SDC_FILE := $(SDC_FILE)
export MIN_CLK_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1

# Settings of the clock tree, routing and finishing stages are read by those
# stages alone, so a change there reruns neither synthesis nor placement.
ifeq ($(FLOW_STAGE),late)
include $(FLOW_DIR)/late.mk
endif
