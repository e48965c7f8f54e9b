set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set column_pitch [expr {8.0 * $dbu}]
if {[info exists ::env(SCAN_CHAINS)]} {
  set chains_file $::env(SCAN_CHAINS)
} else {
  set chains_file $::env(RESULTS_DIR)/scan_chains.txt
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set source [driver $net]
  if {$root eq "" && $source ne "NULL"} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  set clock_roots($net) $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {inst} {
  return [regexp {_sync\.first(\\?\[|\$|$)} [$inst getName]]
}

set flops [lmap inst [$block getInsts] {
  if {![string match SDFHx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 941 "Scan flop [$inst getName] is not placed; stitch after global placement."
  }
  set inst
}]
set domain [dict create]
foreach flop $flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 942 "The clock of [$flop getName] reaches no clock port."
  }
  dict set domain $flop $root
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed in its chain by its own second
# stage, so it feeds that flop and nothing else. It then never ends a chain
# nor drives a lockup latch.
proc following_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[following_flops [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}
set second_of [dict create]
set paired [dict create]
foreach flop $flops {
  if {![first_stage $flop]} continue
  set next [lsort -unique [following_flops [[$flop findITerm QN] getNet] 2]]
  if {[llength $next] != 1} {
    utl::error FLW 943 "Synchronizer stage [$flop getName] feeds [llength $next] flops, not one."
  }
  dict set second_of $flop $next
  dict set paired $next 1
}

# UNITS
# A unit is one flop or a synchronizer pair. Units are ordered in columns,
# alternately northward and southward.
proc serpentine {units pitch} {
  set x0 [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 0}]]
  set keyed [lmap unit $units {
    set column [expr {int(([lindex $unit 0] - $x0) / $pitch)}]
    list $column [expr {$column % 2 ? -[lindex $unit 1] : [lindex $unit 1]}] $unit
  }]
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set core_units {}
set fabric_units {}
foreach flop $flops {
  if {[dict exists $paired $flop]} continue
  set members [list $flop]
  if {[dict exists $second_of $flop]} {
    lappend members [dict get $second_of $flop]
  }
  set unit [list {*}[centre $flop] $members]
  switch [dict get $domain $flop] {
    clk {lappend core_units $unit}
    hclk {lappend fabric_units $unit}
    default {utl::error FLW 944 "[$flop getName] is clocked from [dict get $domain $flop], not clk or hclk."}
  }
}

# CHAIN LENGTHS
# The first chains are one flop longer where the count does not divide.
set flop_count [llength $flops]
set length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$length + ($chain < $longer ? 1 : 0)}]
}

# Units are taken from the head of the queue. One that would overfill the
# chain waits, and the next unit that fits is taken in its place.
proc take_units {queue_name room} {
  upvar $queue_name queue
  set taken {}
  while {$room > 0} {
    set index 0
    foreach unit $queue {
      if {[llength [lindex $unit 2]] <= $room} break
      incr index
    }
    if {$index >= [llength $queue]} {
      utl::error FLW 945 "No unit of $room flops or fewer is left to fill a chain."
    }
    lappend taken [lindex $queue $index]
    set queue [lreplace $queue $index $index]
    incr room -[llength [lindex $taken end 2]]
  }
  return $taken
}

# The re-stitch after the clock tree takes the units and lengths from here and
# orders them by clock leaf itself.
if {[info exists scan_plan_only]} {
  return
}

# FABRIC RUN
# The fabric flops open the chain that passes their centre, so that chain
# changes domain once. Where they outnumber a chain, they fill it and the
# rest opens its neighbour.
set core_queue [serpentine $core_units $column_pitch]
set fabric_queue [serpentine $fabric_units $column_pitch]
set fabric_count [llength [concat {*}[lmap unit $fabric_units {lindex $unit 2}]]]
set fabric_pieces [lrepeat $chain_count {}]
if {$fabric_count > 0} {
  set centre_x [expr {[tcl::mathop::+ 0 {*}[lmap unit $fabric_units {lindex $unit 0}]] / [llength $fabric_units]}]
  set centre_y [expr {[tcl::mathop::+ 0 {*}[lmap unit $fabric_units {lindex $unit 1}]] / [llength $fabric_units]}]
  set marked [serpentine [concat $core_queue [list [list $centre_x $centre_y {}]]] $column_pitch]
  set before [llength [concat {*}[lmap unit [lrange $marked 0 [lsearch -exact -index 2 $marked {}]] {lindex $unit 2}]]]
  set host [expr {min($chain_count - 1, $before / $length)}]
  if {$fabric_count <= [lindex $sizes $host]} {
    lset fabric_pieces $host $fabric_queue
  } else {
    set neighbour [expr {$host < $chain_count - 1 ? $host + 1 : $host - 1}]
    lset fabric_pieces $host [take_units fabric_queue [lindex $sizes $host]]
    lset fabric_pieces $neighbour $fabric_queue
    set rest [llength [concat {*}[lmap unit $fabric_queue {lindex $unit 2}]]]
    if {$rest > [lindex $sizes $neighbour]} {
      utl::error FLW 948 "$fabric_count fabric flops do not fit in two chains."
    }
  }
}

# ORDER INSIDE A CHAIN
# An even number of columns starts each run at the south-west corner of its
# area and ends it at the south-east, near the scan pins.
proc run_order {units pitch} {
  if {$units eq ""} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set columns [expr {2 * max(1, round($width / (2.0 * $pitch)))}]
  return [concat {*}[lmap unit [serpentine $units [expr {double($width) / $columns}]] {lindex $unit 2}]]
}
set ordered {}
foreach size $sizes piece $fabric_pieces {
  set fabric_flops [llength [concat {*}[lmap unit $piece {lindex $unit 2}]]]
  set core_piece [take_units core_queue [expr {$size - $fabric_flops}]]
  lappend ordered [concat [run_order $piece $column_pitch] [run_order $core_piece $column_pitch]]
}

# STITCHING
# A DLLx1 lockup latch, clocked like the flop that launches into it, sits
# wherever a chain changes domain. It opens on the low phase and holds the
# bit until the next rising edge of either clock.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      remove_dead_driver $input
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_lines {}
set lockups 0
set chain 0
foreach members $ordered {
  set previous ""
  set shift_net [port_net $block "scan_in\[$chain\]"]
  foreach flop $members {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $flop]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $shift_net
      set shift_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $shift_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      lappend chain_lines [list $chain lockup [$latch getName] [dict get $domain $previous]]
      incr lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    lappend chain_lines [list $chain flop [$flop getName] [dict get $domain $flop]]
    set shift_net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  if {[first_stage $previous]} {
    utl::error FLW 946 "Chain $chain would end on synchronizer stage [$previous getName]."
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  $output connect $shift_net
  incr chain
}

set file [open $chains_file w]
foreach line $chain_lines {
  puts $file [join $line "\t"]
}
close $file
utl::info FLW 947 "Scan: $chain_count chains of $length to [expr {$length + ($longer ? 1 : 0)}] flops, $lockups lockup latches, order in $chains_file."
