# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so the design-rule repair of
# the earlier stages left its net, with a load on every scan flop and clock
# gate, unbuffered. A buffer tree is built here by location: loads are sorted
# into tiles, each tile of at most the fanout limit gets a buffer at its
# centre, and the buffers are grouped the same way up to the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout [expr {$::env(GRADE_MAX_FANOUT) - 4}]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc centre_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Column width for square tiles of size items over the items' bounding box.
# A fixed width gave the sparse upper levels tiles hundreds of microns tall.
proc tile_column {items size dbu} {
  set xs [lmap item $items {lindex $item 1 0}]
  set ys [lmap item $items {lindex $item 1 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu}]
  set side [expr {sqrt(double($width) * $height * $size / [llength $items])}]
  return [expr {max(int($side), 10 * $dbu)}]
}

# Groups of at most size items, cut from columns
proc tiles {items size column} {
  set keyed [lmap item $items {
    lassign [lindex $item 1] x y
    list [expr {$x / $column}] $y $item
  }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set groups {}
  for {set i 0} {$i < [llength $ordered]} {incr i $size} {
    lappend groups [lrange $ordered $i [expr {$i + $size - 1}]]
  }
  return $groups
}

# The port buffer drives the tree
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set port_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend loads [list $iterm [centre_of $iterm]]
}
set level 0
set count 0
while {[llength $loads] > $fanout} {
  set next {}
  set master [expr {$level == 0 ? $leaf_master : $upper_master}]
  foreach group [tiles $loads $fanout [tile_column $loads $fanout $dbu]] {
    set buffer [odb::dbInst_create $block $master scan_en_buf_${level}_$count]
    set net [odb::dbNet_create $block scan_en_net_${level}_$count]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      lassign [lindex $load 1] lx ly
      incr x $lx
      incr y $ly
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] [list $x $y]]
    incr count
  }
  set loads $next
  incr level
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 955 "scan_en tree: $count buffers in $level levels, at most $fanout loads each."

# DESIGN RULES ON THE TREE
# The case analysis is lifted for one repair_design, so that it sees the
# tree's slew and load as the shift mode does, and set again afterwards.
# With the case analysis in place it finds none of them. Every other net is
# held meanwhile, because the same repair over the whole block also rebuffers
# functional nets, which cost 88 ps of setup at SS.
estimate_parasitics -placement
set cells_before [llength [get_cells *]]
set tree_root [$port_net getName]
set held_nets {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {$name ne $tree_root && ![string match scan_en* $name]} {
    lappend held_nets $net
  }
}
set_dont_touch $held_nets
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $held_nets
detailed_placement
check_placement -verbose
utl::info FLW 959 "scan_en tree: repair_design added [expr {[llength [get_cells *]] - $cells_before}] cells with scan_en free."
