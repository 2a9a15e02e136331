# Placement: a first spread, scan chains, the clock muxes, timing-driven placement and repair
source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]

# First spread by wire length, for the chains and the dp mux to go by
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source $::env(FLOW_DIR)/scan_stitch.tcl

# Clock pins and clock muxes
# Each clock pin moves above the middle of its domain's registers. The frl, core and dp muxes (the
# glitch-free mux and the scan clock mux behind it) sit at the middle of their domain's registers, with
# the tap pins right above, so that no tree starts at the edge of its domain: the frl and dp trees from
# the pins stay within the 350 ps insertion limit (DR7).
array set sum_x {}
array set sum_y {}
array set count {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] isBlock]} continue
    set domain [clock_domain [$clock getNet]]
    if {$domain eq ""} continue
    lassign [$inst getLocation] x y
    if {![info exists count($domain)]} {
        set sum_x($domain) 0.0
        set sum_y($domain) 0.0
        set count($domain) 0
    }
    set sum_x($domain) [expr {$sum_x($domain) + $x}]
    set sum_y($domain) [expr {$sum_y($domain) + $y}]
    incr count($domain)
}
proc domain_middle {domain} {
    list [expr {$::sum_x($domain) / $::count($domain)}] [expr {$::sum_y($domain) / $::count($domain)}]
}

# The mux cells of a domain side by side in the nearest row with room, on that row's sites, held there
# through global placement; returns the middle x of the cells in um
set mux_cells {}
proc place_clock_mux {domain} {
    set block $::block
    set width 0
    set cells {}
    foreach inst [$block getInsts] {
        if {![regexp "^u_clk_rst/u_${domain}_(mux|scan)/" [inst_name $inst]]} continue
        lappend cells $inst
        incr width [[$inst getMaster] getWidth]
    }
    lassign [domain_middle $domain] target_x target_y
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} continue
        set row_x [expr {min(max($target_x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($row_x - $target_x) + abs([$box yMin] - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
            set mux_x $row_x
        }
    }
    set site_width [[$best getSite] getWidth]
    set row_x0 [[$best getBBox] xMin]
    set mux_x [expr {$row_x0 + round(($mux_x - $row_x0) / $site_width) * $site_width}]
    set mux_y [[$best getBBox] yMin]
    set x $mux_x
    foreach inst $cells {
        $inst setOrient [$best getOrient]
        $inst setLocation $x $mux_y
        $inst setPlacementStatus FIRM
        lappend ::mux_cells $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts [format "%s clock mux at (%.1f, %.1f) um" $domain [expr {$mux_x / double($::dbu)}] [expr {$mux_y / double($::dbu)}]]
    expr {($mux_x + $x) / 2.0 / $::dbu}
}

place_clock_pins {dp_clk_full dp_clk_half} [place_clock_mux dp]
place_clock_pins frl_clk [place_clock_mux frl]
place_clock_pins {core_clk_full core_clk_half} [place_clock_mux core]
place_clock_pins cfg_clk [expr {[lindex [domain_middle cfg] 0] / $dbu}]

# Timing-driven placement from the first spread
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
check_constrained global_placement

source $::env(FLOW_DIR)/spares.tcl

# Metal revision ties
# The two ties of each bit stand side by side on free sites nearest the low one, held there through
# legalization, so that a metal-only change moves the bit's net by a cell's width. Sites that fixed cells
# (taps, the clock muxes, pairs already placed) hold are skipped.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
}
proc span_is_free {y x width} {
    if {![dict exists $::held $y]} {
        return 1
    }
    foreach span [dict get $::held $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
            return 0
        }
    }
    return 1
}

set revision_pairs {}
foreach low [$block getInsts] {
    if {![string match $::env(REVISION_TIES) [inst_name $low]] || ![string match *u_tie_low [$low getName]]} continue
    set high [$block findInst [string map {u_tie_low u_tie_high} [$low getName]]]
    lassign [$low getLocation] x y
    set best ""
    foreach row [$block getRows] {
        set distance [expr {abs([[$row getBBox] yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set row_y [$box yMin]
    set site_width [[$best getSite] getWidth]
    set pair_width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $pair_width)}]
    set x [expr {[$box xMin] + round(($x - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 1000} {incr step} {
        set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
        set trial [expr {$x + $offset}]
        if {$trial >= [$box xMin] && $trial + $pair_width <= [$box xMax] && [span_is_free $row_y $trial $pair_width]} break
    }
    if {$step == 1000} {
        error "no free sites for the ties of [inst_name $low]"
    }
    set x $trial
    foreach inst [list $low $high] {
        $inst setOrient [$best getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    dict lappend held $row_y [list $trial $x]
    lappend revision_pairs $low $high
}

# Clock gates
# A macro's gate stands beside the macro's clock pin, just outside the halo, so that only the gated clock
# net is short and the gate hangs on the register tree beside the macro. A register group's gate goes to
# the middle of its registers, where the tree builder starts that group's branch.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set macro_gates 0
set group_gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clk_rst/* [inst_name $gate]]} continue
    set sinks {}
    set macro ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set macro $iterm
        } else {
            lappend sinks $inst
        }
    }
    if {$macro ne ""} {
        set box [$macro getBBox]
        set outline [[$macro getInst] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
            set x [expr {[$outline xMin] - $halo - [[$gate getMaster] getWidth]}]
        } else {
            set x [expr {[$outline xMax] + $halo}]
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # A macro's clock pin takes 25 fF, which a one-drive gate reaches only after 100 ps at SS
        $gate swapMaster [$db findMaster $::env(MACRO_CLOCK_GATE)]
        incr macro_gates
    } elseif {[llength $sinks]} {
        set x 0
        set y 0
        foreach inst $sinks {
            lassign [$inst getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $sinks]}]
        set y [expr {$y / [llength $sinks]}]
        incr group_gates
    } else {
        continue
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
puts "Clock gates: $macro_gates beside their macros, $group_gates at the middle of their registers"

# Port buffers and repair at the slow corner
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out the scan outputs, which case analysis holds at 0 in the functional modes
foreach port [get_ports {scan_out[*]}] {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_full_name [get_nets -of_objects $port]] \
        -buffer_name scan_out_buffer -net_name scan_out_net
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# The mux cells were held through global placement; legalization may now nudge them off taps
foreach inst $mux_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $revision_pairs {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach {low high} $revision_pairs {
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    set gap [expr {max([$high_box xMin] - [$low_box xMax], [$low_box xMin] - [$high_box xMax])}]
    if {[$low_box yMin] != [$high_box yMin] || $gap > $::env(REVISION_TIE_GAP) * $dbu} {
        error "the ties of [inst_name $low] are not side by side after legalization"
    }
}
puts "Metal revision: [expr {[llength $revision_pairs] / 2}] tie pairs side by side"

# Supplies of the placed cells
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt
}

# Placed timing
estimate_parasitics -placement
report_stage_timing
source $::env(FLOW_DIR)/spare_check.tcl
write_stage

# Netlist for the equivalence check, without the physical-only taps
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
