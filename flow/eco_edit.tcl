# ==============================================================================
# eco_edit.tcl : cell snapshots and unrouting for ECO repair sessions
# ==============================================================================

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nets that the session changes get placement estimates, the rest keep the
# extracted parasitics of the routed stage. A net changed by an earlier session
# of the round keeps its old extracted network, which no longer names the new
# buffer's pin, so its delay is an estimate until the round's own extraction.
# The estimate comes first after every swap too: with the extracted networks
# read over swapped cells alone, insert_buffer stopped on run r15's block
# (EST-0104, inconsistent parasitics state).
proc read_routed_parasitics {spef corners} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc timing_rows {stage mode corners} {
  set rows {}
  foreach corner $corners {
    lappend rows [format "%-7s %-6s %-4s %10.1f %10.1f %10.1f %10.1f" $stage $mode $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
  return $rows
}

proc timing_header {} {
  return [format "%-7s %-6s %-4s %10s %10s %10s %10s" stage mode corner \
    "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
}

proc endpoint_pins {} {
  return [concat [all_registers -data_pins] [all_outputs]]
}

# Setup repair by threshold-voltage swaps only, on every endpoint below
# target ps of setup slack. Masters that differ only in
# threshold voltage share their pin shapes, so a swap keeps every wire and
# needs no routing. The swaps are made by replace_cell with the router's
# callbacks off: inside repair_timing the resizer's undo of rejected moves
# dropped the wires of 209 nets for 92 swaps on run r11's routed database.
# Each pass swaps every LVT or RVT cell of the data path of each failing
# endpoint's worst path to its SLVT twin; flops, latches, clock gates and
# memories keep their cells, so that the clock trees are not changed. The
# routed parasitics are read again after the passes (the swaps change no
# wire), and a swap whose cell then drives a pin with a hold slack below
# hold_margin is undone. Returns the list of {instance old new} swaps kept.
proc vt_swap_setup {spef corners target max_passes hold_margin} {
  set swaps [dict create]
  for {set pass 1} {$pass <= $max_passes && [sta::worst_slack -max] < $target} {incr pass} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 \
                        -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $swaps $name]} {
          continue
        }
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]
            || [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master]} {
          continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {$twin eq ""} {
          continue
        }
        replace_cell $cell ${base}_ASAP7_75t_SL
        dict set swaps $name [list $master ${base}_ASAP7_75t_SL]
        incr changed
      }
    }
    puts "vt_swap_setup: pass $pass, $changed swaps"
    if {!$changed} {
      break
    }
  }
  read_routed_parasitics $spef $corners
  set undone 0
  dict for {name change} $swaps {
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold_margin} {
        replace_cell $cell [lindex $change 0]
        dict unset swaps $name
        incr undone
        break
      }
    }
  }
  if {$undone} {
    read_routed_parasitics $spef $corners
  }
  puts "vt_swap_setup: [dict size $swaps] swaps kept, $undone undone for hold"
  set result {}
  dict for {name change} $swaps {
    lappend result [list $name {*}$change]
  }
  return $result
}

# Hold repair by threshold-voltage swaps, the mirror of vt_swap_setup, so
# that small misses need no new wire. For each endpoint below hold_margin,
# the SLVT cells of its worst hold path are swapped to their LVT twins one at
# a time, from the endpoint back, until the endpoint meets the margin. A swap
# is undone when the cell's output then has less than setup_margin of setup
# slack in this session, or when the budget proc, given the cell and the
# delay that the swap added at its output, refuses it (the shift session
# asks for the functional slack there). Flops, latches, clock gates and
# memories keep their cells. Returns the list of {instance old new} swaps.
# Run r15's routed block failed functional hold by 0.2 ps at FF, and the
# resizer's hold repair then stopped on the routed parasitics (EST-0104).
proc vt_swap_hold {hold_margin setup_margin budget_proc} {
  set swaps [dict create]
  set tried [dict create]
  set endpoints [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                                  -group_path_count 100000 -endpoint_path_count 1] {
    get_full_name [$path_end pin]
  }]
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[get_property $pin slack_min] >= $hold_margin} {
      continue
    }
    # Cells are taken by name first: the next search frees these points.
    set cells {}
    foreach point [get_property [find_timing_paths -to $pin -path_delay min] points] {
      set point_pin [get_property $point pin]
      if {[catch {get_property $point_pin direction} direction] || $direction ne "output"
          || [catch {get_cells -of_objects $point_pin} cell] || $cell eq ""} {
        continue
      }
      set cells [linsert $cells 0 [list [get_full_name $cell] [get_full_name $point_pin]]]
    }
    foreach entry $cells {
      lassign $entry name output
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name {}
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master]} {
        continue
      }
      set twin ${base}_ASAP7_75t_L
      if {[get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      set before [get_property [get_pins $output] arrival_max_rise]
      replace_cell [get_cells $name] $twin
      set added  [expr {[get_property [get_pins $output] arrival_max_rise] - $before}]
      set setup  [get_property [get_pins $output] slack_max]
      if {([string is double -strict $setup] && $setup < $setup_margin)
          || ($budget_proc ne "" && ![$budget_proc $name $added])} {
        replace_cell [get_cells $name] $master
        continue
      }
      dict set swaps $name [list $master $twin]
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
    }
  }
  puts "vt_swap_hold: [dict size $swaps] swaps, [dict size $tried] cells tried"
  set result {}
  dict for {name change} $swaps {
    lappend result [list $name {*}$change]
  }
  return $result
}

# Hold repair by delay cells on each failing endpoint's own input, so that
# only the paths into it slow down, and by no more than its budget (ps of
# setup slack that it may give up). The resizer's hold repair puts delay on
# shared nets inside the paths: on run r11 it took the rx FIFO's read
# multiplexer through up to eight delay cells and functional setup to -362.2
# ps. Returns the count of cells and the delay used.
set delay_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
# Late delay of each cell, raised to the largest seen
array set cell_delay {
  HB4xp67_ASAP7_75t_L 120.0
  HB3xp67_ASAP7_75t_L 90.0
  HB2xp67_ASAP7_75t_L 60.0
  HB1xp67_ASAP7_75t_L 40.0
}
set delay_count 0

proc fix_endpoint {pin budget hold_margin} {
  global delay_cells cell_delay
  set used 0.0
  set count 0
  while {[get_property $pin slack_min] < $hold_margin && $count < 8} {
    set cell ""
    foreach candidate $delay_cells {
      if {$cell_delay($candidate) <= $budget - $used} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    # Without a name, insert_buffer crashes in makeNewInstName.
    set name eco_hold_[incr ::delay_count]
    set setup [get_property $pin slack_max]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $name
    set added [expr {$setup - [get_property $pin slack_max]}]
    set cell_delay($cell) [expr {max($cell_delay($cell), $added)}]
    set used [expr {$used + $added}]
    incr count
  }
  return [list $count $used]
}

# The global router follows every cell swap by callback, and on this block a
# swap crashed it (SIGSEGV in addDirtyNet) unless its incremental mode was
# started first. Its guides are not used: the routing session makes its own.
proc start_router_callbacks {} {
  global min_route max_route min_clock_route
  set_routing_layers -signal $min_route-$max_route -clock $min_clock_route-$max_route
  set_global_routing_layer_adjustment $min_route-$max_route 0.25
  global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Cell snapshots
# ------------------------------------------------------------------------------

# Masters that differ only in threshold voltage share their pin shapes, so a
# swap between them keeps every wire.
proc master_shape {master} {
  global master_shapes
  set name [$master getName]
  if {![info exists master_shapes($name)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set master_shapes($name) [list [$master getWidth] [$master getHeight] [lsort $pins]]
  }
  return $master_shapes($name)
}

proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [master_shape [$inst getMaster]] [$inst getLocation] [$inst getOrient] $pins \
            [[$inst getMaster] getName]]
}

proc snapshot {block} {
  set ::unrouted_before [unrouted_count $block]
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [cell_state $inst]
  }
  return $state
}

proc unrouted_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every cell that the repair left in place is locked, so that only new and
# resized cells move.
proc legalize_changes {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ------------------------------------------------------------------------------
# Unrouting
# ------------------------------------------------------------------------------

# A net loses its wires when one of its pins was added, removed, moved,
# reshaped or joined to another net. A swap between masters of one shape
# (another threshold voltage) needs no new wires, but the resizer drops the
# wires of every net on a cell that it swaps, so those nets are routed again
# too. Returns the counts of the change.
proc unroute_changes {block before} {
  global unrouted_before
  set counts [dict create new 0 reshaped 0 swapped 0 removed 0 unrouted 0]
  set dirty [dict create]
  set after [dict create]
  foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [cell_state $inst]
    dict set after $name {}
    if {![dict exists $before $name]} {
      dict incr counts new
    } elseif {[lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
      dict incr counts reshaped
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set dirty $net {}
      }
    } elseif {[lindex [dict get $before $name] 3] ne [lindex $state 3]} {
      # Same shape and place, other connections: only the nets of the pins
      # that changed lose their wires. Run r22's round, which unrouted every
      # net of its 2 endpoint flops, routed their gated clock nets again.
      dict incr counts reshaped
      set old_pins [dict create {*}[lindex [dict get $before $name] 3]]
      set new_pins [dict create {*}[lindex $state 3]]
      foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
        if {$old_net ne $new_net} {
          foreach net [list $old_net $new_net] {
            if {$net ne ""} {
              dict set dirty $net {}
            }
          }
        }
      }
      continue
    } else {
      if {[lindex [dict get $before $name] 4] ne [lindex $state 4]} {
        dict incr counts swapped
      }
      continue
    }
    foreach {pin net} [lindex $state 3] {
      dict set dirty $net {}
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      foreach {pin net} [lindex $state 3] {
        dict set dirty $net {}
      }
    }
  }

  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict set counts unrouted [expr {[unrouted_count $block] - $unrouted_before}]
  return $counts
}

proc count_rows {counts} {
  set rows {}
  foreach {key label} {new "new cells" reshaped "changed cells" swapped "threshold swaps"
                       removed "removed cells" unrouted "nets to route"} {
    lappend rows [format "%-24s %6d" $label [dict get $counts $key]]
  }
  return $rows
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# Sign-off's slew limit, the kit's Liberty max_transition
set slew_limit 320.0

# Pins over a slew limit at any loaded corner, as {pin slew} pairs, worst
# first, in a functional session. The limit is set on the design for the
# query: a pin keeps its library limit where that is lower. The case
# analysis on test_mode and scan_en is lifted for the query, since a pin
# held constant gets no slew and sign-off checks those nets too (run r13's
# scan_en tree); the functional session's 0 is set again after it. Every
# line of the report must parse.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  unset_case_analysis [get_ports {test_mode scan_en}]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set worst [dict create]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin +Limit +Slew +Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) \(VIOLATED\)$} $line -> pin - slew -]} {
      error "slew_violators: unparsed line '$line'"
    }
    if {![dict exists $worst $pin] || [dict get $worst $pin] < $slew} {
      dict set worst $pin $slew
    }
  }
  set pairs {}
  dict for {pin slew} $worst {
    lappend pairs [list $pin $slew]
  }
  return [lsort -real -decreasing -index 1 $pairs]
}

# Stops with an error if any pin is over the limit, after naming each one.
# who begins every line, and context ends the error.
proc stop_on_slew {limit who context} {
  set over [slew_violators $limit]
  foreach pair $over {
    puts [format "%s: over the limit: %s %.1f ps" $who {*}$pair]
  }
  if {[llength $over]} {
    error "$who: [llength $over] pins over the $limit ps slew limit $context"
  }
}

# Slew repair by threshold-voltage swaps of each driver, which keep every
# wire. Run r19's detailed route left one net, from the last flop of scan
# chain 7 to its scan-out buffer, at 351.9 ps at SS against 320 ps; that
# flop in SLVT met the limit on the same wires. Every cell that drives a pin over limit less
# margin is swapped to its SLVT twin; clock gates, latches, memories and
# cells on a clock net keep theirs, and so do the cells listed in keep
# (those that the session's hold repair swapped). A swap that leaves its
# output pin with hold slack below hold_margin is undone. The routed
# parasitics are read again after the swaps. Stops with an error if any pin
# is still over the limit itself. Returns the list of {instance old new}
# swaps kept.
proc vt_swap_slew {spef corners limit margin hold_margin keep} {
  set swaps [dict create]
  set refused {}
  foreach pair [slew_violators [expr {$limit - $margin}]] {
    lassign $pair name slew
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend refused "$name (a port)"
      continue
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      lappend refused "$name (driven by a port)"
      continue
    }
    set cell   [get_cells -of_objects $driver]
    set cname  [get_full_name $cell]
    set master [get_property $cell ref_name]
    set db_net [sta::sta_to_db_net [get_nets -of_objects $driver]]
    if {[dict exists $swaps $cname]} {
      continue
    }
    if {[lsearch -exact $keep $cname] >= 0 || [$db_net getSigType] eq "CLOCK"
        || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]
        || [regexp {^(ICG|DHL|DLL|fake)} $master]
        || [get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} {
      lappend refused [format "%s %.1f ps (driver %s %s)" $name $slew $cname $master]
      continue
    }
    replace_cell $cell ${base}_ASAP7_75t_SL
    dict set swaps $cname [list $master ${base}_ASAP7_75t_SL [get_full_name $driver]]
  }
  if {[dict size $swaps]} {
    read_routed_parasitics $spef $corners
  }
  set undone 0
  dict for {cname change} $swaps {
    lassign $change master twin output
    set slack [get_property [get_pins $output] slack_min]
    if {[string is double -strict $slack] && $slack < $hold_margin} {
      replace_cell [get_cells $cname] $master
      dict unset swaps $cname
      incr undone
    }
  }
  if {$undone} {
    read_routed_parasitics $spef $corners
  }
  puts "vt_swap_slew: [dict size $swaps] swaps kept, $undone undone for hold,\
        [llength $refused] drivers left as they are"
  foreach line $refused {
    puts "vt_swap_slew: left $line"
  }
  stop_on_slew $limit vt_swap_slew "after the swaps"
  set result {}
  dict for {cname change} $swaps {
    lappend result [list $cname {*}[lrange $change 0 1]]
  }
  return $result
}
