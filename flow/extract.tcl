# ==============================================================================
# extract.tcl : parasitics of one routed stage
# ==============================================================================

source flow/common.tcl
set stage $::env(STAGE)
open_stage $stage

if {![design_is_routed]} {
  error "$stage has unrouted nets, so its parasitics cannot be extracted"
}

# The kit's rules hold one process corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
