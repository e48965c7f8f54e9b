# DERIVATIVE'S PREPARATION OF THE ECO STAGE
# Run on the router's database ahead of the flow's ECO stage, which then
# routes every change with its own. Three causes that n14-1's sign-off showed
# are mended here:
#   output ports driven from far up a channel (scan_out[5] over 197 um of
#     wire, 288 ps at SS), since the ECO stage mends inner nets alone
#   weak drivers of long nets, which the ECO stage splits with a buffer and
#     leaves driving the first half (a BUFx2 over 44 um, 95 ps)
#   setup misses under 10 ps, which the ECO stage's own buffers deepened on
#     the step from the root to L1 (-1.2 ps before it, -6.0 ps after)
# The changed nets keep guides from the incremental route and lose their old
# wires. The router's database, which the Makefile keeps as
# 5_4_route_router.odb, is read, and the ECO stage's start written.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_4_route_router.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# EXTRACTION AND CONSTRAINTS
# Extraction rewrites the wires that it reads (on n14-1's routed database
# clk_trunk_0_18_net went from 275 wire entries to 44), and a database
# written after it fails the ECO stage's route on DRT-0206. The parasitics
# are therefore extracted in a first session of their own, which writes no
# database, and read by the second, which makes the changes.
set spef $::env(OBJECTS_DIR)/5_4_eco_prepare.spef
if {$::env(ECO_PREPARE_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  exit
}
if {$::env(ECO_PREPARE_STEP) ne "change"} {
  utl::error FLW 979 "ECO_PREPARE_STEP must be extract or change, not $::env(ECO_PREPARE_STEP)."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# OUTPUT PORT WIRES
# Each output port whose driver stands more than 40 um from its pin gets a
# string of buffers along the channel, one every 40 um from beside the pin.
set step [expr {40 * $dbu}]
set buffer_cell BUFx12f_ASAP7_75t_L

# Point at a distance along the path from the pin: up the pin's column to
# the driver's row, then across to the driver
proc path_point {pin_x pin_y driver_x driver_y distance} {
  set vertical [expr {abs($driver_y - $pin_y)}]
  if {$distance <= $vertical} {
    set direction [expr {$driver_y >= $pin_y ? 1 : -1}]
    return [list $pin_x [expr {$pin_y + $direction * $distance}]]
  }
  set direction [expr {$driver_x >= $pin_x ? 1 : -1}]
  return [list [expr {$pin_x + $direction * ($distance - $vertical)}] $driver_y]
}

set long_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set length [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
  if {$length > $step} {
    lappend long_ports [list $bterm $pin_x $pin_y $driver_x $driver_y $length]
  }
}

# Every routed net's wire as the router left it, to find the wires that the
# changes below alter
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  dict set wires_before [$net getName] [list [$wire length] [$wire count]]
}

# BUFFERS
# The pin's own point is moved into the core, and each buffer takes the net
# between the last one and the port's driver.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set lines {}
set count 0
foreach entry $long_ports {
  lassign $entry bterm pin_x pin_y driver_x driver_y length
  set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
  set net [$bterm getNet]
  set placed 0
  for {set distance [expr {2 * $dbu}]} {$distance < $length - $step / 2} {incr distance $step} {
    lassign [path_point $pin_x $pin_y $driver_x $driver_y $distance] x y
    set name port_wire_buf_$count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name port_wire_net_$count
    # insert_buffer appends a number to the name it is given
    set buffer [$block findInst [get_full_name [lindex [get_cells ${name}*] 0]]]
    set input [$buffer findITerm A]
    set net [$input getNet]
    incr count
    incr placed
  }
  lappend lines [format "%s: driver %.0f um away, %d buffers" [$bterm getName] [expr {double($length) / $dbu}] $placed]
}

utl::info FLW 967 "Output port wires: $count buffers on [llength $long_ports] ports: [join $lines {; }]"

# WEAK DRIVERS
# A net with a load pin above 85% of the slew limit on the extracted wire,
# the ECO stage's own target, gets a stronger driver of the same kind where
# one exists. Clock and port nets are left to their own repairs.
proc stronger_cells {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> base whole fraction fast vt]} {
    return {}
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  set found {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\[0-9\]+)(p\[0-9\]+)?(f?)_ASAP7_75t_${vt}\$" $name -> whole2 fraction2]} continue
    set drive2 [expr {$whole2 + ($fraction2 eq "" ? 0 : double("0.[string range $fraction2 1 end]"))}]
    if {$drive2 <= $drive} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    lappend found [list $drive2 $name]
  }
  return [lmap entry [lsort -real -index 0 -unique $found] {lindex $entry 1}]
}
set slew_target [expr {0.85 * $::grade_max_transition}]
set_max_transition $slew_target [current_design]
report_check_types -scenes slow -max_slew -violators > $::env(REPORTS_DIR)/5_4_eco_prepare_slew.rpt
set_max_transition $::grade_max_transition [current_design]
set slew_nets {}
set channel [open $::env(REPORTS_DIR)/5_4_eco_prepare_slew.rpt]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [$net getFirstOutput] eq "NULL"} continue
  dict set slew_nets [$net getName] 1
}
close $channel
set sized {}
foreach name [dict keys $slew_nets] {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set cells [stronger_cells [[$driver getMaster] getName]]
  if {[llength $cells] == 0} continue
  # two steps up at most, so that the driver's own input stays fast
  replace_cell [$driver getName] [lindex $cells [expr {min(1, [llength $cells] - 1)}]]
  lappend sized [$driver getName]
}
utl::info FLW 968 "Weak drivers: [dict size $slew_nets] nets above 85% of the slew limit, [llength $sized] drivers sized up."

# SETUP MARGIN
# The ECO stage's route and buffers move setup by several ps, so setup is
# repaired here to a margin of 10 ps by sizing alone.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# LEGALIZATION
# Only the new and resized cells move.
set status_before [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} continue
  if {[dict get $cells_before [$inst getName]] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set status_before [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# GUIDES AND WIRES
# The changed nets get guides from the incremental route and lose their old
# wires; the ECO stage routes them.
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [[$inst getMaster] getName]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A wire that the session altered on a net whose pins it left alone is
# destroyed as well, so that the ECO stage routes that net whole from its
# guide.
set altered {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![dict exists $wires_before [$net getName]]} continue
  if {[dict get $wires_before [$net getName]] ne [list [$wire length] [$wire count]]} {
    lappend altered [$net getName]
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 972 "Wires altered by the session and destroyed for the ECO stage's route: [llength $altered] [lrange $altered 0 9]"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $results/5_4_route_pre_eco.odb
