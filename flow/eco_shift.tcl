source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)

# SHIFT-MODE HOLD ON THE ROUTED DATABASE
# The first of the ECO's sessions. It extracts the router's database once
# (the ECO's main session reads the same SPEF), times the shift mode, and
# chooses a delay cell for every chain link below the margin. It writes no
# database: the chosen cells are inserted by the main session, inside its
# incremental global route, so that they get guides like every other change.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/5_4_route_pre_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $objects/5_4_eco_before.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $objects/5_4_eco_before.spef
}

set ::sdc_mode shift
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]

# Only the chain links are judged, as in the shift-mode repair after the tree:
# functional paths are repaired in the functional mode.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]

# MARGINS
# The session carries both corners with the envelope of their derates, which
# reads hold at FF about 4 ps worse than sign-off's FF alone (route-6: -6.7 ps
# here, -2.5 ps at sign-off on the same paths). A full second detailed route
# moved slack by up to 7 ps. Links keep 10 ps of hold here (route-6: the
# worst link read -13.5 ps here and -9.2 ps at sign-off). Shift-mode setup on
# a link has several ns, and a cell is refused that leaves it under 50 ps.
set hold_margin 10
set setup_floor 50

set misses [dict create]
set others {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[string match */SI $pin]} {
    dict set misses $pin [get_property $path slack]
  } else {
    lappend others $pin
  }
}
utl::info FLW 981 "Shift mode: [dict size $misses] chain links below $hold_margin ps of hold."
foreach bound {0 2 4 6} {
  set below 0
  dict for {pin slack} $misses {
    if {$slack < $bound} {
      incr below
    }
  }
  utl::info FLW 988 "Shift mode: $below chain links below $bound ps."
}
if {[llength $others]} {
  utl::warn FLW 980 "Shift mode: [llength $others] endpoints other than chain links below the margin, not repaired here: [lrange $others 0 9]"
}

# CELL CHOICE
# Each link gets the smallest delay cell that reaches the margin, or failing
# that the one with the best hold that keeps the setup floor.
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set list [open $objects/5_4_eco_shift.txt w]
puts $list "# pin cell hold_before_ps hold_after_ps setup_after_ps (written by flow/eco_shift.tcl)"
set count 0
set chosen_count 0
dict for {pin slack} $misses {
  set name eco_shift_trial_$count
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name eco_shift_trial_net_$count
  # insert_buffer appends a number to the name it is given
  set name [[[[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput] getInst] getName]
  set chosen ""
  set best ""
  foreach cell $cells {
    replace_cell $name $cell
    set hold [get_property [get_pins $pin] slack_min]
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < $setup_floor} break
    set best [list $cell $hold $setup]
    if {$hold >= $hold_margin} {
      set chosen $best
      break
    }
  }
  if {$chosen eq ""} {
    set chosen $best
  }
  if {$chosen eq ""} {
    utl::warn FLW 982 "Shift mode: no delay cell keeps setup at $pin; left as it is."
    remove_buffers [get_cells $name]
  } else {
    lassign $chosen cell hold setup
    replace_cell $name $cell
    puts $list [format "%s %s %.1f %.1f %.1f" $pin $cell $slack $hold $setup]
    incr chosen_count
  }
  incr count
}
close $list
utl::info FLW 983 "Shift mode: cells chosen for $chosen_count of [dict size $misses] links."
