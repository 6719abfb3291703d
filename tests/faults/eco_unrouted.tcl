# ==============================================================================
# eco_unrouted.tcl : a copy of a database with the listed nets' wires removed
# ==============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set channel [open $::env(FAULT_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "$name is not a routed net of $::env(FAULT_DB)"
  }
  odb::dbWire_destroy [$net getWire]
  puts "eco_unrouted: wires of $name removed"
}
close $channel
write_db $::env(FAULT_OUT)
