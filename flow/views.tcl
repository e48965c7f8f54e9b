source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 960 "Views are written with one corner loaded, not $::env(CORNERS)."
}
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# MODE CONSTRAINTS
# The SDC is read as sign-off reads it, drivers included, and written out
# flat with every query resolved. The derates in it are this corner's.
if {$::env(VIEWS_TASK) eq "sdc"} {
  set ::sdc_mode $::env(VIEWS_MODE)
  source $::env(PROJECT_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 6 $views/${design}_$::sdc_mode.sdc
  exit
}

# MODEL CONSTRAINTS
# Functional mode, without drivers, because a driving cell on clk would be
# counted into every arc of the model. The output loads are taken off, since
# the model's tables count the load from the top, and the parasitics are read
# again because the timer keeps a load in each net's reduced model until then.
set ::sdc_mode func
set ::timing_model_view 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
set_load 0 [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef

# PORT FIGURES
# write_timing_model sets the derates aside while it times the block, so its
# arcs are those of the bare corner. Each arc is therefore measured here on
# clocked paths, with and without the derates, and moved by the difference.
# Keys are the Liberty groups: pin, related pin, timing type and edge.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc keep_largest {name key value} {
  upvar $name figures
  if {![dict exists $figures $key] || [dict get $figures $key] < $value} {
    dict set figures $key $value
  }
}

proc port_figures {clock_ports} {
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      continue
    }

    # Setup and hold margin against each capture edge
    if {$direction eq "input"} {
      foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
          foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                              -group_path_count 1000 -endpoint_path_count 1] {
            set capture [$path_end target_clk_edge]
            if {$capture in {"" NULL}} {
              continue
            }
            set points [get_property $path_end points]
            set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set latency [expr {[$path_end target_clk_delay] * 1e12}]
            set margin [expr {[$path_end margin] * 1e12}]
            set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
            set clock_edge [expr {[$capture transition] eq "^" ? "rising" : "falling"}]
            foreach clock_pin [[$capture clock] sources] {
              keep_largest figures [list $name [get_full_name $clock_pin] ${check}_$clock_edge $edge] $value
            }
          }
        }
      }
    }

    # Latest arrival at each output
    if {$direction eq "output"} {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay max \
                            -group_path_count 100 -endpoint_path_count 10] {
          set launch [get_property $path_end startpoint_clock]
          if {$launch in {"" NULL}} {
            continue
          }
          set arrival [get_property [lindex [get_property $path_end points] end] arrival]
          foreach clock_pin [$launch sources] {
            keep_largest figures [list $name [get_full_name $clock_pin] rising_edge $edge] $arrival
          }
        }
      }
    }
  }

  # Clock insertion, from the latency report
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 4
    set text [sta::redirect_string_end]
    set source [get_full_name [lindex [$clock sources] 0]]
    set edge ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)} [string trim $line] -> from to]} {
        set edge [expr {$from eq $to ? $to : ""}]
      } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> early late]} {
        dict set figures [list $source "" min_clock_tree_path $edge] $early
        dict set figures [list $source "" max_clock_tree_path $edge] $late
        set edge ""
      }
    }
  }
  return $figures
}

# TIMING MODEL
suppress_message STA 1010
set bare_model $views/${design}_$corner.bare.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $bare_model
set derated [port_figures $clock_ports]
unset_timing_derate
set bare [port_figures $clock_ports]

# DERATED MODEL
# Each delay and constraint table is moved by its arc's derated figure less
# the bare one. Transition tables stay as written, since derates change
# delays only. A timing group with no constrained path in functional mode
# (scan_in and scan_out, which are false there) is left out of the model.
set input [open $bare_model]
set output [open $views/${design}_$corner.lib w]
set pin ""
set key {}
set group {}
set depth 0
set moved 0
set dropped {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set sense ""
    set group {}
    set depth 0
    set complete 1
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {timing_sense\s*:\s*(\w+)} $line -> sense]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    set key [list $pin $related $type [expr {[string match *rise* $table] ? "rise" : "fall"}]]
  } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
    set key {}
  } elseif {$key ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    if {$sense ne "negative_unate" && [dict exists $derated $key] && [dict exists $bare $key]} {
      set shift [expr {[dict get $derated $key] - [dict get $bare $key]}]
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ", "]
      set line $head$numbers$tail
      incr moved
    } else {
      set complete 0
    }
    set key {}
  } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment : \"$design at the $corner corner from the routed database with the grade's derates, written by flow/views.tcl\" ;"
  }

  # Timing groups are held until their last line
  if {[info exists complete]} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {$complete} {
        puts $output [join $group \n]
      } else {
        lappend dropped "$pin $related $type"
      }
      unset complete
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $bare_model
puts "Derated model: $moved tables moved, [llength $dropped] timing groups left out"
foreach arc $dropped {
  puts "  left out: $arc"
}

# The rest is written once, from the slow session
if {$corner ne "slow"} {
  exit
}

# NETLISTS
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
write_verilog $views/${design}_physical.v

# ABSTRACT
# Signal pins as placed and the M9 supply straps as pins. M1 to M8 are
# obstructed over the die, less a notch one spacing wider than each signal
# pin along its edge, through which the top reaches it.
set die [$block getDieArea]
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc rect_line {xl yl xh yh} {
  return "      RECT [um $xl] [um $yl] [um $xh] [um $yh] ;"
}
set lef [open $views/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"
set pins [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set use [expr {$name in $clock_ports ? "CLOCK" : $type}]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  puts $lef "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $lef "      LAYER $layer ;\n[rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      if {$type ni {POWER GROUND}} {
        dict lappend pins $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts $lef "    END\n  END $name"
}

# Obstructions
proc edge_of {box die} {
  lassign $box xl yl xh yh
  set distances [list west [expr {$xl - [$die xMin]}] east [expr {[$die xMax] - $xh}] \
    south [expr {$yl - [$die yMin]}] north [expr {[$die yMax] - $yh}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  puts $lef "    LAYER $layer ;"
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set inner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set cuts [dict create]
  set depth [dict create]
  foreach box [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}] {
    lassign $box xl yl xh yh
    set edge [edge_of $box $die]
    if {$edge in {west east}} {
      dict lappend cuts $edge [list [expr {$yl - $spacing}] [expr {$yh + $spacing}]]
    } else {
      dict lappend cuts $edge [list [expr {$xl - $spacing}] [expr {$xh + $spacing}]]
    }
    set reach [dict get [list west [expr {$xh - [$die xMin]}] east [expr {[$die xMax] - $xl}] \
      south [expr {$yh - [$die yMin]}] north [expr {[$die yMax] - $yl}]] $edge]
    if {![dict exists $depth $edge] || [dict get $depth $edge] < $reach} {
      dict set depth $edge $reach
    }
  }
  dict for {edge reach} $depth {
    switch $edge {
      west { lset inner 0 [expr {[$die xMin] + $reach}] }
      east { lset inner 2 [expr {[$die xMax] - $reach}] }
      south { lset inner 1 [expr {[$die yMin] + $reach}] }
      north { lset inner 3 [expr {[$die yMax] - $reach}] }
    }
  }
  puts $lef [rect_line {*}$inner]
  dict for {edge intervals} $cuts {
    set reach [dict get $depth $edge]
    if {$edge in {west east}} {
      set low [lindex $inner 1]
      set high [lindex $inner 3]
    } else {
      set low [$die xMin]
      set high [$die xMax]
    }
    set start $low
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval from to
      if {$from > $start} {
        set stop [expr {min($from, $high)}]
        switch $edge {
          west { puts $lef [rect_line [$die xMin] $start [expr {[$die xMin] + $reach}] $stop] }
          east { puts $lef [rect_line [expr {[$die xMax] - $reach}] $start [$die xMax] $stop] }
          south { puts $lef [rect_line $start [$die yMin] $stop [expr {[$die yMin] + $reach}]] }
          north { puts $lef [rect_line $start [expr {[$die yMax] - $reach}] $stop [$die yMax]] }
        }
      }
      set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
      switch $edge {
        west { puts $lef [rect_line [$die xMin] $start [expr {[$die xMin] + $reach}] $high] }
        east { puts $lef [rect_line [expr {[$die xMax] - $reach}] $start [$die xMax] $high] }
        south { puts $lef [rect_line $start [$die yMin] $high [expr {[$die yMin] + $reach}]] }
        north { puts $lef [rect_line $start [expr {[$die yMax] - $reach}] $high [$die yMax]] }
      }
    }
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
