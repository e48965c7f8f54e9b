set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK TREES
# Both clocks are built here rather than by the tree builder, so that every
# sink of a clock is the same number of buffers from its pin. The leaf
# drivers are the clock gate clones, a leaf buffer for each cluster of
# free-running registers and a buffer beside each memory clock pin. Above them,
# each level clusters the level below by load and span and puts a buffer at
# the cluster's centre, until one buffer is left, which a root buffer beside
# the clock pin drives.
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_MASTER)]
set branch_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_MASTER)]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_MASTER)]
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_MASTER)]
foreach master [list $leaf_master $branch_master $trunk_master $root_master] \
    name {CLOCK_LEAF_MASTER CLOCK_BRANCH_MASTER CLOCK_TRUNK_MASTER CLOCK_ROOT_MASTER} {
  if {$master eq "NULL"} {
    utl::error FLW 970 "$name $::env($name) is not in the libraries."
  }
}

proc new_clock_buffer {master name input centre} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_centred $buffer $centre
  return $buffer
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc input_load {iterm} {
  set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  return [get_property [lindex [get_lib_pins */$name] 0] capacitance]
}

# Bisection until a cluster's load, its input pins and a Steiner estimate of
# its wire at the trunk layer's capacitance, and its span are within bounds
proc load_clusters {items limit diameter} {
  set xs [lsort -integer [lmap item $items {lindex $item 1 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set load [expr {$::clock_wire_cap * ($width + $height) * sqrt(max([llength $items], 2) / 2.0) / $::clock_dbu}]
  foreach item $items {
    set load [expr {$load + [lindex $item 2]}]
  }
  if {[llength $items] == 1 || ($load <= $limit && $width <= $diameter && $height <= $diameter)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
    [load_clusters [lrange $sorted $half end] $limit $diameter]]
}

# One buffer for each cluster of the drivers, on the clock port until the
# level above takes it. A level that would join nothing adds a cell to every
# path for no gain, so there the load bound is raised by a fifth at a time.
proc buffer_level {drivers master prefix limit diameter} {
  set items [lmap driver $drivers {list {*}$driver [input_load [lindex $driver 0]]}]
  set block [ord::get_db_block]
  set port_net [[lindex $drivers 0 0] getNet]
  set clusters [load_clusters $items $limit $diameter]
  while {[llength $items] > 1 && [llength $clusters] == [llength $items] && $limit < 2 * $::clock_trunk_load} {
    set limit [expr {$limit * 1.2}]
    set clusters [load_clusters $items $limit $diameter]
  }
  set level {}
  foreach cluster $clusters {
    set centre [cluster_centre $cluster]
    if {[llength $cluster] == 1} {
      set centre [toward $centre $::clock_core_centre $::clock_single_offset]
    }
    set buffer [new_clock_buffer $master ${prefix}_[llength $level] $port_net $centre]
    move_loads [lmap item $cluster {lindex $item 0}] [[$buffer findITerm Y] getNet]
    lappend level [list [$buffer findITerm A] $centre]
  }
  return $level
}

# A buffer with a single load is set apart from it toward the core's centre,
# so that the net between them leaves the routing cell and gets a global
# route on the trunk layers.
proc toward {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {max(hypot($x1 - $x0, $y1 - $y0), 1.0)}]
  set step [expr {min($distance, $length) / $length}]
  return [list [expr {round($x0 + ($x1 - $x0) * $step)}] [expr {round($y0 + ($y1 - $y0) * $step)}]]
}

set ::clock_wire_cap $::env(CLOCK_WIRE_CAP)
set ::clock_dbu $dbu
set ::clock_core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set ::clock_single_offset [expr {10 * $dbu}]
set ::clock_trunk_load 0
set leaf_diameter [expr {round($::env(CLOCK_LEAF_DIAMETER) * $dbu)}]
set branch_load $::env(CLOCK_BRANCH_LOAD)
set branch_diameter [expr {round($::env(CLOCK_BRANCH_DIAMETER) * $dbu)}]

foreach clock_port {clk hclk} {
  set port_net [[$block findBTerm $clock_port] getNet]

  # FREE-RUNNING REGISTERS
  # Clustered as the gate clones are, each cluster on a leaf buffer
  set gate_drivers {}
  set free_sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_drivers [list $iterm [sink_centre $iterm]]
    } else {
      lappend free_sinks [list $iterm [sink_centre $iterm]]
    }
  }
  set buffer_drivers {}
  foreach cluster [sink_clusters $free_sinks $cluster_size $leaf_diameter] {
    set buffer [new_clock_buffer $leaf_master ${clock_port}_leaf_[llength $buffer_drivers] $port_net [cluster_centre $cluster]]
    move_loads [lmap sink $cluster {lindex $sink 0}] [[$buffer findITerm Y] getNet]
    lappend buffer_drivers [list [$buffer findITerm A] [cluster_centre $cluster]]
  }
  set free_leaves [llength $buffer_drivers]

  # MEMORY CLOCK PINS
  # Each memory clock pin gets a buffer beside it, at the depth of the
  # registers' leaf drivers, so that only a short stub is left below it and
  # the long wire lies on the trunk layers ahead of it.
  set other_pins {}
  set memory_leaves 0
  foreach entry $::macro_clock_pins {
    lassign $entry name pin port
    if {$port ne $clock_port} {
      lappend other_pins $entry
      continue
    }
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set buffer [new_clock_buffer $leaf_master ${clock_port}_macro_$memory_leaves $port_net [list $x $y]]
    move_loads [list $iterm] [[$buffer findITerm Y] getNet]
    lappend buffer_drivers [list [$buffer findITerm A] [list $x $y]]
    incr memory_leaves
  }
  set ::macro_clock_pins $other_pins

  # BRANCHES
  # A branch buffer drives either clock gates or buffers, never both, so that
  # a net that feeds buffers is trunk for routing and for the trunk check
  # alike.
  set nodes {}
  foreach drivers [list $gate_drivers $buffer_drivers] kind {gate buffer} {
    if {$drivers eq ""} continue
    lappend nodes {*}[buffer_level $drivers $branch_master ${clock_port}_branch_$kind $branch_load $branch_diameter]
  }
  set branches [llength $nodes]

  # TRUNK
  # The spans grow level by level, so that the levels near the root join the
  # regions of the core with the wires that are longest and fewest.
  set level 0
  foreach bound $::env(CLOCK_TRUNK_LEVELS) {
    if {[llength $nodes] == 1} break
    lassign [split $bound :] limit diameter
    set ::clock_trunk_load $limit
    set nodes [buffer_level $nodes $trunk_master ${clock_port}_trunk_$level $limit [expr {round($diameter * $dbu)}]]
    incr level
  }

  # ROOT
  set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$trunk_master getHeight])}]
  set root [new_clock_buffer $root_master ${clock_port}_root $port_net [list $pin_x $pin_y]]
  set feed [[$root findITerm Y] getNet]

  # A feed longer than the span gets repeaters at equal steps, since a
  # BUFx24 at the north pin brought the core's centre 111 um away only to
  # 52 ps on placement estimates.
  set target [lindex $nodes 0 1]
  if {[llength $nodes] > 1} {
    set target [cluster_centre $nodes]
  }
  set distance [expr {abs([lindex $target 0] - $pin_x) + abs([lindex $target 1] - $pin_y)}]
  set steps [expr {int(ceil(double($distance) / ($::env(CLOCK_ROOT_SPAN) * $dbu)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set point [list [expr {round($pin_x + ([lindex $target 0] - $pin_x) * $fraction)}] \
      [expr {round($pin_y + ([lindex $target 1] - $pin_y) * $fraction)}]]
    set repeater [new_clock_buffer $root_master ${clock_port}_root_$step $feed $point]
    set feed [[$repeater findITerm Y] getNet]
  }
  move_loads [lmap node $nodes {lindex $node 0}] $feed
  utl::info FLW 971 [format "%s tree: %d free-running leaves, %d memory buffers, %d gate clones, %d branches, %d trunk levels, %d buffers on the root." \
    $clock_port $free_leaves $memory_leaves [llength $gate_drivers] $branches $level [llength $nodes]]
}

if {$::macro_clock_pins ne ""} {
  utl::error FLW 972 "Macro clock pins on no built clock: $::macro_clock_pins"
}
global_connect
pad_clock_tree
detailed_placement

# ROOM FOR VIA STACKS AND VERTICAL STEPS
# A trunk net leaves its pins by a via stack to M6 and takes its vertical
# steps on M7. Under an M5 strap, whose column of M2 to M5 vias blocks M3 and
# M4, or under an M6 strap pair, the router jogs below M6 to find room. Where
# a pin lies under an M7 strap pair or beside one, the vertical step above it
# finds no M7 track and goes on M5: four of the six M5 runs of eco-3 lay
# within 0.2 um of an M7 strap. A tree buffer's pins therefore keep
# CLOCK_M7_CLEARANCE from every M7 strap, of the core's grid and of the
# memories' grids alike; at 0.75 um the clearance also takes in the 1.456 um
# between the two straps of a pair, so no pin stands inside a pair. Global
# routing puts a net's vertical runs at its pins' columns, so the trunk's
# vertical steps find M7 tracks there.
#
# Two loads of one trunk net that stand within a routing cell or two of each
# other share their guides on every layer, and the router joins them below
# M6 (five wires on eco-3, their pins 0.8 to 2.6 um apart). A load beside its
# driver does the same: five of the ten wires left on eco-5 joined a branch
# buffer's output to a leaf buffer 1.5 to 2.5 um from it, and one joined two
# loads 3.0 um apart. The loads of a trunk net are therefore set
# CLOCK_SIBLING_SPACING apart, pin to pin, from each other and from the net's
# driver, which settles first since the buffers are taken from the root down.
#
# Buffers that break either rule move to the nearest site that keeps both
# and are fixed there while the other cells are legalized.
set margin [expr {round(0.1 * $dbu)}]
set m7_clearance [expr {round($::env(CLOCK_M7_CLEARANCE) * $dbu)}]
set ::clock_sibling_spacing [expr {round($::env(CLOCK_SIBLING_SPACING) * $dbu)}]
set columns {}
set bands {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$box isVia]} continue
      switch [$layer getName] {
        M5 {
          lappend columns [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] [$box yMin] [$box yMax]]
        }
        M6 {
          lappend bands [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}] [$box xMin] [$box xMax]]
        }
        M7 {
          lappend columns [list [expr {[$box xMin] - $m7_clearance}] [expr {[$box xMax] + $m7_clearance}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
}

# Strap shapes and obstacles near a point, so that each candidate site is
# tested against a short list
proc near_columns {columns x y reach} {
  lmap column $columns {
    lassign $column x0 x1 y0 y1
    if {$x0 >= $x + $reach || $x1 <= $x - $reach || $y0 >= $y + $reach || $y1 <= $y - $reach} continue
    set column
  }
}
proc near_bands {bands x y reach} {
  lmap band $bands {
    lassign $band y0 y1 x0 x1
    if {$x0 >= $x + $reach || $x1 <= $x - $reach || $y0 >= $y + $reach || $y1 <= $y - $reach} continue
    set band
  }
}
proc near_boxes {boxes x y reach} {
  lmap box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $x + $reach || $x1 <= $x - $reach || $y0 >= $y + $reach || $y1 <= $y - $reach} continue
    set box
  }
}

proc stack_blocked {master x y columns bands} {
  set height [$master getHeight]
  foreach band $bands {
    lassign $band y0 y1 x0 x1
    if {$y < $y1 && $y + $height > $y0 && $x < $x1 && $x + [$master getWidth] > $x0} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni {A Y}} continue
    set pin [$mterm getBBox]
    foreach column $columns {
      lassign $column x0 x1 y0 y1
      if {$x + [$pin xMin] < $x1 && $x + [$pin xMax] > $x0 && $y < $y1 && $y + $height > $y0} {
        return 1
      }
    }
  }
  return 0
}

# Centre of a buffer's pin with the buffer at x, y
proc pin_point {master name x y} {
  set pin [[$master findMTerm $name] getBBox]
  return [list [expr {$x + ([$pin xMin] + [$pin xMax]) / 2}] [expr {$y + ([$pin yMin] + [$pin yMax]) / 2}]]
}
proc input_point {master x y} {
  pin_point $master A $x $y
}

# Whether an input pin at a point stands within the spacing of a pin of the
# same net already settled: its driver or another load
proc sibling_close {points point} {
  lassign $point x y
  foreach other $points {
    lassign $other ox oy
    if {abs($ox - $x) + abs($oy - $y) < $::clock_sibling_spacing} {
      return 1
    }
  }
  return 0
}

# Free sites: on a row, off every blockage, macro and moved buffer
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc site_free {x y width spans obstacles} {
  if {![dict exists $spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $spans $y] {
    lassign $span x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + 1 > $y0} {
      return 0
    }
  }
  return 1
}

# Buffers are taken from the root down, so that the loads of a net settle
# one after another and each keeps its distance from those before it.
proc tree_order {inst} {
  regexp {^(?:clk|hclk)_([a-z]+)} [$inst getName] -> kind
  return [lsearch {root trunk branch leaf macro} $kind]
}
set tree [lsort -command {apply {{a b} {expr {[tree_order $a] - [tree_order $b]}}}} [clock_tree_cells]]
set settled [dict create]
set moved {}
set taken {}
set unplaced {}
set reach [expr {10 * $dbu}]
foreach inst $tree {
  set master [$inst getMaster]
  set net_name [[[$inst findITerm A] getNet] getName]
  set points [expr {[dict exists $settled $net_name] ? [dict get $settled $net_name] : {}}]
  lassign [$inst getLocation] x y
  set near_c [near_columns $columns $x $y $reach]
  set near_b [near_bands $bands $x $y $reach]
  set output_name [[[$inst findITerm Y] getNet] getName]
  if {![stack_blocked $master $x $y $near_c $near_b] && ![sibling_close $points [input_point $master $x $y]]} {
    dict lappend settled $net_name [input_point $master $x $y]
    dict lappend settled $output_name [pin_point $master Y $x $y]
    continue
  }
  set near_o [near_boxes [concat $obstacles $taken] $x $y $reach]
  set best ""
  for {set rows 0} {$rows <= 8 && $best eq ""} {incr rows} {
    foreach dy [lsort -unique [list $rows [expr {-$rows}]]] {
      for {set sites 0} {$sites <= 80} {incr sites} {
        foreach dx [lsort -unique [list $sites [expr {-$sites}]]] {
          set cx [expr {$x + $dx * $site_width}]
          set cy [expr {$y + $dy * $row_height}]
          if {[stack_blocked $master $cx $cy $near_c $near_b]} continue
          if {[sibling_close $points [input_point $master $cx $cy]]} continue
          if {![site_free $cx $cy [$master getWidth] $row_spans $near_o]} continue
          set best [list $cx $cy]
          break
        }
        if {$best ne ""} break
      }
      if {$best ne ""} break
    }
  }
  if {$best eq ""} {
    lappend unplaced [$inst getName]
    dict lappend settled $net_name [input_point $master $x $y]
    dict lappend settled $output_name [pin_point $master Y $x $y]
    continue
  }
  lappend taken [list {*}$best [expr {[lindex $best 0] + [$master getWidth]}] [expr {[lindex $best 1] + [$master getHeight]}]]
  $inst setLocation {*}$best
  $inst setPlacementStatus FIRM
  dict lappend settled $net_name [input_point $master {*}$best]
  dict lappend settled $output_name [pin_point $master Y {*}$best]
  lappend moved $inst
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
set blocked 0
foreach inst $tree {
  lassign [$inst getLocation] x y
  incr blocked [stack_blocked [$inst getMaster] $x $y $columns $bands]
}
utl::info FLW 973 [format "%d tree buffers moved clear of the M5, M6 and M7 straps and of their siblings, %d found no such site %s; %d still under or beside a strap." \
  [llength $moved] [llength $unplaced] [lrange $unplaced 0 4] $blocked]
clock_load_spacing_report "tree stage"
