# ==============================================================================
# loaded_net.tcl : the ECO round's slew swaps on a net loaded past any driver
# ==============================================================================
# The input net of scan-out buffer 0 gets 100 fF of extra load on the routed
# block, more than any threshold voltage of its driver can drive within the
# slew limit, and the functional session's slew repair runs as in eco.tcl.

source flow/common.tcl
source flow/eco_edit.tcl
open_stage detail_route
read_corners
set ::clock_tree_built 1
read_constraints constraints/iqc_func.sdc
set corners {SS FF}
read_routed_parasitics $build_dir/detail_route.spef $corners

set net [get_nets -of_objects [get_pins scan_out_buffer_0/A]]
set_load 100.0 $net
puts "loaded_net: 100 fF on [get_full_name $net]"
vt_swap_slew $build_dir/detail_route.spef $corners $slew_limit 10.0 5.0 {}
puts "loaded_net: the slew repair returned"
