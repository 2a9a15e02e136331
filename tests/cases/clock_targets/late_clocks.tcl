# Bad layout for the clock target check: the final layout with two planted faults, written as DEF
#   - four delay cells behind the dp scan clock mux, which push every dp_clk register past 350 ps
#   - four delay cells in front of one core_clk register, which give that domain over 80 ps of skew
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

remove_fillers
set dp_root [get_nets -of_objects [get_pins u_clk_rst/u_dp_scan/u_mux/Y]]
set core_register [lindex [get_pins -of_objects [get_cells u_rs_dec/*] -filter "name == CLK"] 0]
for {set step 0} {$step < 4} {incr step} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_full_name $dp_root] -buffer_name planted_dp_delay -net_name planted_dp_net
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $core_register -buffer_name planted_core_delay -net_name planted_core_net
}
detailed_placement
write_def $::env(CASE_DEF)
