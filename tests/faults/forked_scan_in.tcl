# ==============================================================================
# forked_scan_in.tcl : a second load on scan_in[3]'s net, then the head search
# ==============================================================================

source flow/common.tcl
set_thread_count $num_threads
read_db $::env(ODB_IN)

# The search runs unchanged first, so that a failure below is the fault's.
puts "forked_scan_in: [llength [chain_heads]] heads before the fault"

set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[3\]"] getNet]
set load  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] forked_scan_in_load]
[$load findITerm A] connect $net
set first [[lindex [$net getITerms] 0] getInst]
$load setLocation {*}[$first getLocation]
$load setPlacementStatus PLACED

if {[catch {chain_heads} message]} {
  puts "forked_scan_in: caught: $message"
} else {
  puts "forked_scan_in: the head search passed with two loads on scan_in\[3\]"
  exit 1
}
