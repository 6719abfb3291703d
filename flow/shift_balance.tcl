# ==============================================================================
# shift_balance.tcl : scan_clk insertion matched across the clock domains
# ==============================================================================

source flow/common.tcl
source flow/clock_domains.tcl
open_stage timing
read_corners
set ::clock_tree_built 1
read_constraints constraints/iqc_shift.sdc

# With scan_en held at 1, OpenSTA passes no clock edge through a clock gate,
# so it is left free here, as in the shift hold stage.
unset_case_analysis [get_ports scan_en]
estimate_placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Root multiplexers and their scan_clk inputs
# ------------------------------------------------------------------------------

# Whether a pin's fan-in reaches the port within a few cells
proc reaches_port {iterm port depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [reaches_port $input $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set domains {core_clk rx_clk cfg_clk}
foreach domain $domains {
  set mux [[lindex [[[$block findBTerm $domain] getNet] getITerms] 0] getInst]
  set legs {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [reaches_port $iterm scan_clk 8]} {
      lappend legs $iterm
    }
  }
  if {[llength $legs] != 1} {
    error "[$mux getName] ($domain) has [llength $legs] inputs from scan_clk, not one"
  }
  set mux_inst($domain) $mux
  set scan_leg($domain) [lindex $legs 0]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net($domain) [$iterm getNet]
    }
  }
  puts "shift_balance: $domain root [$mux getName], scan_clk on pin [[$scan_leg($domain) getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Register clock pins of each domain (domain_sinks in clock_domains.tcl)
# ------------------------------------------------------------------------------

foreach domain $domains {
  set sinks($domain) [domain_sinks $root_net($domain)]
  if {![llength $sinks($domain)]} {
    error "no register found below the $domain root multiplexer"
  }
}

# Median rising arrival over a domain's registers, in ps. With SS and FF
# loaded, the latest arrival is the SS one and the earliest the FF one.
proc median_arrival {domain property} {
  set arrivals [lsort -real [lmap pin $::sinks($domain) {get_property $pin $property}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc measure {} {
  set medians {}
  foreach domain $::domains {
    dict set medians $domain [list [median_arrival $domain arrival_max_rise] \
                                   [median_arrival $domain arrival_min_rise]]
  }
  return $medians
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

# Every domain is brought to the latest one's FF median, where shift hold
# binds, by a chain of the trees' own buffer on its multiplexer's scan_clk
# input. In func that input is held at 0 by test_mode, so the chains add
# nothing to any functional path.
set chain_cell  BUFx12f_ASAP7_75t_L
set tolerance   5.0                ;# ps at FF, about half a chain cell
set cell_delay  10.0               ;# first estimate, measured after each round
set max_rounds  6

foreach domain $domains {
  set chain($domain) {}
}

proc extend_chain {domain count} {
  global block chain_cell chain scan_leg mux_inst
  set net [$scan_leg($domain) getNet]
  $scan_leg($domain) disconnect
  lassign [$mux_inst($domain) getLocation] x y
  set name [string map {_clk ""} $domain]
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {[llength $chain($domain)] + 1}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] shift_balance_${name}_$number]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block shift_balance_${name}_${number}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend chain($domain) $inst
  }
  $scan_leg($domain) connect $net
}

# Routed offset of each domain's FF median against its placement estimate,
# less core_clk's. The estimate gives the trunk its rule's capacitance
# (estimate_placement), which took core_clk's own error at FF from 13.2 to
# 3.5 ps on run r17. Against the routing of run r17 the rx_clk median then came
# 8.0 ps and the cfg_clk median 2.5 ps earlier against core_clk's than this
# estimate (the constants of run r13 were 19.8 and 12.3 ps at SS, against
# an estimate without the trunk's rule). Each domain is balanced at its
# estimate plus its offset, so that the routed medians meet.
set route_offset [dict create core_clk 0.0 rx_clk -8.0 cfg_clk -2.5]

proc expected {medians domain} {
  return [expr {[lindex [dict get $medians $domain] 1] + [dict get $::route_offset $domain]}]
}

set existing [instance_names]
set before   [measure]
set medians  $before
for {set round 1} {$round <= $max_rounds} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap domain $domains {expected $medians $domain}]]
  set added {}
  foreach domain $domains {
    set gap [expr {$latest - [expected $medians $domain]}]
    if {$gap > $tolerance} {
      set count [expr {max(1, round($gap / $cell_delay))}]
      extend_chain $domain $count
      dict set added $domain $count
    }
  }
  if {![dict size $added]} {
    break
  }
  global_connect
  legalize_new $existing
  estimate_placement
  set previous $medians
  set medians [measure]

  set delays {}
  dict for {domain count} $added {
    set step [expr {([lindex [dict get $medians $domain] 1] - [lindex [dict get $previous $domain] 1]) / $count}]
    puts [format "shift_balance: round %d, %-8s +%2d cells, %.1f ps each" $round $domain $count $step]
    lappend delays $step
  }
  set cell_delay [expr {max(5.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
}

set latest [tcl::mathfunc::max {*}[lmap domain $domains {expected $medians $domain}]]
set misses {}
foreach domain $domains {
  if {$latest - [expected $medians $domain] > $tolerance} {
    lappend misses $domain
  }
}
if {[llength $misses]} {
  error "shift_balance: $misses still more than $tolerance ps before the latest domain after $max_rounds rounds"
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open $report_dir/shift_balance.txt w]
puts $channel [format "%-9s %7s %11s %11s %7s %11s %11s %8s" domain sinks "SS before" "FF before" cells "SS after" \
  "FF after" offset]
foreach domain $domains {
  lassign [dict get $before  $domain] slow_before fast_before
  lassign [dict get $medians $domain] slow_after  fast_after
  puts $channel [format "%-9s %7d %11.1f %11.1f %7d %11.1f %11.1f %8.1f" $domain [llength $sinks($domain)] \
    $slow_before $fast_before [llength $chain($domain)] $slow_after $fast_after [dict get $route_offset $domain]]
}
close $channel
puts [exec cat $report_dir/shift_balance.txt]

global_connect
check_supplies
write_db $build_dir/shift_balance.odb
