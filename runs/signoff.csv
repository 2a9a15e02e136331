name,figure,value
rajang_pcon,bench_frl_gbps,48
rajang_pcon,cell_area_um2,10293
rajang_pcon,core_area_um2,31911
rajang_pcon,die_area_um2,33518
rajang_pcon,excepted_endpoints,11350
rajang_pcon,exceptions,74
rajang_pcon,hold_slack_ns,0.0066
rajang_pcon,max_delays_ns,10.8
rajang_pcon,period_ns,1
rajang_pcon,power_mw,68.4078
rajang_pcon,setup_slack_ns,0.095113
rajang_pcon,synth_cells,55336
rajang_pcon,timed_endpoints,91127
rajang_pcon,wire_length_um,357486
