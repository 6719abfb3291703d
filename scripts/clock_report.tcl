# ==============================================================================
# clock_report.tcl : trunk arrival, insertion delay and skew
# ==============================================================================

source flow/common.tcl

set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/$stage.odb"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

set gates           {u_cg_front.u_icg u_cg_eq.u_icg u_cg_back.u_icg u_cg_coef.u_icg}
set clocks          {core_clk rx_clk cfg_clk}
set arrival_limit   150.0
set spread_limit    15.0
set insertion_limit 350.0
set skew_limit      80.0
set match_limit     40.0

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Every judged row that the report must hold, by key
set expected_rows [concat $gates spread [lmap name $clocks {string cat $name/insertion}] \
                     [lmap name $clocks {string cat $name/skew}] cfg_clk/match]
set judged_rows {}

# Latest rising arrival at a pin that starts from a rising edge at the clock's
# source, taken from the clock's own paths only. The result is in ps and
# counts from the source pin, together with the list of pins on the path.
proc clock_arrival {pin clock} {
  set source [get_full_name [lindex [$clock sources] 0]]
  set latest ""
  set pins {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path  [$iterator next]
      set start [$path start_path]
      if {$start eq "NULL" || [get_full_name [$start pin]] ne $source || [$start edge] ne "^"} {
        continue
      }
      set arrival [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set pins [lmap item [$path pins] {get_full_name $item}]
      }
    }
    $iterator finish
  }
  if {$latest eq ""} {
    error "no rising [get_name $clock] arrival at [get_full_name $pin]"
  }
  return [list $latest $pins]
}

proc path_cells {pins} {
  return [lsort -unique [lmap pin [lrange $pins 1 end-1] {regsub {/[^/]+$} $pin ""}]]
}

set report_lines {}
proc write_line {{text ""}} {
  lappend ::report_lines $text
}

# A judged row: figure, limit, slack and verdict. Figures above the limit
# fail.
proc judge {key label value limit {detail ""}} {
  set slack  [expr {$limit - $value}]
  set result [expr {$slack < 0 ? "FAIL" : "PASS"}]
  write_line [format "%-22s %10.1f %8.1f %8.1f  %s" $label $value $limit $slack $result]
  lappend ::judged_rows $key
  if {$slack < 0} {
    fail [format "%s %.1f ps over %.0f ps%s" $key $value $limit $detail]
  }
}

proc rule {title} {
  write_line
  write_line [string repeat - 78]
  write_line $title
  write_line [string repeat - 78]
}

if {[catch {

  # ----------------------------------------------------------------------------
  # Design and corner
  # ----------------------------------------------------------------------------

  if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not $corner"
  }
  if {![file exists $database]} {
    error "no database $database"
  }
  set_thread_count $num_threads
  read_db $database
  read_timing $corner

  # Clock nets are estimated on M5 as in the flow, because the trunk and the
  # trees are routed on M5 to M7.
  set_wire_rc -clock -layer M5

  # The SDC propagates the clocks only once the tree is built.
  set ::clock_tree_built 1
  read_constraints constraints/iqc_func.sdc

  # The figures carry the constraints' global late derates on cells and nets.
  set channel [open constraints/iqc_func.sdc]
  set sdc_text [read $channel]
  close $channel
  foreach kind {cell net} {
    if {![regexp -line "^set_timing_derate\\s+-late\\s+(\\S+)\\s+-${kind}_delay\\s*\$" $sdc_text -> derate($kind)]} {
      error "constraints/iqc_func.sdc sets no global late derate on $kind delays"
    }
  }

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # A routed stage is judged on extracted parasitics only.
  set routed [expr {[grt::have_detailed_routes] || $stage in {detail_route final}}]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no SPEF $spef"
    }
    read_spef $spef
    set parasitics "extracted, $spef"
  } elseif {$routed} {
    error "$stage is routed, so its report needs its extracted SPEF (SPEF=path)"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    set trunk_nets [estimate_placement]
    if {!$trunk_nets} {
      error "no net carries the clock_trunk rule, so the trunk cannot be estimated at its rule"
    }
    set parasitics [format "placement estimate, %d trunk nets at %.3f fF/um" $trunk_nets $trunk_capacitance]
  }
  sta::find_timing

  foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      error "no clock $name"
    }
    if {![$clock is_propagated]} {
      error "clock $name is not propagated"
    }
  }
  set core_clock [get_clocks core_clk]

  set block [ord::get_db_block]
  write_line "Clock report, stage $stage, corner $corner, functional mode"
  write_line "Database    $database"
  write_line "Parasitics  $parasitics"
  write_line "Derate      late $derate(cell) on cells, $derate(net) on nets"
  write_line "Arrivals are the latest rising arrivals in ps from the clock source pin."

  # ----------------------------------------------------------------------------
  # Root mux
  # ----------------------------------------------------------------------------

  # The mux is the first cell past any port buffer on the core_clk net.
  set port [$block findBTerm core_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no core_clk port net"
  }
  set net [$port getNet]
  set root_mux ""
  while {$root_mux eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "[$net getName] has [llength $loads] loads ahead of the root mux, expected one"
    }
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set root_mux [$inst getName]
    }
  }

  # ----------------------------------------------------------------------------
  # Regional gates
  # ----------------------------------------------------------------------------

  rule "core_clk arrival at the regional gates (CLK pin)"
  write_line [format "%-22s %10s %8s %8s  %s" Gate Arrival Limit Slack Result]
  set gate_arrival [dict create]
  foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      fail "no regional gate $gate"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      error "$gate is a $master, not a clock gate"
    }
    set pin [get_pins -quiet $gate/CLK]
    if {$pin eq ""} {
      error "no pin $gate/CLK"
    }
    if {[get_full_name [get_property $pin clocks]] ne "core_clk"} {
      error "$gate/CLK sees clocks {[get_full_name [get_property $pin clocks]]}, expected core_clk alone"
    }
    lassign [clock_arrival $pin $core_clock] arrival pins
    if {$root_mux ni [path_cells $pins]} {
      error "the clock path to $gate/CLK does not pass the root mux $root_mux"
    }
    dict set gate_arrival $gate $arrival
    judge $gate $gate $arrival $arrival_limit
  }

  # A missing gate leaves the spread without a row, which fails below.
  if {[dict size $gate_arrival] == [llength $gates]} {
    set earliest [lindex [lsort -real -stride 2 -index 1 $gate_arrival] 0]
    set latest   [lindex [lsort -real -stride 2 -index 1 -decreasing $gate_arrival] 0]
    set spread [expr {[dict get $gate_arrival $latest] - [dict get $gate_arrival $earliest]}]
    judge spread spread $spread $spread_limit " ($earliest to $latest)"
    write_line
    write_line "The spread runs from $earliest to $latest. Every path passes the"
    write_line "root mux $root_mux."
  }

  # ----------------------------------------------------------------------------
  # Sinks
  # ----------------------------------------------------------------------------

  # Sinks are the clock pins of flops, latches and macros. A macro's write
  # clock launches nothing, so all_registers leaves it out and it is added
  # from the macro's own clock pins.
  set sink_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![$pin is_pwr_gnd] && [$pin liberty_port] ne "NULL" && [get_property $pin is_clock]} {
          dict set sink_pins [get_full_name $pin] $pin
        }
      }
    }
  }

  foreach name $clocks {
    set sinks($name) {}
  }
  set unclocked {}
  set shared {}
  dict for {name pin} $sink_pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set pin_clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $pin_clocks] == 0} {
      lappend unclocked $name
    } elseif {[llength $pin_clocks] > 1} {
      lappend shared $name
    } elseif {[lindex $pin_clocks 0] in $clocks} {
      lappend sinks([lindex $pin_clocks 0]) $pin
    } else {
      lappend unclocked $name
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks without a functional clock, first [lindex $unclocked 0]"
  }
  if {[llength $shared]} {
    fail "[llength $shared] sinks reached by several clocks, first [lindex $shared 0]"
  }

  # ----------------------------------------------------------------------------
  # Insertion delay and skew
  # ----------------------------------------------------------------------------

  rule "Insertion delay and skew over the sinks of each clock"
  write_line [format "%-22s %10s %8s %8s  %s" Clock Value Limit Slack Result]
  foreach name $clocks {
    if {![llength $sinks($name)]} {
      error "no sinks on $name"
    }
    set clock [get_clocks $name]
    set low ""
    set high ""
    foreach pin $sinks($name) {
      lassign [clock_arrival $pin $clock] arrival pins
      if {$low eq "" || $arrival < $low} {
        set low $arrival
        set low_pin [get_full_name $pin]
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
        set high_pin [get_full_name $pin]
      }
      if {$name eq "core_clk"} {
        set region ungated
        foreach item $pins {
          if {[regexp {^(u_cg_[a-z]+)\.u_icg/CLK$} $item -> gate]} {
            set region $gate
          }
        }
        lappend region_arrivals($region) $arrival
      }
    }
    set insertion($name) $high
    set skew [expr {$high - $low}]
    set skews($name) $skew
    judge $name/insertion "$name insertion" $high $insertion_limit " at $high_pin"
    judge $name/skew "$name skew" $skew $skew_limit " ($low_pin to $high_pin)"
    write_line [format "  %-8s %7.1f  %s" earliest $low $low_pin]
    write_line [format "  %-8s %7.1f  %s" latest $high $high_pin]
    write_line [format "  %-8s %7d" sinks [llength $sinks($name)]]
    set latest_sink($name) $high_pin
  }

  # cfg_clk to core_clk paths are one core_clk period long, so the two trees
  # are matched at their latest sinks within the clocking plan's 40 ps.
  rule "cfg_clk insertion against core_clk"
  write_line [format "%-22s %10s %8s %8s  %s" Match Value Limit Slack Result]
  set difference [expr {$insertion(cfg_clk) - $insertion(core_clk)}]
  judge cfg_clk/match "insertion difference" [expr {abs($difference)}] $match_limit \
    [format " (cfg_clk %.1f ps, core_clk %.1f ps)" $insertion(cfg_clk) $insertion(core_clk)]
  write_line [format "cfg_clk insertion less core_clk insertion %.1f ps" $difference]

  # The constraints take cfg_clk and core_clk as edge-aligned at their pins.
  # The worst slacks between the two domains give the skew between the pins
  # that the block tolerates, cfg_clk later than core_clk counted positive.
  rule "cfg_clk alignment at the pins"
  write_line [format "%-22s %10s %10s" Paths Setup Hold]
  foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach delay {max min} {
      set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                       -group_path_count 1 -endpoint_path_count 1]
      if {![llength $path_ends]} {
        error "no $delay path from $from to $to"
      }
      set worst($from/$delay) [sta::time_sta_ui [[lindex $path_ends 0] slack]]
    }
    write_line [format "%-22s %10.1f %10.1f" "$from to $to" $worst($from/max) $worst($from/min)]
  }
  set early [expr {-min($worst(cfg_clk/min), $worst(core_clk/max))}]
  set late  [expr {min($worst(cfg_clk/max), $worst(core_clk/min))}]
  write_line [format "cfg_clk may reach its pin from %.1f to %.1f ps after core_clk reaches its own." $early $late]

  rule "core_clk sinks by regional gate"
  write_line [format "%-12s %7s %10s %10s %10s" Region Sinks Earliest Mean Latest]
  foreach region [lsort [array names region_arrivals]] {
    set values $region_arrivals($region)
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    write_line [format "%-12s %7d %10.1f %10.1f %10.1f" $region [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }

  # ----------------------------------------------------------------------------
  # Cross-check against timing paths
  # ----------------------------------------------------------------------------

  # The capture clock of a hold check is the late clock, so its arrival at the
  # capturing pin must equal the figure above.
  rule "Cross-check with the capture clock of hold checks"
  set checks [dict create]
  dict for {gate arrival} $gate_arrival {
    dict set checks $gate/CLK [list [get_pins $gate/ENA] $arrival]
  }
  foreach name $clocks {
    dict set checks $latest_sink($name) [list [get_cells -of_objects [get_pins $latest_sink($name)]] $insertion($name)]
  }
  dict for {pin check} $checks {
    lassign $check target expected
    set found ""
    foreach path_end [find_timing_paths -path_delay min -to $target -group_path_count 1000 -endpoint_path_count 1] {
      set clock_path [$path_end target_clk_path]
      if {$clock_path ne "NULL" && [get_full_name [$clock_path pin]] eq $pin} {
        set found [sta::time_sta_ui [$clock_path arrival]]
        break
      }
    }
    if {$found eq "" && [regexp {^u_cg_[a-z]+\.u_icg/CLK$} $pin]} {
      fail "no hold check captures at $pin, so its arrival is not cross-checked"
    }
    if {$found eq ""} {
      write_line [format "%-56s %10.1f  no hold check captures here" $pin $expected]
      continue
    }
    write_line [format "%-56s %10.1f %10.1f" $pin $expected $found]
    if {abs($found - $expected) > 0.05} {
      fail [format "cross-check at %s: %.2f ps against %.2f ps from report_checks" $pin $expected $found]
    }
  }

  if {![dict size $gate_arrival]} {
    error "no regional gate was found"
  }
  set worst_gate [lindex [lsort -real -stride 2 -index 1 -decreasing $gate_arrival] 0]
  rule "Hold check of $worst_gate, the latest gate"
  set path_file $report_dir/clock_${stage}_${corner}_gate_path.txt
  file mkdir $report_dir
  report_checks -path_delay min -to [get_pins $worst_gate/ENA] -format full_clock_expanded -digits 2 > $path_file
  set channel [open $path_file]
  write_line [string trimright [read $channel]]
  close $channel
  file delete $path_file

} error]} {
  fail $error
}

foreach key $expected_rows {
  if {$key ni $judged_rows} {
    fail "the report has no row for $key"
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  set result "CLOCK_REPORT FAIL [join $failures {; }]"
} else {
  set result [format "CLOCK_REPORT PASS %s %s, gates %.1f to %.1f ps, insertion and skew core_clk %.1f %.1f, rx_clk %.1f %.1f, cfg_clk %.1f %.1f ps" \
                $stage $corner [dict get $gate_arrival $earliest] [dict get $gate_arrival $latest] \
                $insertion(core_clk) $skews(core_clk) $insertion(rx_clk) $skews(rx_clk) \
                $insertion(cfg_clk) $skews(cfg_clk)]
}
file mkdir $report_dir
set report_file $report_dir/clock_${stage}_${corner}.txt
set channel [open $report_file w]
puts $channel [join $report_lines "\n"]
puts $channel "\n$result"
close $channel
puts [join $report_lines "\n"]
puts "\n$result"
exit [expr {[llength $failures] ? 1 : 0}]
