# Every instance of a database with its master and the master's class, one
# per line, for eco/frozen_except.py. Settings: CELLS_ODB, CELLS_OUT.
read_db $::env(CELLS_ODB)
set channel [open $::env(CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType]]
}
close $channel
