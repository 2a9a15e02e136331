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

# M2 end caps on the rails' V1 cuts. The generated M1-M2 vias enclose their outer cuts by 2 nm of M2,
# and the kit's deck counts a cut as end-capped only beyond 5 nm (V1.S.3, 30 nm corner to corner
# between two uncapped cuts): the scan flops' own V1 cuts, 27 nm from the rail's, broke it. Widening
# the M2 of each such via in the block keeps its cuts and its M1.
set cap [expr {round($::env(PDN_V1_M2_END_CAP) * $dbu)}]
set capped 0
foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V1"} continue
    if {[[$params getTopLayer] getDirection] eq "HORIZONTAL"} {
        $params setXTopEnclosure [expr {max($cap, [$params getXTopEnclosure])}]
    } else {
        $params setYTopEnclosure [expr {max($cap, [$params getYTopEnclosure])}]
    }
    $via setViaParams $params
    incr capped
}
puts "V1 vias of the grid given M2 end caps of $::env(PDN_V1_M2_END_CAP) um: $capped"

# Every shape of both supplies must join the pins, or the stage stops. Cells are checked on the grid
# once they are placed.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(STAGE_DIR)/grid_$net.rpt
}

write_stage
