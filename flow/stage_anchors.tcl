# STAGE ANCHORS
# The registers of every level stage are set out in a grid over the channel of
# its macros and held there through global placement, so that the stage's logic
# settles between its own macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# CHANNELS
# A gap of more than 5 um between neighbouring table macros is a channel, and
# it serves the levels of the two macros beside it.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set name [string map {\\ ""} [$inst getName]]
  set level 0
  regexp {node_level\[(\d)\]} $name -> level
  set box [$inst getBBox]
  lappend rams [list [$box xMin] [$box xMax] $level [$box yMax]]
}
set rams [lsort -integer -index 0 $rams]
set channels {}
foreach left [lrange $rams 0 end-1] right [lrange $rams 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > 5 * $dbu} {
    lappend channels [list [lindex $left 1] [lindex $right 0] [lsort -unique [list [lindex $left 2] [lindex $right 2]]]]
  }
}
set row_top [lindex [lindex $rams 0] 3]

# REGISTERS BY LEVEL
set stage_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_lookup\.(?:root\.level|node_level\[(\d)\]\.stage)\.} $name -> level]} {
    if {$level eq ""} { set level 0 }
    dict lappend stage_flops $level $inst
  }
}

# GRID
# Columns 30 sites apart leave room for the logic between them, and the lines
# are spread over the height of the row, along the macros' pins.
set anchored 0
foreach channel $channels {
  lassign $channel channel_left channel_right levels
  set flops {}
  foreach level $levels {
    if {[dict exists $stage_flops $level]} { lappend flops {*}[dict get $stage_flops $level] }
  }
  set left [expr {$channel_left + 40 * $site_width}]
  set right [expr {$channel_right - 40 * $site_width}]
  set column_step [expr {30 * $site_width}]
  set columns [expr {max(1, ($right - $left) / $column_step)}]
  set lines [expr {([llength $flops] + $columns - 1) / $columns}]
  set line_step [expr {max(2, ($row_top - [$core yMin]) / $row_height / ($lines + 1)) * $row_height}]
  set index 0
  foreach inst $flops {
    set x [expr {$left + ($index % $columns) * $column_step}]
    set y [expr {[$core yMin] + ($index / $columns + 1) * $line_step}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  incr anchored $index
}
utl::info FLW 918 "Anchored $anchored stage registers in [llength $channels] channels."

# PORT REGISTERS
# The registers behind the key inputs and in front of the result outputs are
# held beside their pins on the west edge through global placement. Their
# input and output budgets leave 319 ps inside the block at SS, which a
# register in the middle of the die spends on wire alone (route-3: the result
# registers stood 300 um from their pins), while the register-to-register
# side of the same registers has the whole period. Clustered at the edge they
# also share clock leaves of their own, which the port balance after the tree
# needs. The walk from a pin passes through at most two cells of logic.
set port_anchored 0
set port_slot [dict create]
set port_seen [dict create]
proc port_anchor_walk {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$iterm isOutputSignal]
    if {($direction eq "INPUT") == $output} continue
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    if {$depth >= 2} continue
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {[$other isOutputSignal] != $output && $next ne "NULL" && ![$next isSpecial]} {
        lappend found {*}[port_anchor_walk $next $direction [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match key_* $name] && ![string match result_* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst [port_anchor_walk $net [$bterm getIoType] 0] {
    if {[dict exists $port_seen [$inst getName]]} continue
    dict set port_seen [$inst getName] 1
    set row [expr {max(0, ($pin_y - [$core yMin]) / $row_height)}]
    # Registers of neighbouring pins fill slots 3 um apart from the edge in
    set slot 0
    while {[dict exists $port_slot $row,$slot]} { incr slot }
    dict set port_slot $row,$slot 1
    set x [expr {[$core xMin] + (4 + 3 * $slot) * $dbu}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    incr port_anchored
  }
}
utl::info FLW 917 "Anchored $port_anchored port registers beside their pins on the west edge."
