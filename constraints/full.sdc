# Full rate: 12 Gbps FRL into UHBR20
source [file join [file dirname [info script]] common.sdc]

# core_clk
# The glitch-free mux selects the full-rate tap, and core_clk takes over at its output.
create_generated_clock -name core_clk -source [get_ports core_clk_full] -master_clock core_clk_full -divide_by 1 [get_pins u_clk_rst/u_core_mux/u_or/Y]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# dp_clk
# The glitch-free mux selects the full-rate tap, and dp_clk takes over at its output.
create_generated_clock -name dp_clk -source [get_ports dp_clk_full] -master_clock dp_clk_full -divide_by 1 [get_pins u_clk_rst/u_dp_mux/u_or/Y]
set_clock_uncertainty -setup 48 [get_clocks dp_clk]
set_clock_uncertainty -hold 10 [get_clocks dp_clk]

# frl_clk and cfg_clk
create_clock -name frl_clk -period 3000 [get_ports frl_clk]
set_clock_uncertainty -setup 90 [get_clocks frl_clk]
set_clock_uncertainty -hold 10 [get_clocks frl_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Test controls
# Functional modes hold the scan clock muxes and the scan flops' enables off, and scan_in and scan_out
# are then constants behind their test_mode gates.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Domain crossings
# Data crosses only through the two FIFOs (Gray pointers and words held while the pointer settles), the
# configuration and status handshakes, and the mux status; each is bounded by the faster clock's period
# at full rate, with hold unchecked.
set_max_delay -ignore_clock_latency -from [get_clocks frl_clk] -to [get_clocks core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks frl_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dp_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks dp_clk] -to [get_clocks core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks frl_clk] 3000
set_max_delay -ignore_clock_latency -from [get_clocks frl_clk] -to [get_clocks cfg_clk] 3000
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dp_clk] 1600
set_max_delay -ignore_clock_latency -from [get_clocks dp_clk] -to [get_clocks cfg_clk] 1600
set_max_delay -ignore_clock_latency -from [get_clocks core_clk_half] -to [get_clocks cfg_clk] 2000
set_max_delay -ignore_clock_latency -from [get_clocks dp_clk_half] -to [get_clocks cfg_clk] 3200
set_false_path -hold -from [get_clocks frl_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {frl_clk dp_clk cfg_clk}]
set_false_path -hold -from [get_clocks dp_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks {frl_clk core_clk dp_clk}]
set_false_path -hold -from [get_clocks {core_clk_half dp_clk_half}] -to [get_clocks cfg_clk]

# Port budgets
source /opt/signoff/sdc.tcl

# FRL receive, west edge: 40% of the frl_clk period
set frl_rx_ports [get_ports {frl_rx_data[*] frl_rx_valid[*]}]
set_input_delay {*}[at_mean_arrival frl_clk] -max 1200 $frl_rx_ports
set_input_delay {*}[at_mean_arrival frl_clk] -min 50 $frl_rx_ports

# DP transmit, east edge: 45% of the dp_clk period
set_output_delay {*}[at_mean_arrival dp_clk] -max 720 [get_ports {dp_tx_data[*]}]
set_output_delay {*}[at_mean_arrival dp_clk] -min 0 [get_ports {dp_tx_data[*]}]

# Register port, north edge
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_err reg_irq reg_rdata[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2500 $reg_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $reg_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2500 $reg_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $reg_outputs
