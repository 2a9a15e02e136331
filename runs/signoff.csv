name,figure,value
rajang_pcon,bench_frl_gbps,48
rajang_pcon,cell_area_um2,10347.6
rajang_pcon,core_area_um2,31911
rajang_pcon,die_area_um2,33518
rajang_pcon,excepted_endpoints,11858
rajang_pcon,exceptions,74
rajang_pcon,hold_slack_ns,0.007443
rajang_pcon,max_delays_ns,10.8
rajang_pcon,period_ns,1
rajang_pcon,power_mw,68.3066
rajang_pcon,setup_slack_ns,0.115317
rajang_pcon,synth_cells,55872
rajang_pcon,timed_endpoints,91275
rajang_pcon,wire_length_um,375312
