# TIMING AT EACH CORNER
# The stock report reads the extracted SPEF once, which leaves the fast corner
# a few ps off. Each corner gets it here, and the figures go to one report.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set summary [open $::env(REPORTS_DIR)/6_timing_summary.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $summary
report_clock_latency > $::env(REPORTS_DIR)/6_clock_latency.rpt
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/6_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_electrical.rpt

# PICTURE
# Supply nets are hidden so that the signal routing shows.
save_image -width 2000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(REPORTS_DIR)/6_final.png
