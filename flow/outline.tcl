source $::env(FLOW_DIR)/macro_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]

# CORE FROM THE MACRO ROW
# The outline is fixed at the size of the RTL freeze (die 437.51 x 245.16 um):
# whole macros on the site grid plus equal channels of MACRO_CHANNEL, so the
# row fills the core from edge to edge, and CORE_ROWS rows. The synthesized
# area above only reports the starting utilization.
set ram [[ord::get_db] findMaster fakeram7_2048x39]
set ram_pitch [expr {ceil([$ram getWidth] / ($site_width * $dbu)) * $site_width}]
set ram_count [expr {2 + $::env(NODE_MACROS)}]
set channels [llength [macro_row_groups]]
set channel $::env(MACRO_CHANNEL)
set core_width [expr {$ram_count * $ram_pitch + $channels * $channel}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# DIE
# The margin is a whole number of rows and of M4 tracks (2.16 um), so
# macros that stand on the core edge keep their pins on track.
set margin 2.16
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 901 [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (ratio %.3f, utilization %.1f%%), %d channels of %.3f um." \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] $utilization $channels $channel]
