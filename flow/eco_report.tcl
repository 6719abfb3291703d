# ==============================================================================
# eco_report.tcl : slack of one mode on extracted parasitics
# ==============================================================================

source flow/common.tcl
source flow/eco_edit.tcl
set stage $::env(STAGE)
set mode  $::env(MODE)
set label $::env(LABEL)
open_stage $stage
read_corners
set ::clock_tree_built 1
read_constraints constraints/iqc_$mode.sdc

# Shift is timed as in its repair, with every clock gate passing scan_clk.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set corners {SS FF}
foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

set path $report_dir/eco_timing.txt
set new  [expr {![file exists $path]}]
set report [open $path a]
if {$new} {
  puts $report [timing_header]
}
puts $report [join [timing_rows $label $mode $corners] \n]
close $report

# The round's new wires must keep the slew limit too (checked in the
# functional session, with its case analysis lifted for the query).
if {$mode eq "func"} {
  stop_on_slew $slew_limit eco_report "on the round's extraction"
}
