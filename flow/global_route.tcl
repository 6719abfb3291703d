# ==============================================================================
# global_route.tcl : global route, antenna repair and repair on routed wires
# ==============================================================================

source flow/common.tcl
open_stage shift_hold
read_corners
set ::clock_tree_built 1
read_constraints constraints/iqc_func.sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

set_routing_layers -signal $min_route-$max_route -clock $min_clock_route-$max_route
set_global_routing_layer_adjustment $min_route-$max_route 0.25

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
# Both modes hold test_mode and scan_en by case analysis, so repair passes
# over their nets unless it is lifted, as in the timing stage. Run r13 had
# the test-enable pins of 25 local-gate clones on scan_en's tree and the 13
# enable pins of one clock-gate enable net over the 320 ps slew limit after
# routing (worst 354.4 ps at SS, 366.5 ps at FF), which placement parasitics
# had met and this stage, under case analysis, had not seen. The margin
# covers the step from global-route to extracted wires. At 10% it did not:
# in run r20 the scan_en net into 93 local-gate clones' test-enable pins
# (one BUFx24 driver) read 286.5 ps at SS and 294.7 ps at FF on this
# stage's wires (the repair holds the margin at SS alone), then 311.8 and
# 326.5 ps extracted after the detailed route, and the ECO round's slew
# check stopped the build. The repair therefore aims at 20% under the
# limit.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 5 -skip_pin_swap
# Run r09's extracted hold at FF came out up to 27 ps below this stage's
# estimate (11 endpoints, worst -17.1 ps after a 10 ps margin). A 25 ps margin
# took in 15,948 endpoints on run r11 and had not finished after 35 minutes,
# so the margin stays at 10 ps; run r11 then met functional hold at every
# corner after routing.
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

global_connect
check_supplies
write_guides $build_dir/route.guide
write_db $build_dir/global_route.odb
