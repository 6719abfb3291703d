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
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap

# ------------------------------------------------------------------------------
# Useful skew at the launch leaves
# ------------------------------------------------------------------------------

# Run r13's last setup misses (-25.5 ps at SS) were the derotator's landing
# registers, behind 28 SLVT cells (900 ps of the 941 ps period), launched by
# registers whose own inputs keep 425 ps or more of setup slack. Run r14
# delayed the capture leaves instead, which put the landing registers 74.5
# ps over the insertion limit (IQC design review, UR-1). Here the launch side
# moves: the leaf cell (local gate or leaf buffer) of every register in a
# failing endpoint's fan-in whose worst path to it is below skew_target is
# taken off its level-2 buffer and driven by a buffer of its own, placed
# beside the root buffer of its tree and driven from the root net, which
# skips both level stages with their fanout and wire; the leaf takes its
# fastest size (ICGx5 or BUFx6f, SLVT). Rounds repeat while the endpoints
# stay below the target. The buffers' size is the first of
# the level sizes, slowest first, with which every failing endpoint reaches
# skew_target, so that the leaves move no earlier than they must, or else
# the size with the best worst slack. This lowers insertion; the skew that
# it adds is read in the clock report against the limit. A leaf moves only
# if it drives scan flops alone and every data input of every sink keeps
# skew_in of setup slack, and none is a register on a port path, whose clock
# sign-off holds to the port register skew (IQC design review, UR-3). The
# hold repair below sees the earlier launch.
set skew_target 20.0               ;# ps of setup slack sought at SS
set skew_in     150.0              ;# ps of setup slack every sink's inputs must keep
set skew_rounds 3
set skew_sizes  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
                 BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
                 BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}

proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Driver instance of a net, or ""
proc net_driver {net} {
  set iterm [$net getFirstOutput]
  return [expr {$iterm eq "NULL" ? "" : [$iterm getInst]}]
}

# Worst setup slack over the failing endpoints, by name
proc endpoints_slack {endpoints} {
  return [tcl::mathfunc::min {*}[lmap endpoint $endpoints {
    get_property [get_pins [escape $endpoint]] slack_max
  }]]
}

# Launch leaves that may move, each as {leaf, its input net, its tree's root
# buffer, its clock input}
proc launch_leaves {endpoints} {
  global skew_target skew_in
  set leaves [dict create]
  foreach endpoint $endpoints {
    # Every register of the endpoint's fan-in whose worst path to it is below
    # the target: enumerating paths returns many routes through the cone
    # from the same few registers. Names are taken first, since a later
    # search frees the path ends of an earlier one.
    set pin    [get_pins [escape $endpoint]]
    set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]
    foreach start $starts {
      set cell [get_cells -quiet -of_objects [get_pins -quiet [escape $start]]]
      if {$cell eq "" || ![string match SDFH* [get_property $cell ref_name]]} {
        continue
      }
      set path_end [find_timing_paths -from [get_pins -of_objects $cell -filter "name == CLK"] -to $pin \
                      -path_delay max]
      if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $skew_target} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set leaf [net_driver [[$inst findITerm CLK] getNet]]
      if {$leaf eq "" || [dict exists $leaves [$leaf getName]]} {
        continue
      }
      dict set leaves [$leaf getName] $leaf
    }
  }
  set usable {}
  dict for {name leaf} $leaves {
    set master [[$leaf getMaster] getName]
    if {![string match ICG* $master] && ![string match clock_leaf_* $name]} {
      puts "useful skew: $name left, not a tree leaf"
      continue
    }
    set input [$leaf findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set level2 [net_driver [$input getNet]]
    if {$level2 ne "" && [string match useful_skew_* [$level2 getName]]} {
      continue
    }
    set level1 [expr {$level2 eq "" ? "" : [net_driver [[$level2 findITerm A] getNet]]}]
    set root   [expr {$level1 eq "" ? "" : [net_driver [[$level1 findITerm A] getNet]]}]
    if {$root eq "" || ![string match clock_level2_* [$level2 getName]]
        || ![string match clock_level1_* [$level1 getName]] || ![string match clock_root_* [$root getName]]} {
      puts "useful skew: $name left, not below a root, level-1 and level-2 buffer"
      continue
    }
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    # Sinks are read through the timer, whose names match the netlist's.
    set sinks [get_pins -of_objects [get_nets [escape [[[$leaf findITerm $output] getNet] getName]]] \
                 -filter "direction == input"]
    set port_sinks [lmap sink $sinks {
      set cell_name [get_full_name [get_cells -of_objects $sink]]
      expr {[dict exists $::port_regs $cell_name] ? $cell_name : [continue]}
    }]
    if {[llength $port_sinks]} {
      puts "useful skew: $name left, it clocks [llength $port_sinks] port registers, first [lindex $port_sinks 0]"
      continue
    }
    set worst 1e6
    foreach sink $sinks {
      set cell [get_cells -of_objects $sink]
      if {![string match SDFH* [get_property $cell ref_name]]} {
        set worst -1e6
        break
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin name] eq "CLK"} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst < $skew_in} {
      puts [format "useful skew: %s left, a sink input has %.1f ps of setup slack" $name $worst]
      continue
    }
    lappend usable [list $leaf [$input getNet] $root $input]
  }
  return $usable
}

set port_regs [port_registers]
puts "useful skew: [dict size $port_regs] registers on port paths"
set endpoints [lmap path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
                                -endpoint_path_count 1] {
  get_full_name [$path_end pin]
}]
set skew_buffers {}
set skew_index   0
for {set round 1} {$round <= $skew_rounds && [llength $endpoints]} {incr round} {
  set moves [launch_leaves $endpoints]
  puts [format "useful skew: round %d, %d failing endpoints, worst %.1f ps, %d launch leaves to move" \
    $round [llength $endpoints] [endpoints_slack $endpoints] [llength $moves]]
  if {![llength $moves]} {
    break
  }
  foreach move $moves {
    lassign $move leaf leaf_net root leaf_input
    set root_net [[$root findITerm Y] getNet]
    set name useful_skew_[incr skew_index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $skew_sizes 0]] $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $leaf_input disconnect
    $leaf_input connect $net
    # The leaf itself takes its fastest size; the buffer's size sets the move.
    if {[string match ICG* [[$leaf getMaster] getName]]} {
      replace_cell [$leaf getName] ICGx5_ASAP7_75t_SL
    } else {
      replace_cell [$leaf getName] BUFx6f_ASAP7_75t_SL
    }
    # Beside the root buffer, so that the root net gains no wire and the new
    # buffer drives the distance to the leaf
    lassign [$root getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend skew_buffers $buffer
    puts "useful skew: [$leaf getName] moved from [$leaf_net getName] to $name on [$root_net getName]"
  }
  detailed_placement
  set best_size  ""
  set best_slack -1e9
  foreach size $skew_sizes {
    foreach buffer $skew_buffers {
      replace_cell [$buffer getName] $size
    }
    estimate_parasitics -placement
    set worst [endpoints_slack $endpoints]
    puts [format "useful skew: round %d, %s, worst endpoint %.1f ps" $round $size $worst]
    if {$worst > $best_slack} {
      set best_size  $size
      set best_slack $worst
    }
    if {$worst >= $skew_target} {
      break
    }
  }
  # Without a size that reaches the target, the best one stands.
  if {$best_slack < $skew_target} {
    foreach buffer $skew_buffers {
      replace_cell [$buffer getName] $best_size
    }
    estimate_parasitics -placement
    puts [format "useful skew: round %d, %s kept, worst endpoint %.1f ps" $round $best_size $best_slack]
  }
  # Endpoints that another launch leaf now holds below the target
  set endpoints [lsort -unique [concat $endpoints [lmap path_end [find_timing_paths -path_delay max \
                   -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {get_full_name [$path_end pin]}]]]
  if {[endpoints_slack $endpoints] >= $skew_target} {
    break
  }
}
puts "useful skew: [llength $skew_buffers] buffers"
report_clock_latency -digits 1
report_wns -digits 1
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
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
