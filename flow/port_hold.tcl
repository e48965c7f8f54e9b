# HOLD FROM THE INPUT PORTS
# Hold repair stops short on the registers right behind the input ports
# (RSZ-0064). A delay cell is put in front of each such D pin instead, and
# taken out again wherever it would cost the pin its setup slack.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set input_ports [all_inputs -no_clocks]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Worst hold slack over both corners for every D pin reached from an input
proc port_hold_misses {ports margin} {
  set misses [dict create]
  foreach path [find_timing_paths -path_delay min -from $ports \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    dict set misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $misses
}

proc port_hold_driver {pin} {
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Larger cells for the larger misses, smaller ones where setup allows no more
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc port_hold_cell {slack margin largest} {
  set missing [expr {$margin - $slack}]
  set index [expr {$missing > 30 ? 2 : ($missing > 15 ? 1 : 0)}]
  return [expr {min($index, $largest)}]
}

unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set port_hold_count 0
set largest [dict create]
set port_hold_given_up {}
for {set round 0} {$round < 10} {incr round} {
  set misses [port_hold_misses $input_ports $hold_margin]
  foreach pin $port_hold_given_up {
    dict unset misses $pin
  }
  if {[dict size $misses] == 0} break
  set added {}
  dict for {pin slack} $misses {
    set name port_hold_buf_$port_hold_count
    set ceiling [expr {[dict exists $largest $pin] ? [dict get $largest $pin] : 2}]
    set index [port_hold_cell $slack $hold_margin $ceiling]
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $delay_cells $index] -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name port_hold_net_$port_hold_count
    set driver [port_hold_driver $pin]
    if {![string match port_hold_buf_* $driver]} {
      utl::error FLW 960 "No delay cell drives $pin after insert_buffer."
    }
    lappend added $pin $driver $index
    incr port_hold_count
  }
  estimate_parasitics -placement

  # A cell that costs setup comes out again, and the pin gets a smaller one
  set removed 0
  foreach {pin name index} $added {
    if {[get_property [get_pins $pin] slack_max] < 0} {
      # An empty list would have remove_buffers strip every buffer
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} {
        utl::error FLW 961 "Delay cell $name not found."
      }
      remove_buffers $cell
      if {$index == 0} {
        lappend port_hold_given_up $pin
      } else {
        dict set largest $pin [expr {$index - 1}]
      }
      incr removed
    }
  }
  if {$removed > 0} {
    estimate_parasitics -placement
  }
  utl::info FLW 956 "Port hold round $round: [dict size $misses] pins below the margin, [expr {[llength $added] / 3 - $removed}] delay cells kept."
}
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement

set misses [port_hold_misses $input_ports $hold_margin]
utl::info FLW 957 "Port hold: [llength [get_cells -quiet port_hold_buf_*]] delay cells, [dict size $misses] pins from the inputs still below the margin."
if {[llength $port_hold_given_up]} {
  utl::warn FLW 958 "Port hold: setup allows no delay cell on [lrange $port_hold_given_up 0 9]"
}
