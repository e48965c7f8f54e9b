# PICTURES OF AN ECO'S CHANGE
# The new cells of the ECO (its cone cells, registers, tie, link, slew and delay
# cells) and their routed signal nets, highlighted on the final database with
# the other signal nets hidden, in two zoomed
# pictures: the fabric side by the AHB port and the core side by the lookup's
# return registers, each the box of that side's new cells with 4 um round it.
# Settings: ECO_NAME, ECO_CELLS (the edit step's cell list), PICTURE_DIR.
set eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
set channel [open $::env(ECO_CELLS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [lindex $line 0] ne "added"} continue
  lappend names [lindex $line 1]
}
close $channel
foreach inst [$block getInsts] {
  if {[string match ${::eco}_hold* [$inst getName]] || [string match ${::eco}_slew* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
# Each new cell goes to the side of its clock domain's anchor that it is
# nearer: the AHB port's enable registers or the lookup's return registers
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set anchors {}
foreach pattern {u_ahb.irq_enable* u_lookup.return_error*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend anchors [centre $inst]
      break
    }
  }
}
set boxes [dict create fabric {} core {}]
set highlighted_nets [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1050 "New cell $name is not in the final database."
  }
  gui::highlight_inst $name 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set highlighted_nets [$net getName] 1
    }
  }
  lassign [centre $inst] x y
  set distances [lmap point $anchors {expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}}]
  set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? "fabric" : "core"}]
  dict lappend boxes $side [list $x $y]
}
foreach name [dict keys $highlighted_nets] {
  gui::highlight_net $name 1
}
file mkdir $::env(PICTURE_DIR)
dict for {side points} $boxes {
  if {![llength $points]} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set area [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - 4}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - 4}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $dbu + 4}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 4}]]
  save_image -area $area -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Misc/Instances/Names false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} \
    $::env(PICTURE_DIR)/${::eco}_$side.png
  utl::info FLW 1051 "Picture of the ECO ($::eco), the $side side: [llength $points] new cells in ([join [lmap v $area {format %.1f $v}] {, }]) um."
}
