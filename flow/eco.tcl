source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)

# ROUTED DATABASE
# The Makefile keeps the router's own database as 5_4_route_pre_eco.odb, so
# that a rerun of this stage starts from it and never from its own output.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/5_4_route_pre_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# CLOCK TRUNK
# The trunk's wires below M6 as the router left them, to be compared with
# those after this stage's route
source $::env(FLOW_DIR)/clock_report.tcl
set trunk_low_before [clock_trunk_low_wires [clock_trunk_nets] [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]]
utl::info FLW 976 "Trunk wires below M6 beyond 1 um before the ECO: [llength $trunk_low_before] [clock_wire_text [lrange $trunk_low_before 0 4]]"

# EXTRACTION
# As in the final report, with the SPEF read at each corner
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# FIGURES
# Slew and load misses are counted from the checker's own report at SS
proc electrical_misses {file} {
  report_check_types -scenes slow -max_slew -max_capacitance -violators > $file
  set counts [dict create slew 0 cap 0]
  set section ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max slew} $line]} {
      set section slew
    } elseif {[regexp {^max capacitance} $line]} {
      set section cap
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$section eq ""} {
        close $channel
        utl::error FLW 970 "Violation outside a section in $file: $line"
      }
      dict incr counts $section
    }
  }
  close $channel
  return $counts
}

proc eco_figures {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set misses [electrical_misses $::env(REPORTS_DIR)/5_4_eco_electrical_$label.rpt]
  return [dict create \
    setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    setup_ends [llength [find_timing_paths -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] \
    hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    slew [dict get $misses slew] cap [dict get $misses cap]]
}

proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Every signal net with the pins it joins and where they stand
proc net_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# CONSTRAINTS WITH THE TREE
# The SDC is read once the extracted SPEF is in, because its port budgets
# take the mean clock arrival at the time of reading. The reference pins then
# stay as chosen here for the rest of the session. The SPEF is the one that
# the shift-mode session extracted from the same database.
foreach corner {slow fast} {
  read_spef -corner $corner $objects/5_4_eco_before.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
set before [eco_figures before]
utl::report "ECO before: $before"

# Chain links chosen by the shift-mode session: pin and delay cell
set shift_links {}
set channel [open $objects/5_4_eco_shift.txt]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend shift_links [lrange $line 0 1]
}
close $channel

# MARGINS
# Functional hold at the input ports is judged with the envelope of both
# corners' derates, about 4 ps worse at FF than sign-off (route-6), and a
# second detailed route moved slack by up to 7 ps: 8 ps of hold, 5 ps of
# setup. Slew is mended down to 85% of the limit, which covers the change
# from rerouting the changed nets.
set port_hold_margin 8
set port_setup_margin 5
set slew_fraction 0.85

# NOTHING TO MEND
# A routed database with no miss on its extracted parasitics is kept as the
# router left it.
if {[llength $shift_links] == 0 && [dict get $before slew] == 0 && [dict get $before cap] == 0 \
    && [dict get $before setup_wns] >= 0 && [dict get $before hold_fast] >= 0 && [dict get $before hold_slow] >= 0} {
  file copy -force $results/5_4_route_pre_eco.odb $results/5_route.odb
  set summary [open $reports/5_4_eco.rpt w]
  puts $summary "No slew, capacitance, setup or hold miss at SS or FF on the extracted database, and no chain link below its margin: $before"
  puts $summary "Database kept as routed"
  close $summary
  utl::report [exec cat $reports/5_4_eco.rpt]
  exit
}
set antennas_before [check_antennas -report_file $reports/5_4_eco_antennas_before.log]

# REPAIR
# Fillers come out first to give the new cells room, and go back after
# routing. Cells and nets are recorded so that the changed ones are known.
remove_fillers
set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SHIFT-MODE HOLD
# The cells chosen in shift mode go in front of their SI pins. In this mode
# the links are not timed, so nothing here can undo them.
set shift_count 0
foreach link $shift_links {
  lassign $link pin cell
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [pin_location $pin] \
    -buffer_name eco_shift_buf_$shift_count -net_name eco_shift_net_$shift_count
  incr shift_count
}

# SLEW
# Every signal net with a load pin above the fraction of the limit on the
# extracted parasitics is mended by its cause. Where the wire from the driver
# to its loads is long (over 40 um, counting the loads' spread), one BUFx12f
# splits it: for a single load at the wire's middle, and towards the loads'
# centre as they spread, so that the two parts have about the same length.
# A short net with a slow edge has a weak driver, which is sized up until the
# net meets the fraction on its extracted wire. The repair_design of route-6's
# ECO buffered the same nets with strings of BUFx2 and BUFx3 on its own wire
# estimates, which cost the clock-gate enables 146 ps of setup, and a buffer
# at the loads' centre alone (eco-1, on route-6) left single-load nets with
# the whole wire before it.
proc slew_pins {file} {
  report_check_types -scenes slow -max_slew -violators > $file
  set pins {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# Worst slew over a net's load pins, in ps
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Cells of the same kind and flavour with a larger drive, smallest first,
# leaving out the ones that the flow does not use
proc stronger_cells {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]*)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> base whole fraction f vt]} {
    return {}
  }
  set drive [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  set found {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\[0-9\]*)(p\[0-9\]+)?(f?)_ASAP7_75t_${vt}\$" $name -> w2 f2 x2]} continue
    set d2 [expr {($w2 eq "" ? 0 : $w2) + ($f2 eq "" ? 0 : double("0.[string range $f2 1 end]"))}]
    if {$d2 <= $drive} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend found [list $d2 $name]
    }
  }
  set names {}
  foreach entry [lsort -real -index 0 -unique $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

if {![info exists ::grade_max_transition]} {
  utl::error FLW 984 "The grade's max transition is not set after reading the SDC."
}
set slew_target [expr {$slew_fraction * $::grade_max_transition}]
set_max_transition $slew_target [current_design]
set slew_nets {}
foreach pin [slew_pins $reports/5_4_eco_slew_candidates.rpt] {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} continue
  if {[$net getFirstOutput] eq "NULL"} continue
  lappend slew_nets [$net getName]
}
set_max_transition $::grade_max_transition [current_design]
set slew_count 0
set slew_sized 0
set slew_lines {}
foreach name [lsort -unique $slew_nets] {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  if {[llength $points] == 0} continue
  set cx 0.0
  set cy 0.0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 0] / double([llength $points])}]
    set cy [expr {$cy + [lindex $point 1] / double([llength $points])}]
  }
  set spread 0.0
  foreach point $points {
    set spread [expr {$spread + (abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)) / double([llength $points])}]
  }
  set reach [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
  set spread [expr {$spread / $dbu}]
  set slew_before [net_load_slew $net]
  if {$reach + $spread > 40.0} {
    set f [expr {$reach > 0 ? min(1.0, max(0.5, ($reach + $spread) / (2.0 * $reach))) : 1.0}]
    set bx [expr {($dx + $f * ($cx - $dx)) / $dbu}]
    set by [expr {($dy + $f * ($cy - $dy)) / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] -location [list $bx $by] \
      -buffer_name eco_slew_buf_$slew_count -net_name eco_slew_net_$slew_count
    lappend slew_lines [format "%s: %.1f ps, driver %s, wire %.0f um and spread %.0f um, BUFx12f at (%.1f, %.1f)" \
      $name $slew_before [[$driver getMaster] getName] $reach $spread $bx $by]
    incr slew_count
  } else {
    set master [[$driver getMaster] getName]
    set slew_after $slew_before
    foreach cell [stronger_cells $master] {
      replace_cell [$driver getName] $cell
      set slew_after [net_load_slew $net]
      if {$slew_after <= $slew_target} break
    }
    lappend slew_lines [format "%s: %.1f ps, driver %s, wire %.0f um and spread %.0f um, driver %s -> %s, %.1f ps" \
      $name $slew_before [$driver getName] $reach $spread $master [[$driver getMaster] getName] $slew_after]
    incr slew_sized
  }
}
utl::info FLW 985 "ECO: $shift_count chain-link delay cells, $slew_count slew buffers, $slew_sized drivers sized up."
foreach line $slew_lines {
  utl::report "  $line"
}

# HOLD AND SETUP AT THE INPUT PORTS
# The port registers' window at the key port is about 66 ps of hold at FF
# against 219 ps of setup at SS (route-6), a ratio of 3.3 with the derates.
# The RVT delay cells of the port repair take 3.4 (HB4xp67_R: 33 ps at FF,
# 114 ps at SS), so they cannot meet both; the SLVT ones take about 2.3. On a
# port register below either margin the path's delay cells become SLVT. Where
# hold is then the smaller margin, a further SLVT delay cell goes in front of
# the D pin, of the size that leaves the most of the smaller of the two
# margins. A port register short of setup is mended here and not by the
# resizer's setup repair, which on trial eco-7 put a BUFx4 in place of an
# HB4xp67 delay cell of three key port paths and left hold at FF at -9.2 ps.
proc input_path_cells {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} break
    lappend cells $inst
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}
set port_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set port_misses [dict create]
foreach {side margin} [list min $port_hold_margin max $port_setup_margin] {
  foreach path [find_timing_paths -path_delay $side -from [all_inputs -no_clocks] \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    # Output ports and macro pins take no delay cell
    if {[llength [get_pins -quiet $pin]] == 0} continue
    dict set port_misses $pin 1
  }
}
set port_count 0
set port_swapped 0
set port_setup_only 0
set port_lines {}
dict for {pin unused} $port_misses {
  set slack [get_property [get_pins $pin] slack_min]
  set setup_before [get_property [get_pins $pin] slack_max]
  set swapped_here 0
  foreach inst [input_path_cells $pin] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(HB[0-9]xp67_ASAP7_75t)_(R|L)$} $master -> stem]} {
      replace_cell [$inst getName] ${stem}_SL
      incr port_swapped
      incr swapped_here
    }
  }
  set hold [get_property [get_pins $pin] slack_min]
  set setup [get_property [get_pins $pin] slack_max]
  if {$hold - $port_hold_margin >= $setup - $port_setup_margin} {
    lappend port_lines [format "%s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %d delay cells made SLVT, none added" \
      $pin $slack $hold $setup_before $setup $swapped_here]
    incr port_setup_only
    continue
  }
  set name eco_port_buf_$port_count
  insert_buffer -buffer_cell [lindex $port_cells 0] -load_pins [get_pins $pin] -location [pin_location $pin] \
    -buffer_name $name -net_name eco_port_net_$port_count
  # insert_buffer appends a number to the name it is given
  set name [[[[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput] getInst] getName]
  set best ""
  foreach cell $port_cells {
    replace_cell $name $cell
    set hold [get_property [get_pins $pin] slack_min]
    set setup [get_property [get_pins $pin] slack_max]
    set score [expr {min($hold - $port_hold_margin, $setup - $port_setup_margin)}]
    if {$best eq "" || $score > [lindex $best 0]} {
      set best [list $score $cell $hold $setup]
    }
  }
  lassign $best score cell hold setup
  replace_cell $name $cell
  # Where even the largest cell leaves hold as the smaller margin, the path's
  # other SLVT delay cells grow one size at a time while the margin improves.
  foreach inst [lrange [input_path_cells $pin] 1 end] {
    while {[regexp {^HB([1-3])xp67_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size]} {
      set old [[$inst getMaster] getName]
      replace_cell [$inst getName] HB[expr {$size + 1}]xp67_ASAP7_75t_SL
      set trial_hold [get_property [get_pins $pin] slack_min]
      set trial_setup [get_property [get_pins $pin] slack_max]
      set trial [expr {min($trial_hold - $port_hold_margin, $trial_setup - $port_setup_margin)}]
      if {$trial <= $score} {
        replace_cell [$inst getName] $old
        break
      }
      lassign [list $trial $trial_hold $trial_setup] score hold setup
      append cell " [$inst getName]:HB[expr {$size + 1}]"
    }
  }
  lappend port_lines [format "%s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %s" $pin $slack $hold $setup_before $setup $cell]
  incr port_count
}
utl::info FLW 986 "ECO: $port_count port registers given an SLVT delay cell, $port_setup_only short of setup mended by Vt alone, $port_swapped delay cells made SLVT."
foreach line $port_lines {
  utl::report "  $line"
}

# OTHER MISSES
# Whatever still misses hold goes to the resizer with the SLVT delay cells,
# and setup is repaired only if the changes above broke it.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_SL}]
if {[catch {repair_timing -hold -hold_margin 0 -verbose} message]} {
  utl::warn FLW 987 "ECO hold repair stopped: $message"
}
set_dont_use $::env(DONT_USE_CELLS)
# Delay cells and the resizer's hold buffers are held through the setup
# repair, which would otherwise take back the hold that they give (trial
# eco-7: three key port paths' HB4xp67 became BUFx4, hold at FF -9.2 ps). A
# second hold repair, which breaks no setup, mends whatever setup repair
# still costs hold.
set slow [sta::find_scene slow]
if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] < 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  utl::info FLW 988 "ECO: [llength $held] delay cells and hold buffers held through setup repair."
  repair_timing -setup -setup_margin 0 -repair_tns 100 \
    -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set fast [sta::find_scene fast]
  if {[sta::time_sta_ui [sta::worst_slack_scene $fast min]] < 0 || [sta::time_sta_ui [sta::worst_slack_scene $slow min]] < 0} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_SL}]
    if {[catch {repair_timing -hold -hold_margin 0 -verbose} message]} {
      utl::warn FLW 989 "ECO hold repair after setup repair stopped: $message"
    }
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

# LEGALIZATION
# Only new and resized cells may move. The others are locked for the run and
# get their own placement status back afterwards.
set status_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    dict set status_before $name $status
    $inst setPlacementStatus LOCKED
  }
}
pad_clock_tree
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or whose cells moved or were resized, gets a new
# guide from the incremental global route.
set cells_after [cell_snapshot $block]
set added 0
set resized 0
set moved 0
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $entry 0]} {
    incr resized
  } elseif {$old ne $entry} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
set nets_after [net_snapshot $block]
set rerouted 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  incr rerouted
}
utl::info FLW 971 "ECO: $added cells added, $removed removed, $resized resized, $moved others moved, $rerouted nets changed."

# NOTHING CHANGED
# Misses that the repair cannot mend without breaking another check, such as
# hold at an input whose setup leaves no room for a delay cell, leave the
# routed database as it is.
if {$added == 0 && $removed == 0 && $resized == 0 && $moved == 0 && $rerouted == 0} {
  file copy -force $results/5_4_route_pre_eco.odb $results/5_route.odb
  set summary [open $reports/5_4_eco.rpt w]
  puts $summary "The repair changed no cell for the misses on the extracted database: $before"
  puts $summary "Database kept as routed"
  close $summary
  utl::report [exec cat $reports/5_4_eco.rpt]
  exit
}
global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt

# WIRES
# The detailed router does not mend a routed database: on route-5, with the
# wires of the 154 changed nets alone destroyed, its first pass reported over
# 700,000 violations. Every signal wire is therefore destroyed, and every net
# is routed again from its global route guide, which the untouched nets keep.
# The clock trunk is the exception: its nets keep the wires that the flow's
# route gave them, on M6 and M7 with the trunk rule, wherever their pins are
# unchanged. Routed again among the ECO's new cells, eco-3's trunk had four
# wires below M6 more than route-7's.
set trunk_kept 0
set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $trunk_names && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
    incr trunk_kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# DETAILED ROUTE
# The flow's settings
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/maze_eco.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
file delete $reports/5_4_eco_drc.rpt
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
write_db $results/5_route.odb

# RESULT
# The stage fails, and leaves no stamp, unless the router left no violation,
# placement is legal and no antenna fault was added.
if {![file exists $reports/5_4_eco_drc.rpt]} {
  utl::error FLW 972 "The router wrote no violation report."
}
set channel [open $reports/5_4_eco_drc.rpt]
set route_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas_after [check_antennas -report_file $reports/5_4_eco_antennas.log]
set placement_faults [catch {check_placement -verbose} placement_message]
set unrouted [expr {![design_is_routed]}]

extract_corners $objects/5_4_eco_after.spef
set after [eco_figures after]
set trunk_low_after [clock_trunk_low_wires [clock_trunk_nets] [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]]
utl::info FLW 977 "Trunk wires below M6 beyond 1 um after the ECO: [llength $trunk_low_after] [clock_wire_text [lrange $trunk_low_after 0 4]]"

set summary [open $reports/5_4_eco.rpt w]
puts $summary [format "%-34s %10s %10s" "" before after]
foreach {key text} {
  slew "Max slew misses at SS"
  cap "Max capacitance misses at SS"
  setup_wns "Setup WNS at SS (ps)"
  setup_tns "Setup TNS at SS (ps)"
  setup_ends "Failing setup endpoints at SS"
  hold_fast "Hold WNS at FF (ps)"
  hold_slow "Hold WNS at SS (ps)"
} {
  puts $summary [format "%-34s %10s %10s" $text \
    [format %.1f [dict get $before $key]] [format %.1f [dict get $after $key]]]
}
puts $summary [format "%-34s %10d %10d" "Antenna violations" $antennas_before $antennas_after]
puts $summary [format "%-34s %10d %10d" "Trunk wires below M6 over 1 um" [llength $trunk_low_before] [llength $trunk_low_after]]
puts $summary ""
puts $summary "Chain-link delay cells $shift_count, slew buffers $slew_count, slew drivers sized up $slew_sized, port registers given a delay cell $port_count, port registers short of setup mended by Vt alone $port_setup_only ($port_swapped delay cells made SLVT)"
puts $summary "Cells added $added, removed $removed, resized $resized, others moved $moved"
puts $summary "Nets changed $rerouted, every net routed again from its guide but $trunk_kept trunk nets that kept their wires"
puts $summary "Router violations left $route_violations"
puts $summary "Placement check [expr {$placement_faults ? "failed: $placement_message" : "clean"}]"
puts $summary "Unrouted nets [expr {$unrouted ? "present" : "none"}]"
close $summary
utl::report [exec cat $reports/5_4_eco.rpt]

if {$route_violations > 0 || $antennas_after > $antennas_before || $placement_faults || $unrouted} {
  utl::error FLW 973 "The ECO left the database unclean, see $reports/5_4_eco.rpt."
}
