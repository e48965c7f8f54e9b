# UNITS AND CHAIN LENGTHS
set scan_plan_only 1
source $::env(FLOW_DIR)/scan_stitch.tcl
unset scan_plan_only

# LEAF PATH
# The chains were stitched by location before the tree existed, so their
# neighbours sat on different leaves and the skew between those leaves ate the
# shift-mode hold margin. Units are now grouped by the leaf net that clocks
# them, the groups are taken in a serpentine through their centroids, and the
# units of one group in a serpentine of their own. A chain then changes leaf
# about once per group.
proc leaf_path {units group_pitch unit_pitch} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[lindex $unit 2 0] findITerm CLK] getNet] $unit
  }
  set keyed {}
  dict for {net members} $groups {
    set x [expr {[tcl::mathop::+ 0 {*}[lmap unit $members {lindex $unit 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap unit $members {lindex $unit 1}]] / [llength $members]}]
    lappend keyed [list $x $y $members]
  }
  set path {}
  foreach group [serpentine $keyed $group_pitch] {
    lappend path {*}[serpentine [lindex $group 2] $unit_pitch]
  }
  return $path
}
# Leaf clusters are up to 20 um across, so a column of groups is 16 um wide.
set leaf_pitch [expr {16.0 * $dbu}]
set core_queue [leaf_path $core_units $leaf_pitch $column_pitch]
set fabric_queue [leaf_path $fabric_units $leaf_pitch $column_pitch]

# FABRIC RUN
# The fabric flops open the chain whose part of the path passes nearest their
# centre. Where they outnumber a chain, the end of their path opens the
# neighbouring chain.
set fabric_count [llength [concat {*}[lmap unit $fabric_units {lindex $unit 2}]]]
set fabric_pieces [lrepeat $chain_count {}]
if {$fabric_count > 0} {
  set centre_x [expr {[tcl::mathop::+ 0 {*}[lmap unit $fabric_units {lindex $unit 0}]] / [llength $fabric_units]}]
  set centre_y [expr {[tcl::mathop::+ 0 {*}[lmap unit $fabric_units {lindex $unit 1}]] / [llength $fabric_units]}]
  set before 0
  set nearest ""
  set flops_before 0
  foreach unit $core_queue {
    set distance [expr {abs([lindex $unit 0] - $centre_x) + abs([lindex $unit 1] - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set before $flops_before
    }
    incr flops_before [llength [lindex $unit 2]]
  }
  set host [expr {min($chain_count - 1, $before / $length)}]
  if {$fabric_count <= [lindex $sizes $host]} {
    lset fabric_pieces $host $fabric_queue
  } else {
    set neighbour [expr {$host < $chain_count - 1 ? $host + 1 : $host - 1}]
    lset fabric_pieces $host [take_units fabric_queue [lindex $sizes $host]]
    lset fabric_pieces $neighbour $fabric_queue
    set rest [llength [concat {*}[lmap unit $fabric_queue {lindex $unit 2}]]]
    if {$rest > [lindex $sizes $neighbour]} {
      utl::error FLW 960 "$fabric_count fabric flops do not fit in two chains."
    }
  }
}

set ordered {}
foreach size $sizes piece $fabric_pieces {
  set fabric_flops [llength [concat {*}[lmap unit $piece {lindex $unit 2}]]]
  set core_piece [take_units core_queue [expr {$size - $fabric_flops}]]
  lappend ordered [concat {*}[lmap unit [concat $piece $core_piece] {lindex $unit 2}]]
}

# CHAIN ENDS
# Repair before the tree may have buffered the scan ports and the chain nets.
# The buffers next to the ports are kept: a chain's new head goes on the net
# where its old head sat, and the load that carried the old tail to scan_out
# moves to the new tail.
proc shift_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc head_net {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $net
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![shift_buffer [$iterm getInst]]} continue
      set found [head_net [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Only buffers that feed the port alone are followed back from scan_out.
proc tail_load {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {[load_count $net] == 1} {
    set source [driver $net]
    if {$source eq "NULL" || ![shift_buffer [$source getInst]]} break
    set load [[$source getInst] findITerm A]
    set net [$load getNet]
  }
  return $load
}

# The element that drives a scan input, through buffers.
proc shift_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {![shift_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [head_net [port_net $block "scan_in\[$chain\]"] 8]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$head eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 961 "Chain $chain is not stitched from scan_in\[$chain\] to scan_out\[$chain\]."
  }
  lappend heads $head
  lappend tails [tail_load $output]
}

# LEAF CHANGES
proc leaf_changes {flops domain} {
  set changes 0
  foreach flop $flops {
    set source [shift_source [[$flop findITerm SI] getNet]]
    if {[dict exists $domain $source] && [[$source findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}
set old_changes [leaf_changes $flops $domain]

# OLD LOCKUP LATCHES
# They are rebuilt where the new order changes domain. A latch output net goes
# with its latch, and nets left without loads are removed at the end.
set stale {}
set removed_latches 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]] || ![string match scan_lockup_* [$inst getName]]} continue
  set input [[$inst findITerm D] getNet]
  if {$input ne "NULL"} {
    lappend stale [$input getName]
  }
  set output [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed_latches
}

# STITCHING
# A link whose scan input already hangs on its predecessor, buffered or not,
# is left as it is. Every other scan input moves to the QN net of its new
# predecessor, and a DLLx1 lockup latch clocked from the launching flop's
# leaf sits where a chain changes domain, as in the first stitch.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_lines {}
set lockups 0
set moved 0
set chain 0
foreach members $ordered {
  set previous ""
  set shift_net [lindex $heads $chain]
  set launch "scan_in\[$chain\]"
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
      set launch $latch
      incr lockups
    }
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old eq "NULL" || [shift_source $old] ne $launch} {
      if {$old ne "NULL"} {
        lappend stale [$old getName]
      }
      $scan_input disconnect
      $scan_input connect $shift_net
      incr moved
    }
    lappend chain_lines [list $chain flop [$flop getName] [dict get $domain $flop]]
    set shift_net [[$flop findITerm QN] getNet]
    set launch $flop
    set previous $flop
  }
  if {[first_stage $previous]} {
    utl::error FLW 962 "Chain $chain would end on synchronizer stage [$previous getName]."
  }

  set tail [lindex $tails $chain]
  if {[$tail getNet] ne $shift_net} {
    lappend stale [[$tail getNet] getName]
    $tail disconnect
    $tail connect $shift_net
  }
  incr chain
}

# UNLOADED NETS
# Buffers and inverters that fed only old scan inputs go with their nets.
proc remove_unloaded {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0} {
    return 0
  }
  set removed 0
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL"} {
      incr removed [remove_unloaded $block [$input getName]]
    }
  }
  odb::dbNet_destroy $net
  return $removed
}
set removed_buffers 0
foreach name [lsort -unique $stale] {
  incr removed_buffers [remove_unloaded $block $name]
}
global_connect

set file [open $chains_file w]
foreach line $chain_lines {
  puts $file [join $line "\t"]
}
close $file
utl::info FLW 963 "Scan re-stitched by clock leaf: $old_changes leaf changes before,\
  [leaf_changes $flops $domain] after, $moved scan inputs moved, $lockups lockup latches for $removed_latches, $removed_buffers unloaded buffers removed, order in $chains_file."
