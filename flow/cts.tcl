# ==============================================================================
# cts.tcl : core_clk trunk, regional trees and the other clock trees
# ==============================================================================

source flow/common.tcl
open_stage place
read_timing
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc place_at {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# A new buffer at (x, y), driven from net input and driving a new net
proc trunk_buffer {name input x y} {
  global block trunk_cell
  set inst [odb::dbInst_create $block [master $trunk_cell] $name]
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $net
  return $net
}

# ------------------------------------------------------------------------------
# Trunk plan (um from the die's south-west corner)
# ------------------------------------------------------------------------------

set trunk_cell   BUFx12f_ASAP7_75t_L
set die          [$block getDieArea]
set hub_x        [expr {[$die xMax] / 2.0 / $dbu}]
set hub_y        [expr {[$die yMax] / 2.0 / $dbu}]
set keepout_x0   [expr {[block_value keepout_x0] / double($dbu)}]
set keepout_y1   [expr {[block_value keepout_y1] / double($dbu)}]
set west_edge    [expr {[block_value band_west_x1] / double($dbu)}]
set east_edge    [expr {[block_value band_east_x0] / double($dbu)}]
set die_x1       [expr {[$die xMax] / double($dbu)}]

# Root mux and first buffer in the channel west of the keep-out
set channel_x    [expr {$keepout_x0 - 4.0}]
set root_y       3.0

# Regional gates at their regions' clock entries
set gate_places [dict create \
  front [list [expr {$west_edge / 2}]            $hub_y] \
  back  [list [expr {($east_edge + $die_x1) / 2}] $hub_y] \
  eq    [list $hub_x [expr {($keepout_y1 + $hub_y) / 2 + 3.0}]] \
  coef  [list $hub_x [expr {$hub_y + 36.0}]]]

# The front branch is the longest (hub to the west band's centre). Each branch
# has one buffer between hub and gate. The shorter eq and coef branches place
# it off the straight line, so that both halves match the front branch's.
set branch_length [expr {$hub_x - [lindex [dict get $gate_places front] 0]}]

proc branch_buffer_place {gate_x gate_y} {
  global hub_x hub_y branch_length
  set half [expr {$branch_length / 2.0}]
  if {abs($gate_y - $hub_y) < 1.0} {
    return [list [expr {($hub_x + $gate_x) / 2.0}] $hub_y]
  }
  # |dx| + |dy1| = half from the hub, |dx| + |dy2| = half to the gate
  set offset [expr {abs($gate_y - $hub_y)}]
  set dx     [expr {$half - $offset / 2.0}]
  set y      [expr {($hub_y + $gate_y) / 2.0}]
  return [list [expr {$gate_x + ($gate_y < $hub_y ? $dx : -$dx)}] $y]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

set trunk_insts {}
set trunk_nets  {}

set clock_port [$block findBTerm core_clk]
set root_mux   [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set root_net   [output_net $root_mux]
replace_cell [$root_mux getName] AO21x2_ASAP7_75t_L
place_at $root_mux $channel_x $root_y
lappend trunk_insts $root_mux

# Every load of the root net moves below the trunk.
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend root_loads $iterm
  }
}
foreach iterm $root_loads {
  $iterm disconnect
}

set net [trunk_buffer clock_trunk_root $root_net $channel_x [expr {$root_y + 2.0}]]
set hub [trunk_buffer clock_trunk_hub  $net $hub_x $hub_y]
replace_cell clock_trunk_hub BUFx16f_ASAP7_75t_L

foreach region {front eq back coef} {
  set gate [$block findInst u_cg_${region}.u_icg]
  set place [dict get $gate_places $region]
  set net [trunk_buffer clock_branch_${region} $hub {*}[branch_buffer_place {*}$place]]
  foreach iterm $root_loads {
    if {[$iterm getInst] eq $gate} {
      $iterm connect $net
    }
  }
  place_at $gate {*}$place
  lappend trunk_insts $gate
}

# Fifth tap: every ungated core_clk sink
set tap [trunk_buffer clock_tap_ungated $hub [expr {$hub_x - 3.0}] [expr {$hub_y + 3.0}]]
foreach iterm $root_loads {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $tap
  }
}

# rx_clk and cfg_clk muxes beside their pins
foreach port {rx_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  set mux   [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set box   [$bterm getBBox]
  set x     [expr {min(max([$box xMin] / double($dbu), 4.0), $die_x1 - 4.0)}]
  set y     [expr {min(max([$box yMin] / double($dbu), 4.0), [$die yMax] / double($dbu) - 4.0)}]
  place_at $mux $x $y
  dict set clock_roots $port $mux
}

global_connect
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Double spacing on the trunk, at the default width. The kit's width tables
# allow 24 nm and then 120 nm on M4 and M5 and forbid even multiples of the
# minimum on M4 to M7: the double width of run r09 left 9 non-rectangular
# shapes on M5 that the router could not clear in 55 passes, and 2 M4.W.3
# markers near the hub.
create_ndr -name clock_trunk -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Regional trees
# ------------------------------------------------------------------------------

# The regional gates drive whole trees and the local gates up to 800 flops,
# which an x1 gate does with 80 ps and slews of 160 ps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
    continue
  }
  if {[string match u_cg_*.u_icg [$inst getName]]} {
    replace_cell [$inst getName] ICGx5_ASAP7_75t_L
  } else {
    replace_cell [$inst getName] ICGx3_ASAP7_75t_L
  }
}

# A local gate whose flops spread over a whole unit needs a deep tree of its
# own, and the latency balancing then pads every other branch to it. Gates
# with more than gate_sinks flops are cloned, one clone for each group of
# flops found by splitting the set in halves across its longer side.
set gate_sinks 120

proc split_groups {iterms count} {
  if {$count <= 1 || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed  {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set low    [expr {$count / 2}]
  set cut    [expr {[llength $sorted] * $low / $count}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                 [split_groups [lrange $sorted $cut end] [expr {$count - $low}]]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_cg_*.u_icg [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set count [expr {int(ceil([llength $sinks] / double($gate_sinks)))}]
  if {$count <= 1} {
    continue
  }
  set groups [split_groups $sinks $count]
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name  [$gate getName]_clone$index
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    # A Verilog module shares one name space between cells and nets.
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "local clock gates cloned: $clones"
global_connect
detailed_placement

# The tree builder takes its roots from the clocks of a session SDC: each
# gate's output, the fifth tap and the rx and cfg muxes. The trunk above
# them is left as placed.
set tree_sdc $build_dir/cts_roots.sdc
set channel [open $tree_sdc w]
foreach region {front eq back coef} {
  puts $channel "create_clock -name tree_$region -period 941 \[get_pins u_cg_${region}.u_icg/GCLK\]"
}
puts $channel "create_clock -name tree_ungated -period 941 \[get_pins clock_tap_ungated/Y\]"
puts $channel "create_clock -name tree_rx -period 1136 \[get_pins [[dict get $clock_roots rx_clk] getName]/Y\]"
puts $channel "create_clock -name tree_cfg -period 1882 \[get_pins [[dict get $clock_roots cfg_clk] getName]/Y\]"
close $channel
read_sdc $tree_sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable

# The builder leaves some branch and leaf buffers 70 to 120 um from their
# sinks, with up to 184 ps of slew at a clock pin. repair_clock_nets
# -max_wire_length 40 brought each pin under the 60 ps limit at TT with 100
# buffers on 54 nets, but on the placed design of run r11 it moved the latest
# core_clk sink from 528.3 to 579.0 ps at SS (569.9 ps with only BUFx12f),
# since the builder does not balance the branches again, and the timing
# stage then started 52 ps worse in setup. The repair is left out, and the
# slew at those pins stays a listed miss.

detailed_placement
check_placement -verbose

global_connect
check_supplies
write_db $build_dir/cts.odb
