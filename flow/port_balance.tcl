# PORT REGISTER BRANCH
# The key and result port registers stand beside their pins on the west edge,
# the far end of the tree from the clock pin, and the tree gives them its
# latest arrivals (route-4's tree: 581 to 657 ps at SS against a mean in the
# 500s). Their port budgets count from the mean arrival, and sign-off holds
# them within 5% of the period of it. They are taken off their leaves in
# groups along the edge, and each group hangs on a buffer of its own, fed from
# the tree net that brings the group's arrival nearest the mean. A register
# behind a clock gate moves with its gate.
#
# NOT IN THE FLOW. A trial on the tree of cts-8 (4_cts.odb read with the
# project's SDC and propagated clocks, then this file sourced) found only leaf
# nets within 100 um of the west edge: the best feed left each group 122 to
# 183 ps after the mean on placement estimates, no better than the leaves the
# tree gave. It needs an early trunk net run out to the west edge first
# (runs/route_fourth.rst). Extracted, route-4's port registers lie 29.1 ps
# apart at SS without it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_corner slow
set balance_group_size 13
set balance_reach [expr {100 * $dbu}]
set balance_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Late arrival of the rising clock edge at a pin, in ps
proc balance_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r [^:]+:(\S+) f [^:]+:(\S+)} $line -> rise fall]} {
      foreach value [list $rise $fall] {
        if {[string is double -strict $value]} {
          return $value
        }
      }
    }
  }
  return ""
}

# Registers reached from the ports through logic alone
proc balance_port_registers {block patterns} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] [$bterm getIoType]]
      }
    }
  }
  while {$queue ne ""} {
    lassign [lindex $queue 0] net direction
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [$iterm isOutputSignal]
      if {($direction eq "INPUT") == $output} continue
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other isOutputSignal] != $output && $next ne "NULL" && ![$next isSpecial]} {
          lappend queue [list $next $direction]
        }
      }
    }
  }
  return [dict values $found]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Free-running tree nets of clk: reached from the port through buffers
proc balance_tree_nets {block} {
  set nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

# The clock pin that each port register's branch starts from: its own, or
# that of the clock gate that drives it
set registers [balance_port_registers $block {key_* result_*}]
set elements [dict create]
foreach inst $registers {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [balance_driver [$clock_pin getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    dict set elements [$gate getName] [$gate findITerm CLK]
  } else {
    dict set elements [$inst getName] $clock_pin
  }
}
set register_pins [lmap inst $registers {
  set name "[string map {\\ ""} [$inst getName]]/CLK"
  set name
}]

proc balance_group_mean {names corner} {
  set sum 0.0
  set count 0
  foreach name $names {
    set value [balance_arrival [get_pins $name] $corner]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set mean [mean_clock_arrival clk $balance_corner]
set before [balance_group_mean $register_pins $balance_corner]
utl::info FLW 970 [format "Port balance: %d port registers on %d clock pins, mean arrival %.1f ps against %.1f ps over all registers at %s." \
  [llength $registers] [dict size $elements] $before $mean $balance_corner]

# Groups along the edge, bottom to top
set ordered [lsort -integer -index 1 [lmap {name iterm} $elements {
  lassign [[$iterm getInst] getLocation] x y
  list $iterm $y
}]]
set tree_nets [balance_tree_nets $block]
set group 0
for {set first 0} {$first < [llength $ordered]} {incr first $balance_group_size} {
  set members [lmap entry [lrange $ordered $first [expr {$first + $balance_group_size - 1}]] {lindex $entry 0}]
  set x 0
  set y 0
  set names {}
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend names "[string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]"
        }
      }
    } else {
      lappend names "[string map {\\ ""} [$inst getName]]/CLK"
    }
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]

  set buffer [odb::dbInst_create $block $balance_master port_clkbuf_$group]
  set net [odb::dbNet_create $block port_clk_$group]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Candidate feeds: tree nets whose driver lies within reach of the group
  set candidates {}
  foreach tree_net $tree_nets {
    set driver [balance_driver $tree_net]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $balance_reach} continue
    lappend candidates [list $tree_net $distance]
  }
  if {$candidates eq ""} {
    utl::error FLW 971 "Port balance: no tree net within reach of group $group."
  }
  set best ""
  set best_off 0
  foreach entry $candidates {
    set candidate [lindex $entry 0]
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [balance_group_mean $names $balance_corner]
    [$buffer findITerm A] disconnect
    if {$arrival eq ""} continue
    set off [expr {abs($arrival - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $candidate
      set best_off $off
      set best_arrival $arrival
    }
  }
  [$buffer findITerm A] connect $best
  utl::report [format "port group %d: %2d clock pins at y %.1f um on %s, %.1f ps (%+.1f ps from the mean), %d feeds tried" \
    $group [llength $members] [expr {double($y) / $dbu}] [$best getName] $best_arrival [expr {$best_arrival - $mean}] [llength $candidates]]
  incr group
}
detailed_placement
estimate_parasitics -placement
set after [balance_group_mean $register_pins $balance_corner]
utl::info FLW 972 [format "Port balance: %d groups, port registers at %.1f ps on average against %.1f ps over all registers at %s (%.1f ps before)." \
  $group $after [mean_clock_arrival clk $balance_corner] $balance_corner $before]
