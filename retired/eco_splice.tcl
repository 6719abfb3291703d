# ==============================================================================
# eco_splice.tcl : copy the ECO's new wires into the repaired block
# ==============================================================================

source flow/common.tcl
open_stage eco_repair

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set to_route [unrouted_nets $block]
puts "eco_splice: [llength $to_route] nets to take from the routed copy"

# ------------------------------------------------------------------------------
# Routed copy
# ------------------------------------------------------------------------------

set channel [open $build_dir/eco_route.def]
set def [read $channel]
close $channel

proc def_section {def name {optional 0}} {
  set first [string first "\n$name " $def]
  set last  [string first "\nEND $name\n" $def]
  if {$first < 0 || $last < $first} {
    if {$optional} {
      return ""
    }
    error "eco_route.def has no $name section"
  }
  set body [string range $def $first [expr {$last - 1}]]
  return [string range $body [expr {[string first \n $body 1] + 1}] end]
}

proc def_entries {body} {
  set entries {}
  set entry ""
  foreach line [split $body \n] {
    append entry " " [string trim $line]
    if {[string index [string trimright $line] end] eq ";"} {
      lappend entries [regexp -all -inline {\S+} $entry]
      set entry ""
    }
  }
  if {[string trim $entry] ne ""} {
    error "eco_route.def: unterminated entry: [string range $entry 0 200]"
  }
  return $entries
}

# Vias that the router made in the copy are made again here from their
# rectangles.
set via_rects [dict create]
foreach entry [def_entries [def_section $def VIAS 1]] {
  set name [lindex $entry 1]
  set rects {}
  set index 2
  while {$index < [llength $entry]} {
    set token [lindex $entry $index]
    if {$token eq "RECT"} {
      lassign [lrange $entry [expr {$index + 1}] [expr {$index + 7}]] layer open1 x1 y1 close1 open2 x2
      set y2 [lindex $entry [expr {$index + 8}]]
      lappend rects [list $layer $x1 $y1 $x2 $y2]
      incr index 10
    } else {
      incr index
    }
  }
  dict set via_rects $name $rects
}

proc find_via {name} {
  global tech block via_rects
  set via [$tech findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  if {![dict exists $via_rects $name] || ![llength [dict get $via_rects $name]]} {
    error "eco_route.def: via $name is neither the kit's, the block's nor made of rectangles"
  }
  set via [odb::dbVia_create $block $name]
  foreach rect [dict get $via_rects $name] {
    lassign $rect layer x1 y1 x2 y2
    odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts "eco_splice: via $name made from its rectangles"
  return [list block $via]
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Each DEF path becomes one encoder path, as the DEF reader builds it: a new
# path at each layer, points with an optional extension, '*' for the last
# coordinate, a via after a point, and patches as rectangles about the last
# point.
set encoder [odb::dbWireEncoder]

proc encode_wire {net tokens} {
  global tech encoder
  $encoder begin [odb::dbWire_create $net]
  set last_x {}
  set last_y {}
  set index 0
  set count [llength $tokens]
  while {$index < $count} {
    set token [lindex $tokens $index]
    switch -- $token {
      ROUTED - FIXED - COVER - NEW {
        set type [expr {$token eq "NEW" ? "ROUTED" : $token}]
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        if {$layer eq "NULL"} {
          error "[$net getName]: unknown layer [lindex $tokens $index]"
        }
        if {[lindex $tokens [expr {$index + 1}]] eq "TAPER"} {
          incr index
        }
        $encoder newPath $layer $type
        incr index
      }
      ( {
        set close [lsearch -start $index -exact $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        set x [lindex $values 0]
        set y [lindex $values 1]
        if {$x eq "*"} {
          set x $last_x
        }
        if {$y eq "*"} {
          set y $last_y
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set last_x $x
        set last_y $y
        set index [expr {$close + 1}]
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      }
      default {
        if {$token in {VIRTUAL MASK TAPERRULE STYLE SHAPE}} {
          error "[$net getName]: DEF wiring keyword $token is not handled"
        }
        lassign [find_via $token] kind via
        if {$kind eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

set spliced 0
foreach entry [def_entries [def_section $def NETS]] {
  set name  [lindex $entry 1]
  set start -1
  for {set index 2} {$index < [llength $entry] - 1} {incr index} {
    if {[lindex $entry $index] eq "+" && [lindex $entry [expr {$index + 1}]] in {ROUTED FIXED COVER}} {
      set start [expr {$index + 1}]
      break
    }
  }
  if {$start < 0} {
    continue
  }
  set stop [lsearch -start $start -exact $entry +]
  if {$stop < 0} {
    set stop [expr {[llength $entry] - 1}]
  }
  if {[lsearch -exact [lrange $entry 0 $start] NONDEFAULTRULE] >= 0} {
    error "$name: a net with a non-default rule is not handled"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route.def names net $name, which the repaired block does not have"
  }
  if {[$net getWire] ne "NULL"} {
    error "$name is routed in the repaired block already"
  }
  encode_wire $net [lrange $entry $start [expr {$stop - 1}]]
  incr spliced
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set left [unrouted_nets $block]
puts "eco_splice: $spliced nets spliced, [llength $left] left unrouted"
if {[llength $left]} {
  error "[llength $left] nets left unrouted, first: [lrange $left 0 9]"
}
if {![design_is_routed]} {
  error "the block has unrouted nets after the splice"
}

global_connect
check_supplies
write_db $build_dir/eco.odb

# Extraction rewrites the wires in memory, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
