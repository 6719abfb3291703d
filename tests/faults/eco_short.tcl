# ==============================================================================
# eco_short.tcl : a copy of a database with an M3 wire shorted to a routed net
# ==============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m3    [$tech findLayer M3]
set die   [$block getDieArea]
set cx    [expr {([$die xMin] + [$die xMax]) / 2}]
set cy    [expr {([$die yMin] + [$die yMax]) / 2}]

# The M3 wire segment of a signal net nearest the die's centre
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set best {}
set best_distance 1e12
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m3 || [$shape getDY] < 400} {
        continue
      }
      set distance [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $cx) + abs(([$shape yMin] + [$shape yMax]) / 2 - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
if {![llength $best]} {
  error "no M3 wire segment found"
}
lassign $best victim x1 y1 x2 y2

# The new net's wire runs along the middle third of that segment.
set net [odb::dbNet_create $block fault_short]
set x  [expr {($x1 + $x2) / 2}]
set ya [expr {$y1 + ($y2 - $y1) / 3}]
set yb [expr {$y2 - ($y2 - $y1) / 3}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m3 ROUTED
$encoder addPoint $x $ya
$encoder addPoint $x $yb
$encoder end
puts [format "eco_short: fault_short over %s on M3 at x %.3f, y %.3f to %.3f um" $victim \
        [expr {$x / 1000.0}] [expr {$ya / 1000.0}] [expr {$yb / 1000.0}]]

set channel [open $::env(FAULT_NETS) w]
puts $channel fault_short
close $channel
write_db $::env(FAULT_OUT)
