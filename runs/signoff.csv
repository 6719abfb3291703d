name,figure,value
iqc,bench_block_cycles,256
iqc,cell_area_um2,21097.2
iqc,core_area_um2,44614.8
iqc,die_area_um2,46523
iqc,excepted_endpoints,4422
iqc,exceptions,16
iqc,hold_slack_ns,0.00614
iqc,max_delays_ns,8.959
iqc,period_ns,0.941
iqc,power_mw,155.057
iqc,setup_slack_ns,0.006341
iqc,synth_cells,133174
iqc,timed_endpoints,88102
iqc,wire_length_um,574863
