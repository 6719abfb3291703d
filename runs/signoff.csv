name,figure,value
iqc,bench_block_cycles,256
iqc,cell_area_um2,21187.3
iqc,core_area_um2,44614.8
iqc,die_area_um2,46523
iqc,excepted_endpoints,4283
iqc,exceptions,16
iqc,hold_slack_ns,0.00085
iqc,max_delays_ns,8.959
iqc,period_ns,0.941
iqc,power_mw,155.194
iqc,setup_slack_ns,0.015078
iqc,synth_cells,136185
iqc,timed_endpoints,88154
iqc,wire_length_um,588429
