# CONSTRAINTS OF AN ECO'S FINAL DATABASE
# The finish copies the stage SDC that the ECO took over from its start,
# whose exceptions list the start's cells and so can miss a new cell (ECO 1's
# new synchronizer's first stage, u_error.toggle_sync.first, lost its bound).
# The ECO's final SDC is therefore written again from the project's
# constraints in the functional mode, on the final database with its
# extracted parasitics at both corners (the port budgets follow the clock
# arrivals, as in the flow's stages), and the timing summary is taken again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set ::sdc_mode func
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/6_final.sdc
set summary [open $::env(REPORTS_DIR)/6_timing_summary.rpt w]
puts $summary "# Written by eco/sdc.tcl with the ECO's own constraints"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/6_worst_paths.rpt
utl::report [exec cat $::env(REPORTS_DIR)/6_timing_summary.rpt]
