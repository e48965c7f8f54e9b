# V1 KEEP-OUTS AT THE CLOCK GATES
# Every ICG cell of the library has V1 cuts of its own, in its pins (CLK,
# GCLK, ENA, SE) and its obstructions. The router's rules hold 18 nm between
# V1 cuts, while the kit's rule V1.S.2 wants 23 nm corner to corner between
# two cuts with M2 end caps. On the clean build of 627cc7e (eco-6) the router
# put its V1 on the M1 finger of eleven clock gates' CLK pins and one GCLK
# pin 18.0 to 20.6 nm from the cell's own cut, and sign-off's drc found two
# of them. The tree uses these cells as gate clones, which stock blocks do
# not, so the flow puts a V1 routing obstruction over each of the cell's own
# cuts, grown by CUT_KEEPOUT_MARGIN on every side: the router then keeps its
# 18 nm from the grown box, at least 27 nm from the cut itself. The pins keep
# their M2 shapes for access. The obstructions are taken off again before
# the final database is written.
set ::cut_keepout_margin 0.009

# A master's rectangle in the design's coordinates, for the orientations
# that rows give (R0, MX, MY, R180)
proc cut_keepout_place {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set ox [$box xMin]
  set oy [$box yMin]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX { return [list [expr {$ox + $x0}] [expr {$oy + $h - $y1}] [expr {$ox + $x1}] [expr {$oy + $h - $y0}]] }
    MY { return [list [expr {$ox + $w - $x1}] [expr {$oy + $y0}] [expr {$ox + $w - $x0}] [expr {$oy + $y1}]] }
    R180 { return [list [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}] [expr {$ox + $w - $x0}] [expr {$oy + $h - $y0}]] }
    default { utl::error FLW 990 "Cut keep-out: [$inst getName] has orientation [$inst getOrient]." }
  }
}

# The V1 rectangles of a master, its pins' and its obstructions'
proc cut_keepout_master_cuts {master layer} {
  set rects {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rects
}

proc add_cut_keepouts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set grow [expr {round($::cut_keepout_margin * [$block getDbUnitsPerMicron])}]
  set cuts [dict create]
  set cells 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match ICG* $name]} continue
    if {![dict exists $cuts $name]} {
      dict set cuts $name [cut_keepout_master_cuts $master $layer]
    }
    incr cells
    foreach rect [dict get $cuts $name] {
      lassign [cut_keepout_place $inst {*}$rect] x0 y0 x1 y1
      odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]
      incr count
    }
  }
  utl::info FLW 991 "V1 keep-outs: $count over the own cuts of $cells clock gates, grown by $::cut_keepout_margin um."
  return $count
}

proc remove_cut_keepouts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set count 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  utl::info FLW 992 "V1 keep-outs removed: $count."
  return $count
}
