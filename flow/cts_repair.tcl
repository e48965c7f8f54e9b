set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/scan_reorder.tcl

# CONSTRAINTS WITH THE TREE
# The project's SDC is read again so that port budgets count from the mean
# arrival at the registers. ORFS has unset SDC_FILE by this stage. The SDC
# that the earlier stages wrote can hold blanket exceptions from its crossing
# lists, where these matched nothing in the synthesized netlist, so the
# exceptions from the clocks and the reset are cleared first.
foreach from [list [get_clocks clk] [get_clocks hclk] [get_ports rst_n]] {
  unset_path_exceptions -from $from
  unset_path_exceptions -hold -from $from
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_report.tcl
proc tree_report {label} {
  clock_slew_report $label 5
  clock_arrival_report $label
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::report [format "%s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
tree_report "before repair"

# SETUP AND HOLD REPAIR
# Setup repair is bounded, because the trie steps that the placement misses
# stop it from converging. Hold is repaired with the margin at both corners.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
# The platform bars every fractional-drive cell, the HB delay cells too. Hold
# repair takes them, since one of them stands for several buffers on the
# short paths into the memories and along the chains.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK SLEW
# The tree's cells are chosen for 5 ps below the grade's clock slew limit on
# placement estimates, which leaves room for the routed wire. A driver of a
# pin still over that is sized up.
set ladders [list [list BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]]
set resized [clock_slew_repair 5 $ladders]
utl::info FLW 974 "[llength $resized] clock tree drivers sized up for slew: $resized"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
tree_report "after repair"

# TRUNK RULE
# Nets that drive only tree buffers are the trunk. Global routing keeps them on
# the trunk layers, and they get double spacing there. ASAP7's width table
# allows no double width on M6 and M7.
set trunk_layers $::env(GRADE_CLOCK_TRUNK_LAYERS)
create_ndr -name clock_trunk -spacing [list [join $trunk_layers :] 0.064]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk 0
set mixed {}
foreach port {clk hclk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set buffers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        incr buffers
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        incr others
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      }
    }
    if {$buffers > 0 && $others == 0} {
      $net setNonDefaultRule $trunk_rule
      incr trunk
    } elseif {$buffers > 0} {
      lappend mixed [$net getName]
    }
  }
}
utl::info FLW 953 "$trunk trunk nets on [join $trunk_layers { and }] with double spacing, [llength $mixed] nets drive both buffers and sinks: [lrange $mixed 0 9]"
