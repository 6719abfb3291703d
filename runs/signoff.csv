name,figure,value
iqc,bench_block_cycles,256
iqc,cell_area_um2,21163.5
iqc,core_area_um2,44614.8
iqc,die_area_um2,46523
iqc,excepted_endpoints,4417
iqc,exceptions,16
iqc,hold_slack_ns,0.002001
iqc,max_delays_ns,8.959
iqc,period_ns,0.941
iqc,power_mw,155.087
iqc,setup_slack_ns,0.018929
iqc,synth_cells,136101
iqc,timed_endpoints,88140
iqc,wire_length_um,587753
