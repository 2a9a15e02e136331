# Routing: global route, repair on its wires, antennas, detailed route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
use_extraction_rules $::env(RCX_RULES)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

# Global route
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_clock_trees global_route
report_wns
report_wns -min

# Repair on the global routes, then the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
# The platform's technology file states no antenna rules, so the check is expected to find nothing;
# any net it does find is bridged on the global routes.
set antenna_nets [check_antennas -report_file $::env(STAGE_DIR)/antenna_global.rpt]
if {$antenna_nets} {
    repair_antennas -jumper_only
}

# Detailed route
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
puts "Router violations: [router_violations $::env(STAGE_DIR)/route_drc.rpt]"
puts "Wiring faults: [wiring_faults]"

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt
}
source $::env(FLOW_DIR)/spare_check.tcl
write_stage

# Timing on extracted wires
extract_for_timing
report_clock_trees routed
report_stage_timing
