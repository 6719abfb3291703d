# ==============================================================================
# iqc_func.sdc : functional mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 941  [get_ports core_clk]
create_clock -name rx_clk   -period 1136 [get_ports rx_clk]

# cfg_clk is core_clk divided by two at the SoC top, edge-aligned with it, so
# the two are timed together with no clock groups between them.
create_clock -name cfg_clk  -period 1882 -waveform {0 941} [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 34.1 [get_clocks rx_clk]
set_clock_uncertainty -setup 56.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have typical views only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the root muxes select the functional clocks.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their D input and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

# Timing views are written without the driving cell, because
# write_timing_model would add its delay to every arc of the model.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# rx_clk: samples in
# ------------------------------------------------------------------------------

set rx_inputs [get_ports {rx_valid rx_start rx_data[*]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 570 $rx_inputs
set_input_delay {*}[at_mean_arrival rx_clk] -min 0   $rx_inputs

# rx_clk is asynchronous to core_clk. Bound each crossing (FIFO Gray pointers
# and words, overflow flag) to one core_clk period without clock latency, so
# that the pointer bits arrive within one cycle of each other.
set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Asynchronous crossings have no hold relation; the synchronizers take care of it.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ------------------------------------------------------------------------------
# core_clk: coefficient load and symbols out
# ------------------------------------------------------------------------------

set coef_inputs [get_ports {coef_valid coef_pair[*] coef_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 420 $coef_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0   $coef_inputs

set core_outputs [get_ports {coef_ready sym_valid sym_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 380 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0   $core_outputs

# ------------------------------------------------------------------------------
# cfg_clk: AXI4-Lite
# ------------------------------------------------------------------------------

set axi_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid
                           cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 1000 $axi_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0    $axi_inputs

set axi_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid
                            cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 1000 $axi_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0    $axi_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# A reset pin sets its synchronizer's second stage at once, so the reset
# reaches the logic without a clock. OpenSTA follows the set and clear arcs
# only when told to.
set sta_preset_clear_arcs_enabled 1

# The reset pins are asynchronous. Bound every path from a pin (into its
# synchronizers and on through their set) to one period of the domain's
# clock, with no hold check.
set_max_delay 941  -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1136 -ignore_clock_latency -from [get_ports rx_rst_n]
set_max_delay 1882 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n cfg_rst_n}]

# A port stops within one period of its own reset pin falling, so the
# synchronized reset gates the readies and valids directly. The path from a
# pin to such an output is bounded by the output's clock period, its output
# budget included. The core reset holds the AXI side through a clocked
# synchronizer, so core_rst_n has no path to these outputs.
set core_handshakes [get_ports {coef_ready sym_valid}]
set axi_handshakes  [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid}]
set_max_delay 941  -ignore_clock_latency -from [get_ports core_rst_n] -to $core_handshakes
set_max_delay 1882 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $axi_handshakes

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Nothing uses the chains in this mode, but each path keeps a bound. Chains 0
# and 1 start on register and rx flops, so their inputs are timed on cfg_clk
# and rx_clk; every other chain starts and every chain ends on core_clk.
set_input_delay {*}[at_mean_arrival cfg_clk] -max 420 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0   [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival rx_clk]  -max 420 [get_ports {scan_in[1]}]
set_input_delay {*}[at_mean_arrival rx_clk]  -min 0   [get_ports {scan_in[1]}]

set scan_inputs {}
foreach chain {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -max 420 $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0   $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 380 $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0   $scan_outputs
