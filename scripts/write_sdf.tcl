# Cell and wire delays of the routed netlist at one corner, as SDF for simulation with delays
#
# Run by OpenROAD: CORNER=slow|fast NETLIST=... SPEF=... SDC=... SDF=... openroad -exit write_sdf.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set corner $::env(CORNER)
foreach lib $::env([dict get {slow WC_LIB_FILES fast BC_LIB_FILES} $corner]) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# The clocks are propagated so that the tree's buffers see their real input slews, not ideal edges
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The extraction rules hold one corner, so the final SPEF serves both
read_spef $::env(SPEF)
report_parasitic_annotation

write_sdf -divider / -digits 4 -no_timestamp $::env(SDF)
puts "SDF written: $::env(SDF)"
