# ==============================================================================
# shift_guard.tcl : functional setup slack around the shift hold repair
# ==============================================================================

source flow/common.tcl
set stage $::env(STAGE)
open_stage $stage
read_timing SS
set ::clock_tree_built 1
read_constraints constraints/iqc_func.sdc
estimate_placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Functional slack
# ------------------------------------------------------------------------------

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set channel [open $report_dir/func_slack_$stage.txt w]
puts $channel [format "%-14s %-4s %10s %12s" stage corner "WNS (ps)" "TNS (ps)"]
puts $channel [format "%-14s %-4s %10.1f %12.1f" $stage SS $wns $tns]
close $channel
puts [exec cat $report_dir/func_slack_$stage.txt]

# After the repair, the functional slack may not fall below the baseline's.
set wns_allowance 2.0
set tns_allowance 20.0
if {[info exists ::env(BASELINE)]} {
  set baseline $report_dir/func_slack_$::env(BASELINE).txt
  set channel [open $baseline]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  lassign [lindex $rows 1] name corner base_wns base_tns
  if {[llength $rows] != 2 || $name ne $::env(BASELINE) || $corner ne "SS"
      || ![string is double -strict $base_wns] || ![string is double -strict $base_tns]} {
    error "$baseline: no SS row for $::env(BASELINE)"
  }
  if {$wns < $base_wns - $wns_allowance || $tns < $base_tns - $tns_allowance} {
    error [format "shift_guard: functional slack at SS fell from %.1f / %.1f ps to %.1f / %.1f ps (WNS / TNS)" \
      $base_wns $base_tns $wns $tns]
  }
  puts [format "shift_guard: functional slack at SS %.1f / %.1f ps against %.1f / %.1f ps before" \
    $wns $tns $base_wns $base_tns]
  exit 0
}

# ------------------------------------------------------------------------------
# Guarded nets
# ------------------------------------------------------------------------------

# A hold buffer from the shift repair adds up to about 100 ps at SS
# (HB4xp67), and that repair sees no functional constraint. Every net whose
# driver has less functional setup slack than that is listed, and the repair
# leaves it untouched.
set guard_margin 100.0

set guarded {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= $guard_margin} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    lappend guarded [$net getName]
  }
}
foreach port [all_inputs] {
  set slack [get_property $port slack_max]
  if {$slack eq "INF" || $slack >= $guard_margin} {
    continue
  }
  lappend guarded [[[$block findBTerm [get_full_name $port]] getNet] getName]
}
set guarded [lsort -unique $guarded]

set channel [open $build_dir/${stage}_guarded_nets.txt w]
puts $channel [join $guarded \n]
close $channel
puts "shift_guard: [llength $guarded] nets under $guard_margin ps of functional setup slack at SS"

# In func the chain heads' scan inputs are timed from scan_in with its port
# budget, so their setup slack bounds the delay cells that the shift hold
# stage may put there.
set channel [open $build_dir/${stage}_head_slack.txt w]
foreach name [chain_heads] {
  puts $channel "$name [get_property [get_pins $name] slack_max]"
}
close $channel
