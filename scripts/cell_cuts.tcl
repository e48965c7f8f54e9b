# Router V1 cuts inside cells that draw V1 cuts of their own, with the gap to
# the nearest of the cell's cuts (dx, dy and corner distance). A listing for
# finding causes, with no verdict: the kit's spacing rules are judged by the
# sign-off's drc alone. Used for the V1.S.2 markers of eco-6 (design review,
# C18). make cell_cuts CHECK_ODB=... [CUTS_REPORT=...]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set v1 [[ord::get_db_tech] findLayer V1]
set listing_limit 30

# The V1 rectangles of a master, its pins' and its obstructions', with the
# pin's name or OBS
proc master_cuts {master layer} {
  set rects {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] OBS]
    }
  }
  return $rects
}

# A master's rectangle in the design's coordinates
proc place_rect {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set ox [$box xMin]
  set oy [$box yMin]
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX { return [list [expr {$ox + $x0}] [expr {$oy + $h - $y1}] [expr {$ox + $x1}] [expr {$oy + $h - $y0}]] }
    MY { return [list [expr {$ox + $w - $x1}] [expr {$oy + $y0}] [expr {$ox + $w - $x0}] [expr {$oy + $y1}]] }
    R180 { return [list [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}] [expr {$ox + $w - $x0}] [expr {$oy + $h - $y0}]] }
    default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
}

set cuts [dict create]
set by_pin [dict create]
set by_gap [dict create]
set close {}
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
      set cut {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $v1} {
          set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$cut eq ""} {
        error "via [$via getName] of [$net getName] has no V1 box"
      }
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
      lassign $cut a b c d
      set c0 [expr {$cx + $a}]
      set d0 [expr {$cy + $b}]
      set c1 [expr {$cx + $c}]
      set d1 [expr {$cy + $d}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set bb [$inst getBBox]
        if {$cx < [$bb xMin] || $cx > [$bb xMax] || $cy < [$bb yMin] || $cy > [$bb yMax]} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $cuts $name]} {
          dict set cuts $name [master_cuts $master $v1]
        }
        if {![llength [dict get $cuts $name]]} continue
        set best ""
        foreach rect [dict get $cuts $name] {
          lassign [place_rect $inst {*}[lrange $rect 0 3]] x0 y0 x1 y1
          set dx [expr {max(0, max($x0 - $c1, $c0 - $x1))}]
          set dy [expr {max(0, max($y0 - $d1, $d0 - $y1))}]
          set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $dx $dy [lindex $rect 4]]
          }
        }
        lassign $best gap dx dy owner
        set pin "$name [[$iterm getMTerm] getName]"
        dict incr by_pin $pin
        set key [format "%s, dx %d dy %d nm" [expr {[string match ICG* $name] ? "clock gate" : "other cell"}] \
          [expr {round($dx * 1000.0 / $dbu)}] [expr {round($dy * 1000.0 / $dbu)}]]
        if {$gap * 1000.0 / $dbu < 30} {
          dict incr by_gap $key
          if {[string match ICG* $name]} {
            lappend close [format "%-44s %-5s %-28s at (%.3f, %.3f), gap %.1f nm to its %s cut (dx %d, dy %d)" \
              [$inst getName] [[$iterm getMTerm] getName] [$net getName] [expr {double($cx) / $dbu}] \
              [expr {double($cy) / $dbu}] [expr {$gap * 1000.0 / $dbu}] $owner \
              [expr {round($dx * 1000.0 / $dbu)}] [expr {round($dy * 1000.0 / $dbu)}]]
          }
        }
      }
    }
  }
}

set report [open $::env(CUTS_REPORT) w]
puts $report "Router V1 cuts inside cells with V1 cuts of their own, $::env(CHECK_ODB)"
puts $report "By master and pin:"
foreach {pin count} [lsort -stride 2 -index 0 $by_pin] {
  puts $report [format "  %-36s %6d" $pin $count]
}
puts $report "Within 30 nm of the cell's own cut, by gap:"
foreach {key count} [lsort -stride 2 -index 0 $by_gap] {
  puts $report [format "  %-36s %6d" $key $count]
}
puts $report "Clock gates' cuts within 30 nm ([llength $close]):"
foreach line [lrange $close 0 [expr {$listing_limit - 1}]] {
  puts $report "  $line"
}
close $report
puts [exec cat $::env(CUTS_REPORT)]
