# Fill, the final database and DEF, netlist and parasitics
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
use_extraction_rules $::env(RCX_RULES)

# Fillers in every gap of the rows, so that the wells run through
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt
}
puts "Router violations: [router_violations $::env(STAGE_DIR)/route_drc.rpt]"
puts "Wiring faults: [wiring_faults]"
source $::env(FLOW_DIR)/spare_check.tcl
write_stage

# Netlist without the cells that carry no logic
set physical [lsort -unique [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]]
write_verilog -remove_cells $physical $::env(STAGE_DIR)/$::env(DESIGN_NAME).v

# Parasitics of the final wires, and the timing on them
extract_parasitics
write_spef $::env(STAGE_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(STAGE_DIR)/$::env(DESIGN_NAME).spef
report_clock_trees final
report_stage_timing
