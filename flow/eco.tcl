# ECO on the routed database: the last setup, hold and slew repairs on extracted wires
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
use_extraction_rules $::env(RCX_RULES)

extract_for_timing
report_clock_trees before
report_wns
report_wns -min

# Each round repairs, routes the touched nets again and extracts; a round that loses is taken back.
unset_dont_use $::env(HOLD_DELAY_CELLS)
routed_repair $::env(ECO_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(STAGE_DIR)/route_drc.rpt
set_dont_use $::env(HOLD_DELAY_CELLS)

check_placement -verbose
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
puts "Wiring faults: [wiring_faults]"
puts "Router violations: [router_violations $::env(STAGE_DIR)/route_drc.rpt]"

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt
}
source $::env(FLOW_DIR)/spare_check.tcl
write_stage

extract_for_timing
report_clock_trees repaired
report_stage_timing
