# Final database and DEF, netlist and parasitics of a metal-only change
# Cells, places and fill are the base's, so no filler is placed here.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
use_extraction_rules $::env(RCX_RULES)

check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt
}
set violations [router_violations $::env(STAGE_DIR)/route_drc.rpt]
set base_violations [string trim [read_file $::env(BASE_VIOLATIONS)]]
set faults [wiring_faults]
puts "Router violations: $violations (base $base_violations)"
puts "Wiring faults: $faults"
if {$violations > $base_violations || $faults} {
    error "the changed layout has $violations router violations (base $base_violations) and $faults wiring faults"
}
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
