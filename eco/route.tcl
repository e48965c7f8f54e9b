# AN ECO'S ROUTE
# The route that the flow's ECO stage uses on this block (flow/eco.tcl): a
# global route of every net, every signal wire destroyed but those of the
# clock trunk nets whose pins are unchanged since the start, and a detailed
# route from the guides, with the clock gates' V1 keep-outs of the flow's
# route (flow/cut_keepouts.tcl; the finish takes them off). A detailed route
# of only the touched nets left hundreds of thousands of violations in its
# first pass on route-5. Fill and the supply connections follow, and the
# database goes to 5_route.odb of the ECO's build, from which the flow's
# finish writes the final database, its parasitics and the GDS.
# Reads ECO_ROUTE_IN; reports take the prefix ECO_NAME.
set eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/cut_keepouts.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The cells that the change added or removed, from the ECO's cell list
read_db $::env(ECO_ROUTE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set touched [dict create]
set channel [open $::env(ECO_CELLS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  dict set touched [lindex $line 1] 1
}
close $channel
set antennas_before [check_antennas -report_file $reports/${::eco}_antennas_before.log]
set trunk_low_before [clock_trunk_low_wires [clock_trunk_nets] [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]]
utl::info FLW 1040 "Trunk wires below M6 beyond 1 um before the ECO's route: [llength $trunk_low_before] [clock_wire_text [lrange $trunk_low_before 0 6]]"

# GLOBAL ROUTE
# The flow's settings and layer adjustments of its ECO stage
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_report_file $reports/${::eco}_congestion.rpt

# WIRES
# A trunk net keeps its wires when no pin on it belongs to a cell that the
# change added or removed (new registers hang on leaves, which are not trunk
# nets).
set trunk_kept 0
set trunk_names [dict create]
foreach net [clock_trunk_nets] {
  set kept 1
  foreach iterm [$net getITerms] {
    if {[dict exists $touched [[$iterm getInst] getName]]} {
      set kept 0
    }
  }
  if {$kept} {
    dict set trunk_names [$net getName] 1
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $trunk_names [$net getName]]} {
    incr trunk_kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 1041 "ECO route: wires of $destroyed nets destroyed, $trunk_kept trunk nets keep theirs."

# DETAILED ROUTE
add_cut_keepouts
set route_args [list -output_drc $reports/${::eco}_drc.rpt -output_maze $results/maze_${::eco}.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
file delete $reports/${::eco}_drc.rpt
detailed_route {*}$route_args

# FILL
# Each filler cell that the change took out goes back under its own name
# where its sites stayed free; the other gaps get new fill.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set lost 0
set lost_file [open $reports/${::eco}_fillers_lost.txt w]
puts $lost_file "# Filler cells that the ECO ($::eco) took out and could not put back (under new cells), written by eco/route.tcl"
set channel [open $::env(ECO_FILLERS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line name master x y orient
  set object [[ord::get_db] findMaster $master]
  set x1 [expr {$x + [$object getWidth]}]
  set free 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free || [$block findInst $name] ne "NULL"} {
    puts $lost_file [list $name $master]
    incr lost
    continue
  }
  set inst [odb::dbInst_create $block $object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend occupied $y [list $x $x1]
  incr restored
}
close $channel
close $lost_file
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 1044 "ECO fill: $restored filler cells put back in their places, $lost under new cells."
write_db $results/5_route.odb

# RESULT
# The step fails unless the router left no violation, placement is legal,
# every net is routed and no antenna fault is added.
if {![file exists $reports/${::eco}_drc.rpt]} {
  utl::error FLW 1042 "The router wrote no violation report."
}
set channel [open $reports/${::eco}_drc.rpt]
set route_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/${::eco}_antennas.log]
set placement_faults [catch {check_placement -verbose} placement_message]
set unrouted [expr {![design_is_routed]}]
set trunk_low_after [clock_trunk_low_wires [clock_trunk_nets] [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]]
set summary [open $reports/${::eco}_route.rpt w]
puts $summary "Route of the ECO ($::eco), written by eco/route.tcl"
puts $summary "Nets whose wires were destroyed and routed again: $destroyed; trunk nets kept: $trunk_kept"
puts $summary "Router violations left: $route_violations"
puts $summary "Antenna violations: $antennas_before before, $antennas after"
puts $summary "Placement check: [expr {$placement_faults ? "failed: $placement_message" : "clean"}]"
puts $summary "Unrouted nets: [expr {$unrouted ? "present" : "none"}]"
puts $summary "Trunk wires below M6 beyond 1 um: [llength $trunk_low_before] before, [llength $trunk_low_after] after"
foreach wire $trunk_low_after {
  puts $summary "  [clock_wire_text [list $wire]]"
}
close $summary
utl::report [exec cat $reports/${::eco}_route.rpt]
if {$route_violations > 0 || $antennas > $antennas_before || $placement_faults || $unrouted} {
  utl::error FLW 1043 "The ECO's route left the database unclean, see $reports/${::eco}_route.rpt."
}
