# CLOCK TRUNK FIRST
# The detailed router keeps a net to its global route guide only as a cost,
# and routes every net at once. On the trial of the tree with its buffers
# clear of the M7 straps (route-8), trunk nets whose guides lay on M7 left
# them for M5 where signal wires crowded the guide's M7 tracks (a 3.84 um M5
# run of clk_trunk_0_21_net under its own M7 guide, beside a signal's M7
# jog), and joined or left pins below M6 where signal pins crowded them.
# The trunk is therefore routed first, on its own: the other signal nets'
# guides are set aside, so that the router has nothing to route for them,
# and put back for the flow's detailed route, which keeps the trunk's wires
# and routes the rest around them, as it does after an antenna repair.
# Holding the other nets as special nets instead stopped the router
# (DRT-0218, guides not connected).
source $::env(FLOW_DIR)/clock_report.tcl

# The clock gates' own V1 cuts get their keep-outs before any net is routed,
# the trunk's included (flow/cut_keepouts.tcl)
source $::env(FLOW_DIR)/cut_keepouts.tcl
add_cut_keepouts
set block [ord::get_db_block]
set trunk_names [dict create]
foreach net [clock_trunk_nets] {
  dict set trunk_names [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  lappend held [list $net $guides]
  $net clearGuides
}
set trunk_args [list -output_drc $::env(REPORTS_DIR)/5_2_trunk_drc.rpt -verbose 1]
append_env_var trunk_args dbProcessNode -db_process_node 1
append_env_var trunk_args OR_SEED -or_seed 1
append_env_var trunk_args OR_K -or_k 1
append_env_var trunk_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var trunk_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var trunk_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var trunk_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$trunk_args
set restored 0
foreach entry $held {
  lassign $entry net guides
  foreach fields $guides {
    lassign $fields layer via_layer x0 y0 x1 y1 congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
    incr restored
  }
}
set low [clock_trunk_low_wires [clock_trunk_nets] [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]]
utl::info FLW 978 "Trunk routed first: [dict size $trunk_names] nets, [llength $low] wires below M6 beyond 1 um [clock_wire_text [lrange $low 0 4]]; guides of [llength $held] other nets set aside and put back ($restored guides)."
