# CLOCK TRUNK DRAWN AND HELD
# The trunk is routed first and alone by the released trunk pass
# (flow/detail_route_trunk.tcl). Each run below the lowest trunk layer
# longer than 1 um that it leaves (a via stack pushed sideways, a junction
# of two loads, a vertical step on M5) is then redrawn: the run is taken out
# and its two sides are joined again on M6 and M7, from the nearest node at
# M6 or above on each side or from a straight via stack with pads of the
# minimum area. A join is kept only if its new cuts stand clear of the net's
# own cuts and its shapes clear of other nets and the supplies, and a net
# whose redrawn wire the router's rule checker faults in its window goes
# back to its routed wire.
# From then on every detailed_route of the session holds the trunk: each
# trunk net's wire is copied shape for shape into one special wire, the net
# is made special, its wire set aside and its guides cleared, and after the
# route all four are undone. The router neither routes nor repairs a special
# net's wires and keeps the other nets clear of them. Holding the trunk
# only for the route matters: extraction gives a special net no wire
# parasitics (release 1.4's final database: clk insertion 332.7 ps with the
# trunk's wires, 234.4 ps with special wires alone, 393.5 ps with both).
# As the derivative's PRE_DETAIL_ROUTE_TCL it runs the trunk pass, the
# redraw and the hold. As the ECO stage's RUN_SCRIPT, with
# TRUNK_DRAW_HOLD_ONLY = 1 and TRUNK_DRAW_THEN = flow/eco.tcl, it only holds
# the trunk, through the ECO's route.
source $::env(FLOW_DIR)/clock_report.tcl

# WIRE GRAPH
# A net's wire as nodes (x, y, routing level) and edges (segments and vias),
# with the patches that hang on nodes. The router writes each segment, via
# and patch as a path of its own, and so does tg_encode; shapes join by their
# end points.
proc tg_key {x y level} { return "$x,$y,$level" }

proc tg_decode {net} {
  set g [dict create nodes {} edges {} adj {} patches {} rects {} next 0]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set level [[$path cget -layer] getRoutingLevel]
    set cur [tg_node g [$point getX] [$point getY] $level]
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set point [$piece cget -point]
      set x [$point getX]
      set y [$point getY]
      lassign [split $cur ,] cx cy clevel
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { utl::error FLW 996 "Trunk redraw: [$net getName] has a block via." }
        set b [[$via getBottomLayer] getRoutingLevel]
        set t [[$via getTopLayer] getRoutingLevel]
        set next [tg_node g $x $y [expr {$clevel == $b ? $t : $b}]]
        tg_edge g via $cur $next $via
      } elseif {$x == $cx && $y == $cy} {
        set next $cur
      } else {
        set next [tg_node g $x $y $clevel]
        set id [tg_edge g seg $cur $next [$shape getTechLayer]]
        dict set g rects $id [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set cur $next
    }
  }
  tg_patches g [$net getWire]
  return $g
}

# Patches (RECT operations), which the path iterator does not give, read
# from the wire's operations: each is an offset rectangle from the point
# before it, on that point's layer
proc tg_patches {gname wire} {
  upvar $gname g
  set tech [ord::get_db_tech]
  set layer ""
  set x 0
  set y 0
  set at [dict create]
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    set op [$wire getOpcode $i]
    set code [expr {$op & 0x1F}]
    set value [$wire getData $i]
    switch $code {
      0 - 1 - 13 { set layer [odb::dbTechLayer_getTechLayer $tech $value] }
      2 { lassign [dict get $at $value] x y layer }
      4 { set x $value }
      5 { set y $value }
      8 {
        set via [odb::dbTechVia_getTechVia $tech $value]
        set layer [expr {$op & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      7 { utl::error FLW 998 "Trunk redraw: [[$wire getNet] getName] has a block via." }
      14 {
        set level [$layer getRoutingLevel]
        set rect [list $value [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        tg_append g patches [tg_node g $x $y $level] $rect
      }
    }
    dict set at $i [list $x $y $layer]
  }
}

# Segments are split at every node of their level that lies inside them, so
# that a via landing on a run joins it in the graph
proc tg_split {gname} {
  upvar $gname g
  set byLevel [dict create]
  dict for {node fields} [dict get $g nodes] {
    dict lappend byLevel [lindex $fields 2] $node
  }
  set splits 0
  foreach id [dict keys [dict get $g edges]] {
    lassign [dict get $g edges $id] type a b layer
    if {$type ne "seg"} continue
    lassign [split $a ,] ax ay level
    lassign [split $b ,] bx by
    set inner {}
    foreach n [dict get $byLevel $level] {
      if {$n eq $a || $n eq $b} continue
      lassign [split $n ,] x y
      if {$ay == $by && $y == $ay && $x > min($ax, $bx) && $x < max($ax, $bx)} {
        lappend inner [list $n [expr {abs($x - $ax)}]]
      } elseif {$ax == $bx && $x == $ax && $y > min($ay, $by) && $y < max($ay, $by)} {
        lappend inner [list $n [expr {abs($y - $ay)}]]
      }
    }
    if {$inner eq ""} continue
    set rect [dict get $g rects $id]
    set half [expr {[$layer getWidth] / 2}]
    tg_remove_edge g $id
    set chain [concat [list $a] [lmap entry [lsort -integer -index 1 $inner] {lindex $entry 0}] [list $b]]
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      set p [lindex $chain $i]
      set q [lindex $chain [expr {$i + 1}]]
      lassign [split $p ,] px py
      lassign [split $q ,] qx qy
      lassign $rect x0 y0 x1 y1
      if {$ay == $by} {
        set lo [expr {$i == 0 ? ($ax < $bx ? $x0 : $x1) : $px}]
        set hi [expr {$i == [llength $chain] - 2 ? ($ax < $bx ? $x1 : $x0) : $qx}]
        set piece [list [expr {min($lo, $hi, $px - $half, $qx - $half)}] $y0 [expr {max($lo, $hi, $px + $half, $qx + $half)}] $y1]
        if {$i == 0} { lset piece [expr {$ax < $bx ? 0 : 2}] [expr {$ax < $bx ? $x0 : $x1}] }
        if {$i == [llength $chain] - 2} { lset piece [expr {$ax < $bx ? 2 : 0}] [expr {$ax < $bx ? $x1 : $x0}] }
      } else {
        set piece [list $x0 [expr {min($py, $qy) - $half}] $x1 [expr {max($py, $qy) + $half}]]
        if {$i == 0} { lset piece [expr {$ay < $by ? 1 : 3}] [expr {$ay < $by ? $y0 : $y1}] }
        if {$i == [llength $chain] - 2} { lset piece [expr {$ay < $by ? 3 : 1}] [expr {$ay < $by ? $y1 : $y0}] }
      }
      set new [tg_edge g seg $p $q $layer]
      dict set g rects $new $piece
    }
    incr splits
  }
  return $splits
}

proc tg_append {gname key sub value} {
  upvar $gname g
  set list {}
  if {[dict exists $g $key $sub]} {
    set list [dict get $g $key $sub]
  }
  lappend list $value
  dict set g $key $sub $list
}

proc tg_node {gname x y level} {
  upvar $gname g
  set key [tg_key $x $y $level]
  if {![dict exists $g nodes $key]} {
    dict set g nodes $key [list $x $y $level]
    dict set g adj $key {}
  }
  return $key
}

proc tg_edge {gname type a b obj} {
  upvar $gname g
  set id [dict get $g next]
  dict set g next [expr {$id + 1}]
  dict set g edges $id [list $type $a $b $obj]
  tg_append g adj $a $id
  tg_append g adj $b $id
  return $id
}

proc tg_remove_edge {gname id} {
  upvar $gname g
  lassign [dict get $g edges $id] type a b
  dict unset g edges $id
  foreach n [list $a $b] {
    set list [dict get $g adj $n]
    dict set g adj $n [lsearch -all -inline -not -exact $list $id]
  }
}

proc tg_other {edge node} {
  lassign $edge type a b
  return [expr {$a eq $node ? $b : $a}]
}

proc tg_length {g id} {
  lassign [dict get $g edges $id] type a b
  lassign [split $a ,] ax ay
  lassign [split $b ,] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A run's length as the own clock check counts it: the longer side of its
# shape less the layer's width
proc tg_run {g id} {
  lassign [dict get $g edges $id] type a b layer
  if {![dict exists $g rects $id]} {
    return [tg_length $g $id]
  }
  lassign [dict get $g rects $id] x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0) - [$layer getWidth]}]
}

# Nodes at the lowest trunk level or above within a wire distance of a node
proc tg_anchors {g start lowest reach} {
  set dist [dict create $start 0]
  set queue [list $start]
  set found {}
  while {$queue ne ""} {
    set n [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set d [dict get $dist $n]
    if {[lindex [split $n ,] 2] >= $lowest} {
      lappend found [list $n $d]
    }
    foreach id [dict get $g adj $n] {
      set m [tg_other [dict get $g edges $id] $n]
      set nd [expr {$d + [tg_length $g $id]}]
      if {$nd > $reach} continue
      if {![dict exists $dist $m] || [dict get $dist $m] > $nd} {
        dict set dist $m $nd
        lappend queue $m
      }
    }
  }
  return [lsort -integer -index 1 $found]
}

proc tg_component {g start} {
  set seen [dict create $start 1]
  set queue [list $start]
  while {$queue ne ""} {
    set n [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach id [dict get $g adj $n] {
      set m [tg_other [dict get $g edges $id] $n]
      if {![dict exists $seen $m]} {
        dict set seen $m 1
        lappend queue $m
      }
    }
  }
  return [dict keys $seen]
}

# Via stack from a node below the lowest trunk level straight up to it, the
# last cut on the track of that level nearest to the node
proc tg_stack {gname start lowest track} {
  upvar $gname g
  set tech [ord::get_db_tech]
  lassign [split $start ,] x y level
  set cur $start
  for {set l $level} {$l < $lowest} {incr l} {
    if {$l == $lowest - 1 && $y != $track} {
      set next [tg_node g $x $track $l]
      tg_edge g seg $cur $next [$tech findRoutingLayer $l]
      set cur $next
      set y $track
    }
    set next [tg_node g $x $y [expr {$l + 1}]]
    tg_edge g via $cur $next [tg_via $l]
    set cur $next
  }
  return $cur
}

proc tg_via {bottom} {
  foreach via [[ord::get_db_tech] getVias] {
    if {[[$via getBottomLayer] getRoutingLevel] == $bottom && [[$via getTopLayer] getRoutingLevel] == $bottom + 1} {
      return $via
    }
  }
  utl::error FLW 997 "Trunk redraw: no via above routing level $bottom."
}

# A pad of the layer's width and minimum area along its direction, centred
# on a stack's cut
proc tg_min_area_patch {level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  set w [$layer getWidth]
  set half [expr {int(ceil([$layer getArea] * 1e6 / $w / 2.0)) + 1}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list [expr {-$half}] [expr {-$w / 2}] $half [expr {$w / 2}]]
  }
  return [list [expr {-$w / 2}] [expr {-$half}] [expr {$w / 2}] $half]
}

proc tg_pitch {level} {
  return [[[ord::get_db_tech] findRoutingLayer $level] getPitch]
}

proc tg_track {level coordinate} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set best ""
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  foreach t $tracks {
    if {$best eq "" || abs($t - $coordinate) < abs($best - $coordinate)} {
      set best $t
    }
  }
  return $best
}

# Join two nodes at the lowest trunk level (horizontal) or the one above it
# (vertical): a run on the lower, or a vertical run on the upper with vias
proc tg_join {gname a b lowest} {
  upvar $gname g
  set tech [ord::get_db_tech]
  set upper [expr {$lowest + 1}]
  lassign [split $a ,] xa ya la
  lassign [split $b ,] xb yb lb
  if {$la == $lowest && $lb == $lowest && $ya == $yb} {
    tg_edge g seg $a $b [$tech findRoutingLayer $lowest]
    return
  }
  if {$la == $upper && $lb == $upper && $xa == $xb} {
    tg_edge g seg $a $b [$tech findRoutingLayer $upper]
    return
  }
  if {$la == $lowest && $lb == $upper} {
    lassign [list $a $b $xa $ya $la $xb $yb $lb] b a xb yb lb xa ya la
  }
  set cur $a
  if {$la == $lowest} {
    set cur [tg_node g $xa $ya $upper]
    tg_edge g via $a $cur [tg_via $lowest]
  }
  if {$ya != $yb} {
    set next [tg_node g $xa $yb $upper]
    tg_edge g seg $cur $next [$tech findRoutingLayer $upper]
    set cur $next
  }
  if {$lb == $upper && $xb == $xa} {
    return
  }
  set next [tg_node g $xa $yb $lowest]
  tg_edge g via $cur $next [tg_via $lowest]
  set cur $next
  if {$xa != $xb} {
    set next [tg_node g $xb $yb $lowest]
    tg_edge g seg $cur $next [$tech findRoutingLayer $lowest]
    set cur $next
  }
  if {$lb == $upper} {
    tg_edge g via $cur $b [tg_via $lowest]
  }
}

# Cost of a join: wire length and 500 dbu a new via
proc tg_join_cost {a b lowest} {
  lassign [split $a ,] xa ya la
  lassign [split $b ,] xb yb lb
  set upper [expr {$lowest + 1}]
  if {$la == $lowest && $lb == $lowest && $ya == $yb} { return [expr {abs($xa - $xb)}] }
  if {$la == $upper && $lb == $upper && $xa == $xb} { return [expr {abs($ya - $yb)}] }
  set vias [expr {($la == $lowest) + ($lb == $lowest) + ($la == $upper && $lb == $upper && $xa != $xb ? 2 : 0)}]
  return [expr {abs($xa - $xb) + abs($ya - $yb) + 500 * $vias}]
}

# New via cuts that would stand beside a cut of the same net on the same
# layer, closer than a cut pitch and not on it
proc tg_cut_clash {g trial first} {
  dict for {id edge} [dict get $trial edges] {
    if {$id < $first || [lindex $edge 0] ne "via"} continue
    lassign [split [lindex $edge 1] ,] x y
    set cut [[[lindex $edge 3] getBottomLayer] getRoutingLevel]
    dict for {old other} [dict get $g edges] {
      if {[lindex $other 0] ne "via"} continue
      if {[[[lindex $other 3] getBottomLayer] getRoutingLevel] != $cut} continue
      lassign [split [lindex $other 1] ,] ox oy
      set d [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$d > 0 && $d < 100} {
        return 1
      }
    }
  }
  return 0
}

# Every node of the new edges below the upper trunk level whose runs on its
# level are shorter than the minimum area asks gets a pad of that area
proc tg_pad {gname first lowest} {
  upvar $gname g
  set tech [ord::get_db_tech]
  set nodes [dict create]
  dict for {id edge} [dict get $g edges] {
    if {$id < $first} continue
    dict set nodes [lindex $edge 1] 1
    dict set nodes [lindex $edge 2] 1
  }
  foreach node [dict keys $nodes] {
    lassign [split $node ,] x y level
    if {$level < 2 || $level > $lowest} continue
    set layer [$tech findRoutingLayer $level]
    set run 0
    foreach id [dict get $g adj $node] {
      if {[lindex [dict get $g edges $id] 0] eq "seg"} {
        set run [expr {$run + [tg_length $g $id]}]
      }
    }
    if {$run * [$layer getWidth] >= [$layer getArea] * 1e6} continue
    tg_append g patches $node [tg_min_area_patch $level]
  }
}

# Shapes of a graph's edges and patches from an edge id on, by layer name
proc tg_shapes {g first} {
  set shapes {}
  set nodes [dict create]
  dict for {id edge} [dict get $g edges] {
    if {$id < $first} continue
    lassign $edge type a b obj
    dict set nodes $a 1
    dict set nodes $b 1
    lassign [split $a ,] ax ay
    lassign [split $b ,] bx by
    if {$type eq "via"} {
      foreach box [$obj getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$ax + [$box xMin]}] [expr {$ay + [$box yMin]}] \
          [expr {$ax + [$box xMax]}] [expr {$ay + [$box yMax]}]]
      }
    } else {
      set h [expr {[$obj getWidth] / 2}]
      lappend shapes [list [$obj getName] [expr {min($ax, $bx) - $h}] [expr {min($ay, $by) - $h}] \
        [expr {max($ax, $bx) + $h}] [expr {max($ay, $by) + $h}]]
    }
  }
  foreach node [dict keys $nodes] {
    if {![dict exists $g patches $node]} continue
    lassign [split $node ,] x y level
    set name [[[ord::get_db_tech] findRoutingLayer $level] getName]
    foreach rect [dict get $g patches $node] {
      lassign $rect x0 y0 x1 y1
      lappend shapes [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $shapes
}

# Shapes of other nets and of the supplies within a window, by layer name
proc tg_obstacles {net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set found {}
  foreach other [$block getNets] {
    if {$other eq $net} continue
    if {[$other isSpecial]} {
      foreach swire [$other getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] vx vy
            foreach part [$via getBoxes] {
              lappend found [list [[$part getTechLayer] getName] [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
            }
          } else {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      continue
    }
    set wire [$other getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set box [$via getBBox]
          set vx [expr {[$shape xMin] - [$box xMin]}]
          set vy [expr {[$shape yMin] - [$box yMin]}]
          foreach part [$via getBoxes] {
            lappend found [list [[$part getTechLayer] getName] [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
              [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
          }
        } else {
          lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $found
}

# A new shape closer to another net's shape on its layer than the margin:
# the layer's spacing and 40 nm, or 50 nm between cuts
proc tg_obstacle_clash {shapes obstacles} {
  set tech [ord::get_db_tech]
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "CUT"} {
      set margin 50
    } else {
      set margin [expr {max([$layer getSpacing], 40)}]
    }
    foreach obstacle $obstacles {
      lassign $obstacle oname ox0 oy0 ox1 oy1
      if {$oname ne $name} continue
      set gx [expr {max($ox0 - $x1, $x0 - $ox1)}]
      set gy [expr {max($oy0 - $y1, $y0 - $oy1)}]
      if {max($gx, $gy) < $margin} {
        return 1
      }
    }
  }
  return 0
}

# Ends of a removed segment that hang free are taken back to the first node
# that still joins two or more edges
proc tg_prune {gname node} {
  upvar $gname g
  set pruned 0
  while {[lindex [split $node ,] 2] >= 2 && [llength [dict get $g adj $node]] == 1} {
    set id [lindex [dict get $g adj $node] 0]
    set next [tg_other [dict get $g edges $id] $node]
    tg_remove_edge g $id
    set node $next
    incr pruned
  }
  return $pruned
}

# Every segment below the lowest trunk level longer than the limit is taken
# out, and its two sides are joined again above: each side by a node at or
# above the lowest level within reach of the segment's end, or by a straight
# stack from that end, landing on the track of the other side's node where
# one is near
proc tg_straighten {gname net lowest limit reach} {
  upvar $gname g
  set ::tg_net $net
  set redrawn 0
  set failed 0
  # Router leftovers that end nowhere above the pins
  foreach node [dict keys [dict get $g nodes]] {
    if {[dict exists $g adj $node] && [llength [dict get $g adj $node]] == 1} {
      tg_prune g $node
    }
  }
  foreach id [dict keys [dict get $g edges]] {
    if {![dict exists $g edges $id]} continue
    lassign [dict get $g edges $id] type a b layer
    if {$type ne "seg" || [lindex [split $a ,] 2] >= $lowest || [tg_run $g $id] <= $limit} continue
    set saved $g
    lassign [split $a ,] ax ay
    lassign [split $b ,] bx by
    set obstacles [tg_obstacles $::tg_net [expr {min($ax, $bx) - 4000}] [expr {min($ay, $by) - 4000}] \
      [expr {max($ax, $bx) + 4000}] [expr {max($ay, $by) + 4000}]]
    tg_remove_edge g $id
    set first [dict get $g next]
    if {$b in [tg_component $g $a]} {
      tg_prune g $a
      tg_prune g $b
      incr redrawn
      continue
    }
    set found {}
    foreach end [list $a $b] {
      lappend found [lrange [tg_anchors $g $end $lowest $reach] 0 5]
    }
    # Sides with no node within reach get a stack, in a copy of the graph
    set base $g
    set ends {}
    set stacked {0 0}
    foreach end [list $a $b] side {0 1} {
      set anchors [lmap entry [lindex $found $side] {lindex $entry 0}]
      if {$anchors eq ""} {
        lassign [split $end ,] x y
        set track [tg_track $lowest $y]
        foreach entry [lindex $found [expr {1 - $side}]] {
          lassign [split [lindex $entry 0] ,] ox oy olevel
          if {$olevel == $lowest && abs($oy - $y) <= 256} {
            set track $oy
            break
          }
        }
        set anchors [list [tg_stack base $end $lowest $track]]
        lset stacked $side 1
      }
      lappend ends $anchors
    }
    set best ""
    foreach p [lindex $ends 0] {
      foreach q [lindex $ends 1] {
        foreach pair [list [list $p $q] [list $q $p]] {
          set trial $base
          tg_join trial {*}$pair $lowest
          tg_pad trial $first $lowest
          if {[tg_cut_clash $g $trial $first]} continue
          if {[tg_obstacle_clash [tg_shapes $trial $first] $obstacles]} continue
          set cost [tg_join_cost {*}$pair $lowest]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $trial]
          }
        }
      }
    }
    # Where every join would set a cut beside one of the net's own or come
    # too near another net, a new stack rises from a node of one side to one
    # of the nearest tracks and joins the other side's nodes
    if {$best eq ""} {
      foreach side {0 1} end [list $a $b] {
        if {[lindex $stacked [expr {1 - $side}]]} continue
        foreach entry [tg_anchors $g $end 2 $reach] {
          set start [lindex $entry 0]
          lassign [split $start ,] x y level
          if {$level >= $lowest} continue
          set near [tg_track $lowest $y]
          foreach step {0 1 -1 2 -2} {
            set trial $g
            set top [tg_stack trial $start $lowest [expr {$near + $step * [tg_pitch $lowest]}]]
            foreach q [lindex $ends [expr {1 - $side}]] {
              foreach pair [list [list $top $q] [list $q $top]] {
                set joined $trial
                tg_join joined {*}$pair $lowest
                tg_pad joined $first $lowest
                if {[tg_cut_clash $g $joined $first]} continue
                if {[tg_obstacle_clash [tg_shapes $joined $first] $obstacles]} continue
                set cost [expr {[tg_join_cost {*}$pair $lowest] + 500 * ($lowest - $level) + abs($step) * 64}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                  set best [list $cost $joined]
                }
              }
            }
          }
        }
      }
    }
    if {$best eq ""} {
      set g $saved
      incr failed
      continue
    }
    set g [lindex $best 1]
    tg_prune g $a
    tg_prune g $b
    incr redrawn
  }
  return [list $redrawn $failed]
}

# Extension of a segment beyond one of its ends, as decoded, or the default
proc tg_ext {g id node} {
  lassign [dict get $g edges $id] type a b layer
  if {![dict exists $g rects $id]} {
    return ""
  }
  lassign [dict get $g rects $id] x0 y0 x1 y1
  lassign [split $node ,] x y
  set other [tg_other [dict get $g edges $id] $node]
  lassign [split $other ,] ox oy
  if {$y == $oy && $x != $ox} {
    set ext [expr {$x < $ox ? $x - $x0 : $x1 - $x}]
  } else {
    set ext [expr {$y < $oy ? $y - $y0 : $y1 - $y}]
  }
  if {$ext == [$layer getWidth] / 2} {
    return ""
  }
  return $ext
}

proc tg_point {encoder x y ext} {
  if {$ext eq ""} {
    return [$encoder addPoint $x $y]
  }
  return [$encoder addPoint $x $y $ext]
}

# A path with the net's non-default rule for its layer, as the router
# writes it
proc tg_path {encoder layer ndr} {
  if {$ndr ne "NULL"} {
    set rule [$ndr getLayerRule $layer]
    if {$rule ne "NULL"} {
      $encoder newPath $layer ROUTED $rule
      return
    }
  }
  $encoder newPath $layer ROUTED
}

# The graph written back as the net's wire, one path a segment, via or
# patch, as the router writes its wires
proc tg_encode {g net} {
  set tech [ord::get_db_tech]
  set ndr [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  dict for {id edge} [dict get $g edges] {
    lassign $edge type a b obj
    lassign [split $a ,] ax ay alevel
    lassign [split $b ,] bx by blevel
    if {$type eq "via"} {
      if {$alevel > $blevel} {
        lassign [list $bx $by $blevel] ax ay alevel
      }
      tg_path $encoder [$tech findRoutingLayer $alevel] NULL
      $encoder addPoint $ax $ay
      $encoder addTechVia $obj
    } else {
      tg_path $encoder $obj $ndr
      tg_point $encoder $ax $ay [tg_ext $g $id $a]
      tg_point $encoder $bx $by [tg_ext $g $id $b]
    }
  }
  dict for {node rects} [dict get $g patches] {
    if {[llength [dict get $g adj $node]] == 0} continue
    lassign [split $node ,] x y level
    foreach rect $rects {
      tg_path $encoder [$tech findRoutingLayer $level] NULL
      $encoder addPoint $x $y
      $encoder addRect {*}$rect
    }
  }
  $encoder end
}

# HOLD
# One special wire with every shape of the net's wire
proc trunk_wire_to_swire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        # The via's origin, from its placed and its own bounding box
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  # Patches, which the path iterator leaves out
  set g [dict create nodes {} adj {} patches {}]
  tg_patches g $wire
  dict for {node rects} [dict get $g patches] {
    lassign [split $node ,] x y level
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
      incr count
    }
  }
  return $count
}

# Trunk nets made special for one route: net, wire and guides of each
# A net whose pins changed since its first hold in the session (a diode of
# the antenna repair) is left to the router.
proc trunk_hold {} {
  set held {}
  foreach net [clock_trunk_nets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $::trunk_draw_pins [$net getName]]} {
      dict set ::trunk_draw_pins [$net getName] $pins
    } elseif {[dict get $::trunk_draw_pins [$net getName]] ne $pins} {
      continue
    }
    trunk_wire_to_swire $net
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  return $held
}

proc trunk_release {held} {
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach fields $guides {
      lassign $fields layer via_layer x0 y0 x1 y1 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
}

proc trunk_low_count {label} {
  set lowest [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]
  set low [clock_trunk_low_wires [clock_trunk_nets] $lowest]
  utl::info FLW 993 "Trunk wires below $lowest beyond 1 um $label: [llength $low] [clock_wire_text [lrange $low 0 9]]"
  return $low
}

# REDRAW
# Violations of the router's rule checker within a window that name a net
proc trunk_window_faults {net x0 y0 x1 y1 report} {
  file delete $report
  drt::check_drc_cmd $report $x0 $y0 $x1 $y1 trunk_draw
  if {![file exists $report]} {
    utl::error FLW 999 "Trunk redraw: the rule checker wrote no report for [$net getName]."
  }
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources] && [lsearch -exact [regexp -all -inline {net:(\S+)} $sources] "net:[$net getName]"] >= 0} {
      incr count
    }
  }
  close $channel
  return $count
}

# Margins and costs of the redraw are in database units of 1 nm.
proc trunk_redraw {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$dbu != 1000} {
    utl::error FLW 966 "Trunk redraw: margins are set in 1 nm units, the database has $dbu units per um."
  }
  set lowest_name [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]
  set lowest [[$tech findLayer $lowest_name] getRoutingLevel]
  set names [lsort -unique [lmap wire [clock_trunk_low_wires [clock_trunk_nets] $lowest_name] {lindex $wire 0}]]
  set summary {}
  foreach name $names {
    set net [$block findNet $name]
    set original [tg_decode $net]
    set g $original
    tg_split g
    set first [dict get $g next]
    lassign [tg_straighten g $net $lowest $dbu [expr {3 * $dbu / 2}]] redrawn failed
    if {$redrawn == 0} {
      lappend summary "$name: none of $failed runs redrawn"
      continue
    }
    tg_encode $g $net
    # The rule checker's window: the new shapes and 2 um around them
    set xs {}
    set ys {}
    foreach shape [tg_shapes $g $first] {
      lassign $shape layer x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
    set margin [expr {2 * $dbu}]
    set faults [trunk_window_faults $net [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}] \
      $::env(REPORTS_DIR)/5_2_trunk_draw_drc.rpt]
    if {$faults > 0} {
      tg_encode $original $net
      lappend summary "$name: $redrawn runs redrawn, $faults checker faults, routed wire kept"
    } else {
      lappend summary "$name: $redrawn runs redrawn, $failed left, checker clean"
    }
  }
  utl::info FLW 965 "Trunk redraw: [llength $names] nets with runs below $lowest_name beyond 1 um; [join $summary {; }]."
}

# TRUNK PASS AND REDRAW
if {![info exists ::env(TRUNK_DRAW_HOLD_ONLY)] || !$::env(TRUNK_DRAW_HOLD_ONLY)} {
  source $::env(FLOW_DIR)/detail_route_trunk.tcl
  trunk_redraw
  trunk_low_count "after the redraw"
}

# HOLD FOR EVERY LATER ROUTE
if {![info exists ::trunk_draw_pins]} {
  set ::trunk_draw_pins [dict create]
}
if {[info commands ::trunk_free_detailed_route] eq ""} {
  rename ::detailed_route ::trunk_free_detailed_route
  proc ::detailed_route {args} {
    set held [trunk_hold]
    utl::info FLW 994 "Trunk held as special wires for the route: [llength $held] nets."
    set failed [catch {::trunk_free_detailed_route {*}$args} result options]
    trunk_release $held
    utl::info FLW 995 "Trunk released after the route: [llength $held] nets."
    trunk_low_count "after the route"
    return -options $options $result
  }
}

# STAGE SCRIPT
# Run as a stage's RUN_SCRIPT with TRUNK_DRAW_HOLD_ONLY = 1 and
# TRUNK_DRAW_THEN naming the stage's own script (flow/eco.tcl), it holds the
# trunk in every detailed_route of that script.
if {[info exists ::env(TRUNK_DRAW_THEN)] && $::env(TRUNK_DRAW_THEN) ne ""} {
  source $::env(TRUNK_DRAW_THEN)
}
