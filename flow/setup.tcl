# Libraries, design and constraints, read at the start of every layout stage
set design $::env(DESIGN_NAME)
set stage_dir $::env(STAGE_DIR)
source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_extra_rules $::env(RULE_LEF)
# The slow corner alone, or the corners that CORNERS names
set corner_libraries {slow WC_LIB_FILES typical TC_LIB_FILES fast BC_LIB_FILES}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([dict get $corner_libraries $corner]) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    set libraries [expr {[info exists ::env(CORNERS)] ? [dict get $corner_libraries $::env(CORNERS)] : "LIB_FILES"}]
    foreach lib $::env($libraries) {
        read_liberty $lib
    }
}

if {[info exists ::env(STAGE_DB)]} {
    read_db $::env(STAGE_DB)
} else {
    read_verilog $::env(STAGE_NETLIST)
    link_design $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names as the netlist writes them; the database escapes the hierarchy separator
proc inst_name {inst} {
    string map {\\/ /} [$inst getName]
}

# Constraints
# A query in the SDC that matches nothing stops the stage, where the timer would only warn.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::strict_$query ::$query
        }
    }
}
read_sdc_strict $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Stages after the clock tree set clock_tree_built before this file, so that port budgets count from
# the tree's mean arrival and the clocks are propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold is repaired and reported against the least input delay of all modes: shift budgets the FRL inputs
# from 0 ps over the same tree, where full and half give them 50 ps. For the flow's timing alone, never
# for a written view.
proc hold_budgets_of_all_modes {} {
    set_input_delay {*}[at_mean_arrival frl_clk] -min 0 [get_ports {frl_rx_data[*] frl_rx_valid[*]}]
}

# Scan flops may be sized; everything else barred in synthesis stays barred
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# Every endpoint timed, every register clocked, no loop: else the stage stops. Scan inputs that wait
# for the chains to be stitched have no net yet and are counted apart.
proc check_constrained {name} {
    set report $::env(STAGE_DIR)/check_setup_$name.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set heading ""
    set unstitched 0
    foreach line $lines {
        if {[string match Warning:* $line]} {
            set heading $line
        } elseif {[regexp {^\s+(\S+)$} $line -> pin_name] && [string match *unconstrained* $heading]} {
            if {[string match */SI $pin_name] && [get_nets -quiet -of_objects [get_pins $pin_name]] in {{} NULL}} {
                incr unstitched
                continue
            }
            error "$heading (see $report)"
        } elseif {$heading ne "" && ![string match *unconstrained* $heading]} {
            error "$heading (see $report)"
        }
    }
    if {$unstitched} {
        puts "$unstitched scan inputs wait for the chains"
    }
}

# Clock pins on the north edge, side by side from x (um), each moved on past pins already there
proc place_clock_pins {names x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set top [[$block getDieArea] yMax]
    set taken {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $names} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box yMax] == $top} { lappend taken [list [$box xMin] [$box xMax]] }
        }
    }
    foreach name $names {
        set at [expr {round($x * $dbu)}]
        foreach span [lsort -index 0 -integer $taken] {
            lassign $span low high
            if {$at > $low - 0.3 * $dbu && $at < $high + 0.3 * $dbu} { set at [expr {$high + round(0.4 * $dbu)}] }
        }
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list [expr {$at / double($dbu)}] [expr {$top / double($dbu)}]] \
            -force_to_die_boundary
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend taken [list [$box xMin] [$box xMax]]
        set x [expr {[$box xMax] / double($dbu) + 1.0}]
    }
}

proc write_stage {} {
    write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
    write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
}

# Setup and hold slack by path group (each capturing clock, and the bounded crossings), failing endpoints
# by unit, the share of SLVT cells, and the worst paths of each group
proc report_stage_timing {} {
    set report [open $::env(STAGE_DIR)/timing_summary.rpt w]
    set units {}
    foreach {check delay} {setup max hold min} {
        puts $report [format "%-6s %-14s %10s %12s %8s" $check group "WNS (ps)" "TNS (ps)" failing]
        set worst_ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set failing_ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        foreach end $worst_ends {
            set group [$end path_group_name]
            set total 0.0
            set count 0
            foreach failing $failing_ends {
                if {[$failing path_group_name] ne $group} continue
                set total [expr {$total + [sta::time_sta_ui [$failing slack]]}]
                incr count
                set name [get_full_name [$failing endpoint]]
                set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
                dict incr units [list $check $group $unit]
            }
            puts $report [format "%-6s %-14s %10.1f %12.1f %8d" $check $group [sta::time_sta_ui [$end slack]] $total $count]
        }
        puts $report ""
    }
    puts $report "Failing endpoints by unit"
    foreach key [lsort [dict keys $units]] {
        puts $report [format "%-6s %-14s %-14s %8d" {*}$key [dict get $units $key]]
    }

    # Cells by unit (repair buffers without a unit's name count as top), SLVT share and utilization
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    set by_unit {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set name [inst_name $inst]
        dict incr by_unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    }
    puts $report "\nCells by unit"
    foreach unit [lsort [dict keys $by_unit]] {
        puts $report [format "%-14s %8d" $unit [dict get $by_unit $unit]]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts $report [format "\nCells %d, SLVT %d (%.1f%%), utilization %.1f%% of %.0f um2" \
        $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / $core_area}] $core_area]
    close $report

    report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format end > $::env(STAGE_DIR)/timing_endpoints.rpt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(STAGE_DIR)/timing_paths.rpt
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $::env(STAGE_DIR)/timing_hold_paths.rpt
    report_design_area
    report_wns
    report_tns
    report_wns -min
}

# Insertion delay and skew of every clock at each corner, with derates
proc report_clock_trees {name} {
    set file $::env(STAGE_DIR)/clock_$name.rpt
    report_clock_latency -digits 1 > $file
    report_clock_skew -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
}
