name,figure,value
glasswort_fec,bench_cycles,48163
glasswort_fec,bench_decoded_bits_per_cycle,1
glasswort_fec,bench_fifth_trial_codewords,1
glasswort_fec,bench_symbols_dropped,0
glasswort_fec,cell_area_um2,1.20446e+06
glasswort_fec,core_area_um2,3.2009e+06
glasswort_fec,die_area_um2,3.25608e+06
glasswort_fec,die_aspect_ratio,1.29803
glasswort_fec,excepted_endpoints,4446
glasswort_fec,exceptions,20
glasswort_fec,hold_slack_ns,0.0268
glasswort_fec,max_delays_ns,67.518
glasswort_fec,period_ns,7.518
glasswort_fec,power_mw,69.6112
glasswort_fec,setup_slack_ns,0.386399
glasswort_fec,synth_cells,66556
glasswort_fec,timed_endpoints,34798
glasswort_fec,wire_length_um,3.61048e+06
glasswort_fec_compact,bench_cycles,48163
glasswort_fec_compact,bench_decoded_bits_per_cycle,1
glasswort_fec_compact,bench_fifth_trial_codewords,1
glasswort_fec_compact,bench_symbols_dropped,0
glasswort_fec_compact,cell_area_um2,1.15957e+06
glasswort_fec_compact,core_area_um2,2.45536e+06
glasswort_fec_compact,die_area_um2,2.50373e+06
glasswort_fec_compact,die_aspect_ratio,1.30098
glasswort_fec_compact,excepted_endpoints,4458
glasswort_fec_compact,exceptions,20
glasswort_fec_compact,hold_slack_ns,0.021566
glasswort_fec_compact,max_delays_ns,67.518
glasswort_fec_compact,period_ns,7.518
glasswort_fec_compact,power_mw,69.2131
glasswort_fec_compact,setup_slack_ns,0.111164
glasswort_fec_compact,synth_cells,66474
glasswort_fec_compact,timed_endpoints,34821
glasswort_fec_compact,wire_length_um,3.29331e+06
glasswort_fec_r13,bench_cycles,48163
glasswort_fec_r13,bench_decoded_bits_per_cycle,1
glasswort_fec_r13,bench_fifth_trial_codewords,1
glasswort_fec_r13,bench_symbols_dropped,0
glasswort_fec_r13,cell_area_um2,1.17235e+06
glasswort_fec_r13,core_area_um2,3.2009e+06
glasswort_fec_r13,die_area_um2,3.25608e+06
glasswort_fec_r13,die_aspect_ratio,1.29803
glasswort_fec_r13,excepted_endpoints,3892
glasswort_fec_r13,exceptions,20
glasswort_fec_r13,hold_slack_ns,0.043544
glasswort_fec_r13,max_delays_ns,67.518
glasswort_fec_r13,period_ns,7.518
glasswort_fec_r13,power_mw,69.7841
glasswort_fec_r13,setup_slack_ns,0.277241
glasswort_fec_r13,synth_cells,66593
glasswort_fec_r13,timed_endpoints,34316
glasswort_fec_r13,wire_length_um,3.53629e+06
glasswort_fec_r14,bench_cycles,48163
glasswort_fec_r14,bench_decoded_bits_per_cycle,1
glasswort_fec_r14,bench_fifth_trial_codewords,1
glasswort_fec_r14,bench_symbols_dropped,0
glasswort_fec_r14,cell_area_um2,1.17267e+06
glasswort_fec_r14,core_area_um2,3.2009e+06
glasswort_fec_r14,die_area_um2,3.25608e+06
glasswort_fec_r14,die_aspect_ratio,1.29803
glasswort_fec_r14,excepted_endpoints,3894
glasswort_fec_r14,exceptions,20
glasswort_fec_r14,hold_slack_ns,0.026092
glasswort_fec_r14,max_delays_ns,67.518
glasswort_fec_r14,period_ns,7.518
glasswort_fec_r14,power_mw,69.8282
glasswort_fec_r14,setup_slack_ns,0.61406
glasswort_fec_r14,synth_cells,66674
glasswort_fec_r14,timed_endpoints,34322
glasswort_fec_r14,wire_length_um,3.54411e+06
glasswort_fec_tei,bench_cycles,48163
glasswort_fec_tei,bench_decoded_bits_per_cycle,1
glasswort_fec_tei,bench_fifth_trial_codewords,1
glasswort_fec_tei,bench_symbols_dropped,0
glasswort_fec_tei,cell_area_um2,1.20508e+06
glasswort_fec_tei,core_area_um2,3.2009e+06
glasswort_fec_tei,die_area_um2,3.25608e+06
glasswort_fec_tei,die_aspect_ratio,1.29803
glasswort_fec_tei,excepted_endpoints,4456
glasswort_fec_tei,exceptions,20
glasswort_fec_tei,hold_slack_ns,0.026835
glasswort_fec_tei,max_delays_ns,67.518
glasswort_fec_tei,period_ns,7.518
glasswort_fec_tei,power_mw,69.6381
glasswort_fec_tei,setup_slack_ns,0.386504
glasswort_fec_tei,synth_cells,66474
glasswort_fec_tei,timed_endpoints,34820
glasswort_fec_tei,wire_length_um,3.62027e+06
