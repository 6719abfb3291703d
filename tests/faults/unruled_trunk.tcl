# ==============================================================================
# unruled_trunk.tcl : design whose clock trunk has lost its routing rule
# ==============================================================================

read_db $::env(ODB_IN)
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "cleared the rule of $cleared nets"
write_db $::env(ODB_OUT)
