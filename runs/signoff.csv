name,figure,value
rajang_pcon,bench_frl_gbps,48
rajang_pcon,cell_area_um2,9535.93
rajang_pcon,core_area_um2,30099.5
rajang_pcon,die_area_um2,31660.9
rajang_pcon,excepted_endpoints,11872
rajang_pcon,exceptions,74
rajang_pcon,hold_slack_ns,0.008112
rajang_pcon,max_delays_ns,10.8
rajang_pcon,period_ns,1
rajang_pcon,power_mw,45.8828
rajang_pcon,setup_slack_ns,0.057566
rajang_pcon,synth_cells,47035
rajang_pcon,timed_endpoints,92057
rajang_pcon,wire_length_um,329532
