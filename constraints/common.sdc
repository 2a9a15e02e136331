# Parts shared by the full, half and shift modes
set_units -time ps -capacitance fF

# PLL taps
# The taps also clock the glitch-free muxes' own synchronizers and gates, so they stay defined in every mode.
create_clock -name core_clk_full -period 1000 [get_ports core_clk_full]
create_clock -name core_clk_half -period 2000 [get_ports core_clk_half]
create_clock -name dp_clk_full -period 1600 [get_ports dp_clk_full]
create_clock -name dp_clk_half -period 3200 [get_ports dp_clk_half]
set_clock_uncertainty -setup 30 [get_clocks core_clk_full]
set_clock_uncertainty -setup 60 [get_clocks core_clk_half]
set_clock_uncertainty -setup 48 [get_clocks dp_clk_full]
set_clock_uncertainty -setup 96 [get_clocks dp_clk_half]
set_clock_uncertainty -hold 10 [get_clocks {core_clk_full core_clk_half dp_clk_full dp_clk_half}]
# Both taps of a mux stop behind the scan clock mux that follows it: the mode's own clock, generated at
# the glitch-free mux output, takes over in full and half, and in shift the scan clock muxes pass
# scan_clk instead. A stop at the glitch-free mux output itself would leave the generated clocks without
# a path from their masters, and so without the mux's delay in their latency.
set_sense -type clock -stop_propagation -clocks [get_clocks {core_clk_full core_clk_half}] [get_pins u_clk_rst/u_core_scan/u_mux/Y]
set_sense -type clock -stop_propagation -clocks [get_clocks {dp_clk_full dp_clk_half}] [get_pins u_clk_rst/u_dp_scan/u_mux/Y]

# Glitch-free mux interlock
# Each side of a mux samples the other side's enable stages through its own two-flop synchronizer, so the
# path is a crossing between taps: bound it by the faster tap's period and leave hold unchecked.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk_full] -to [get_clocks core_clk_half] 1000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk_half] -to [get_clocks core_clk_full] 1000
set_false_path -hold -from [get_clocks core_clk_full] -to [get_clocks core_clk_half]
set_false_path -hold -from [get_clocks core_clk_half] -to [get_clocks core_clk_full]
set_max_delay -ignore_clock_latency -from [get_clocks dp_clk_full] -to [get_clocks dp_clk_half] 1600
set_max_delay -ignore_clock_latency -from [get_clocks dp_clk_half] -to [get_clocks dp_clk_full] 1600
set_false_path -hold -from [get_clocks dp_clk_full] -to [get_clocks dp_clk_half]
set_false_path -hold -from [get_clocks dp_clk_half] -to [get_clocks dp_clk_full]

# Clock selects
# The selects are asynchronous and only enter the muxes' synchronizers on both taps. Each is given a
# zero input delay on its full-rate tap so that the paths to both synchronizers are timed, bounded by
# the faster tap's period, with hold unchecked.
set_input_delay 0 -clock core_clk_full [get_ports core_clk_sel]
set_input_delay 0 -clock dp_clk_full [get_ports dp_clk_sel]
set_max_delay -ignore_clock_latency -from [get_ports core_clk_sel] 1000
set_false_path -hold -from [get_ports core_clk_sel]
set_max_delay -ignore_clock_latency -from [get_ports dp_clk_sel] 1600
set_false_path -hold -from [get_ports dp_clk_sel]

# Reset pins
# Each reset pin is asserted asynchronously and released through its domain's synchronizer (in shift it
# reaches the domain directly): bound it to two core periods and leave removal and hold unchecked.
set reset_ports [get_ports {frl_rst_n core_rst_n dp_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports 2000
set_false_path -hold -from $reset_ports

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
