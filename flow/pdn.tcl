# Power grid
# M1 rails under the rows, a mesh of M5 and M6, and sparse M7 and M8 straps above; the block's supply
# pins are the M8 straps. Every macro gets M5 straps across its M4 supply pins.
source $::env(FLOW_DIR)/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 1.0 -pitch $::env(PDN_M7_PITCH) -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 2.0 -pitch $::env(PDN_M8_PITCH) -offset 3.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::env(PDN_M7_M8_CUT_PITCH)

# Macro grids
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else continue
}]]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $::env(PDN_MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_MACRO_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every shape of both supplies must join the pins, or the stage stops. Cells are checked on the grid
# once they are placed.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(STAGE_DIR)/grid_$net.rpt
}

write_stage
