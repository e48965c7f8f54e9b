# PORT NAMES ON INNER NETS
# When the resizer splits a port's net, the port goes to the new net and the
# old one keeps the port's name. On n14-1 the net scan_out[5], cut from its
# port by the global route stage's repair, still drove a functional buffer,
# and the final netlist wrote it under the port's name: two drivers on
# scan_out[5] for the structure check, and a register whose next state
# differed from the synthesized netlist for the equivalence check. Each inner
# net that carries a port's name is renamed after the routed database's ECO.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set renamed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  set new_name ${name}_inner
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  lappend renamed "$name -> $new_name"
}
if {[llength $renamed]} {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
utl::info FLW 969 "Inner nets with a port's name: [llength $renamed] renamed [join $renamed {, }]"
