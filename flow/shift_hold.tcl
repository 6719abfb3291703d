# ==============================================================================
# shift_hold.tcl : hold repair in shift mode, after the functional repair
# ==============================================================================

source flow/common.tcl
source flow/clock_domains.tcl
open_stage shift_balance
read_corners
set ::clock_tree_built 1
read_constraints constraints/iqc_shift.sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# With scan_en held at 1, OpenSTA passes no clock edge through a clock gate,
# so the registers behind one would read as unclocked. scan_en is left free
# here, so that every register is clocked by scan_clk.
unset_case_analysis [get_ports scan_en]
estimate_placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc hold_rows {stage} {
  set rows {}
  foreach corner {SS FF} {
    set failing [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set total 0.0
    set data  0
    foreach path_end $failing {
      set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
      if {[regexp {/D$} [get_full_name [$path_end pin]]]} {
        incr data
      }
    }
    lappend rows [format "%-7s %-4s %10.1f %12.1f %9d %9d" $stage $corner \
      [sta::worst_slack -min -corner $corner] $total [llength $failing] $data]
  }
  return $rows
}

set report [open $report_dir/shift_hold.txt w]
puts $report [format "%-7s %-4s %10s %12s %9s %9s" stage corner "hold (ps)" "TNS (ps)" failing "D inputs"]
puts $report [join [hold_rows before] \n]

# ------------------------------------------------------------------------------
# Guarded nets
# ------------------------------------------------------------------------------

# This session sees no functional constraint, so the nets with little
# functional setup slack are guarded from the repair. A hold buffer there
# would cost setup in func (trial on run r11's databases: -130.7 ps on the
# derotator's landing step).
set guard_file $build_dir/shift_balance_guarded_nets.txt
set channel [open $guard_file]
set guarded [split [string trim [read $channel]] \n]
close $channel

proc guard {names value} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "$::guard_file: no net $name"
    }
    $net setDoNotTouch $value
  }
}

set scan_d_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
set scan_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      dict set scan_nets [$net getName] {}
    }
  }
}

# ------------------------------------------------------------------------------
# Scan inputs and the rest
# ------------------------------------------------------------------------------

# The repair buffers a path as near its start as it can, so a scan input
# behind a functional hold buffer would move that buffer, and its
# functional loads, behind a new one. Guarded nets are left alone here too,
# except those that drive a scan input, where only the scan input moves
# because the D inputs wait for the second pass.
set first_guard {}
foreach name $guarded {
  if {![dict exists $scan_nets $name]} {
    lappend first_guard $name
  }
}
guard $first_guard 1
set_false_path -hold -to $scan_d_pins

set existing [instance_names]
repair_timing -hold -hold_margin 15
legalize_new $existing
guard $first_guard 0

# ------------------------------------------------------------------------------
# Scan flops' D inputs
# ------------------------------------------------------------------------------

# A capture cycle times every D input on scan_clk. A D input that can only be
# repaired on a guarded net is left failing, and the report counts it.
unset_path_exceptions -hold -to $scan_d_pins
guard $guarded 1
puts "shift_hold: [llength $first_guard] nets guarded for the scan inputs, [llength $guarded] for the D inputs"

estimate_placement
set existing [instance_names]
repair_timing -hold -hold_margin 15
legalize_new $existing
guard $guarded 0

# ------------------------------------------------------------------------------
# Chain heads
# ------------------------------------------------------------------------------

# A chain head has the whole wire from its scan_in pin in its hold path, and
# the placement estimate of such a wire was far too slow: on run r13 the head
# of chain 7 (u_eq_column.u_reorder.fetch2_bank) had 36.3 ps here and -22.7
# ps after detailed route, its wire falling from 57.6 to 21.2 ps, and another
# head lost 37.6 ps. Every chain's head, found from its scan_in port through
# the port buffer and any repair or hold buffers (chain_heads), therefore
# gets delay cells on its scan input up to head_margin of hold slack, the
# worst of SS and FF, where FF binds. A head behind a repair buffer keeps a
# long wire too (IQC design review, UR-7). The shift paths have some 2 ns of
# setup slack, but in func a head's scan input is timed from scan_in with
# the port's 420 ps budget: run r19's first build lost 6.3 ps of functional
# WNS there to two cells. Each head therefore takes only as many cells as
# its functional setup slack (shift_guard.tcl, before this stage) allows
# above head_setup_margin, at head_cell_delay each.
set head_margin       75.0
set head_cell         HB4xp67_ASAP7_75t_L
set head_setup_margin 30.0
set head_cell_delay   120.0        ;# ps at SS, one cell and its wire, rounded up

set head_slack [dict create]
set channel [open $build_dir/shift_balance_head_slack.txt]
foreach line [split [string trim [read $channel]] \n] {
  dict set head_slack [lindex [split $line " "] 0] [lindex [split $line " "] 1]
}
close $channel

# Delay cells on one register input, at most limit, until its hold slack
# reaches the margin; returns the count
array set delay_count {shift_head 0 shift_cross 0}
proc delay_input {pin cell margin prefix {limit 4}} {
  set count 0
  while {[get_property $pin slack_min] < $margin && $count < $limit} {
    set name ${prefix}_[incr ::delay_count($prefix)]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $name
    incr count
  }
  return $count
}

proc pin_instance {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}
set heads    [chain_heads]
set existing [instance_names]
foreach name $heads {
  if {![dict exists $head_slack $name]} {
    error "shift_balance_head_slack.txt has no functional slack for chain head $name"
  }
  set budget [dict get $head_slack $name]
  if {$budget eq "INF"} {
    set limit 4
  } elseif {[string is double -strict $budget]} {
    set limit [expr {max(0, min(4, int(($budget - $head_setup_margin) / $head_cell_delay)))}]
  } else {
    error "chain head $name: functional slack '$budget' is not a number"
  }
  set pin    [get_pins $name]
  set before [get_property $pin slack_min]
  set count  [delay_input $pin $head_cell $head_margin shift_head $limit]
  if {$budget ne "INF"} {
    set budget [format %.1f $budget]
  }
  puts [format "shift_hold: chain head %s, hold slack %.1f ps, functional slack %s ps, %d of at most %d delay cells, %.1f ps after" \
          $name $before $budget $count $limit [get_property $pin slack_min]]
}
puts "shift_hold: [llength $heads] chain heads, $delay_count(shift_head) delay cells"
legalize_new $existing

# ------------------------------------------------------------------------------
# Crossings into core_clk
# ------------------------------------------------------------------------------

# Up to run r18 the shift balance matched SS medians, and at FF the core_clk
# tree lost more to routing than the estimate showed: in run r14 the rx_clk
# to core_clk crossings into u_rx_fifo.read_data lost 22 to 24 ps of FF
# hold from this stage to detailed route (capture 16.4 ps later through the
# trunk and the front tree, launch 12.6 ps earlier at the rx chain's first
# cell), and 55 endpoints needed the ECO round's delay cells. So each
# core_clk register input whose worst FF hold path starts at an rx_clk or
# cfg_clk register gets HB1xp67 delay cells on its input up to cross_margin,
# unless its net is guarded for func.
set cross_margin 40.0
set cross_cell   HB1xp67_ASAP7_75t_L
set domain_of [dict create]
foreach clock {core_clk rx_clk cfg_clk} {
  foreach pin [domain_sinks [clock_root_net $clock]] {
    dict set domain_of [pin_instance [get_full_name $pin]] $clock
  }
}
# Names first: a later search frees the path ends of an earlier one.
set ends [lmap path_end [find_timing_paths -path_delay min -corner FF -slack_max $cross_margin \
                           -group_path_count 1000000 -endpoint_path_count 1] {
  list [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]
}]
set guarded_set [dict create]
foreach name $guarded {
  dict set guarded_set $name {}
}
set existing [instance_names]
set cross_guarded 0
set cross_ends 0
foreach item $ends {
  lassign $item end start
  set end_inst   [pin_instance $end]
  set start_inst [pin_instance $start]
  if {![dict exists $domain_of $end_inst] || ![dict exists $domain_of $start_inst]
      || [dict get $domain_of $end_inst] ne "core_clk" || [dict get $domain_of $start_inst] eq "core_clk"} {
    continue
  }
  incr cross_ends
  set pin [get_pins $end]
  if {[dict exists $guarded_set [get_full_name [get_nets -of_objects $pin]]]} {
    incr cross_guarded
    continue
  }
  delay_input $pin $cross_cell $cross_margin shift_cross
}
puts "shift_hold: $cross_ends crossing endpoints into core_clk under $cross_margin ps at FF,\
  $delay_count(shift_cross) delay cells, $cross_guarded left on guarded nets"
legalize_new $existing
check_placement -verbose

estimate_placement
puts $report [join [hold_rows after] \n]
close $report
puts [exec cat $report_dir/shift_hold.txt]
report_worst_slack -min -digits 1

global_connect
check_supplies
write_db $build_dir/shift_hold.odb
