name,figure,value
shelf_acq,bench_acq_samples_per_cycle,16
shelf_acq,bench_search_record_cycles,1035
shelf_acq,cell_area_um2,737076
shelf_acq,core_area_um2,6.82359e+06
shelf_acq,die_area_um2,6.91434e+06
shelf_acq,excepted_endpoints,55420
shelf_acq,exceptions,30
shelf_acq,hold_slack_ns,0.101685
shelf_acq,max_delays_ns,6.4
shelf_acq,multicycles,3
shelf_acq,period_ns,12.8
shelf_acq,power_mw,133.025
shelf_acq,setup_slack_ns,0.065354
shelf_acq,synth_cells,47652
shelf_acq,timed_endpoints,67541
shelf_acq,wire_length_um,4.23108e+06
shelf_acq-holdoff,bench_acq_samples_per_cycle,16
shelf_acq-holdoff,bench_search_record_cycles,1035
shelf_acq-holdoff,cell_area_um2,740837
shelf_acq-holdoff,core_area_um2,6.81022e+06
shelf_acq-holdoff,die_area_um2,6.90397e+06
shelf_acq-holdoff,excepted_endpoints,55608
shelf_acq-holdoff,exceptions,30
shelf_acq-holdoff,hold_slack_ns,0.073095
shelf_acq-holdoff,max_delays_ns,6.4
shelf_acq-holdoff,multicycles,3
shelf_acq-holdoff,period_ns,12.8
shelf_acq-holdoff,power_mw,133.94
shelf_acq-holdoff,setup_slack_ns,0.294342
shelf_acq-holdoff,synth_cells,47214
shelf_acq-holdoff,timed_endpoints,67628
shelf_acq-holdoff,wire_length_um,4.42759e+06
