name,figure,value
rajang_pcon,bench_frl_gbps,48
rajang_pcon,cell_area_um2,9634.35
rajang_pcon,core_area_um2,30099.5
rajang_pcon,die_area_um2,31660.9
rajang_pcon,excepted_endpoints,11536
rajang_pcon,exceptions,74
rajang_pcon,hold_slack_ns,0.011059
rajang_pcon,max_delays_ns,10.8
rajang_pcon,period_ns,1
rajang_pcon,power_mw,45.6206
rajang_pcon,setup_slack_ns,0.102146
rajang_pcon,synth_cells,47535
rajang_pcon,timed_endpoints,92417
rajang_pcon,wire_length_um,328615
rajang_pcon_clk_switched,bench_frl_gbps,48
rajang_pcon_clk_switched,cell_area_um2,9535.93
rajang_pcon_clk_switched,core_area_um2,30099.5
rajang_pcon_clk_switched,die_area_um2,31660.9
rajang_pcon_clk_switched,excepted_endpoints,11876
rajang_pcon_clk_switched,exceptions,74
rajang_pcon_clk_switched,hold_slack_ns,0.008112
rajang_pcon_clk_switched,max_delays_ns,10.8
rajang_pcon_clk_switched,period_ns,1
rajang_pcon_clk_switched,power_mw,45.8844
rajang_pcon_clk_switched,setup_slack_ns,0.057532
rajang_pcon_clk_switched,synth_cells,46552
rajang_pcon_clk_switched,timed_endpoints,92069
rajang_pcon_clk_switched,wire_length_um,330311
