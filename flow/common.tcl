# ==============================================================================
# common.tcl : layout settings and shared procedures
# ==============================================================================

source flow/platform.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline frozen at RTL freeze (IQC floorplan, section 1.1)
set core_width    275.4
set core_height   162.0
set core_margin   2.16             ;# die edge to core, on the row and pin grid
set keepout_size  30.0
set keepout_halo  0.108            ;# cell-free band round the keep-out
set macro_channel 12.0             ;# on the pin edge
set macro_halo    3.0              ;# on the other edges
set clock_channel 8.0
set row_grid      2.16             ;# rows (0.27) and M4 pin tracks (0.048) both fit
set pin_layer_h   M4
set pin_layer_v   M5
set min_route     M2
set max_route     M7
# Clock nets that drive clock cells (trunk, roots, tree levels) route on M4
# and above, the layers whose resistance the tree's wire estimate assumes
# (set_wire_rc -clock -layer M5); the leaf nets to the flops keep every layer.
# Run r14 had 84% of its clock wire on M2 and M3, which have about twice the
# resistance of M4 and M5 (IQC clocking, section 3.9).
set min_clock_route M4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains   16

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.62
set band_limit    0.70

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc read_timing {{corner SS}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  source $platform_dir/setRC.tcl
}

# Slow and fast corners in one session, for repair. Reports and views load
# one corner a session, since several corners mix clock latencies.
proc read_corners {{corners {SS FF}}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Placement estimate with the clock trunk at its rule's capacitance. The trunk
# nets carry a double-spacing rule (clock_trunk) that the estimate does not
# see: run r17's extraction gave 0.109 to 0.110 fF/um on them at the
# resistance of the estimate's M5, against 0.172 fF/um estimated, which put
# every core_clk sink 14 ps late after the tree. Returns the number of trunk
# nets.
set trunk_capacitance 0.109        ;# fF/um

proc estimate_placement {} {
  global trunk_capacitance
  estimate_parasitics -placement
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
      lappend trunk [get_nets [$net getName]]
    }
  }
  if {![llength $trunk]} {
    return 0
  }
  set resistance [expr {[est::wire_clk_resistance [sta::cmd_scene]] * 1e-9}]
  set_wire_rc -clock -resistance $resistance -capacitance $trunk_capacitance
  foreach net $trunk {
    est::estimate_parasitic_net $net
  }
  set_wire_rc -clock -layer M5
  sta::delays_invalid
  return [llength $trunk]
}

proc open_stage {stage} {
  global build_dir num_threads
  set_thread_count $num_threads
  read_db $build_dir/$stage.odb
}

# Floorplan figures kept in the database
proc block_value {name} {
  set block [ord::get_db_block]
  foreach kind {dbIntProperty dbDoubleProperty} {
    set property [odb::${kind}_find $block $name]
    if {$property ne "NULL"} {
      return [$property getValue]
    }
  }
  error "the database has no $name: rebuild the floorplan"
}

# Legalize new cells alone. Every other placed cell is locked meanwhile, so
# that no cell on a repaired functional path moves.
proc legalize_new {existing} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] {}
  }
  return $names
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A warning while the SDC is read (a name that matches nothing, say) stops the
# flow like an error.
proc read_constraints {sdc} {
  if {[catch {tee -variable messages [list read_sdc $sdc]} error]} {
    error "$sdc: $error"
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $messages]
  if {[llength $warnings]} {
    error "$sdc: [join $warnings "\n"]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and clock faults stop
# the flow.
proc check_constraints {mode} {
  global report_dir
  tee -variable messages [list \
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  set channel [open $report_dir/check_setup_$mode.txt w]
  puts $channel $messages
  close $channel
  if {[string trim $messages] ne ""} {
    error "$mode constraints: see $report_dir/check_setup_$mode.txt\n[string range $messages 0 2000]"
  }
}

# ------------------------------------------------------------------------------
# Scan chain heads and port registers
# ------------------------------------------------------------------------------

# The scan input (SI) pin at the head of each chain, found from its scan_in
# port through the buffers and delay cells ahead of it. Every chain must have
# one, reached through single loads, or the stage stops.
proc chain_heads {} {
  global scan_chains
  set block [ord::get_db_block]
  set heads {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port  "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "chain heads: no net on $port"
    }
    set net  [$bterm getNet]
    set head ""
    for {set depth 0} {$head eq "" && $depth < 16} {incr depth} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        error "chain heads: $port reaches [$net getName] with [llength $loads] loads, expected one"
      }
      set iterm  [lindex $loads 0]
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head "[$inst getName]/SI"
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set net [[$inst findITerm Y] getNet]
      } else {
        error "chain heads: $port reaches [$inst getName] ($master) ahead of a scan input"
      }
    }
    if {$head eq ""} {
      error "chain heads: $port reaches no scan input within 16 cells"
    }
    lappend heads $head
  }
  return $heads
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# An instance with a supply pin off its net stops the flow.
proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first: [lrange $unconnected 0 9]"
  }
}
