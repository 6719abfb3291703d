# ==============================================================================
# eco.tcl : setup and hold repair on the routed block
# ==============================================================================
#
# Not in the chain to GDS (make eco runs it alone). On run r09's routed
# database, hold repair left +5.0 ps with 97 buffers, setup repair without
# buffering gained nothing on a skew-bound path, and the incremental detailed
# route, working over the whole die, was stopped at 35.5 GB in its first pass
# (record of run r10). Only func is repaired here; shift hold is repaired
# before global route.

source flow/common.tcl
open_stage detail_route
read_corners
set ::clock_tree_built 1
read_constraints constraints/iqc_func.sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

set block   [ord::get_db_block]
set corners {SS FF}
set start   [clock seconds]

# ------------------------------------------------------------------------------
# Timing at the start
# ------------------------------------------------------------------------------

# Extraction rewrites the wires in memory, and the detailed router then loses
# pins on untouched nets (DRT-0206). The routed stage is therefore extracted in
# a session of its own, and the ECO extracts its result only after the
# database is written. The kit's rules hold one process corner, so one SPEF
# serves both corners.
foreach corner $corners {
  read_spef -corner $corner $build_dir/detail_route.spef
}

proc timing_rows {stage} {
  global corners
  set rows {}
  foreach corner $corners {
    lappend rows [format "%-7s %-6s %10.1f %10.1f %10.1f" $stage $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  return $rows
}

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

set rows [timing_rows start]
set setup_start [sta::worst_slack -max]
set hold_start  [sta::worst_slack -min]

set report [open $report_dir/eco_timing.txt w]
puts $report [format "%-7s %-6s %10s %10s %10s" stage corner "setup WNS" "setup TNS" "worst hold"]
puts $report [join $rows \n]

if {$setup_start >= 0 && $hold_start >= 0} {
  puts $report "\nNo endpoint fails at the start, so eco.odb is detail_route.odb unchanged."
  close $report
  puts "eco: no failing endpoint, detail_route.odb copied unchanged"
  file copy -force $build_dir/detail_route.odb $build_dir/eco.odb
  exit 0
}

# ------------------------------------------------------------------------------
# Cells before repair
# ------------------------------------------------------------------------------

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list {*}[cell_place $inst] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route -clock $min_route-$max_route
set_global_routing_layer_adjustment $min_route-$max_route 0.25
global_route -start_incremental

# Buffering and buffer removal are left out. On a routed database they build
# trees from the saved guides, which can miss a pin and stop the repair with
# RSZ-0074.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_buffering \
  -skip_buffer_removal
repair_timing -hold -hold_margin 5

# Only new and resized cells may move, so every other cell is locked while
# they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 2] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on every changed, new or removed cell lose their wires and are routed
# again.
set changed_cells 0
set new_cells     0
set dirty_nets    [dict create]
set after         [dict create]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [cell_state $inst]
  dict set after $name {}
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] ne $state} {
    incr changed_cells
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set dirty_nets $net {}
    }
  } else {
    continue
  }
  foreach {pin net} [lindex $state 3] {
    dict set dirty_nets $net {}
  }
}
set removed_cells 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed_cells
    foreach {pin net} [lindex $state 3] {
      dict set dirty_nets $net {}
    }
  }
}

set unrouted 0
foreach name [dict keys $dirty_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $new_cells new, $changed_cells changed and $removed_cells removed cells, $unrouted nets unrouted"

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# An incremental route can stop with DRT-1231 on a pin that has no access
# point, often on a net that was not changed. That net loses its wires too,
# and the route is run again.
proc route_changes {drc_report} {
  global block unrouted
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set failed [catch {tee -variable log [list detailed_route -output_drc $drc_report \
                                              -save_guide_updates -verbose 1]} error]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\]? Pin (\S+) does not have access point} "$log\n$error"]
    if {![llength $pins]} {
      error "detailed_route: $error"
    }
    foreach {match pin} $pins {
      set separator [string last / $pin]
      set name [string range $pin 0 [expr {$separator - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "detailed_route: DRT-1231 on $pin, which names no instance"
      }
      set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
      puts "eco: DRT-1231 on $pin, net [$net getName] unrouted for attempt [expr {$attempt + 1}]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
  }
  error "detailed_route: DRT-1231 after three attempts"
}

set drc_report $report_dir/route_drc_eco.rpt
route_changes $drc_report

# Diodes where the router left an antenna violation, then one more route
set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
if {$antennas > 0} {
  repair_antennas -iterations 1 -ratio_margin 10
  set drc_report $report_dir/route_drc_eco_antenna.rpt
  route_changes $drc_report
  set antennas [check_antennas -report_file $report_dir/antenna_eco_after.rpt]
}

set channel   [open $drc_report]
set drc_count [regexp -all -line {^violation type} [read $channel]]
close $channel

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

global_connect
check_supplies
write_db $build_dir/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

puts $report [join [timing_rows final] \n]
puts $report ""
puts $report [format "%-24s %6d" "new cells" $new_cells]
puts $report [format "%-24s %6d" "changed cells" $changed_cells]
puts $report [format "%-24s %6d" "removed cells" $removed_cells]
puts $report [format "%-24s %6d" "nets routed again" $unrouted]
puts $report [format "%-24s %6d" "routing violations" $drc_count]
puts $report [format "%-24s %6d" "antenna violations" $antennas]
puts $report [format "%-24s %6d" "runtime (s)" [expr {[clock seconds] - $start}]]
close $report
