# Scan shift: scan_clk reaches every scanned register through the four scan clock muxes
source [file join [file dirname [info script]] common.sdc]

# scan_clk and one generated clock per domain
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_generated_clock -name scan_frl_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_clk_rst/u_frl_scan/u_mux/Y]
create_generated_clock -name scan_core_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_clk_rst/u_core_scan/u_mux/Y]
create_generated_clock -name scan_dp_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_clk_rst/u_dp_scan/u_mux/Y]
create_generated_clock -name scan_cfg_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_clk_rst/u_cfg_scan/u_mux/Y]
# scan_clk stops at the four mux outputs, so that each domain's tree is judged under its own clock.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_pins {u_clk_rst/u_frl_scan/u_mux/Y u_clk_rst/u_core_scan/u_mux/Y u_clk_rst/u_dp_scan/u_mux/Y u_clk_rst/u_cfg_scan/u_mux/Y}]
set scan_clocks [get_clocks {scan_clk scan_frl_clk scan_core_clk scan_dp_clk scan_cfg_clk}]
set_clock_uncertainty -setup 300 $scan_clocks
set_clock_uncertainty -hold 10 $scan_clocks

# Test controls
# Shift holds the scan clock muxes on scan_clk and every scan flop on its scan input. The functional
# inputs of the flops stay timed, since their checks do not depend on the enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Domain crossings
# The domains share scan_clk in shift, but the crossings keep the bounds of the functional modes, so that
# no path between domains is timed as synchronous. Hold stays unchecked, as no chain crosses a domain.
set_max_delay -ignore_clock_latency -from [get_clocks scan_frl_clk] -to [get_clocks scan_core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_frl_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_dp_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks scan_dp_clk] -to [get_clocks scan_core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks scan_cfg_clk] -to [get_clocks scan_frl_clk] 3000
set_max_delay -ignore_clock_latency -from [get_clocks scan_frl_clk] -to [get_clocks scan_cfg_clk] 3000
set_max_delay -ignore_clock_latency -from [get_clocks scan_cfg_clk] -to [get_clocks scan_core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_cfg_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks scan_cfg_clk] -to [get_clocks scan_dp_clk] 1600
set_max_delay -ignore_clock_latency -from [get_clocks scan_dp_clk] -to [get_clocks scan_cfg_clk] 1600
set_max_delay -ignore_clock_latency -from [get_clocks core_clk_half] -to [get_clocks scan_cfg_clk] 2000
set_max_delay -ignore_clock_latency -from [get_clocks dp_clk_half] -to [get_clocks scan_cfg_clk] 3200
set_false_path -hold -from [get_clocks scan_frl_clk] -to [get_clocks {scan_core_clk scan_cfg_clk}]
set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks {scan_frl_clk scan_dp_clk scan_cfg_clk}]
set_false_path -hold -from [get_clocks scan_dp_clk] -to [get_clocks {scan_core_clk scan_cfg_clk}]
set_false_path -hold -from [get_clocks scan_cfg_clk] -to [get_clocks {scan_frl_clk scan_core_clk scan_dp_clk}]
set_false_path -hold -from [get_clocks {core_clk_half dp_clk_half}] -to [get_clocks scan_cfg_clk]

# Port budgets: every port 2.5 ns against the scan clock of its domain
source /opt/signoff/sdc.tcl

# FRL receive, west edge
set frl_rx_ports [get_ports {frl_rx_data[*] frl_rx_valid[*]}]
set_input_delay {*}[at_mean_arrival scan_frl_clk] -max 2500 $frl_rx_ports
set_input_delay {*}[at_mean_arrival scan_frl_clk] -min 0 $frl_rx_ports

# DP transmit, east edge
set_output_delay {*}[at_mean_arrival scan_dp_clk] -max 2500 [get_ports {dp_tx_data[*]}]
set_output_delay {*}[at_mean_arrival scan_dp_clk] -min 0 [get_ports {dp_tx_data[*]}]

# Register port, north edge
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_err reg_irq reg_rdata[*]}]
set_input_delay {*}[at_mean_arrival scan_cfg_clk] -max 2500 $reg_inputs
set_input_delay {*}[at_mean_arrival scan_cfg_clk] -min 0 $reg_inputs
set_output_delay {*}[at_mean_arrival scan_cfg_clk] -max 2500 $reg_outputs
set_output_delay {*}[at_mean_arrival scan_cfg_clk] -min 0 $reg_outputs

# Scan chain ends
# No chain crosses a domain, so each scan port is budgeted against the scan clock of the register at its
# end of the chain. Until the chains are stitched a port meets no register and is budgeted on scan_clk.
proc chain_clock {registers} {
    foreach pin $registers {
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {![llength $clock_pin]} continue
        foreach clock [get_property $clock_pin clocks] {
            if {[string match scan_* [get_name $clock]]} { return [get_name $clock] }
        }
    }
    return scan_clk
}
for {set chain 0} {$chain < 8} {incr chain} {
    set first [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only -flat]
    set last [get_fanin -to [get_ports "scan_out\[$chain\]"] -startpoints_only -flat]
    set in_clock [chain_clock $first]
    set out_clock [chain_clock $last]
    set_input_delay {*}[at_mean_arrival $in_clock] -max 2500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $in_clock] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $out_clock] -max 2500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $out_clock] -min 0 [get_ports "scan_out\[$chain\]"]
}
