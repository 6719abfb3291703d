# ==============================================================================
# eco_rules.tcl : the ECO round must add no routing rule violation
# ==============================================================================
# The router's checker (drt::check_drc) runs over the region of the nets
# that the ECO route gave wires, once on the ECO's result and once on the
# detailed route, with the same box. A marker of the result that the
# detailed route does not have stops the round. The checker run on a box
# also reports markers that no layout change causes, where its tiles cut
# wires; the comparison leaves those out, since both runs have them. A
# whole-die run of the checker took over 46 GB, more than this machine has.
#
# Run twice, RULES_SIDE=after then RULES_SIDE=before:
#   RULES_DB    the database to judge (default: eco_route.odb, the routed result)
#   RULES_BASE  the database before the round (default: detail_route.odb)
#   RULES_NETS  a file of the nets that the round routed, one a line
#               (default: eco_changed_nets.txt, written by eco_route.tcl)
#   RULES_OUT   the folder of the checker's reports (default: reports/eco_rules)

source flow/common.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set side     [env_or RULES_SIDE ""]
set rules_db [env_or RULES_DB $build_dir/eco_route.odb]
set base_db  [env_or RULES_BASE $build_dir/detail_route.odb]
set nets_file [env_or RULES_NETS $build_dir/eco_changed_nets.txt]
set out      [env_or RULES_OUT $report_dir/eco_rules]
file mkdir $out
set_thread_count $num_threads

# Markers of a checker report as {type layer x1 y1 x2 y2 sources}; a line of
# the report that is not understood stops the check.
proc read_markers {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set markers {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^violation type: (.+)$} $line -> type]} {
      error "$report, line [expr {$i + 1}] not understood: $line"
    }
    set sources [lindex $lines [incr i]]
    set box     [lindex $lines [incr i]]
    if {![regexp {^\s*srcs:(.*)$} $sources -> sources]} {
      error "$report, line [expr {$i}] not understood: $sources"
    }
    if {![regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
            $box -> x1 y1 x2 y2 layer]} {
      error "$report, line [expr {$i + 1}] not understood: $box"
    }
    lappend markers [list [string trim $type] $layer $x1 $y1 $x2 $y2 [string trim $sources]]
  }
  return $markers
}

switch -- $side {
  after {
    read_db $rules_db
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {![file exists $nets_file]} {
      error "$nets_file is missing"
    }
    set channel [open $nets_file]
    set names [lsearch -all -inline -not [split [string trim [read $channel]] \n] ""]
    close $channel
    if {![llength $names]} {
      error "$nets_file names no net"
    }
    # The regions: the box of each listed net's wires and pins, grown by
    # 2 um, with boxes that overlap merged
    set grow [expr {round(2.0 * $dbu)}]
    set die  [$block getDieArea]
    set paths      [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set regions {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$nets_file names $name, which $rules_db does not have"
      }
      if {[$net getWire] eq "NULL"} {
        error "$name has no wires in $rules_db"
      }
      set boxes {}
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
      set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
      set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
      set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
      lappend regions [list [expr {max([$die xMin], $x1 - $grow)}] [expr {max([$die yMin], $y1 - $grow)}] \
                            [expr {min([$die xMax], $x2 + $grow)}] [expr {min([$die yMax], $y2 + $grow)}]]
    }
    set merged 1
    while {$merged} {
      set merged 0
      set count [llength $regions]
      for {set i 0} {$i < $count && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
          lassign [lindex $regions $i] ax1 ay1 ax2 ay2
          lassign [lindex $regions $j] bx1 by1 bx2 by2
          if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
            set box [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
                          [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
            set regions [lreplace [lreplace $regions $j $j] $i $i $box]
            set merged 1
          }
        }
      }
    }
    set channel [open $out/region.txt w]
    puts $channel [list $regions [llength $names] $rules_db]
    close $channel
    set index 0
    set total 0
    foreach region $regions {
      drt::check_drc -box $region -output_file $out/after_$index.rpt
      incr total [llength [read_markers $out/after_$index.rpt]]
      incr index
    }
    puts "eco_rules: $total markers in [llength $regions] regions round [llength $names] nets"
  }
  before {
    if {![file exists $out/region.txt]} {
      error "run eco_rules.tcl with RULES_SIDE=after first"
    }
    set channel [open $out/region.txt]
    lassign [read $channel] regions net_count judged_db
    close $channel
    if {$judged_db ne $rules_db} {
      error "$out holds the check of $judged_db, not of $rules_db"
    }
    read_db $base_db
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Markers are compared region by region; a marker that two regions
    # share counts once.
    set before_count 0
    set after_markers [dict create]
    set new {}
    set index 0
    foreach region $regions {
      if {![file exists $out/after_$index.rpt]} {
        error "$out/after_$index.rpt is missing: run eco_rules.tcl with RULES_SIDE=after first"
      }
      drt::check_drc -box $region -output_file $out/before_$index.rpt
      set before [dict create]
      foreach marker [read_markers $out/before_$index.rpt] {
        dict set before [lrange $marker 0 5] {}
      }
      incr before_count [dict size $before]
      foreach marker [read_markers $out/after_$index.rpt] {
        set key [lrange $marker 0 5]
        if {[dict exists $after_markers $key]} {
          continue
        }
        dict set after_markers $key {}
        if {![dict exists $before $key]} {
          lappend new $marker
        }
      }
      incr index
    }
    set summary [open $report_dir/eco_rules.txt w]
    puts $summary [format "%-32s %s" "database" $rules_db]
    puts $summary [format "%-32s %s" "compared with" $base_db]
    foreach region $regions {
      lassign $region x1 y1 x2 y2
      puts $summary [format "%-32s (%.3f %.3f) (%.3f %.3f) um" "region" \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
    puts $summary [format "%-32s %8d" "nets of the round" $net_count]
    puts $summary [format "%-32s %8d" "checker markers, before" $before_count]
    puts $summary [format "%-32s %8d" "checker markers, after" [dict size $after_markers]]
    puts $summary [format "%-32s %8d" "markers the round added" [llength $new]]
    foreach marker $new {
      lassign $marker type layer mx1 my1 mx2 my2 sources
      puts $summary "  $type on $layer at ($mx1, $my1) - ($mx2, $my2): $sources"
    }
    close $summary
    if {[llength $new]} {
      error "the ECO round added [llength $new] routing rule violations, see $report_dir/eco_rules.txt"
    }
    puts "eco_rules: the round added no marker ([dict size $after_markers] after, $before_count before)"
  }
  default {
    error "RULES_SIDE must be after or before"
  }
}
