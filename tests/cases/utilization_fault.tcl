# Spare 2048x39 macros, unplaced and unconnected, added until the core is at
# least 75% full.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ram [[ord::get_db] findMaster fakeram7_2048x39]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]])} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set ram_area [expr {double([$ram getWidth]) * [$ram getHeight] / $dbu / $dbu}]
set count [expr {int(ceil((0.75 * $core_area - $area) / $ram_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $ram spare_ram_$index
}
puts "utilization_fault: $count spare macros"
write_db $::env(CASE_OUT)
