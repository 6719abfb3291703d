# ==============================================================================
# detail_route.tcl : detailed route, antenna repair and a repair round
# ==============================================================================

source flow/common.tcl
open_stage global_route
read_guides $build_dir/route.guide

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
