# CLOCKS ON THE GLOBAL ROUTE
source $::env(FLOW_DIR)/clock_report.tcl
estimate_parasitics -global_routing
clock_slew_report "global route" 5
clock_arrival_report "global route"
clock_load_spacing_report "global route"
