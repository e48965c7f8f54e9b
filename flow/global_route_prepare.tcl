# ROUTING LAYER ADJUSTMENT
# Detailed routing of route-1 began with 14,703 violations, nine in ten of them
# on M2 and M3 beside cell pins, and took almost four hours, while global
# routing had used 7% of the tracks. Global routing now leaves more of M2 and
# M3 free for pin access and takes the longer wires higher.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

# HOLD FROM THE INPUT PORTS
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]
estimate_parasitics -placement
source $::env(FLOW_DIR)/port_hold.tcl

# SCAN ENABLE TREE
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# DESIGN RULES
# Slew and load misses left by the tree and hold repair are mended here on
# placement estimates, with scan_en held at 0, and again after global routing.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
