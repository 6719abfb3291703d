# ==============================================================================
# timing.tcl : repair after the clock tree, setup at SS and hold at FF
# ==============================================================================

source flow/common.tcl
open_stage cts
read_corners

# Port budgets follow the tree's mean arrival, so the SDC is read again with
# propagated clocks.
set ::clock_tree_built 1
read_constraints constraints/iqc_func.sdc
set_dont_use $dont_use
estimate_placement

# The kit's delay cells fall under the platform's *xp* bar, and hold repair
# needs them.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# ------------------------------------------------------------------------------
# Common latency
# ------------------------------------------------------------------------------

# The trees below the four regional gates, the fifth tap and cfg_clk's tree
# are brought to one latency by a chain of SLVT buffers between each root and
# its root buffer, sized from the median sink arrival. Each round adds the
# nearest count of cells at the delay per cell that the round before
# measured, so that a tree ends within half a cell of the latest median as
# first measured.
set block    [ord::get_db_block]
set pad_cell BUFx12f_ASAP7_75t_SL

proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue   [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc median_arrival {net} {
  set arrivals {}
  foreach pin [tree_sinks $net] {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

set roots [dict create]
foreach region {front eq back coef} {
  dict set roots $region [$block findInst u_cg_${region}.u_icg]
}
dict set roots ungated [$block findInst clock_tap_ungated]
dict set roots cfg [[lindex [[[$block findBTerm cfg_clk] getNet] getITerms] 0] getInst]

set pad_delay [dict create]
dict for {tree driver} $roots {
  dict set pad_delay $tree 14.0
}
set added [dict create]
set target ""
for {set round 1} {$round <= 3} {incr round} {
  set medians [dict create]
  dict for {tree driver} $roots {
    dict set medians $tree [median_arrival [[output_iterm $driver] getNet]]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $medians]]
  }
  set inserted 0
  dict for {tree driver} $roots {
    set count [expr {int(round(($target - [dict get $medians $tree]) / [dict get $pad_delay $tree]))}]
    puts [format "round %d tree %-8s median %6.1f ps, %2d pad buffers at %4.1f ps" $round $tree \
      [dict get $medians $tree] $count [dict get $pad_delay $tree]]
    dict set before $tree [dict get $medians $tree]
    dict set added $tree $count
    if {$count <= 0} {
      continue
    }
    set output   [output_iterm $driver]
    set tree_net [$output getNet]
    lassign [$driver getLocation] x y
    $output disconnect
    set net [odb::dbNet_create $block clock_pad_${tree}_${round}_net0]
    $net setSigType CLOCK
    $output connect $net
    for {set index 1} {$index <= $count} {incr index} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] clock_pad_${tree}_${round}_$index]
      [$buffer findITerm A] connect $net
      if {$index == $count} {
        set net $tree_net
      } else {
        set net [odb::dbNet_create $block clock_pad_${tree}_${round}_net$index]
        $net setSigType CLOCK
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr inserted $count
  }
  if {$inserted == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_placement
  dict for {tree driver} $roots {
    if {[dict get $added $tree] > 0} {
      set after [median_arrival [[output_iterm $driver] getNet]]
      dict set pad_delay $tree [expr {($after - [dict get $before $tree]) / [dict get $added $tree]}]
    }
  }
}
dict for {tree driver} $roots {
  puts [format "tree %-8s median %6.1f ps after padding" $tree [median_arrival [[output_iterm $driver] getNet]]]
}
report_clock_latency -digits 1

# Both modes hold test_mode and scan_en by case analysis, so repair passes
# over their nets. The tree moved the clock muxes that test_mode selects, and
# one inverter was left driving the rx and cfg muxes 70 um apart.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Setup is repaired to 30 ps at SS ahead of the hold repair, which takes
# part of it back (run r19: +6.6 ps after it).
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_pin_swap
report_wns -digits 1
repair_timing -hold -hold_margin 15

detailed_placement
optimize_mirroring
check_placement -verbose

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

global_connect
check_supplies
write_db $build_dir/timing.odb
