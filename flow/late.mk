# LATER STAGES
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1

# CLOCK TREE
# The tree is built on the port nets with the macros' clock pins taken off,
# which are hung on the register tree afterwards. Timing is repaired once the
# project's SDC has been read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export CTS_BUF_DISTANCE = 60
# Setup repair after the tree takes every failing endpoint, now that the
# placement meets timing with ideal clocks.
export TNS_END_PERCENT = 100
export SETUP_REPAIR_ITERATIONS = 1000

# ROUTING
# Design rules and timing are repaired again on the global route's
# parasitics. The slew margin covers the rise from routing estimates to
# extraction, where route-2 gained 68 slew misses.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl

# FINISH
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
