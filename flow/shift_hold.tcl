source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]

# SHIFT MODE
# The flow times the functional mode, where scan_en is held low, so the
# chains' QN to SI paths got no hold repair. They are repaired here with the
# shift constraints and the built tree, in a session of their own, since an
# input delay with a reference pin can't be replaced in one.
set ::sdc_mode shift
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_report {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::report [format "shift %s, %s: hold WNS %.1f ps, setup WNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  }
}
hold_report "before repair"
report_checks -path_delay min -group_path_count 3 -format end

# Only the chain paths are repaired here. Functional paths got their hold
# repair in the functional mode, and in this mode the paths between the two
# clocks would need hundreds of ps more for the difference between the trees.
set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set data_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]
set_false_path -hold -to $data_inputs
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
# A repair that runs out of buffers keeps what it inserted, and the misses
# that remain show in the report below and at sign-off.
if {[catch {repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -max_buffer_percent 15 -verbose} message]} {
  utl::warn FLW 956 "Shift-mode hold repair stopped: $message"
}
source $::env(FLOW_DIR)/clock_report.tcl
pad_clock_tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement
hold_report "after repair, chain paths alone"

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
