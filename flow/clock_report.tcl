# CLOCK REPORTS
# Slew and arrival at SS of every pin that a clock tree net drives, by the
# kind of cell that holds the pin. The slow scene must be loaded.
proc clock_sink_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return memory
  } elseif {[string match ICG* $name]} {
    return clock_gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    return tree_buffer
  }
  return register
}

# Each input pin on the tree of one clock port, with its class and whether
# a clock gate drives its net
proc clock_tree_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set class [clock_sink_class $inst]
      if {$class eq "tree_buffer"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$class eq "clock_gate"} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend queue [[$inst findITerm GCLK] getNet]
      }
      lappend pins [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] $class $gated]
    }
  }
  return $pins
}

proc clock_pin_slew {pin} {
  set slew ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [list [sta::find_scene slow]] max 0 3]
      if {[string is double -strict $value] && ($slew eq "" || $value > $slew)} {
        set slew $value
      }
    }
  }
  return $slew
}

# Late arrival of the rising edge of a clock at a pin at SS
proc clock_pin_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r \[^:\]+:(\\S+) f \[^:\]+:(\\S+)" $line -> rise fall]} {
      foreach value [list $rise $fall] {
        if {[string is double -strict $value]} {
          return $value
        }
      }
    }
  }
  return ""
}

# Clock pins over the grade's clock slew limit, and over the limit less the
# margin kept for the routed wire
proc clock_slew_report {label margin} {
  set limit $::env(GRADE_MAX_CLOCK_TRANSITION_PS)
  set classes {register clock_gate memory tree_buffer}
  foreach class $classes {
    dict set counts $class [list 0 0 0 0.0 none]
  }
  foreach port {clk hclk} {
    foreach entry [clock_tree_pins $port] {
      lassign $entry pin class
      set slew [clock_pin_slew $pin]
      if {$slew eq ""} continue
      lassign [dict get $counts $class] total over near worst where
      incr total
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $limit - $margin} {
        incr near
      }
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
      dict set counts $class [list $total $over $near $worst $where]
    }
  }
  utl::report "CLOCK PIN SLEW AT SS, $label"
  foreach class $classes {
    lassign [dict get $counts $class] total over near worst where
    utl::report [format "  %-12s %5d pins, %4d over %d ps, %4d over %d ps, worst %5.1f ps at %s" \
      $class $total $over $limit $near [expr {$limit - $margin}] $worst $where]
  }
}

# Arrival spread by sink class, and insertion and skew over all sinks
proc clock_arrival_report {label} {
  utl::report "CLOCK ARRIVAL AT SS, $label"
  foreach port {clk hclk} {
    set stats [dict create]
    set earliest ""
    set latest ""
    foreach entry [clock_tree_pins $port] {
      lassign $entry pin class gated
      if {$class eq "tree_buffer" || $class eq "clock_gate"} continue
      if {$class eq "register"} {
        set class [expr {$gated ? "gated_register" : "free_register"}]
      }
      set value [clock_pin_arrival $pin $port]
      if {$value eq ""} continue
      if {![dict exists $stats $class]} {
        dict set stats $class [list 0 0.0 $value $value]
      }
      lassign [dict get $stats $class] count sum low high
      dict set stats $class [list [incr count] [expr {$sum + $value}] [expr {min($low, $value)}] [expr {max($high, $value)}]]
      if {$earliest eq "" || $value < [lindex $earliest 0]} {
        set earliest [list $value [get_full_name $pin]]
      }
      if {$latest eq "" || $value > [lindex $latest 0]} {
        set latest [list $value [get_full_name $pin]]
      }
    }
    dict for {class values} $stats {
      lassign $values count sum low high
      utl::report [format "  %-5s %-15s %5d sinks, %6.1f to %6.1f ps, mean %6.1f" $port $class $count $low $high [expr {$sum / $count}]]
    }
    if {$latest ne ""} {
      utl::report [format "  %-5s insertion %.1f ps at %s, skew %.1f ps from %s" $port {*}$latest \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 1]]
    }
  }
}

# Drivers of clock pins over the limit less the margin are sized up along
# the ladder of their kind, until no pin is over or no larger cell is left
proc clock_slew_repair {margin ladders} {
  set limit [expr {$::env(GRADE_MAX_CLOCK_TRANSITION_PS) - $margin}]
  set resized {}
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach port {clk hclk} {
      foreach entry [clock_tree_pins $port] {
        set pin [lindex $entry 0]
        set slew [clock_pin_slew $pin]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      foreach ladder $ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
          lappend resized $name
          incr changed
        }
      }
    }
    if {$changed == 0} break
    estimate_parasitics -placement
  }
  return $resized
}

# TREE BUFFERS
# The cells that flow/clock_tree.tcl places, by their names
proc clock_tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk|hclk)_(root|trunk|branch|leaf|macro)} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Each tree buffer keeps CLOCK_TREE_PADDING free sites on either side through
# every legalization, so that the via stacks from its pins to M6 go straight
# up beside no other cell's pins. The padding lives in the placer of one
# session, so every session that legalizes after the tree sets it again.
proc pad_clock_tree {} {
  set names [lmap inst [clock_tree_cells] {$inst getName}]
  if {$names eq ""} {
    return
  }
  set_placement_padding -instances [get_cells $names] \
    -left $::env(CLOCK_TREE_PADDING) -right $::env(CLOCK_TREE_PADDING)
  utl::info FLW 975 "[llength $names] tree buffers padded by $::env(CLOCK_TREE_PADDING) sites on either side."
}

# TRUNK NETS
# Clock nets that drive a tree buffer, from each clock port down, as the own
# clock check takes them
proc clock_trunk_nets {} {
  set trunk {}
  foreach port {clk hclk} {
    foreach entry [clock_tree_pins_db $port] {
      lassign $entry net loads
      if {[lsearch -regexp $loads {^(BUF|INV|HB)}] >= 0} {
        lappend trunk $net
      }
    }
  }
  return $trunk
}

# Each clock net under a port with the masters of its loads
proc clock_tree_pins_db {port} {
  set entries {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set class [clock_sink_class $inst]
      lappend loads [[$inst getMaster] getName]
      if {$class eq "tree_buffer"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$class eq "clock_gate" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
    lappend entries [list $net $loads]
  }
  return $entries
}

# Pairs of pins of one trunk net, loads or a load and the driver, that stand
# closer than a distance, pin centre to pin centre
proc clock_close_loads {distance} {
  set pairs {}
  foreach net [clock_trunk_nets] {
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      foreach other $points {
        lassign $other name ox oy
        if {abs($ox - $x) + abs($oy - $y) < $distance} {
          lappend pairs [list [$net getName] $name [[$iterm getInst] getName]]
        }
      }
      lappend points [list [[$iterm getInst] getName] $x $y]
    }
  }
  return $pairs
}

# The global route's guides come in routing cells of 0.57 um. Loads within
# two of them share guides; loads within the sibling spacing were meant to
# be set apart.
proc clock_load_spacing_report {label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells [clock_close_loads [expr {round(1.14 * $dbu)}]]
  set spaced [clock_close_loads [expr {round($::env(CLOCK_SIBLING_SPACING) * $dbu)}]]
  set text [lmap pair [concat [lrange $cells 0 4] [lrange $spaced 0 4]] {format "%s:%s-%s" {*}$pair}]
  puts "Trunk pins, $label: [llength $cells] pairs of one net's pins (loads, or a load and the driver) within two routing cells (1.14 um),\
[llength $spaced] within $::env(CLOCK_SIBLING_SPACING) um [join [lsort -unique $text] ", "]"
}

# Wire segments of the given nets below a layer and longer than 1 um, as the
# own clock check counts them on the trunk: the net, length in um, layer and
# the segment's centre in um. A segment of 1 um or less is not counted,
# wherever it lies.
proc clock_trunk_low_wires {nets lowest_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lowest [[[[ord::get_db] getTech] findLayer $lowest_layer] getRoutingLevel]
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isSegment]} continue
        set layer [$shape getTechLayer]
        set length [expr {max([$shape getDX], [$shape getDY]) - [$layer getWidth]}]
        if {[$layer getRoutingLevel] >= $lowest || $length <= $dbu} continue
        lappend found [list [$net getName] [expr {double($length) / $dbu}] [$layer getName] \
          [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  return $found
}

proc clock_wire_text {wires} {
  lmap wire $wires {format "%s %.2f um on %s at (%.2f, %.2f)" {*}$wire}
}
