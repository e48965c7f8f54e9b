# Sixteen buffers in series in front of the hclk registers of one leaf net,
# which puts them far behind every other hclk register. Their names go to
# CASE_LIST, so that the test can tell this fault from a slow tree.
read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# HCLK LEAF NETS
set leaves {}
set queue [list [[$block findBTerm hclk] getNet]]
while {$queue ne ""} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    } elseif {[string match ICG* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] >= 8} {
    lappend leaves [list $net $registers]
  }
}
if {$leaves eq ""} {
  puts "clock_skew_fault: no hclk net drives eight registers"
  exit 1
}

# DELAY CHAIN
lassign [lindex $leaves 0] net registers
set registers [lrange $registers 0 15]
lassign [[[lindex $registers 0] getInst] getLocation] x y
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set input $net
for {set index 0} {$index < 16} {incr index} {
  set inst [odb::dbInst_create $block $buffer skew_fault_buffer_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block skew_fault_net_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set input $output
}
set list [open $::env(CASE_LIST) w]
foreach iterm $registers {
  $iterm disconnect
  $iterm connect $input
  puts $list [string map {\\ ""} [[$iterm getInst] getName]]
}
close $list
write_db $::env(CASE_OUT)
