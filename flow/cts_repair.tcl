# Setup and hold repair on the built trees in every mode at the slow and fast corners, with port budgets
# counted from the trees' mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement
report_clock_trees tree

# Setup, then hold with the delay cells freed
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt
}

estimate_parasitics -placement
report_clock_trees repaired
report_stage_timing
source $::env(FLOW_DIR)/spare_check.tcl
write_stage
