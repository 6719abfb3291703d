# ==============================================================================
# route_repair.tcl : reroute the nets of the router's remaining violations
# ==============================================================================
# Sourced by detail_route.tcl once the router and the antenna repair are
# done, with $block the design and $violations the antenna check's count.

# The router can end with a violation that its own passes do not clear: run
# r16 ended with one M2 spacing at the keep-out's west edge after 64 passes.
# The nets named in the violations that remain, and every other signal net
# whose route guide passes within a micron of one, lose their wires, and the
# router routes them again with every other wire in place. With some nets
# already routed it runs incrementally: its first three passes route only
# the nets without wires, and the later passes rip up only nets at a
# violation. On run r16's routed database, rerouting the violation's net
# alone gave the same via at the same place (33 min), hence the neighbours.
# Clock nets near a violation keep their wires. One round, so that the stage's time stays
# bounded; what the round leaves stands in its report and in the sign-off
# routing check.
proc drc_report_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^violation type} $text]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  set boxes {}
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  if {[llength $boxes] != $markers} {
    error "$report: [llength $boxes] boxes read for $markers violations"
  }
  return [list $markers $nets $boxes]
}

set last_report [expr {$violations > 0 ? "$report_dir/route_drc_antenna.rpt" : "$report_dir/route_drc.rpt"}]
lassign [drc_report_markers $last_report] markers_before repair_nets boxes
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {round(1.0 * $dbu)}]
set ripped 0
set repair_start [clock seconds]
if {[llength $boxes]} {
  set windows [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
         [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]
  }]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
        || [$net getWire] eq "NULL" || [$net getName] in $repair_nets} {
      continue
    }
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      set hit 0
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$g xMax] >= $x1 && [$g xMin] <= $x2 && [$g yMax] >= $y1 && [$g yMin] <= $y2} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend repair_nets [$net getName]
        break
      }
    }
  }
}
foreach name $repair_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of a router violation in $last_report is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
set markers_after $markers_before
if {$ripped > 0} {
  detailed_route -output_drc $report_dir/route_drc_repair.rpt -verbose 1
  set markers_after [lindex [drc_report_markers $report_dir/route_drc_repair.rpt] 0]
}
set summary [open $report_dir/route_repair.txt w]
puts $summary [format "%-32s %8d" "violations after routing" $markers_before]
puts $summary [format "%-32s %8d" "nets rerouted" $ripped]
puts $summary [format "%-32s %8d" "violations after the repair" $markers_after]
puts $summary [format "%-32s %8d" "repair runtime (s)" [expr {[clock seconds] - $repair_start}]]
foreach name $repair_nets {
  puts $summary "rerouted net $name"
}
close $summary

