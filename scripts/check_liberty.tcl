source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  settings       $name is not set"
    exit 1
  }
  return $::env($name)
}

set model_file [setting CHECK_LIB]
set database [setting CHECK_ODB]
set parasitics [setting CHECK_SPEF]
set constraints [setting PROJECT_SDC_FILE]
set tolerance [setting CHECK_TOLERANCE_PS]
set model_corner [lindex [setting CORNERS] 0]
foreach file [list $model_file $database $parasitics $constraints] {
  if {![file exists $file]} {
    puts "FAIL  input          $file is missing"
    exit 1
  }
}

# MODEL
# Each timing group of the model, as pin, related pin, timing type and edge,
# with its load axis and values. Transition tables are left out.
set model [dict create]
set capacitance [dict create]
set text [open $model_file]
set pin ""
set key {}
set line_number 0
while {[gets $text line] >= 0} {
  incr line_number
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set sense ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {timing_sense\s*:\s*(\w+)} $line -> sense]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set key [list $pin $related $type $edge]
    set index {}
  } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
    set key {}
  } elseif {$key ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
    set index [lmap value [split $numbers ,] {string trim $value}]
  } elseif {$key ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> numbers]} {
    set values [lmap value [split $numbers ,] {string trim $value}]
    if {[llength $index] && [llength $index] != [llength $values]} {
      puts "FAIL  model          line $line_number: [llength $values] values on an axis of [llength $index]"
      exit 1
    }
    dict set model $key [list $index $values]
    set key {}
  }
}
close $text
if {![dict size $model]} {
  puts "FAIL  model          no timing groups read from $model_file"
  exit 1
}

# The table at a load, linear between the points and beyond the ends
proc lookup {table load} {
  lassign $table index values
  if {![llength $index]} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $load > [lindex $index $at+1]} {incr at} {}
  set x0 [lindex $index $at]
  set x1 [lindex $index $at+1]
  set y0 [lindex $values $at]
  set y1 [lindex $values $at+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# LAYOUT TIMING
# The layout as sign-off times it: this corner alone, the project's SDC in
# functional mode with the corner's grade derates, and the extracted
# parasitics read again after the constraints. Ports have no driving cell,
# as in the model, because the top's own clock buffer stands where sign-off
# puts a BUFx4 on clk (about 25 ps at SS).
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_spef $parasitics
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $model_corner
set ::clock_tree_built 1
set ::timing_model_view 1
source $constraints
set_propagated_clock [all_clocks]
read_spef $parasitics
suppress_message STA 1010

# External loads, from the constraints as the timer holds them
set records [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : [file dirname $model_file]}]
set written [file join $records check_liberty_$model_corner.sdc]
write_sdc -no_timestamp $written
set loads [dict create]
set sdc_text [open $written]
foreach line [split [read $sdc_text] \n] {
  if {[regexp {^set_load\s+(?:-pin_load\s+)?([-0-9.eE]+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]$} $line -> load names]} {
    foreach name [string trim $names "{}"] {
      dict set loads $name $load
    }
  }
}
close $sdc_text

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# REFERENCE FIGURES
# Scan ports are timed in shift mode, which the model does not cover.
set reference [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [string match scan_* $name]} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    foreach edge {rise fall} {
      foreach {side check} {max setup min hold} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                            -group_path_count 1000 -endpoint_path_count 1] {
          set capture [$path_end target_clk_edge]
          if {$capture in {"" NULL}} {
            continue
          }
          set clock_pin [get_full_name [lindex [[$capture clock] sources] 0]]
          set points [get_property $path_end points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set latency [expr {[$path_end target_clk_delay] * 1e12}]
          set margin [expr {[$path_end margin] * 1e12}]
          set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
          set clock_edge [expr {[$capture transition] eq "^" ? "rising" : "falling"}]
          set key [list $name $clock_pin ${check}_$clock_edge $edge]
          if {![dict exists $reference $key] || [dict get $reference $key] < $value} {
            dict set reference $key $value
          }
        }
      }
    }
  } elseif {$direction eq "output"} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay max \
                          -group_path_count 100 -endpoint_path_count 10] {
        set launch [get_property $path_end startpoint_clock]
        if {$launch in {"" NULL}} {
          continue
        }
        set clock_pin [get_full_name [lindex [$launch sources] 0]]
        set value [get_property [lindex [get_property $path_end points] end] arrival]
        set key [list $name $clock_pin rising_edge $edge]
        if {![dict exists $reference $key] || [dict get $reference $key] < $value} {
          dict set reference $key $value
        }
      }
    }
  }
}

# The model has one clock-to-output arc, the latest arrival. How much
# earlier an output can change is shown for hold at the top.
set earliest [dict create]
foreach port [get_ports -quiet {key_ready result_* ahb_hr* irq}] {
  foreach path_end [find_timing_paths -to $port -path_delay min -group_path_count 10 -endpoint_path_count 1] {
    dict set earliest [get_full_name $port] [get_property [lindex [get_property $path_end points] end] arrival]
  }
}
set spread 0.0
set spread_port ""
dict for {key value} $reference {
  set name [lindex $key 0]
  if {[lindex $key 2] eq "rising_edge" && [dict exists $earliest $name] && $value - [dict get $earliest $name] > $spread} {
    set spread [expr {$value - [dict get $earliest $name]}]
    set spread_port $name
  }
}

# COMPARISON
# Output arcs are read at the pin's own capacitance in the model plus the
# external load, which is the load the port's driver sees in the layout.
set failures 0
set worst 0.0
set worst_key ""
set compared 0
set report [open [file join $records check_liberty_$model_corner.txt] w]
puts $report "pin related type edge model reference difference"
dict for {key value} $reference {
  lassign $key name clock_pin type edge
  if {![dict exists $model $key]} {
    puts "FAIL  missing_arc    [join $key " "] (reference [format %.1f $value] ps)"
    incr failures
    continue
  }
  set load 0.0
  if {$type eq "rising_edge"} {
    set load [expr {[dict get $capacitance $name] + ([dict exists $loads $name] ? [dict get $loads $name] : 0.0)}]
  }
  set modelled [lookup [dict get $model $key] $load]
  set difference [expr {$modelled - $value}]
  puts $report [format "%s %.2f %.2f %.2f" [join $key " "] $modelled $value $difference]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $tolerance} {
    puts [format "FAIL  arc            %s: model %.1f ps, layout %.1f ps, %+.1f ps" [join $key " "] $modelled $value $difference]
    incr failures
  }
}
close $report

# Every port has a capacitance in the model. An unread input (ahb_htrans[0])
# has none to speak of.
set missing_caps {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  if {![dict exists $capacitance $name] || [dict get $capacitance $name] < 0} {
    lappend missing_caps $name
  }
}
if {[llength $missing_caps]} {
  puts "FAIL  capacitance    no capacitance on [join [lrange $missing_caps 0 9] ", "]"
  incr failures
}

if {!$compared} {
  puts "FAIL  arcs           no arc compared"
  exit 1
}
puts [format "NOTE  output_hold    the earliest output arrival is up to %.1f ps before the model's (%s)" $spread $spread_port]
puts [format "%s  arcs           %d arcs at %s, largest difference %+.1f ps (%s), tolerance %s ps" \
  [expr {$failures ? "FAIL" : "PASS"}] $compared $model_corner $worst [join $worst_key " "] $tolerance]
exit [expr {$failures ? 1 : 0}]
