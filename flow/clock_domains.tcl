# ==============================================================================
# clock_domains.tcl : root nets and register clock pins of the functional clocks
# ==============================================================================

# Root net of a functional clock: the output of the root multiplexer that its
# port drives
proc clock_root_net {clock} {
  set mux [[lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0] getInst]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "no output on the $clock root multiplexer [$mux getName]"
}

# Register clock pins below a root net, traced through buffers, inverters and
# clock gates
proc domain_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue   [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF|DLL)} $master]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}
