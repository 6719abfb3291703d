# ==============================================================================
# eco_route.tcl : route the ECO's changed nets in a cut-down copy
# ==============================================================================

source flow/common.tcl
set_thread_count $num_threads
read_physical
read_def $build_dir/eco_repair.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set route_nets {}
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend route_nets $net
    set to_route([$net getName]) 1
  }
}
if {![llength $route_nets]} {
  error "eco_repair.def has no unrouted net"
}

# ------------------------------------------------------------------------------
# Routing region
# ------------------------------------------------------------------------------

# The region is a set of tiles around the pins of every net to route. Cells,
# wires and supply shapes within a micron of it are kept as fixed shapes, and
# everything outside it is blocked, so that the new wires cannot come near a
# shape that this copy leaves out.
set tile   [expr {round(2.16 * $dbu)}]
set margin [expr {round(3.0 * $dbu)}]
set keep   [expr {round(1.0 * $dbu)}]
set die    [$block getDieArea]
set die_x  [$die xMin]
set die_y  [$die yMin]
set columns [expr {int(ceil(double([$die xMax] - $die_x) / $tile))}]
set rows    [expr {int(ceil(double([$die yMax] - $die_y) / $tile))}]

proc tile_range {x1 y1 x2 y2 grow} {
  global tile die_x die_y columns rows
  return [list \
    [expr {max(0, ($x1 - $grow - $die_x) / $tile)}] \
    [expr {max(0, ($y1 - $grow - $die_y) / $tile)}] \
    [expr {min($columns - 1, ($x2 + $grow - $die_x) / $tile)}] \
    [expr {min($rows - 1, ($y2 + $grow - $die_y) / $tile)}]]
}

proc mark {x1 y1 x2 y2} {
  global region margin
  lassign [tile_range $x1 $y1 $x2 $y2 $margin] c1 r1 c2 r2
  for {set c $c1} {$c <= $c2} {incr c} {
    for {set r $r1} {$r <= $r2} {incr r} {
      set region($c,$r) 1
    }
  }
}

proc near {x1 y1 x2 y2} {
  global region keep
  lassign [tile_range $x1 $y1 $x2 $y2 $keep] c1 r1 c2 r2
  for {set c $c1} {$c <= $c2} {incr c} {
    for {set r $r1} {$r <= $r2} {incr r} {
      if {[info exists region($c,$r)]} {
        return 1
      }
    }
  }
  return 0
}

proc near_box {box} {
  return [near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach net $route_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  mark $x1 $y1 $x2 $y2
}
set region_tiles [array size region]
set region_pct   [expr {100.0 * $region_tiles / ($columns * $rows)}]

# ------------------------------------------------------------------------------
# Cut-down copy
# ------------------------------------------------------------------------------

set removed_cells 0
foreach inst [$block getInsts] {
  if {![near_box [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}

# Supply shapes outside the region go.
set supply_boxes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[near_box $sbox]} {
        incr supply_boxes
      } else {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}

# The path iterator leaves out the router's patches (RECT in the DEF), so
# they are read from the DEF's text.
set tech    [[ord::get_db] getTech]
set patches [dict create]
set channel [open $build_dir/eco_repair.def]
set in_nets 0
set name    ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  regexp {^\s*- (\S+)} $line -> name
  if {[string first " RECT " $line] < 0} {
    continue
  }
  if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer x y x1 y1 x2 y2]} {
    error "eco_repair.def: patch of $name not understood: $line"
  }
  set patch [list [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  dict lappend patches $name $patch
  if {[string first \\ $name] >= 0} {
    dict lappend patches [string map {\\ ""} $name] $patch
  }
}
close $channel

# Each routed net near the region becomes a special net whose wires, vias and
# patches there are special shapes, which the router keeps as they are.
set held_nets  0
set held_boxes 0
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {![signal_net $net] || [info exists to_route([$net getName])]} {
    continue
  }
  set wire  [$net getWire]
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$wire eq "NULL"} {
    if {$terms == 0} {
      odb::dbNet_destroy $net
    } else {
      $net setSpecial
    }
    continue
  }

  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via   [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] \
                          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::dbWire_destroy $wire
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      if {[near $x1 $y1 $x2 $y2]} {
        lappend shapes [list rect {*}$patch]
      }
    }
  }

  if {![llength $shapes] && $terms == 0} {
    odb::dbNet_destroy $net
    continue
  }
  $net setSpecial
  incr held_nets
  if {[llength $shapes]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
      incr held_boxes
    }
  }
}

# Blockages on every routing layer outside the region, one per run of tiles
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $max_route] getRoutingLevel]} {
    lappend layers $layer
  }
}
set blockages 0
for {set r 0} {$r < $rows} {incr r} {
  set c 0
  while {$c < $columns} {
    if {[info exists region($c,$r)]} {
      incr c
      continue
    }
    set first $c
    while {$c < $columns && ![info exists region($c,$r)]} {
      incr c
    }
    set x1 [expr {$die_x + $first * $tile}]
    set y1 [expr {$die_y + $r * $tile}]
    set x2 [expr {min([$die xMax], $die_x + $c * $tile)}]
    set y2 [expr {min([$die yMax], $die_y + ($r + 1) * $tile)}]
    foreach layer $layers {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
    incr blockages
  }
}

set cells_kept [llength [$block getInsts]]
puts [format "eco_route: %d nets to route, region %d tiles (%.1f%% of the die), %d cells kept, %d removed" \
  [llength $route_nets] $region_tiles $region_pct $cells_kept $removed_cells]
puts [format "eco_route: %d held nets with %d shapes, %d supply shapes, %d blockage runs" \
  $held_nets $held_boxes $supply_boxes $blockages]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route -clock $min_clock_route-$max_route
set_global_routing_layer_adjustment $min_route-$max_route 0.25
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion_eco.rpt

set drc_report $report_dir/route_drc_eco.rpt
detailed_route -output_drc $drc_report -verbose 1

set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

set unrouted {}
foreach net $route_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set summary [open $report_dir/eco_route.txt w]
puts $summary [format "%-24s %8d" "nets to route" [llength $route_nets]]
puts $summary [format "%-24s %8.1f" "region (% of die)" $region_pct]
puts $summary [format "%-24s %8d" "cells kept" $cells_kept]
puts $summary [format "%-24s %8d" "held nets" $held_nets]
puts $summary [format "%-24s %8d" "held shapes" $held_boxes]
puts $summary [format "%-24s %8d" "router violations" $violations]
puts $summary [format "%-24s %8d" "nets left unrouted" [llength $unrouted]]
puts $summary [format "%-24s %8d" "runtime (s)" [expr {[clock seconds] - $start}]]
close $summary

if {$violations > 0} {
  error "the router left $violations violations, see $drc_report"
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets left unrouted, first: [lrange $unrouted 0 9]"
}

write_def $build_dir/eco_route.def
