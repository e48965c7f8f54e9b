# The crossing bounds name the synchronizer flops and the queue words, whose
# timing objects the swap replaces. They are dropped before it and read again after it, because a
# bound on a replaced flop would be written out as one on every path of its
# clock.
foreach from [list [get_clocks clk] [get_clocks hclk] [get_ports rst_n]] {
  unset_path_exceptions -from $from
  unset_path_exceptions -hold -from $from
}
foreach {clock peer} {hclk clk clk hclk} {
  set queue_words {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match {*.storage*} [get_full_name $cell]]} {
      lappend queue_words $cell
    }
  }
  if {[llength $queue_words]} {
    unset_path_exceptions -from $queue_words -to [get_clocks $peer]
    unset_path_exceptions -hold -from $queue_words -to [get_clocks $peer]
  }
}

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
# Once the ports are buffered, scan_en reaches the logic through its port buffer.
proc scan_enable_net {block} {
  set net [[$block findBTerm scan_en] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}
set scan_enable [scan_enable_net $block]

# SCAN FLOPS
# dbInst swapMaster needs equal pins, so each flop is rebuilt under its own
# name, place and connections with the scan twin of the same drive and
# flavour. The scan input stays open until the chains are stitched.
set flops [lmap inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} continue
  set inst
}]
set replaced 0
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 930 "No scan twin for [[$inst getMaster] getName]."
  }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  incr replaced
}

# CLOCK GATE TEST ENABLES
# Yosys' clockgate ties SE low on the gates that it infers. Their tie cells
# go once nothing else reads them.
set retied 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set old [$test getNet]
  if {$old eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  incr retied
  if {$old ne "NULL"} {
    lappend ties $old
  }
}
set removed 0
foreach net [lsort -unique $ties] {
  set drivers [lmap iterm [$net getITerms] {
    if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm getInst
  }]
  if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
    foreach tie $drivers {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 931 "Scan: $replaced flops replaced, $retied clock gate test enables on [$scan_enable getName], $removed tie cells removed."

# The crossing bounds are read again now that the flops have their scan masters.
source $::env(PROJECT_SDC_FILE)
