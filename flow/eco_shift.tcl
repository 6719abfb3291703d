# ==============================================================================
# eco_shift.tcl : shift-mode hold repair on the routed block
# ==============================================================================

source flow/common.tcl
source flow/eco_edit.tcl
open_stage eco_func
read_corners
set ::clock_tree_built 1
read_constraints constraints/iqc_shift.sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# Every register must see scan_clk through its clock gate, as in the
# shift-hold stage. Unlike that stage, the scan flops' D inputs are repaired
# too, because sign-off times them in shift.
unset_case_analysis [get_ports scan_en]

set block   [ord::get_db_block]
set corners {SS FF}
read_routed_parasitics $build_dir/detail_route.spef $corners

set report [open $report_dir/eco_shift.txt w]
puts $report [timing_header]
puts $report [join [timing_rows start shift $corners] \n]
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The round acts only when an endpoint fails sign-off (hold slack below 0,
# the clock uncertainty included). Each failing endpoint gets
# threshold-voltage swaps on its path first (vt_swap_hold), which need no new
# wire, and then delay cells on its own input (fix_endpoint) up to
# hold_margin, in both cases within the functional setup slack that the
# functional session left: a swapped cell keeps swap_floor ps of functional
# slack at its output, and an endpoint's delay cells take no more than its
# functional slack less setup_margin. Run r19's round acted on endpoints at
# 3.1 to 5 ps at FF, which already met sign-off; sign-off read the same
# slack as this session on the repaired block (+5.1 ps func and +5.3 ps
# shift hold at FF).
set hold_margin  5.0
set setup_margin 10.0
set swap_floor   40.0

proc read_func_slack {path} {
  set channel [open $path]
  set slack [dict create]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set slack {*}$line
    }
  }
  close $channel
  return $slack
}

set cell_slack [read_func_slack $build_dir/eco_func_cell_slack.txt]
proc func_budget {name added} {
  global cell_slack swap_floor
  return [expr {[dict exists $cell_slack $name] && [dict get $cell_slack $name] - $added >= $swap_floor}]
}

set hold_swaps {}
if {[sta::worst_slack -min] < 0} {
  set hold_swaps [vt_swap_hold $hold_margin 0.0 func_budget]
  read_routed_parasitics $build_dir/detail_route.spef $corners
}

# Register inputs get delay cells; a failing output port is only reported.
set failing {}
if {[sta::worst_slack -min] < 0} {
  foreach {kind objects} [list pin [all_registers -data_pins] port [all_outputs]] {
    foreach object $objects {
      set slack [get_property $object slack_min]
      if {[string is double -strict $slack] && $slack < 0} {
        lappend failing [list $object $slack $kind]
      }
    }
  }
}

set short {}
set counts [dict create new 0 reshaped 0 swapped 0 removed 0 unrouted 0]
if {[llength $failing]} {
  set func_slack [read_func_slack $build_dir/eco_func_slack.txt]
  start_router_callbacks
  set before [snapshot $block]
  set inserted 0
  foreach item [lsort -real -index 1 $failing] {
    lassign $item pin slack kind
    set name [get_full_name $pin]
    set budget [expr {[dict exists $func_slack $name] ? [dict get $func_slack $name] - $setup_margin : 1e6}]
    set used 0.0
    if {$kind eq "pin"} {
      lassign [fix_endpoint $pin $budget $hold_margin] count used
      incr inserted $count
    }
    if {[get_property $pin slack_min] < 0} {
      lappend short [format "%s %.1f ps (functional budget %.1f ps, %.1f ps used)" \
                       $name [get_property $pin slack_min] $budget $used]
    }
  }
  puts "eco_shift: [llength $failing] endpoints failing, $inserted delay cells, [llength $short] still failing"
  legalize_changes $block $before
  set counts [unroute_changes $block $before]
}
dict set counts swapped [expr {[dict get $counts swapped] + [llength $hold_swaps]}]

if {[llength $failing] || [llength $hold_swaps]} {
  puts $report [join [timing_rows repair shift $corners] \n]
  puts $report ""
  puts $report [join [count_rows $counts] \n]
  puts $report [format "%-24s %6d" "hold swaps" [llength $hold_swaps]]
  foreach swap $hold_swaps {
    puts $report [format "  swap %s %s -> %s" {*}$swap]
  }
  puts $report [format "%-24s %6d" "endpoints with cells" [llength $failing]]
  puts $report [format "%-24s %6d" "endpoints left" [llength $short]]
  foreach line $short {
    puts $report "  $line"
  }
  report_worst_slack -min -digits 1
} else {
  puts $report "\nNo shift hold endpoint fails, so the stage changes no cell."
}
close $report

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

global_connect
check_supplies
write_db $build_dir/eco_repair.odb

# The nets without wires, for the routing session (eco_route.tcl)
set unrouted [unrouted_count $block]
puts "eco_shift: $unrouted nets to route"
if {$unrouted > 0} {
  set channel [open $build_dir/eco_unrouted.txt w]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts $channel [$net getName]
    }
  }
  close $channel
}
