# ==============================================================================
# shift_medians.tcl : each clock domain's median scan_clk arrival at FF
# ==============================================================================
#
# A measurement for the shift balance's offsets (IQC design review, UR-6),
# not a check and not part of make signoff. It reads one database at FF
# alone, with the shift constraints and scan_en left free as in the shift
# balance stage, and prints the median earliest arrival over each domain's
# register clock pins and its difference from core_clk's.
#
#   ODB=build/shift_balance.odb openroad -exit -no_init scripts/shift_medians.tcl
#       the shift balance stage's own placement estimate
#   ODB=build/final.odb SPEF=path/FF.spef openroad -exit -no_init scripts/shift_medians.tcl
#       extracted parasitics, for example those of the sign-off command
#
# The routed offset of a domain is its routed difference less its estimated
# difference; the shift balance stage adds its constants (route_offset) to
# the estimate so that the routed differences come near 0.

source flow/common.tcl
source flow/clock_domains.tcl
set_thread_count 2

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "shift_medians: set ODB to an existing database"
}
read_db $::env(ODB)
read_timing FF
set_wire_rc -clock -layer M5          ;# as read_corners in the flow
set ::clock_tree_built 1
read_constraints constraints/iqc_shift.sdc
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    error "shift_medians: no file $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_placement
  set parasitics "placement estimate"
}

set medians {}
foreach domain {core_clk rx_clk cfg_clk} {
  set sinks [domain_sinks [clock_root_net $domain]]
  if {![llength $sinks]} {
    error "shift_medians: no register found below the $domain root"
  }
  set arrivals [lsort -real [lmap pin $sinks {get_property $pin arrival_min_rise}]]
  dict set medians $domain [list [llength $sinks] [lindex $arrivals [expr {[llength $arrivals] / 2}]] \
                                 [lindex $arrivals 0] [lindex $arrivals end]]
}

puts "shift_medians: [file tail $::env(ODB)], FF, $parasitics"
puts [format "%-9s %7s %9s %9s %9s %12s" domain sinks median earliest latest "- core_clk"]
set core [lindex [dict get $medians core_clk] 1]
dict for {domain figures} $medians {
  lassign $figures count median earliest latest
  puts [format "%-9s %7d %9.1f %9.1f %9.1f %+12.1f" $domain $count $median $earliest $latest [expr {$median - $core}]]
}
