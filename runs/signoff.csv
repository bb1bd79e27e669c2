name,figure,value
shelf_acq,bench_acq_samples_per_cycle,16
shelf_acq,bench_search_record_cycles,1035
shelf_acq,cell_area_um2,740730
shelf_acq,core_area_um2,6.82148e+06
shelf_acq,die_area_um2,6.91163e+06
shelf_acq,excepted_endpoints,55508
shelf_acq,exceptions,30
shelf_acq,hold_slack_ns,0.095028
shelf_acq,max_delays_ns,6.4
shelf_acq,multicycles,3
shelf_acq,period_ns,12.8
shelf_acq,power_mw,135.643
shelf_acq,setup_slack_ns,0.271319
shelf_acq,synth_cells,47379
shelf_acq,timed_endpoints,67613
shelf_acq,wire_length_um,4.32411e+06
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
