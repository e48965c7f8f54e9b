set failures 0
set lines {}
proc verdict {name ok detail} {
  global failures lines
  set line [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend lines $line
  if {!$ok} {
    incr failures
  }
}
proc note {name detail} {
  global lines
  set line [format "%-5s %-22s %s" INFO $name $detail]
  puts $line
  lappend lines $line
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  settings               $name is not set"
    exit 1
  }
  return $::env($name)
}

set database [setting CHECK_ODB]
set constraints [setting CHECK_SDC]
set report [setting CHECK_REPORT]
foreach file [list $database $constraints] {
  if {![file exists $file]} {
    puts "FAIL  inputs                 $file is missing"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# CELLS AND UTILIZATION
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt_share [expr {$cells > 0 && $share <= 25.0}] [format "%d SLVT of %d cells, %.1f%% (25%% at most)" $slvt $cells $share]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_limit 70.0  ;# routability bound on the final design, percent
verdict utilization [expr {$cells > 0 && $utilization <= $utilization_limit}] \
  [format "%.1f%%, cells %.0f um2 and macros %.0f um2 over a core of %.0f um2 (%.0f%% at most)" \
    $utilization $cell_area $macro_area $core_area $utilization_limit]

# CLOCK NETS
# The trunk is every clock net that feeds another clock buffer or inverter.
# Nets that feed only flops, latches, clock gates and macros are leaves.
# A tree cell whose output is left open is a dummy load of the tree builder.
proc tree_cell {inst} {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}
set trunk {}
set leaves 0
foreach root {clk hclk} {
  set queue [list [[$block findBTerm $root] getNet]]
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        set feeds_tree 1
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend queue $gated
        }
      }
    }
    if {$feeds_tree} {
      lappend trunk $net
    } else {
      incr leaves
    }
  }
}

# TRUNK LAYERS
# Every segment of a trunk net below M6 that is longer than 1 um counts as a
# miss. A segment of 1 um or less is not counted, wherever it lies.
source $::env(FLOW_DIR)/clock_report.tcl
set routed 0
foreach net $trunk {
  incr routed [expr {[$net getWire] ne "NULL"}]
}
set low_wires [lmap wire [clock_trunk_low_wires $trunk M6] {format "%s %.2f um on %s" {*}[lrange $wire 0 2]}]
if {$trunk eq ""} {
  verdict trunk_layers 0 "no clock tree yet: no clock net feeds a buffer ($leaves clock nets)"
} elseif {$routed < [llength $trunk]} {
  verdict trunk_layers 0 "[expr {[llength $trunk] - $routed}] of [llength $trunk] trunk nets have no routed wires"
} else {
  verdict trunk_layers [expr {$low_wires eq ""}] \
    "[llength $trunk] trunk nets, [llength $low_wires] wires below M6 beyond 1 um [lrange $low_wires 0 4]"
}

# PARASITICS
# A routed database is timed from its SPEF when one is given, read into
# every corner. Otherwise the placement estimate stands in for the wires.
set corners [setting CORNERS]
foreach corner {slow fast} {
  if {[lsearch -exact $corners $corner] < 0} {
    puts "FAIL  settings               corner $corner is not loaded (CORNERS=$corners)"
    exit 1
  }
}
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "FAIL  inputs                 $spef is missing"
    exit 1
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  note parasitics "read from [file tail $spef] at [join $corners { and }]"
} else {
  estimate_parasitics -placement
  set routed_nets [llength [lmap net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    set net
  }]]
  note parasitics "placement estimate, no SPEF given ($routed_nets nets carry routed wires)"
}

# CLOCK PIN SLEW BY SINK CLASS
clock_slew_report [expr {$spef ne "" ? "extracted" : "placement estimate"}] 5

# CLOCK ARRIVALS
# Each sink takes its late arrival, derates included, from the rising edge
# of its clock, whichever way the pin itself switches. Reports are read in
# ps, so any other time unit stops the check.
if {[sta::unit_scale_abbreviation time] ne "p"} {
  puts "FAIL  settings               time unit is [sta::unit_scale_abbreviation time]s, not ps"
  exit 1
}
proc arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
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

# Sinks, spread and latest arrival of one clock at one corner
proc spread {pins clock corner} {
  set earliest ""
  set latest ""
  set missing 0
  foreach pin $pins {
    set value [arrival $pin $clock $corner]
    if {$value eq ""} {
      incr missing
      continue
    }
    if {$earliest eq "" || $value < [lindex $earliest 0]} {
      set earliest [list $value [get_full_name $pin]]
    }
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value [get_full_name $pin]]
    }
  }
  return [list $earliest $latest $missing]
}

# Port registers, found through the logic between them and the ports. The
# walk stops at every register, clock gate and macro, of either clock.
proc port_registers {patterns registers} {
  global block sequential
  set found {}
  set seen {}
  set queue {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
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
      set name [$inst getName]
      set output [$iterm isOutputSignal]
      if {($direction eq "INPUT") == $output} continue
      if {[dict exists $registers $name]} {
        dict set found $name 1
        continue
      }
      if {[dict exists $sequential $name] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
          lappend queue [list [$other getNet] $direction]
        }
      }
    }
  }
  return [dict keys $found]
}

# INSERTION DELAY AND SKEW
# Sinks are the clock pins of every register and macro of the clock.
set insertion_limit 400.0  ;# ps at SS, the tree of BUFx8 and BUFx12 on M6 and M7
set skew_limit 120.0       ;# ps at SS, latest minus earliest sink
set ports {clk {key_* result_*} hclk {ahb_* hresetn irq}}
# The timer escapes no brackets in names and the database does, so sinks are
# keyed by their database names.
set sequential {}
foreach cell [all_registers -cells] {
  dict set sequential [[sta::sta_to_db_inst $cell] getName] 1
}
foreach clock {clk hclk} {
  set pins [all_registers -clock $clock -clock_pins]
  set registers {}
  foreach pin $pins {
    dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set port_pins [lmap name [port_registers [dict get $ports $clock] $registers] {dict get $registers $name}]
  foreach corner {slow fast} {
    lassign [spread $pins $clock $corner] earliest latest missing
    if {$earliest eq ""} {
      verdict insertion_$clock 0 "$corner: no arrival at any of [llength $pins] sinks"
      verdict skew_$clock 0 "$corner: no arrival at any of [llength $pins] sinks"
      continue
    }
    lassign $earliest early_value early_pin
    lassign $latest late_value late_pin
    set skew [expr {$late_value - $early_value}]
    set insertion_detail [format "%s %.1f ps at %s over %d sinks" $corner $late_value $late_pin [llength $pins]]
    set skew_detail [format "%s %.1f ps, %.1f ps at %s to %.1f ps at %s" \
      $corner $skew $early_value $early_pin $late_value $late_pin]
    if {$missing > 0} {
      append insertion_detail ", $missing sinks without an arrival"
    }
    if {$corner eq "slow"} {
      verdict insertion_$clock [expr {$missing == 0 && $late_value <= $insertion_limit}] \
        "$insertion_detail ([format %.0f $insertion_limit] ps at most)"
      verdict skew_$clock [expr {$missing == 0 && $skew <= $skew_limit}] \
        "$skew_detail ([format %.0f $skew_limit] ps at most)"
    } else {
      note insertion_$clock $insertion_detail
      note skew_$clock $skew_detail
    }
    lassign [spread $port_pins $clock $corner] earliest latest
    if {$earliest eq ""} {
      note port_spread_$clock "$corner: no port register found"
    } else {
      note port_spread_$clock [format "%s %.1f ps over %d port registers, %.1f to %.1f ps" $corner \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}] [llength $port_pins] [lindex $earliest 0] [lindex $latest 0]]
    }
  }
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
if {$failures > 0} {
  puts "check_clock: $failures checks failed"
  exit 1
}
puts "check_clock: all checks passed"
