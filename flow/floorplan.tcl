# Outline, macros, taps, pins and scan flops
source $::env(FLOW_DIR)/setup.tcl
check_constrained synthesis

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Cell and macro area, with each plain flop counted at the size of its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline frozen at RTL freeze (DIE_AREA, CORE_AREA); the utilization it gives is printed for the log
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set die $::env(DIE_AREA)
set core $::env(CORE_AREA)
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error [format "the core is %.4f sites wide and %.4f rows high" $sites $rows]
}
puts [format "Cells %.0f um2 (scan twins), macros %.0f um2: core %.2f x %.2f um, %.1f%% before placement" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign $core core_lx core_ly core_ux core_uy

# South row of macros
# Pins are on each macro's west edge in N orientation, so MY (FN) turns them east. The codeword buffers
# face the RS decoder to their east, the 256x32 faces the deframer, and each pair of banks faces a
# channel of its own; the read mux lies above, between the two channels. A macro is found by its
# wrapper's instance under its unit (unit/*wrapper), at whatever depth the unit puts it.
proc macro_of {wrapper} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $wrapper/* [inst_name $inst]]} {
            return $inst
        }
    }
    error "no macro inside $wrapper"
}
proc snap_site {x} {
    expr {$::core_lx + ceil(($x - $::core_lx) / $::site_width - 1e-6) * $::site_width}
}
proc place_one {wrapper x y orient} {
    set inst [macro_of $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [um [[$inst getMaster] getWidth]]
}

set x [snap_site [expr {$core_lx + $::env(MACRO_WEST_SPACE)}]]
set codeword_height [um [[[macro_of u_rs_dec/*u_cw_buf0] getMaster] getHeight]]
place_one u_rs_dec/*u_cw_buf0 $x $core_ly MY
set width [place_one u_rs_dec/*u_cw_buf1 $x [expr {$core_ly + $codeword_height + $::env(MACRO_PAIR_GAP)}] MY]
set x [snap_site [expr {$x + $width + $::env(RS_CHANNEL)}]]
set width [place_one u_deframer/*u_sdp_buf $x $core_ly MY]
set x [snap_site [expr {$x + $width + $::env(DEFRAMER_CHANNEL)}]]
set width [place_one u_line_buf/*u_bank0 $x $core_ly MY]
set x [snap_site [expr {$x + $width + $::env(BANK_CHANNEL)}]]
set width [place_one u_line_buf/*u_bank1 $x $core_ly R0]
set x [snap_site [expr {$x + $width + $::env(MACRO_PAIR_GAP)}]]
set width [place_one u_line_buf/*u_bank2 $x $core_ly MY]
set x [snap_site [expr {$x + $width + $::env(BANK_CHANNEL)}]]
set width [place_one u_line_buf/*u_bank3 $x $core_ly R0]
set row_east [expr {$x + $width}]
set needed [expr {$row_east - $core_lx + $::env(MACRO_EAST_SPACE_MIN)}]
if {$row_east + $::env(MACRO_EAST_SPACE_MIN) > $core_ux} {
    error [format "the south row of macros needs %.1f um of core width and the outline gives %.1f um" $needed $core_width]
}
puts [format "South row of macros: %.1f um of %.1f um" $needed $core_width]

# Macro legality
# Each macro lies in the core, overlaps no other, is turned N or FN, and sits flush with a core edge or
# at least 14 um from it, so that every row beside it keeps its taps.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set name [inst_name $inst]
    set box [$inst getBBox]
    set edges [list [um [expr {[$box xMin] - [dbu $core_lx]}]] [um [expr {[dbu $core_ux] - [$box xMax]}]] \
                    [um [expr {[$box yMin] - [dbu $core_ly]}]] [um [expr {[dbu $core_uy] - [$box yMax]}]]]
    foreach gap $edges {
        if {$gap < 0} { error "macro $name lies outside the core" }
        if {$gap > 0.001 && $gap < 14.0} { error [format "macro %s is %.2f um from a core edge" $name $gap] }
    }
    if {[$inst getOrient] ni {R0 MY}} { error "macro $name is turned [$inst getOrient]" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro $name overlaps [inst_name $other]"
        }
    }
}

# Taps, with rows cut around the macros
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Pins
# FRL lanes on the west edge and DP lanes on the east edge; the rest on the north edge, each clock
# above its domain: frl_clk over the FRL receive, the core taps and cfg_clk near the middle, and the
# dp taps over the middle of the dp domain east of the banks, where the dp mux is placed.
lassign $die die_lx die_ly die_ux die_uy
set frl_x [expr {($core_lx + [snap_site [expr {$core_lx + $::env(MACRO_WEST_SPACE)}]]) / 2}]
set dp_x [expr {($row_east + $core_ux) / 2}]
set middle_x [expr {($core_lx + $core_ux) / 2}]
place_pin -pin_name frl_clk -layer $::env(IO_PLACER_V) -location [list $frl_x $die_uy] -force_to_die_boundary
place_pin -pin_name core_clk_full -layer $::env(IO_PLACER_V) -location [list [expr {$middle_x - 8}] $die_uy] -force_to_die_boundary
place_pin -pin_name core_clk_half -layer $::env(IO_PLACER_V) -location [list [expr {$middle_x - 6}] $die_uy] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $::env(IO_PLACER_V) -location [list $middle_x $die_uy] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer $::env(IO_PLACER_V) -location [list [expr {$middle_x + 6}] $die_uy] -force_to_die_boundary
place_pin -pin_name dp_clk_full -layer $::env(IO_PLACER_V) -location [list [expr {$dp_x - 1}] $die_uy] -force_to_die_boundary
place_pin -pin_name dp_clk_half -layer $::env(IO_PLACER_V) -location [list [expr {$dp_x + 1}] $die_uy] -force_to_die_boundary

# Lanes up the west and east edges in lane order from the south end, spread evenly over the core's
# height, each FRL lane's valid after its data
proc place_lane_pins {names x} {
    set step [expr {($::core_uy - $::core_ly) / [llength $names]}]
    set y [expr {$::core_ly + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}
set frl_pins {}
set dp_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 36} {incr bit} {
        lappend frl_pins "frl_rx_data\[[expr {36 * $lane + $bit}]\]"
    }
    lappend frl_pins "frl_rx_valid\[$lane\]"
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend dp_pins "dp_tx_data\[[expr {32 * $lane + $bit}]\]"
    }
}
place_lane_pins $frl_pins $die_lx
place_lane_pins $dp_pins $die_ux

set_io_pin_constraint -pin_names [get_ports frl_rst_n] -region top:[expr {$die_lx + 2}]-[expr {$middle_x - 20}]
set_io_pin_constraint -pin_names [get_ports {dp_clk_sel dp_rst_n}] -region top:[expr {$row_east - 10}]-[expr {$die_ux - 2}]
set_io_pin_constraint -pin_names [get_ports {reg_* core_clk_sel core_rst_n cfg_rst_n test_mode scan_en scan_in[*] scan_out[*]}] \
    -region top:[expr {$middle_x - 60}]-[expr {$middle_x + 60}]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2

# Tie cells, one for each load
# The ties of the metal revision are kept in their pairs, the unloaded one too, so that a metal-only change
# can move a bit's net to the other tie.
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match $::env(REVISION_TIES) [inst_name $inst]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 2 * $::env(REVISION_BITS)} {
    error "found $revision_ties metal revision ties, not two for each of $::env(REVISION_BITS) bits"
}
foreach master [lsort -unique [lmap inst [$block getInsts] { set name [[$inst getMaster] getName]; if {[string match TIE* $name]} { set name } else continue }]] {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout $master/$port
}

source $::env(FLOW_DIR)/scan_swap.tcl

# Supplies
# Every cell and macro must reach VDD and VSS, or the stage stops.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [inst_name $inst]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

check_constrained floorplan
report_design_area
write_stage
