# HOLD AND SETUP WHERE AN ECO'S CHANGE NEEDS THEM
# Times the changed database in one mode (ECO_MODE, func or shift) with
# parasitics estimated from placement, and mends only the pins that the
# change made: in the functional mode the register inputs that the ECO
# changed, in the shift mode the scan inputs whose chain link it changed.
# A pin short of its hold margin at either corner gets an SLVT delay cell in
# front of it, of the size that leaves the most of the smaller of its hold
# and setup margins, and a second one where the first is not enough. No
# other cell is touched. Reads ECO_HOLD_IN, writes ECO_HOLD_OUT; new cells
# take the prefix ECO_NAME.
set eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_HOLD_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(ECO_MODE)
set ::sdc_mode $mode
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MARGINS
# The flow's hold margin after the tree (HOLD_SLACK_MARGIN) for the
# functional mode, and 30 ps for chain links, which cover the change from
# placement estimates to extraction; 5 ps of setup. The release run's second
# ECO pass had 10 ps for chain links, as the flow's ECO stage has on routed
# parasitics, and one link estimated at +12.4 ps ended at -4.5 ps at FF.
set hold_margin [expr {$mode eq "func" ? $::env(HOLD_SLACK_MARGIN) : 30}]
set setup_margin 5
set pins {}
set channel [open $::env(ECO_HOLD_PINS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend pins $line
}
close $channel

set cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
proc slacks {pin} {
  return [list [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
}
proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set added {}
set lines {}
set count 0

# SLEW
# In the functional mode, before hold: every signal net on a pin of a cell
# that the change added (ECO_CELLS) whose slew, estimated from placement,
# is over 60 ps at any pin (two thirds of the grade's 90 ps, for the change
# from estimates to extraction) gets a BUFx4 beside its driver. Where the
# driver is a cell of the release, the buffer takes only the loads that the
# change added, and of those only the ones with at least 40 ps of setup, so
# that the release's own loads and the change's critical ones see no new
# stage; where the driver is a new cell, it takes all loads. A net that a
# slew buffer drives and that is still over has its buffer sized up (BUFx6f,
# BUFx8, BUFx12f). A buffer whose loads stand more than 30 um from the driver
# goes half way to them instead. Three rounds. Clock nets are left to the tree. The release
# run's second ECO pass, without this: 135 pins over 90 ps at SS, on new
# cones with one small gate driving many loads and on release registers
# whose outputs took new loads.
set slew_lines {}
if {$mode eq "func"} {
  set slew_target 60.0
  set setup_keep 40.0
  set sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  set new_cells [dict create]
  # The edit step's cell list, in the reports folder unless named
  if {[info exists ::env(ECO_CELLS)]} {
    set cell_list $::env(ECO_CELLS)
  } else {
    set cell_list [file join $::env(REPORTS_DIR) ${::eco}_cells.txt]
  }
  set channel [open $cell_list]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [lindex $line 0] ne "added"} continue
    dict set new_cells [lindex $line 1] 1
  }
  close $channel
  if {![dict size $new_cells]} {
    utl::error FLW 1032 "No added cell in $cell_list."
  }
  proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  proc iterm_slew {iterm} {
    set pin [get_pins -quiet [iterm_name $iterm]]
    if {![llength $pin]} {
      utl::error FLW 1033 "Pin [iterm_name $iterm] is not seen by the timer."
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    return [expr {max($rise, $fall)}]
  }
  proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set worst [expr {max($worst, [iterm_slew $iterm])}]
    }
    return $worst
  }
  proc clock_net {net} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GCLK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }
  # The mean place of a net's loads in um, if it is more than 30 um from
  # the driver's place, else ""
  proc load_centre {net point} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      incr count
    }
    if {!$count} {
      return ""
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= 30.0} {
      return ""
    }
    return [list $x $y]
  }
  set slew_buffers [dict create]
  set slew_count 0
  for {set round 1} {$round <= 3} {incr round} {
    set nets [dict create]
    foreach inst [$block getInsts] {
      if {![dict exists $new_cells [$inst getName]] && ![dict exists $slew_buffers [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
    }
    set mended 0
    dict for {name net} $nets {
      if {[clock_net $net]} continue
      set slew [net_slew $net]
      if {$slew <= $slew_target} continue
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source $iterm
        }
      }
      if {$source eq ""} {
        lappend slew_lines [format "  round %d: net %s at %.1f ps has no cell driver; left" $round $name $slew]
        continue
      }
      set driver [$source getInst]
      set driver_name [$driver getName]
      set box [$driver getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set far [load_centre $net $point]
      if {[dict exists $slew_buffers $driver_name] && $far eq ""} {
        set master [[$driver getMaster] getName]
        set index [lsearch $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} {
          lappend slew_lines [format "  round %d: net %s at %.1f ps, its buffer %s is the largest; left" $round $name $slew $master]
          continue
        }
        replace_cell $driver_name [lindex $sizes [expr {$index + 1}]]
        lappend slew_lines [format "  round %d: net %s at %.1f ps: %s sized up to %s" $round $name $slew $driver_name [lindex $sizes [expr {$index + 1}]]]
        incr mended
        continue
      }
      set driver_new [expr {[dict exists $new_cells $driver_name] || [dict exists $slew_buffers $driver_name]}]
      # A release net whose new loads all went to a slew buffer is as the
      # release left it but for that buffer's input
      if {!$driver_new} {
        set pending 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} {
            incr pending
          }
        }
        if {!$pending} {
          lappend slew_lines [format "  round %d: net %s at %.1f ps, driver %s: its new loads hang on a slew buffer already; left" \
            $round $name $slew $driver_name]
          continue
        }
      }
      set moved {}
      set kept 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_new [expr {[dict exists $new_cells [[$iterm getInst] getName]] || [dict exists $slew_buffers [[$iterm getInst] getName]]}]
        if {!$driver_new && !$load_new} continue
        if {!$driver_new && [get_property [get_pins [iterm_name $iterm]] slack_max] < $setup_keep} {
          incr kept
          continue
        }
        lappend moved [get_pins [iterm_name $iterm]]
      }
      if {![llength $moved]} {
        lappend slew_lines [format "  round %d: net %s at %.1f ps, driver %s: no load may move (%d short of setup); left" \
          $round $name $slew $driver_name $kept]
        continue
      }
      # Loads more than 30 um from the driver get the buffer half way
      if {$far ne ""} {
        set point [list [expr {([lindex $point 0] + [lindex $far 0]) / 2.0}] [expr {([lindex $point 1] + [lindex $far 1]) / 2.0}]]
      }
      insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $moved -location $point \
        -buffer_name ${::eco}_slew_$slew_count -net_name ${::eco}_slew_net_$slew_count
      incr slew_count
      set buffer [[[[sta::sta_to_db_pin [lindex $moved 0]] getNet] getFirstOutput] getInst]
      dict set slew_buffers [$buffer getName] 1
      lappend added [$buffer getName]
      lappend slew_lines [format "  round %d: net %s at %.1f ps, driver %s: %s takes %d of its loads (%d kept for setup)" \
        $round $name $slew $driver_name [$buffer getName] [llength $moved] $kept]
      incr mended
    }
    if {!$mended} break
  }
  # What is left over the target after the last round
  set over 0
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![dict exists $slew_buffers [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [clock_net $net]} continue
      if {[iterm_slew $iterm] > $slew_target} {
        incr over
      }
    }
  }
  lappend slew_lines [format "  %d slew buffers; %d pins of the change's cells still over %.0f ps" [dict size $slew_buffers] $over $slew_target]
}

foreach pin $pins {
  if {[llength [get_pins -quiet $pin]] == 0} {
    utl::error FLW 1030 "Pin $pin of the change is not in the database."
  }
  lassign [slacks $pin] hold setup
  set first_hold $hold
  set first_setup $setup
  set inserted 0
  while {$hold < $hold_margin && $inserted < 2} {
    set name ${::eco}_hold_$count
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pin] -location [pin_point $pin] \
      -buffer_name $name -net_name ${::eco}_hold_net_$count
    incr count
    incr inserted
    # insert_buffer appends a number to the name that it is given
    set inst [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
    set name [[$inst getInst] getName]
    lappend added $name
    set best ""
    foreach cell $cells {
      replace_cell $name $cell
      lassign [slacks $pin] trial_hold trial_setup
      set score [expr {min($trial_hold - $hold_margin, $trial_setup - $setup_margin)}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $cell $trial_hold $trial_setup]
      }
    }
    lassign $best score cell hold setup
    replace_cell $name $cell
  }
  lappend lines [format "  %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %d delay cells" \
    $pin $first_hold $hold $first_setup $setup $inserted]
}

# Filler cells come out around each new delay cell (5 um either way along
# the row, two rows up and down), listed in ECO_FILLERS for the route step,
# which puts back those whose sites stayed free. Only
# the new delay cells may move in legalization.
set window_x [expr {round(5.0 * $dbu)}]
set window_y [expr {round(2.5 * 0.270 * $dbu)}]
set places {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set filler_file [open $::env(ECO_FILLERS) a]
foreach inst [$block getInsts] {
  if {![llength $places] || [[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  set fx [expr {([$box xMin] + [$box xMax]) / 2}]
  set fy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach place $places {
    if {abs($fx - [lindex $place 0]) <= $window_x && abs($fy - [lindex $place 1]) <= $window_y} {
      puts $filler_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
close $filler_file
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_DIR)/clock_report.tcl
pad_clock_tree
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(ECO_HOLD_OUT)
set channel [open $::env(ECO_HOLD_REPORT) w]
puts $channel "# Hold and setup of the ECO ($::eco) of the changed pins in mode $mode, placement estimates, written by eco/hold.tcl"
if {$mode eq "func"} {
  puts $channel "# slew, placement estimates at the slow corner:"
  foreach line $slew_lines {
    puts $channel $line
  }
}
puts $channel "# hold margin $hold_margin ps, setup margin $setup_margin ps; [llength $added] cells added: $added"
foreach line $lines {
  puts $channel $line
}
close $channel
utl::report [exec cat $::env(ECO_HOLD_REPORT)]
