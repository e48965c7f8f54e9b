# TRUNK WIRES BELOW M6
# Lists each trunk wire that the own clock check counts below M6 with the
# facts that sort it by cause: its two nearest pins on the net, the distance
# to the nearest M7 strap, and a class:
#   m5_run  a run on M5, the vertical step that found no M7 track
#   join    a run on M2 to M4 with two of the net's load pins within 3 um of it
#   stub    a run on M2 to M4 beside one pin, a via stack pushed sideways
# With TRUNK_PICTURES set, a zoomed picture of each of the first few wires is
# written there, with the clock nets, straps and cells shown. A report, not a
# check: the own clock check's trunk_layers verdict stands.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set m7_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend m7_straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
proc strap_distance {straps x y} {
  set best 1e9
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    if {$y < $y0 || $y > $y1} continue
    set d [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set best [expr {min($best, $d)}]
  }
  return $best
}

set wires [clock_trunk_low_wires [clock_trunk_nets] [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]]
set counts [dict create m5_run 0 join 0 stub 0]
set out [open $::env(TRUNK_REPORT) w]
puts $out "[llength $wires] trunk wires below M6 beyond 1 um on $::env(CHECK_ODB)"
foreach wire $wires {
  lassign $wire name length layer x y
  set near {}
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [$iterm getAvgXY] found px py
    set d [expr {abs($px / double($dbu) - $x) + abs($py / double($dbu) - $y)}]
    lappend near [list [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]] $d]
    if {![$iterm isOutputSignal]} {
      lappend loads $d
    }
  }
  set near [lsort -real -index 1 $near]
  set loads [lsort -real $loads]
  if {$layer eq "M5"} {
    set class m5_run
  } elseif {[llength $loads] > 1 && [lindex $loads 1] <= 3.0} {
    set class join
  } else {
    set class stub
  }
  dict incr counts $class
  puts $out [format "%-7s %-28s %5.2f um on %s at (%.2f, %.2f), M7 strap %.2f um, nearest %s" $class $name $length $layer $x $y \
    [strap_distance $m7_straps $x $y] [join [lmap entry [lrange $near 0 1] {format "%s %.1f um" {*}$entry}] ", "]]
}
puts $out "By class: [dict get $counts m5_run] M5 runs, [dict get $counts join] joins, [dict get $counts stub] stubs"
close $out
utl::report [exec cat $::env(TRUNK_REPORT)]

if {[info exists ::env(TRUNK_PICTURES)] && $::env(TRUNK_PICTURES) ne ""} {
  file mkdir $::env(TRUNK_PICTURES)
  set index 0
  foreach wire [lrange $wires 0 3] {
    lassign $wire name length layer x y
    save_image -area [list [expr {$x - 6}] [expr {$y - 4}] [expr {$x + 6}] [expr {$y + 4}]] -width 1200 \
      -display_option {Misc/Instances/Names true} -display_option {Nets/Signal false} \
      -display_option {Nets/Clock true} -display_option {Layers/M1 false} -display_option {Layers/V1 false} \
      -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false} \
      $::env(TRUNK_PICTURES)/trunk_wire_$index.png
    incr index
  }
}
