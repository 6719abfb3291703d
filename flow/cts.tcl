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

set trunk_cell   BUFx12f_ASAP7_75t_SL
set die          [$block getDieArea]
set hub_x        [expr {[$die xMax] / 2.0 / $dbu}]
set hub_y        [expr {[$die yMax] / 2.0 / $dbu}]
set keepout_x0   [expr {[block_value keepout_x0] / double($dbu)}]
set keepout_y1   [expr {[block_value keepout_y1] / double($dbu)}]
set die_x1       [expr {[$die xMax] / double($dbu)}]

# Root mux and first buffer in the channel west of the keep-out
set channel_x    [expr {$keepout_x0 - 4.0}]
set root_y       3.0

# Mean x of the flops and memories that a regional gate clocks, through its
# local gates
proc region_x {region} {
  set sum 0.0
  set count 0
  set queue [list [[[$::block findInst u_cg_${region}.u_icg] findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
        continue
      }
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
      incr count
    }
  }
  return [expr {$sum / $count / $::dbu}]
}

# The front and back regions spread from their bands towards the middle, so
# their gates stand on the hub's row at the mean distance of the two regions'
# sinks from the hub (76.9 um on run r12's placement, where the bands' centres
# lie 103 um out). The eq and coef gates stand above and below the hub.
set branch_length [expr {(($hub_x - [region_x front]) + ([region_x back] - $hub_x)) / 2.0}]
set gate_places [dict create \
  front [list [expr {$hub_x - $branch_length}] $hub_y] \
  back  [list [expr {$hub_x + $branch_length}] $hub_y] \
  eq    [list $hub_x [expr {($keepout_y1 + $hub_y) / 2 + 3.0}]] \
  coef  [list $hub_x [expr {$hub_y + 36.0}]]]
puts [format "regional gates %.1f um either side of the hub" $branch_length]

# Each branch has one buffer between hub and gate. The shorter eq and coef
# branches place it off the straight line, so that both halves match the
# front branch's.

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
replace_cell [$root_mux getName] AO21x2_ASAP7_75t_SL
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
replace_cell clock_trunk_hub BUFx16f_ASAP7_75t_SL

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

# Clock cells are SLVT, which takes about a sixth off each stage at SS; they
# are under 2% of the cells. The gates start at x5, and the leaves are sized
# once the trees stand.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    replace_cell [$inst getName] ICGx5_ASAP7_75t_SL
  }
}

# Local gates sit at the leaf level of their region's tree. Each drives one
# cluster of its own flops directly, in place of a leaf buffer, so that every
# flop is reached through the same number of stages. A gate is cloned once
# for each cluster, found by halving its flops across the longer side until a
# cluster has at most leaf_sinks flops within leaf_span um (x plus y).
set leaf_sinks 24
set leaf_span  24.0

proc leaf_groups {iterms} {
  global leaf_sinks leaf_span dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 ||
      ([llength $iterms] <= $leaf_sinks && ($span_x + $span_y) <= $leaf_span * $dbu)} {
    return [list $iterms]
  }
  set axis  [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set count  [expr {int(ceil([llength $sorted] / double($leaf_sinks)))}]
  set cut    [expr {$count > 1 ? [llength $sorted] * ($count / 2) / $count : [llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
                 [leaf_groups [lrange $sorted $cut end]]]
}

proc centroid {iterms} {
  return [item_centroid [lmap iterm $iterms {[$iterm getInst] getLocation}]]
}

proc item_centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# A cluster of fewer than min_sinks flops joins the nearest cluster of its
# gate, since a gate that drives one or two flops stays faster than a full
# one at any size.
set min_sinks 4

proc merge_small {groups} {
  global min_sinks
  while {[llength $groups] > 1} {
    set small -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[llength [lindex $groups $index]] < $min_sinks} {
        set small $index
        break
      }
    }
    if {$small < 0} {
      break
    }
    lassign [centroid [lindex $groups $small]] x y
    set nearest -1
    set distance 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $small} {
        continue
      }
      lassign [centroid [lindex $groups $index]] other_x other_y
      set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest < 0 || $gap < $distance} {
        set nearest  $index
        set distance $gap
      }
    }
    set merged [concat [lindex $groups $nearest] [lindex $groups $small]]
    set groups [lreplace $groups $nearest $nearest $merged]
    set groups [lreplace $groups $small $small]
  }
  return $groups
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
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        error "local gate [$gate getName] drives another gate, [[$iterm getInst] getName]"
      }
      lappend sinks $iterm
    }
  }
  set groups [merge_small [leaf_groups $sinks]]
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

# ------------------------------------------------------------------------------
# Level trees
# ------------------------------------------------------------------------------

# Below each root (the four regional gates, the fifth tap and the rx_clk and
# cfg_clk muxes) every sink is reached through a root buffer, exactly two
# buffer levels and one leaf cell. The leaf cells are the local gates and, for flops and
# memories without a local gate, leaf buffers built the same way.
set leaf_buffer   BUFx4_ASAP7_75t_SL
set level_buffer  BUFx16f_ASAP7_75t_SL
set root_buffer   BUFx16f_ASAP7_75t_SL
set level2_fanout 10
set level1_fanout 16

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {x y payload} into count groups of near equal size, halving
# across the longer side.
proc split_items {items count} {
  if {$count <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  set low    [expr {$count / 2}]
  set cut    [expr {[llength $sorted] * $low / $count}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                 [split_items [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# A new cell at (x, y) in dbu on net input, driving a new clock net
proc clock_cell {master name input x y} {
  global block
  set inst [odb::dbInst_create $block [master $master] $name]
  set net  [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

proc build_level_tree {tree root_net} {
  global leaf_buffer level_buffer level2_fanout level1_fanout root_buffer
  set leaves {}
  set flops  {}
  set macros {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend leaves [list {*}[pin_xy $iterm] $iterm]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend flops $iterm
    }
  }

  # Flops without a local gate, in clusters like the gates', and each memory
  # clock pin on a buffer of its own
  set groups {}
  if {[llength $flops]} {
    set groups [leaf_groups $flops]
  }
  foreach pin $macros {
    lappend groups [list $pin]
  }
  set index 0
  foreach group $groups {
    if {[[[[lindex $group 0] getInst] getMaster] isBlock]} {
      lassign [pin_xy [lindex $group 0]] x y
    } else {
      lassign [centroid $group] x y
    }
    set net [clock_cell $leaf_buffer clock_leaf_${tree}_$index $root_net $x $y]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [[$net getFirstOutput] getInst]
    lappend leaves [list $x $y [$buffer findITerm A]]
    incr index
  }

  # Two buffer levels above the leaves
  set level2 {}
  set index 0
  foreach group [split_items $leaves [expr {int(ceil([llength $leaves] / double($level2_fanout)))}]] {
    lassign [item_centroid $group] x y
    set net [clock_cell $level_buffer clock_level2_${tree}_$index $root_net $x $y]
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend level2 [list $x $y [[[$net getFirstOutput] getInst] findITerm A]]
    incr index
  }
  set index 0
  foreach group [split_items $level2 [expr {int(ceil([llength $level2] / double($level1_fanout)))}]] {
    lassign [item_centroid $group] x y
    set net [clock_cell $level_buffer clock_level1_${tree}_$index $root_net $x $y]
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }

  # A root buffer at the centroid of the leaves drives the first level, so
  # that the gate or mux sees one load and the first level short wires
  lassign [item_centroid $leaves] x y
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set net [clock_cell $root_buffer clock_root_${tree} $root_net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "level tree %-8s leaves %4d, level 2 %3d, level 1 %2d" $tree [llength $leaves] [llength $level2] $index]
}

set tree_roots [dict create]
foreach region {front eq back coef} {
  dict set tree_roots $region [[[$block findInst u_cg_${region}.u_icg] findITerm GCLK] getNet]
}
dict set tree_roots ungated [$block findNet clock_tap_ungated_out]
dict set tree_roots rx  [output_net [dict get $clock_roots rx_clk]]
dict set tree_roots cfg [output_net [dict get $clock_roots cfg_clk]]
dict for {tree net} $tree_roots {
  build_level_tree $tree $net
}

global_connect
detailed_placement

# Propagated clocks from here on, so that the next stage's latency balance and
# the reports see the built tree
set ::clock_tree_built 1
read_sdc constraints/iqc_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_placement

# ------------------------------------------------------------------------------
# Level sizes
# ------------------------------------------------------------------------------

# Each level of every tree, from the top, is sized so that the pins it drives
# see the clock as close as possible to a common target in its tree, which
# takes up the wire differences above and beside each cell. A size change
# drops the parasitic estimate of the nets at the cell, so each cell's stage
# delay at every size is read with the whole level at that size on a fresh
# estimate, and added to the cell's input arrival at its fastest size. The
# target is a high percentile of the earliest arrivals that the cells reach,
# and no size may drive more than 60 ps of slew at SS. A leaf buffer of a
# few flops is faster than a gate at any buffer size, so the kit's two
# slowest delay cells are offered too.
set size_percentile 0.9
set clock_slew      60.0
set gate_sizes   {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL
                  ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL}
set buffer_sizes {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
                  BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
                  BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL}
set level_sizes  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
                  BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
                  BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}

proc cell_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return {CLK GCLK}
  }
  return {A Y}
}

# Input arrival, mean arrival at the driven pins, and output slew
proc cell_timing {inst} {
  lassign [cell_pins $inst] input output
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
      incr count
    }
  }
  return [list [get_property [get_pins [$inst getName]/$input] arrival_max_rise] [expr {$sum / $count}] \
               [get_property [get_pins [$inst getName]/$output] slew_max_rise]]
}

# The clock cells of each level below a root, by name
proc tree_levels {root_net} {
  set levels [dict create level1 {} level2 {} leaf {}]
  set queue [list $root_net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_leaf_* $name]} {
        dict lappend levels leaf $inst
      } elseif {[string match clock_level1_* $name]} {
        dict lappend levels level1 $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match clock_level2_* $name]} {
        dict lappend levels level2 $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match clock_root_* $name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $levels
}

proc size_list {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return $::gate_sizes
  } elseif {[string match clock_leaf_* [$inst getName]]} {
    return $::buffer_sizes
  }
  return $::level_sizes
}

set levels [dict create]
dict for {tree net} $tree_roots {
  dict set levels $tree [tree_levels $net]
}

foreach level {level1 level2 leaf} {
  set cells [concat {*}[lmap tree [dict keys $levels] {dict get $levels $tree $level}]]

  # Stage delay of every cell at every size
  set stage [dict create]
  set count [tcl::mathfunc::max {*}[lmap inst $cells {llength [size_list $inst]}]]
  for {set index 0} {$index < $count} {incr index} {
    foreach inst $cells {
      set sizes [size_list $inst]
      replace_cell [$inst getName] [lindex $sizes [expr {min($index, [llength $sizes] - 1)}]]
    }
    estimate_placement
    foreach inst $cells {
      lassign [cell_timing $inst] input arrival slew
      dict set stage $inst [expr {min($index, [llength [size_list $inst]] - 1)}] [list [expr {$arrival - $input}] $slew]
    }
  }

  # Input arrivals at the fastest size
  foreach inst $cells {
    replace_cell [$inst getName] [lindex [size_list $inst] end]
  }
  estimate_placement
  set inputs [dict create]
  foreach inst $cells {
    dict set inputs $inst [lindex [cell_timing $inst] 0]
  }

  dict for {tree tree_cells} $levels {
    set tree_cells [dict get $tree_cells $level]
    if {[llength $tree_cells] < 2} {
      continue
    }
    set earliest [lsort -real [lmap inst $tree_cells {
      expr {[dict get $inputs $inst] + [lindex [dict get $stage $inst [expr {[llength [size_list $inst]] - 1}]] 0]}}]]
    set target [lindex $earliest [expr {int($::size_percentile * ([llength $earliest] - 1))}]]
    foreach inst $tree_cells {
      set best [expr {[llength [size_list $inst]] - 1}]
      set error 1e9
      dict for {index result} [dict get $stage $inst] {
        lassign $result delay slew
        set miss [expr {abs([dict get $inputs $inst] + $delay - $target)}]
        if {$slew <= $::clock_slew && $miss < $error} {
          set best  $index
          set error $miss
        }
      }
      replace_cell [$inst getName] [lindex [size_list $inst] $best]
    }
    puts [format "sizes %-8s %-6s target %6.1f ps, earliest %6.1f to %6.1f" $tree $level $target \
      [lindex $earliest 0] [lindex $earliest end]]
  }
  estimate_placement
}

report_clock_latency -digits 1

detailed_placement
check_placement -verbose

global_connect
check_supplies
write_db $build_dir/cts.odb
