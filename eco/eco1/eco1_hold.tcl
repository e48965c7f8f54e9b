# ECO 1: HOLD AND SETUP WHERE THE CHANGE NEEDS THEM
# Times the changed database in one mode (ECO1_MODE, func or shift) with
# parasitics estimated from placement, and mends only the pins that the
# change made: in the functional mode the register inputs that ECO 1
# changed, in the shift mode the scan inputs whose chain link it changed.
# A pin short of its hold margin at either corner gets an SLVT delay cell in
# front of it, of the size that leaves the most of the smaller of its hold
# and setup margins, and a second one where the first is not enough. No
# other cell is touched. Reads ECO1_HOLD_IN, writes ECO1_HOLD_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_HOLD_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(ECO1_MODE)
set ::sdc_mode $mode
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MARGINS
# The flow's hold margins after the tree (HOLD_SLACK_MARGIN for the
# functional mode, the ECO stage's 10 ps for chain links), which cover the
# change from placement estimates to extraction; 5 ps of setup.
set hold_margin [expr {$mode eq "func" ? $::env(HOLD_SLACK_MARGIN) : 10}]
set setup_margin 5
set pins {}
set channel [open $::env(ECO1_HOLD_PINS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend pins $line
}
close $channel

set cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
proc slacks {pin} {
  return [list [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
}
proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set added {}
set lines {}
set count 0
foreach pin $pins {
  if {[llength [get_pins -quiet $pin]] == 0} {
    utl::error FLW 1030 "Pin $pin of the change is not in the database."
  }
  lassign [slacks $pin] hold setup
  set first_hold $hold
  set first_setup $setup
  set inserted 0
  while {$hold < $hold_margin && $inserted < 2} {
    set name eco1_hold_$count
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pin] -location [pin_point $pin] \
      -buffer_name $name -net_name eco1_hold_net_$count
    incr count
    incr inserted
    # insert_buffer appends a number to the name that it is given
    set inst [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
    set name [[$inst getInst] getName]
    lappend added $name
    set best ""
    foreach cell $cells {
      replace_cell $name $cell
      lassign [slacks $pin] trial_hold trial_setup
      set score [expr {min($trial_hold - $hold_margin, $trial_setup - $setup_margin)}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $cell $trial_hold $trial_setup]
      }
    }
    lassign $best score cell hold setup
    replace_cell $name $cell
  }
  lappend lines [format "  %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %d delay cells" \
    $pin $first_hold $hold $first_setup $setup $inserted]
}

# Filler cells come out around each new delay cell (5 um either way along
# the row, two rows up and down), listed in ECO1_FILLERS for the route step,
# which puts back those whose sites stayed free. Only
# the new delay cells may move in legalization.
set window_x [expr {round(5.0 * $dbu)}]
set window_y [expr {round(2.5 * 0.270 * $dbu)}]
set places {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set filler_file [open $::env(ECO1_FILLERS) a]
foreach inst [$block getInsts] {
  if {![llength $places] || [[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  set fx [expr {([$box xMin] + [$box xMax]) / 2}]
  set fy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach place $places {
    if {abs($fx - [lindex $place 0]) <= $window_x && abs($fy - [lindex $place 1]) <= $window_y} {
      puts $filler_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
close $filler_file
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_DIR)/clock_report.tcl
pad_clock_tree
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(ECO1_HOLD_OUT)
set channel [open $::env(ECO1_HOLD_REPORT) w]
puts $channel "# ECO 1 hold and setup of the changed pins in mode $mode, placement estimates, written by eco/eco1/eco1_hold.tcl"
puts $channel "# hold margin $hold_margin ps, setup margin $setup_margin ps; [llength $added] delay cells added: $added"
foreach line $lines {
  puts $channel $line
}
close $channel
utl::report [exec cat $::env(ECO1_HOLD_REPORT)]
