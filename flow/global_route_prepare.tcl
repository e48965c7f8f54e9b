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

# OUTPUT PORT DRIVERS
# The chain tails chosen after the tree can stand far from their scan_out
# pins, while the buffer that drives each port stays where the first stitch
# left it. On route-4 that buffer drove 211 um of wire to scan_out[0] (186 ps
# of slew after extraction), which no repair touched. A port buffer more than
# 20 um from its pin is moved beside it, so that the long wire lies ahead of
# the buffer, where the repair below splits it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved_drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$buffer getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= 20 * $dbu} continue
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  lappend moved_drivers [$bterm getName]
}
utl::info FLW 964 "[llength $moved_drivers] output port buffers moved beside their pins: $moved_drivers"

# TREE PADDING
# Kept through this stage's legalizations, the repair's after global routing
# among them
source $::env(FLOW_DIR)/clock_report.tcl
pad_clock_tree

# DESIGN RULES
# Slew and load misses left by the tree and hold repair are mended here on
# placement estimates, with scan_en held at 0, and again after global routing.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
