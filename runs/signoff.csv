name,figure,value
bfr,bench_butterfly_units,2
bfr,bench_segment_cycles,24142
bfr,cell_area_um2,9384.1
bfr,core_area_um2,29491.3
bfr,die_area_um2,31026.2
bfr,excepted_endpoints,344
bfr,exceptions,8
bfr,hold_slack_ns,0.011431
bfr,max_delays_ns,0.89
bfr,period_ns,0.892857
bfr,power_mw,58.8052
bfr,segment_cycles_at_4_units,12071
bfr,setup_slack_ns,0.082398
bfr,synth_cells,48170
bfr,timed_endpoints,55232
bfr,wire_length_um,325839
bfr-eco1,bench_butterfly_units,2
bfr-eco1,bench_segment_cycles,24142
bfr-eco1,cell_area_um2,9448.57
bfr-eco1,cells_removed_or_resized,0
bfr-eco1,core_area_um2,29491.3
bfr-eco1,die_area_um2,31026.2
bfr-eco1,excepted_endpoints,340
bfr-eco1,exceptions,8
bfr-eco1,hold_slack_ns,0.010545
bfr-eco1,max_delays_ns,0.89
bfr-eco1,period_ns,0.892857
bfr-eco1,power_mw,94.8548
bfr-eco1,segment_cycles_at_4_units,12071
bfr-eco1,setup_slack_ns,0.069667
bfr-eco1,synth_cells,47638
bfr-eco1,timed_endpoints,55040
bfr-eco1,wire_length_um,321124
bfr-eco2,bench_butterfly_units,2
bfr-eco2,bench_segment_cycles,24142
bfr-eco2,cell_area_um2,9274.18
bfr-eco2,core_area_um2,29491.3
bfr-eco2,die_area_um2,31026.2
bfr-eco2,excepted_endpoints,340
bfr-eco2,exceptions,8
bfr-eco2,hold_slack_ns,0.008485
bfr-eco2,max_delays_ns,0.89
bfr-eco2,period_ns,0.892857
bfr-eco2,power_mw,58.8754
bfr-eco2,segment_cycles_at_4_units,12071
bfr-eco2,setup_slack_ns,0.051378
bfr-eco2,synth_cells,48196
bfr-eco2,timed_endpoints,55152
bfr-eco2,wire_length_um,330022
bfr-fast,bench_butterfly_units,2
bfr-fast,bench_segment_cycles,24142
bfr-fast,cell_area_um2,9587.06
bfr-fast,core_area_um2,29491.3
bfr-fast,die_area_um2,31026.2
bfr-fast,excepted_endpoints,344
bfr-fast,exceptions,8
bfr-fast,hold_slack_ns,0.009087
bfr-fast,max_delays_ns,0.78
bfr-fast,period_ns,0.78125
bfr-fast,power_mw,62.3493
bfr-fast,segment_cycles_at_4_units,12071
bfr-fast,setup_slack_ns,0.058882
bfr-fast,synth_cells,48763
bfr-fast,timed_endpoints,55232
bfr-fast,wire_length_um,336119
bfr-tri,bench_butterfly_units,2
bfr-tri,bench_segment_cycles,24142
bfr-tri,cell_area_um2,9377.27
bfr-tri,core_area_um2,24018.8
bfr-tri,die_area_um2,25376.5
bfr-tri,excepted_endpoints,344
bfr-tri,exceptions,8
bfr-tri,hold_slack_ns,0.010266
bfr-tri,max_delays_ns,0.89
bfr-tri,period_ns,0.892857
bfr-tri,power_mw,58.7396
bfr-tri,segment_cycles_at_4_units,12071
bfr-tri,setup_slack_ns,0.065827
bfr-tri,synth_cells,48170
bfr-tri,timed_endpoints,55232
bfr-tri,wire_length_um,352372
