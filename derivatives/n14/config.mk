# SOURCES
# The derivative's RTL is the patched copy that make n14_src writes.
N14_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
N14_RTL_DIR := $(abspath $(N14_DIR)/../../build/n14/src/rtl)
export VERILOG_FILES = $(N14_RTL_DIR)/lpm_pkg.sv $(filter-out %/lpm_pkg.sv,$(sort $(wildcard $(N14_RTL_DIR)/*.sv)))
export NODE_MACROS = 14

include $(N14_DIR)/../../flow/config.mk

# FLOORPLAN
# Sized on the derivative's first synthesis (plan, Derivative n14, Outline):
# 5,059 um2 of cells and 56,158 um2 of macros at 52% give a core of about
# 117,700 um2, here 460.08 x 255.69 um at a ratio of 1.80, with 16 table
# memories and eight channels of 311 sites across it. Of the trial
# placements at 1.80 and 1.90, 1.80 had the shorter wire and the better
# slack, and its narrower channels were no fuller than 9%.
export MACRO_CHANNEL = 16.794
export CORE_ROWS = 947

# LATER STAGES
# The derivative's own settings of the routing and finishing stages,
# read by those stages alone
ifeq ($(FLOW_STAGE),late)
-include $(N14_DIR)/route.mk
endif
