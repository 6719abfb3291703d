name,figure,value
iqc,bench_block_cycles,256
iqc,cell_area_um2,22118.9
iqc,core_area_um2,44614.8
iqc,die_area_um2,46523
iqc,excepted_endpoints,3999
iqc,exceptions,16
iqc,hold_slack_ns,-0.199524
iqc,max_delays_ns,8.959
iqc,period_ns,0.941
iqc,power_mw,169.167
iqc,setup_slack_ns,-0.026936
iqc,synth_cells,134020
iqc,timed_endpoints,86324
iqc,wire_length_um,596792
