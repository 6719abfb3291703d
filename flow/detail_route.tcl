# ==============================================================================
# detail_route.tcl : detailed route, antenna repair and a repair round
# ==============================================================================

source flow/common.tcl
open_stage global_route
read_guides $build_dir/route.guide

# M2 bands along the keep-out's west and east edges, one M2 spacing wide
# (IQC floorplan, section 1.2). The router put a via from M2 to M3 on the M3
# track 0.027 um inside the west edge in runs r11 and r16, and its M2
# landing ended 0.013 um from the keep-out's obstruction, a spacing
# violation that 64 passes and a rerouting of the net did not clear. A
# landing that close now overlaps the band, and a landing that clears the
# band clears the keep-out by twice the spacing. M3 wires keep that track.
set block      [ord::get_db_block]
set m2         [[ord::get_db_tech] findLayer M2]
set band       [$m2 getSpacing]
set keepout_x0 [block_value keepout_x0]
set keepout_x1 [block_value keepout_x1]
set keepout_y1 [block_value keepout_y1]
odb::dbObstruction_create $block $m2 [expr {$keepout_x0 - $band}] 0 $keepout_x0 [expr {$keepout_y1 + $band}]
odb::dbObstruction_create $block $m2 $keepout_x1 0 [expr {$keepout_x1 + $band}] [expr {$keepout_y1 + $band}]
puts [format "detail_route: M2 bands of %.3f um beside the keep-out" [expr {$band / double([$block getDbUnitsPerMicron])}]]

set_routing_layers -signal $min_route-$max_route -clock $min_clock_route-$max_route
detailed_route -output_drc $report_dir/route_drc.rpt \
  -save_guide_updates -verbose 1

# Diodes where the router left an antenna violation, then one more route
set violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$violations > 0} {
  read_timing
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route -output_drc $report_dir/route_drc_antenna.rpt -verbose 1
  check_antennas -report_file $report_dir/antenna_after.rpt
}

# Repair round for the violations that the router left
source flow/route_repair.tcl

global_connect
check_supplies
write_db $build_dir/detail_route.odb
