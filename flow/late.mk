# LATER STAGES
export HOLD_SLACK_MARGIN = 20
# A chain link is a short net between neighbours on one clock leaf, whose
# hold changes little from placement to extraction (route-2 kept +19.9 ps at
# FF of its 20 ps). With the functional margin nearly every link of 7,784
# took a delay cell, so shift-mode hold is repaired to a smaller margin.
export SHIFT_HOLD_SLACK_MARGIN = 5
export SKIP_CTS_REPAIR_TIMING = 1

# CLOCK TREE
# Both trees are built by flow/clock_tree.tcl before the tree builder runs,
# which then finds one root buffer on each clock port and builds nothing. Each
# clock gate is cloned for every cluster of up to 16 of its registers within
# 20 um and placed among them as an ICGx8DC, which drives its cluster without
# buffers. Free-running registers get a leaf buffer per cluster of 16 within
# 40 um, and each memory clock pin a buffer beside it. Branch and trunk levels
# are clustered by load (pins and a wire estimate at M6, in fF) and span (um).
# The clock cells are SLVT: a level of BUFx16f_SL takes about 33 ps at 30 fF
# at SS against 44 ps for BUFx24_L, and the tree has nine of them.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export CLOCK_GATE_MASTER = ICGx8DC_ASAP7_75t_SL
export CLOCK_LEAF_MASTER = BUFx12f_ASAP7_75t_SL
export CLOCK_LEAF_DIAMETER = 40
export CLOCK_BRANCH_MASTER = BUFx16f_ASAP7_75t_SL
export CLOCK_BRANCH_LOAD = 40
export CLOCK_BRANCH_DIAMETER = 50
export CLOCK_TRUNK_MASTER = BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_MASTER = BUFx24_ASAP7_75t_SL
export CLOCK_ROOT_SPAN = 80
export CLOCK_TRUNK_LEVELS = 40:60 40:120 40:240 40:1000 40:1000 40:1000 40:1000
export CLOCK_WIRE_CAP = 0.176
# Tree buffers keep their pins 0.75 um from every M7 strap, the pins of one
# trunk net 4 um apart, and four free sites on either side (plan, Clock
# trees).
export CLOCK_M7_CLEARANCE = 0.75
export CLOCK_SIBLING_SPACING = 4.0
export CLOCK_TREE_PADDING = 4
export CTS_ARGS = -clk_nets "clk hclk"
# Setup repair after the tree takes every failing endpoint, now that the
# placement meets timing with ideal clocks.
export TNS_END_PERCENT = 100
export SETUP_REPAIR_ITERATIONS = 1000

# ROUTING
# Design rules and timing are repaired again on the global route's
# parasitics. The slew margin covers the rise from routing estimates to
# extraction: with 15% route-5 still had four long nets (50 to 122 um) at
# 90.3 to 112.1 ps after extraction.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
# The clock trunk is routed on its own ahead of the other nets.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_trunk.tcl

# FINISH
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
