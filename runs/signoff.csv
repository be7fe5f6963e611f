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
