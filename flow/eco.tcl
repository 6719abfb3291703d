# ==============================================================================
# eco.tcl : functional setup and hold repair on the routed block
# ==============================================================================

source flow/common.tcl
source flow/eco_edit.tcl
open_stage detail_route
read_corners
set ::clock_tree_built 1
read_constraints constraints/iqc_func.sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

set block   [ord::get_db_block]
set corners {SS FF}
read_routed_parasitics $build_dir/detail_route.spef $corners

set report [open $report_dir/eco_func.txt w]
puts $report [timing_header]
puts $report [join [timing_rows start func $corners] \n]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup: every endpoint under setup_target at SS gets threshold-voltage
# swaps on its worst path (vt_swap_setup), which need no new wire. The
# target is the setup margin aimed at after routing; run r19's worst routed
# path, at +11.9 ps, ran through seven LVT cells and its launch flop.
set hold_margin  5.0
set setup_margin 10.0
set setup_target 15.0
set swaps {}
if {[sta::worst_slack -max] < $setup_target} {
  set swaps [vt_swap_setup $build_dir/detail_route.spef $corners $setup_target 5 $hold_margin]
}
set hold_swaps {}
if {[sta::worst_slack -min] < 0} {
  set hold_swaps [vt_swap_hold $hold_margin $setup_margin ""]
  read_routed_parasitics $build_dir/detail_route.spef $corners
}
# Slew after the detailed route, by threshold-voltage swaps of the drivers
# (vt_swap_slew); the stage stops if a pin stays over the limit.
set slew_margin 10.0
set slew_swaps [vt_swap_slew $build_dir/detail_route.spef $corners $slew_limit $slew_margin \
                  $hold_margin [lmap swap $hold_swaps {lindex $swap 0}]]
set short {}
if {[sta::worst_slack -min] < 0} {
  # What the swaps left gets delay cells on the endpoint, within its own
  # setup slack; their nets are routed by eco_route.tcl. The router's
  # callbacks are started only here, after the swaps.
  start_router_callbacks
  set before [snapshot $block]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 0} {
      set budget [expr {[get_property $pin slack_max] - $setup_margin}]
      lassign [fix_endpoint $pin $budget $hold_margin] count used
      if {[get_property $pin slack_min] < 0} {
        lappend short [format "%s %.1f ps (setup budget %.1f ps, %.1f ps used)" \
                         [get_full_name $pin] [get_property $pin slack_min] $budget $used]
      }
    }
  }
  legalize_changes $block $before
  set counts [unroute_changes $block $before]
} else {
  set counts [dict create new 0 reshaped 0 swapped 0 removed 0 unrouted 0]
}
set swaps [concat $swaps $hold_swaps $slew_swaps]
dict set counts swapped [expr {[dict get $counts swapped] + [llength $swaps]}]
if {[llength $swaps] || [dict get $counts new] || [dict get $counts reshaped]
    || [dict get $counts removed]} {
  puts $report [join [timing_rows repair func $corners] \n]
  puts $report ""
  puts $report [join [count_rows $counts] \n]
  puts $report [format "%-24s %6d" "hold swaps" [llength $hold_swaps]]
  puts $report [format "%-24s %6d" "slew swaps" [llength $slew_swaps]]
  foreach line $short {
    puts $report "  hold left: $line"
  }
  foreach swap $swaps {
    puts $report [format "  swap %s %s -> %s" {*}$swap]
  }
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
} else {
  puts $report "\nNo functional endpoint fails and no pin is near the slew limit, so the stage changes no cell."
}
close $report

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

global_connect
check_supplies
write_db $build_dir/eco_func.odb

# Functional setup slack of every endpoint, the budget of the shift session's
# hold fixes
set dump [open $build_dir/eco_func_slack.txt w]
foreach pin [endpoint_pins] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $dump [list [get_full_name $pin] $slack]
  }
}
close $dump

# Functional setup slack at the output of every SLVT cell, the budget of the
# shift session's threshold swaps for hold
set dump [open $build_dir/eco_func_cell_slack.txt w]
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < 1e6} {
    puts $dump [list [get_full_name $cell] $worst]
  }
}
close $dump
