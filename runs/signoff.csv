name,figure,value
cre_slice,bench_same_address_cycles,9
cre_slice,bench_steady_from_ns,452.5
cre_slice,bench_steady_to_ns,12479.1
cre_slice,bench_throughput_gbps,362.6
cre_slice,cell_area_um2,7979.47
cre_slice,core_area_um2,16124.3
cre_slice,die_area_um2,16688.9
cre_slice,excepted_endpoints,0
cre_slice,exceptions,7
cre_slice,hold_slack_ns,0.01287
cre_slice,period_ns,1.06667
cre_slice,power_mw,63.1449
cre_slice,setup_slack_ns,0.00343
cre_slice,synth_cells,72289
cre_slice,timed_endpoints,41480
cre_slice,wire_length_um,344063
cre_top,bench_same_address_cycles,9
cre_top,bench_steady_from_ns,452.5
cre_top,bench_steady_to_ns,12479.1
cre_top,bench_throughput_gbps,362.6
cre_top,cell_area_um2,18632.7
cre_top,core_area_um2,197296
cre_top,die_area_um2,199408
cre_top,excepted_endpoints,346
cre_top,exceptions,25
cre_top,hold_slack_ns,-0.062023
cre_top,max_delays_ns,11.0667
cre_top,period_ns,1.06667
cre_top,power_mw,582.603
cre_top,setup_slack_ns,-0.055783
cre_top,synth_cells,140261
cre_top,timed_endpoints,132531
cre_top,wire_length_um,1.36913e+06
