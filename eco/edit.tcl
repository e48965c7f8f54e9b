# AN ECO'S CHANGE ON THE ROUTED DATABASE THAT IT STARTS FROM
# Copies the changed cones that eco/cone.tcl found into the routed
# database, removes the logic that they replace, places the new cells in free
# sites beside their drivers and loads with every other cell locked, hangs
# each new register on the nearest leaf of its own clock tree, stitches the
# new scan flops into the chains and balances them, and repairs hold where
# the change needs it. A database is written after each step. The route
# follows in eco/route.tcl.
#
# Settings: ECO_NAME (eco1, eco2: the prefix of every new object and report),
# ECO_START (the final database that the ECO starts from), ECO_PATCH
# (cone.tcl's list of changed cones).
set eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

proc report_line {text} {
  global summary_lines
  lappend summary_lines $text
  utl::report $text
}
set summary_lines {}

# The cells of the start, by name, with master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# -----------------------------------------------------------------------------
# STEP 1: LOGIC
# -----------------------------------------------------------------------------
# The patch names each changed register or port input with its source, and
# each logic cell of the changed cones with its pins. Patch nets are created
# under new names; leaves are found in the database by name: a register or
# macro pin, an input port (through its port buffer) or a constant (a tie
# cell of its own beside the load).
set patch_inputs {}
set patch_cells {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  switch [lindex $line 0] {
    input {
      lappend patch_inputs [lrange $line 1 end]
    }
    cell {
      lappend patch_cells [lrange $line 1 end]
    }
    default {
      utl::error FLW 1010 "Unknown line in $::env(ECO_PATCH): $line"
    }
  }
}
close $channel
if {![llength $patch_inputs]} {
  utl::error FLW 1011 "The patch changes no register or port."
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The scan twin of a synthesized flop: the flow swaps every DFFHQN for SDFH
# of the same drive and flavour (flow/scan_replace.tcl)
proc scan_master {name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    utl::error FLW 1012 "New register of master $name has no scan twin in this script."
  }
  return SDFHx${drive}_ASAP7_75t_$flavour
}

# NEW REGISTERS
# Created first, under the synthesized names, as scan flops, so that the
# cones can refer to their outputs
set new_registers [dict create]
set changed_inputs {}
foreach entry $patch_inputs {
  lassign $entry state kind name master pin source
  if {$kind ne "register"} {
    utl::error FLW 1013 "A changed output port cone ($name) is not handled by this script."
  }
  if {$state eq "new"} {
    if {![dict exists $new_registers $name]} {
      set scan [scan_master $master]
      set inst [odb::dbInst_create $block [$db findMaster $scan] $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1014 "Could not create register $name ($scan)."
      }
      dict set new_registers $name [dict create inst $inst clock ""]
    }
    if {$pin eq "CLK"} {
      if {[lindex $source 0] ne "port" || [lindex $source 1] ni {clk hclk}} {
        utl::error FLW 1015 "New register $name is clocked from $source; only free-running clk and hclk are handled."
      }
      dict set new_registers $name clock [lindex $source 1]
      continue
    }
  } elseif {$pin ne "D"} {
    utl::error FLW 1016 "Register $name changes at pin $pin; only data inputs are handled."
  }
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 1017 "Changed register $name is not in the database."
  }
  lappend changed_inputs [list $name $pin $source $state]
}

# SOURCES
# A patch net by its name, or the database net of a leaf
set patch_nets [dict create]
set net_count 0
set tie_count 0
set added_cells {}
proc patch_net {name} {
  global patch_nets net_count block
  if {![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block ${::eco}_net_$net_count]
    incr net_count
  }
  return [dict get $patch_nets $name]
}

proc port_source_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1018 "Input port $name is not in the database."
  }
  set net [$bterm getNet]
  # The port buffer's output is the port's value inside the block. A port
  # may reach its buffer through the port hold repair's delay cells (each
  # the only load of the net before it), which are followed first; the
  # release run's second ECO pass hung 27 ahb_hwdata cones on the port net
  # itself, before such a delay cell, and the electrical check's port buffer
  # rule failed on them.
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
      set net [[$inst findITerm Y] getNet]
    } elseif {[string match BUF* $master]} {
      return [[$inst findITerm Y] getNet]
    } else {
      break
    }
  }
  utl::error FLW 1031 "Input port $name reaches no port buffer through single-load delay cells (net [$net getName])."
}

proc connect_source {iterm source} {
  global block db tie_count added_cells
  switch [lindex $source 0] {
    net {
      $iterm connect [patch_net [lindex $source 1]]
    }
    pin {
      lassign $source kind inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 1019 "Leaf $inst_name of the patch is not in the database."
      }
      set pin [$inst findITerm $pin_name]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${::eco}_[string map {/ _ . _ \\ {} \[ _ \] _ \$ _} $inst_name]_$pin_name"]
        $pin connect $net
      }
      $iterm connect $net
    }
    port {
      $iterm connect [port_source_net [lindex $source 1]]
    }
    constant {
      set master [expr {[lindex $source 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] ${::eco}_tie_$tie_count]
      set net [odb::dbNet_create $block ${::eco}_tie_net_$tie_count]
      [$tie findITerm [expr {[lindex $source 1] ? "H" : "L"}]] connect $net
      $iterm connect $net
      lappend added_cells $tie
      incr tie_count
    }
    default {
      utl::error FLW 1020 "Source $source of the patch cannot be connected."
    }
  }
}

# PATCH CELLS
set cell_count 0
foreach entry $patch_cells {
  set pins [lassign $entry name master]
  set object [$db findMaster $master]
  if {$object eq "NULL"} {
    utl::error FLW 1021 "Master $master of patch cell $name is not in the library."
  }
  set inst [odb::dbInst_create $block $object ${::eco}_cell_$cell_count]
  incr cell_count
  lappend added_cells $inst
  foreach pin $pins {
    lassign $pin pin_name source
    connect_source [$inst findITerm $pin_name] $source
  }
}
dict for {name entry} $new_registers {
  lappend added_cells [dict get $entry inst]
}

# REGISTER INPUTS
# A changed input leaves its old net, whose logic is then swept if nothing
# else reads it
set old_nets {}
foreach entry $changed_inputs {
  lassign $entry name pin source state
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  connect_source $iterm $source
}

# SWEEP
# Logic that now drives nothing goes, back through its inputs. Registers,
# macros, the clock tree, and cells without inputs other than ties stay.
# Each removed cell is listed with its cause: a replaced cone, or the link
# of a chain tail that the scan step moves.
set removed_cells {}
set removal_cause cone
proc sweep_net {net} {
  global removed_cells
  if {$net eq "NULL"} return
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} return
  set source [driver_of $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} return
    if {[regexp {^(clk|hclk)_} [$inst getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        if {[llength [loads_of [$iterm getNet]]]} return
      }
    }
    lappend removed_cells [list [$inst getName] $master $::removal_cause]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_net $input
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
foreach net $old_nets {
  sweep_net $net
}
global_connect
report_line "Step 1, logic: [llength $changed_inputs] register inputs changed ([dict size $new_registers] new registers),\
  $cell_count cone cells and $tie_count tie cells added, [llength $removed_cells] cells removed."
proc write_cell_list {} {
  global reports added_cells removed_cells
  set channel [open $reports/${::eco}_cells.txt w]
  puts $channel "# Cells of the ECO ($::eco), written by eco/edit.tcl: added (name, master) and removed (name, master, cause)"
  foreach inst $added_cells {
    puts $channel [list added [$inst getName] [[$inst getMaster] getName]]
  }
  foreach entry $removed_cells {
    puts $channel [list removed {*}$entry]
  }
  close $channel
}
write_cell_list
set channel [open $reports/${::eco}_endpoints.txt w]
puts $channel "# Register inputs that the ECO ($::eco) changed, written by eco/edit.tcl"
foreach entry $changed_inputs {
  puts $channel "[lindex $entry 0]/[lindex $entry 1]"
}
close $channel
write_db $results/6_${::eco}_1_logic.odb

# -----------------------------------------------------------------------------
# STEP 2: PLACEMENT
# -----------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells that it connects to,
# which for a new cell is that cell's own latest place, ten rounds over; a
# register with no placed neighbour starts at its domain's anchor: the
# register that feeds result_error (core) or the AHB port's interrupt
# enable (fabric). Legalization then moves the new cells to free sites
# while every other cell is locked.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc anchor_of {inst} {
  global block new_registers
  set name [$inst getName]
  set clock ""
  if {[dict exists $new_registers $name]} {
    set clock [dict get $new_registers $name clock]
  }
  set patterns [expr {$clock eq "hclk" ? {{u_ahb.irq_enable*}} : {{u_lookup.return_error*}}}]
  foreach candidate [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$candidate getName]]} {
        return [centre $candidate]
      }
    }
  }
  utl::error FLW 1022 "No anchor register for $name."
}
set new_set [dict create]
foreach inst $added_cells {
  dict set new_set $inst 1
}
set place [dict create]
foreach inst $added_cells {
  dict set place $inst {}
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $added_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[[$iterm getMTerm] getSigType] in {CLOCK POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $new_set $neighbour]} {
          # A new register does not lean on a new register of the other
          # clock: a synchronizer's first stage stays by its second
          if {[dict exists $new_registers [$inst getName]] && [dict exists $new_registers [$neighbour getName]] \
              && [dict get $new_registers [$inst getName] clock] ne [dict get $new_registers [$neighbour getName] clock]} continue
          if {[dict get $place $neighbour] ne ""} {
            lappend points [dict get $place $neighbour]
          }
        } else {
          lappend points [centre $neighbour]
        }
      }
    }
    # A new register also leans on its domain's anchor, so that the fabric
    # side of the crossing stays by the AHB port and the core side by the
    # lookup's return registers
    if {[dict exists $new_registers [$inst getName]] || ![llength $points]} {
      lappend points [anchor_of $inst]
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set place $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $added_cells {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
# Filler cells come out only in a window around each wanted place (5
# um either way along the row and two rows up and down), so that the rest of
# the fill stays as it was. The route step puts back each of them whose sites
# stayed free, under its own name, and fills the other gaps anew.
set window_x [expr {round(5.0 * $dbu)}]
set window_y [expr {round(2.5 * 0.270 * $dbu)}]
set fillers_removed 0
set filler_file [open $reports/${::eco}_fillers.txt w]
puts $filler_file "# Filler cells taken out by the ECO ($::eco) (name, master, x, y, orientation), written by eco/edit.tcl and eco/hold.tcl"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [centre $inst] fx fy
  foreach new $added_cells {
    lassign [dict get $place $new] x y
    if {abs($fx - $x) <= $window_x && abs($fy - $y) <= $window_y} {
      puts $filler_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}
close $filler_file
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst]} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_clock_tree
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set distances {}
foreach inst $added_cells {
  lassign [dict get $place $inst] x y
  lassign [centre $inst] cx cy
  lappend distances [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
}
report_line [format "Step 2, placement: %d new cells legalized, at most %.1f um from their wanted place; %d filler cells taken out around them." \
  [llength $added_cells] [tcl::mathfunc::max 0 {*}$distances] $fillers_removed]
write_db $results/6_${::eco}_2_place.odb

# -----------------------------------------------------------------------------
# STEP 3: CLOCK LEAVES
# -----------------------------------------------------------------------------
# Each new register joins the nearest leaf of its own clock that a free-
# running leaf buffer drives (a gated leaf would stop its clock with another
# enable), among leaves with fewer registers than the tree's cluster bound,
# so that the leaf stays within its fanout and clock transition.
proc clock_root_of {net} {
  global clock_roots block
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set source [driver_of $net]
  if {$root eq "" && $source ne "NULL"} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set root [clock_root_of [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set root [clock_root_of [[$inst findITerm CLK] getNet]]
    }
  }
  set clock_roots($net) $root
  return $root
}
set leaf_limit $::env(CTS_CLUSTER_SIZE)
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  set source [driver_of $net]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
  set registers 0
  set others 0
  foreach iterm [loads_of $net] {
    if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$others} continue
  dict set leaves $net [list [clock_root_of $net] $registers [centre [$source getInst]]]
}
set clock_lines {}
dict for {name entry} $new_registers {
  set inst [dict get $entry inst]
  set clock [dict get $entry clock]
  lassign [centre $inst] x y
  set best ""
  dict for {net leaf} $leaves {
    lassign $leaf root registers point
    if {$root ne $clock || $registers >= $leaf_limit} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1023 "No $clock leaf with fewer than $leaf_limit registers for $name."
  }
  lassign $best distance net
  [$inst findITerm CLK] connect $net
  dict set leaves $net [lreplace [dict get $leaves $net] 1 1 [expr {[lindex [dict get $leaves $net] 1] + 1}]]
  lappend clock_lines [format "  %s: leaf %s (%s), driver %.1f um away, %d registers" $name [$net getName] $clock \
    [expr {$distance / double($dbu)}] [lindex [dict get $leaves $net] 1]]
}
report_line "Step 3, clock: [dict size $new_registers] new registers on the nearest free-running leaf of their clock:"
foreach line $clock_lines {
  report_line $line
}

# -----------------------------------------------------------------------------
# STEP 4: SCAN
# -----------------------------------------------------------------------------
# The chains are traced from scan_in to scan_out as the database stands. A
# chain link runs from a flop's QN net, through any buffers and delay cells,
# to the next flop's SI pin, a lockup latch's D pin or the scan_out port; its
# first hop is the load on the QN net that starts it. A new flop goes into
# the chain after the nearest flop of its own clock, taking over that flop's
# link: fabric flops into the fabric-only chains up to their share and the
# rest into the fabric run at the head of a mixed chain, core flops after
# the nearest core flop. Chain tails are then moved, core flop by core flop,
# from the longest chains to the shortest, until all chains are within one
# flop of each other. No chain may end on a synchronizer's first stage, nor
# may one drive a lockup latch.
set removal_cause link
proc first_stage {inst} {
  return [regexp {_sync\.first(\\?\[|\$|$)} [$inst getName]]
}
# The first hop of each link that leaves a net, with the element it reaches.
# The hop that a change may move is the first pin from which the link serves
# the chain alone: where a buffer on the link also drives functional loads
# (a repair buffer that the chain shares), the hop is the pin below it, so that
# moving the hop never takes a functional load with it. Each entry is
# {hop element exclusive}.
proc scan_hops {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm [list port [$bterm getName]] 1]
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $iterm [list flop $inst] 1]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list $iterm [list lockup $inst] 1]
    } elseif {$depth > 0 && [regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      set loads [expr {[llength [loads_of $output]] + [llength [$output getBTerms]]}]
      foreach hop [scan_hops $output [expr {$depth - 1}]] {
        if {$loads == 1 && [lindex $hop 2]} {
          lappend found [list $iterm [lindex $hop 1] 1]
        } else {
          lappend found [list [lindex $hop 0] [lindex $hop 1] 0]
        }
      }
    }
  }
  return $found
}
proc element_output {kind inst} {
  return [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
}
proc trace_chains {} {
  global block
  set chains [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
      set hops [scan_hops $net 64]
      if {[llength $hops] != 1} {
        utl::error FLW 1024 "Chain $chain forks or stops after [llength $elements] elements."
      }
      lassign [lindex $hops 0 1] kind object
      if {$kind eq "port"} break
      lappend elements [list $kind $object]
      set net [element_output $kind $object]
    }
    dict set chains $chain $elements
  }
  return $chains
}
proc flop_clock {inst} {
  return [clock_root_of [[$inst findITerm CLK] getNet]]
}
# The link that leaves an element: its first hop
proc link_hop {kind inst} {
  set hops [scan_hops [element_output $kind $inst] 64]
  if {[llength $hops] != 1} {
    utl::error FLW 1025 "[$inst getName] starts [llength $hops] chain links."
  }
  return [lindex $hops 0 0]
}
proc move_hop {hop net} {
  if {[$hop getObjectType] eq "dbBTerm"} {
    $hop disconnect
    $hop connect $net
  } else {
    $hop disconnect
    $hop connect $net
  }
}
# F goes in after element X: F's SI hangs on X's output, and X's link now
# leaves F
set moved_flops {}
set changed_links {}
proc insert_after {kind inst flop} {
  global changed_links
  set hop [link_hop $kind $inst]
  move_hop $hop [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [element_output $kind $inst]
  lappend changed_links [list [element_output $kind $inst] [$flop findITerm SI]]
  lappend changed_links [list [[$flop findITerm QN] getNet] $hop]
}
# The last flop M leaves its chain: the link into M is cut (its buffers
# swept) and M's link to the port now leaves the flop before it
proc remove_tail {elements} {
  global changed_links
  lassign [lindex $elements end] kind flop
  lassign [lindex $elements end-1] previous_kind previous
  set hop [link_hop flop $flop]
  set si [$flop findITerm SI]
  set net [$si getNet]
  $si disconnect
  sweep_net $net
  move_hop $hop [element_output $previous_kind $previous]
  lappend changed_links [list [element_output $previous_kind $previous] $hop]
}

# Every new flop needs its QN on a net, its SE on the scan enable, and a
# chain place
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict set scan_enable_nets $net [centre $inst]
  }
}
dict for {name entry} $new_registers {
  set inst [dict get $entry inst]
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "${::eco}_[string map {. _ \\ {} \[ _ \] _ \$ _} $name]_qn"]
  }
  lassign [centre $inst] x y
  set best ""
  dict for {net point} $scan_enable_nets {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  [$inst findITerm SE] connect [lindex $best 1]
}

set chains [trace_chains]
set lengths_before {}
dict for {chain elements} $chains {
  lappend lengths_before [llength [lsearch -all -index 0 $elements flop]]
}
# Chains by kind: fabric-only, mixed (a fabric run at the head) and core-only
set fabric_only {}
set mixed {}
dict for {chain elements} $chains {
  set clocks [lsort -unique [lmap element $elements {
    if {[lindex $element 0] ne "flop"} continue
    flop_clock [lindex $element 1]
  }]]
  if {$clocks eq "hclk"} {
    lappend fabric_only $chain
  } elseif {"hclk" in $clocks} {
    lappend mixed $chain
  }
}
report_line "Step 4, scan: fabric-only chains $fabric_only, chains with a fabric run $mixed"
set total [expr {[tcl::mathop::+ {*}$lengths_before] + [dict size $new_registers]}]
set share [expr {$total / 8}]
set extra [expr {$total % 8}]
# Places that a new flop may follow: flops of its clock in the allowed chains.
# A first stage may not follow into a lockup latch or a chain's end, so the
# place must not be the last before a latch.
proc allowed_places {chains chain_list clock flop} {
  set places {}
  foreach chain $chain_list {
    set elements [dict get $chains $chain]
    foreach element $elements next [lrange $elements 1 end] {
      lassign $element kind inst
      if {$kind ne "flop" || [flop_clock $inst] ne $clock} continue
      if {[first_stage $flop] && ($next eq "" || [lindex $next 0] eq "lockup")} continue
      lappend places [list $chain $inst]
    }
  }
  return $places
}
proc nearest_place {places flop} {
  lassign [centre $flop] x y
  set best ""
  foreach place $places {
    lassign [centre [lindex $place 1]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$place]
    }
  }
  return $best
}
set scan_lines {}
set fabric_new {}
set core_new {}
dict for {name entry} $new_registers {
  if {[dict get $entry clock] eq "hclk"} {
    lappend fabric_new [dict get $entry inst]
  } else {
    lappend core_new [dict get $entry inst]
  }
}
# Fabric-only chains take new fabric flops up to the longer share, nearest first
set added_to [dict create]
foreach chain $fabric_only {
  set room [expr {$share + ($extra > 0) - [lindex $lengths_before $chain]}]
  while {$room > 0 && [llength $fabric_new]} {
    set best ""
    foreach flop $fabric_new {
      set choice [nearest_place [allowed_places $chains [list $chain] hclk $flop] $flop]
      if {$choice ne "" && ($best eq "" || [lindex $choice 0] < [lindex $best 0])} {
        set best [list {*}$choice $flop]
      }
    }
    if {$best eq ""} break
    lassign $best distance chain_id after flop
    insert_after flop $after $flop
    set chains [trace_chains]
    set fabric_new [lsearch -all -inline -not -exact $fabric_new $flop]
    lappend scan_lines [format "  %s: chain %d after %s, %.1f um" [$flop getName] $chain_id [$after getName] [expr {$distance / double($dbu)}]]
    incr room -1
  }
}
foreach flop $fabric_new {
  set choice [nearest_place [allowed_places $chains $mixed hclk $flop] $flop]
  if {$choice eq ""} {
    utl::error FLW 1026 "No place in a fabric run for [$flop getName]."
  }
  lassign $choice distance chain_id after
  insert_after flop $after $flop
  set chains [trace_chains]
  lappend scan_lines [format "  %s: chain %d after %s, %.1f um" [$flop getName] $chain_id [$after getName] [expr {$distance / double($dbu)}]]
}
# Core flops go one to a chain, into the core-only chains first, so that
# few tails have to move: each takes the nearest place in a chain that has
# no new flop yet.
set core_chains [lmap chain [dict keys $chains] {expr {$chain in $fabric_only || $chain in $mixed ? [continue] : $chain}}]
set used_chains {}
foreach flop $core_new {
  set free_chains [lmap chain $core_chains {expr {$chain in $used_chains ? [continue] : $chain}}]
  if {![llength $free_chains]} {
    set free_chains $core_chains
  }
  set choice [nearest_place [allowed_places $chains $free_chains clk $flop] $flop]
  if {$choice eq ""} {
    utl::error FLW 1027 "No place in a core run for [$flop getName]."
  }
  lassign $choice distance chain_id after
  insert_after flop $after $flop
  lappend used_chains $chain_id
  set chains [trace_chains]
  lappend scan_lines [format "  %s: chain %d after %s, %.1f um" [$flop getName] $chain_id [$after getName] [expr {$distance / double($dbu)}]]
}
# Tail moves: the longest chain whose last flop is a core flop (and not a
# first stage, nor left ending on one) gives it to the shortest chain that
# ends on a core flop
proc chain_length {elements} {
  return [llength [lsearch -all -index 0 $elements flop]]
}
set moves 0
while {1} {
  set lengths [dict create]
  dict for {chain elements} $chains {
    dict set lengths $chain [chain_length $elements]
  }
  set longest [lsort -integer -decreasing -stride 2 -index 1 $lengths]
  set shortest [lsort -integer -increasing -stride 2 -index 1 $lengths]
  if {[lindex $longest 1] - [lindex $shortest 1] <= 1} break
  set giver ""
  foreach {chain length} $longest {
    set elements [dict get $chains $chain]
    lassign [lindex $elements end] kind flop
    lassign [lindex $elements end-1] previous_kind previous
    if {$kind ne "flop" || $previous_kind ne "flop" || [flop_clock $flop] ne "clk"} continue
    if {[first_stage $flop] || [first_stage $previous]} continue
    set giver $chain
    break
  }
  # Of the shortest chains that end on a core flop, the one whose tail is
  # nearest to the flop that moves, so that its new links stay short
  set taker ""
  if {$giver ne ""} {
    lassign [centre [lindex [dict get $chains $giver] end 1]] gx gy
    set least [lindex $shortest 1]
    set best ""
    foreach {chain length} $shortest {
      if {$length != $least} continue
      lassign [lindex [dict get $chains $chain] end] kind tail
      if {$kind ne "flop" || [flop_clock $tail] ne "clk" || [first_stage $tail]} continue
      lassign [centre $tail] tx ty
      set distance [expr {abs($tx - $gx) + abs($ty - $gy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set taker $chain
      }
    }
  }
  if {$giver eq "" || $taker eq "" || [dict get $lengths $giver] - [dict get $lengths $taker] <= 1} {
    foreach line $scan_lines {
      report_line $line
    }
    dict for {chain elements} $chains {
      lassign [lindex $elements end] kind tail
      report_line "  chain $chain: [chain_length $elements] flops, ends on $kind [$tail getName] ([flop_clock $tail])"
    }
    utl::error FLW 1028 "Chains cannot be balanced by tail moves: lengths [dict values $lengths]."
  }
  set flop [lindex [dict get $chains $giver] end 1]
  remove_tail [dict get $chains $giver]
  insert_after flop [lindex [dict get $chains $taker] end 1] $flop
  set chains [trace_chains]
  lappend moved_flops [$flop getName]
  lappend scan_lines [format "  %s: moved from the tail of chain %d to the tail of chain %d" [$flop getName] $giver $taker]
  incr moves
}
set lengths_after [lmap chain [dict keys $chains] {chain_length [dict get $chains $chain]}]
report_line "Step 4, scan: chains of [join $lengths_before {, }] flops become [join $lengths_after {, }] ($moves tail moves):"
foreach line $scan_lines {
  report_line $line
}
# LONG LINKS
# A changed link whose driver stands more than 40 um from the pin that it now
# feeds gets BUFx4 buffers along the straight line between them, one for
# every 50 um, the first beside the driver and the rest evenly spaced, so
# that a moved tail or a flop put into a distant chain drives no long wire
# itself (the release run's first ECO pass, without them: a moved tail's QN
# at 53.5 fF and 147 pins over 90 ps at SS; its second pass, with one buffer
# for every 80 um and the first half a spacing from the driver: the driver's
# net at up to 225 ps and a buffer 78 um from the next at 97 ps). Filler cells come out
# around each buffer as around the other new cells, and only the buffers
# move in legalization.
proc object_point {object} {
  if {[$object getObjectType] eq "dbBTerm"} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre [$object getInst]]
}
# A buffer that would land on a macro goes just above it (the macros stand
# in a row along the south edge, under the chains' tails)
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc clear_of_macros {x y} {
  global macro_boxes dbu
  set margin [expr {round(2.0 * $dbu)}]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 - $margin && $x <= $bx1 + $margin && $y >= $by0 - $margin && $y <= $by1 + $margin} {
      set y [expr {$by1 + $margin}]
    }
  }
  return [list $x $y]
}
# A link between two points in the band of the macro row (below the top
# of the highest macro) whose straight line crosses a macro runs up to just
# above the row, along it and down again (the release
# run's ECO passes: tail moves of 235 um between flops at the macros' pins);
# any other link runs straight. Its buffers stand along that path at equal
# lengths of it.
set macro_top 0
foreach box $macro_boxes {
  set macro_top [expr {max($macro_top, [lindex $box 3])}]
}
proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}
proc link_path {x0 y0 x1 y1} {
  global macro_top dbu
  set crosses 0
  for {set step 1} {$step < 40} {incr step} {
    if {[on_macro [expr {$x0 + ($x1 - $x0) * $step / 40.0}] [expr {$y0 + ($y1 - $y0) * $step / 40.0}]]} {
      set crosses 1
    }
  }
  if {$crosses && $y0 < $macro_top && $y1 < $macro_top} {
    set yc [expr {$macro_top + round(2.0 * $dbu)}]
    return [list [list $x0 $y0] [list $x0 $yc] [list $x1 $yc] [list $x1 $y1]]
  }
  return [list [list $x0 $y0] [list $x1 $y1]]
}
proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}
# The point at a fraction of the path's length
proc path_point {path fraction} {
  set left [expr {$fraction * [path_length $path]}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$left <= $step && $step > 0} {
      set t [expr {$left / $step}]
      return [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $t}] [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $t}]]
    }
    set left [expr {$left - $step}]
  }
  return [lindex $path end]
}
set link_buffers {}
set buffer_count 0
foreach link $changed_links {
  lassign $link net hop
  if {[$hop getNet] ne $net} continue
  set source [driver_of $net]
  if {$source eq "NULL"} continue
  lassign [centre [$source getInst]] x0 y0
  lassign [object_point $hop] x1 y1
  set path [link_path $x0 $y0 $x1 $y1]
  set distance [expr {[path_length $path] / double($dbu)}]
  if {$distance <= 40} continue
  set count [expr {int(ceil($distance / 50.0))}]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] ${::eco}_scan_buf_$buffer_count]
    set output [odb::dbNet_create $block ${::eco}_scan_net_$buffer_count]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign [path_point $path [expr {double($index) / $count}]] x y
    $buffer setLocation {*}[clear_of_macros [expr {round($x)}] [expr {round($y)}]]
    $buffer setPlacementStatus PLACED
    lappend link_buffers $buffer
    lappend added_cells $buffer
    set input $output
    incr buffer_count
  }
  move_hop $hop $input
  lappend scan_lines [format "  link from %s: %.1f um, %d buffers" [[$source getInst] getName] $distance $count]
}
if {[llength $link_buffers]} {
  set filler_file [open $reports/${::eco}_fillers.txt a]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [centre $inst] fx fy
    foreach buffer $link_buffers {
      lassign [centre $buffer] x y
      if {abs($fx - $x) <= 2 * $window_x && abs($fy - $y) <= 2 * $window_y} {
        puts $filler_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  close $filler_file
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $link_buffers} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
report_line "Step 4, scan: [llength $link_buffers] buffers on [llength [lsearch -all $scan_lines {*link from*}]] long links:"
foreach line [lsearch -all -inline $scan_lines {*link from*}] {
  report_line $line
}

write_cell_list

# The chain inputs whose link changed, for the shift-mode hold check
set start_links [dict create]
set channel [open $reports/${::eco}_links.txt w]
puts $channel "# Scan inputs whose chain link the ECO ($::eco) changed, written by eco/edit.tcl"
dict for {chain elements} $chains {
  set previous ""
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop" && $previous ne ""} {
      set name [$inst getName]
      set before [lindex $previous 1]
      if {[dict exists $new_registers $name] || [dict exists $new_registers [$before getName]] || \
          $name in $moved_flops || [$before getName] in $moved_flops} {
        puts $channel "$name/SI"
      }
    }
    set previous $element
  }
}
close $channel
set channel [open $results/scan_chains.txt w]
dict for {chain elements} $chains {
  foreach element $elements {
    lassign $element kind inst
    set clock [expr {$kind eq "flop" ? [flop_clock $inst] : [clock_root_of [[$inst findITerm CLK] getNet]]}]
    puts $channel [join [list $chain $kind [$inst getName] $clock] "\t"]
  }
}
close $channel
global_connect
write_db $results/6_${::eco}_3_scan.odb
