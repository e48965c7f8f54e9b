# Placement density of each macro channel and of the stripe on a placed
# database, and a grid of it for the density picture. Written for the choice
# of the derivative's outline ratio (plan, Derivative n14, Outline); a
# listing, not a check.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] [file rootname [file tail $::env(CHECK_ODB)]].sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# REGIONS
# A channel runs between two neighbouring table memories from the core's
# south edge to the memories' top; the stripe is the core above them.
set rams {}
set ram_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set box [$inst getBBox]
  lappend rams [list [$box xMin] [$box xMax]]
  set ram_top [expr {max($ram_top, [$box yMax])}]
}
set rams [lsort -integer -index 0 $rams]
set regions {}
for {set index 0} {$index < [llength $rams] - 1} {incr index} {
  set west [lindex $rams $index 1]
  set east [lindex $rams [expr {$index + 1}] 0]
  if {$east - $west > 2 * $dbu} {
    lappend regions [list "channel [llength $regions]" $west [$core yMin] $east $ram_top]
  }
}
lappend regions [list stripe [$core xMin] $ram_top [$core xMax] [$core yMax]]

# DENSITY
# Free area is the rows' area inside the region less placement blockages
# and halos, taken as the row sites that lie inside it.
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
set report [open $::env(DENSITY_REPORT) w]
puts $report [format "%-12s %9s %9s %9s %8s" region "width um" "free um2" "cells um2" density]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set cells [expr {$cells + double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
  }
  set scale [expr {double($dbu) * $dbu}]
  puts $report [format "%-12s %9.2f %9.1f %9.1f %7.1f%%" $name [expr {double($x1 - $x0) / $dbu}] \
    [expr {$free / $scale}] [expr {$cells / $scale}] [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]]
}
close $report
utl::report [exec cat $::env(DENSITY_REPORT)]

# DENSITY GRID
# Cell area over bin area in bins of 8 x 8 rows, macros marked -1, for the
# density picture (derivatives/n14/density_picture.py)
if {[info exists ::env(DENSITY_GRID)] && $::env(DENSITY_GRID) ne ""} {
  set bin [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set die [$block getDieArea]
  set columns [expr {([$die dx] + $bin - 1) / $bin}]
  set rows [expr {([$die dy] + $bin - 1) / $bin}]
  set grid [lrepeat [expr {$columns * $rows}] 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set macro [$master isBlock]
    if {!$macro && [$master getType] ne "CORE"} continue
    for {set column [expr {[$box xMin] / $bin}]} {$column <= ([$box xMax] - 1) / $bin} {incr column} {
      for {set row [expr {[$box yMin] / $bin}]} {$row <= ([$box yMax] - 1) / $bin} {incr row} {
        set index [expr {$row * $columns + $column}]
        if {$macro} {
          lset grid $index -1.0
          continue
        }
        set part [expr {double([overlap [$box xMin] [$box xMax] [expr {$column * $bin}] [expr {($column + 1) * $bin}]]) \
          * [overlap [$box yMin] [$box yMax] [expr {$row * $bin}] [expr {($row + 1) * $bin}]] / $bin / $bin}]
        if {[lindex $grid $index] >= 0} {
          lset grid $index [expr {[lindex $grid $index] + $part}]
        }
      }
    }
  }
  set out [open $::env(DENSITY_GRID) w]
  puts $out "$columns $rows [expr {double($bin) / $dbu}]"
  for {set row 0} {$row < $rows} {incr row} {
    puts $out [join [lmap value [lrange $grid [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {format %.3f $value}]]
  }
  close $out
}
