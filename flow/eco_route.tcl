# ==============================================================================
# eco_route.tcl : route the ECO's changed nets in the whole routed block
# ==============================================================================
# The repaired block (eco_repair.odb) keeps every wire that the round did not
# take off. The detailed router routes the nets without wires against the
# whole layout, every cell, wire, supply shape and rule of the technology
# LEF, and may move a neighbour's wires where it must; its later passes rip
# up only nets at a violation. Runs r19 and r22 routed these nets in a
# cut-down copy with the neighbours' wires held as special shapes and
# spliced the result back; the router does not keep corner spacing against
# such shapes, which left 9 and 2 corner-spacing violations.

source flow/common.tcl
open_stage eco_repair

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

set route_nets [unrouted_nets $block]
if {![llength $route_nets]} {
  error "eco_repair.odb has no unrouted net"
}

# ------------------------------------------------------------------------------
# Route guides
# ------------------------------------------------------------------------------

# A new net has no guide, and a changed net's guides from the global route
# need not reach its new pins. Each net to route gets one guide a layer,
# from M1 to the top routing layer, over the box of its pins grown by two
# global-routing cells and aligned to their grid. The nets are short: a
# delay cell beside its endpoint.
set grid   [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "eco_repair.odb has no global-routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die    [$block getDieArea]
set guide_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1
      && [$layer getRoutingLevel] <= [[$tech findLayer $max_route] getRoutingLevel]} {
    lappend guide_layers $layer
  }
}

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

set guide_rows {}
set route_boxes {}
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
  set gx1 [expr {max([$die xMin], [snap_down $x1 [lindex $grid_x 0] $step_x] - 2 * $step_x)}]
  set gy1 [expr {max([$die yMin], [snap_down $y1 [lindex $grid_y 0] $step_y] - 2 * $step_y)}]
  set gx2 [expr {min([$die xMax], [snap_down $x2 [lindex $grid_x 0] $step_x] + 3 * $step_x)}]
  set gy2 [expr {min([$die yMax], [snap_down $y2 [lindex $grid_y 0] $step_y] + 3 * $step_y)}]
  lappend route_boxes [list $gx1 $gy1 $gx2 $gy2]
  set old [llength [$net getGuides]]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0
  }
  lappend guide_rows [format "  %-60s %3d pins, %2d old guides, box (%.3f %.3f) (%.3f %.3f)" \
    [$net getName] [llength $boxes] $old \
    [expr {double($gx1) / $dbu}] [expr {double($gy1) / $dbu}] \
    [expr {double($gx2) / $dbu}] [expr {double($gy2) / $dbu}]]
}
puts "eco_route: [llength $route_nets] nets to route"
puts [join $guide_rows \n]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The wires of every routed signal net, entry by entry, so that the nets
# whose wires the router changed are known afterwards: its later passes rip
# up and reroute any net at a violation.
proc wire_entries {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set entries {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  return $entries
}
set entries_before [dict create]
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] ne "NULL"} {
    dict set entries_before [$net getName] [wire_entries $net]
  }
}
puts "eco_route: wires of [dict size $entries_before] routed nets read"

set_routing_layers -signal $min_route-$max_route -clock $min_clock_route-$max_route
set drc_report $report_dir/route_drc_eco.rpt
detailed_route -output_drc $drc_report -verbose 1

set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

set unrouted [lmap net [unrouted_nets $block] {$net getName}]

# The nets that this route gave wires or changed, for the rule check
# (eco_rules.tcl)
set changed [lmap net $route_nets {$net getName}]
dict for {name entries} $entries_before {
  if {[wire_entries [$block findNet $name]] ne $entries} {
    lappend changed $name
  }
}
set channel [open $build_dir/eco_changed_nets.txt w]
puts $channel [join $changed \n]
close $channel

set summary [open $report_dir/eco_route.txt w]
puts $summary [format "%-24s %8d" "nets to route" [llength $route_nets]]
puts $summary [format "%-24s %8d" "router violations" $violations]
puts $summary [format "%-24s %8d" "nets left unrouted" [llength $unrouted]]
puts $summary [format "%-24s %8d" "nets with new wires" [llength $changed]]
foreach name $changed {
  puts $summary "  $name"
}
puts $summary [format "%-24s %8d" "runtime (s)" [expr {[clock seconds] - $start}]]
puts $summary [join $guide_rows \n]
close $summary

if {$violations > 0} {
  error "the router left $violations violations, see $drc_report"
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets left unrouted, first: [lrange $unrouted 0 9]"
}
if {![design_is_routed]} {
  error "the block has unrouted nets after the ECO route"
}

global_connect
check_supplies
write_db $build_dir/eco_route.odb

# Extraction rewrites the wires in memory, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_route.spef
