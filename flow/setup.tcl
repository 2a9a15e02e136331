# Libraries, design and constraints, read at the start of every layout stage
set design $::env(DESIGN_NAME)
set stage_dir $::env(STAGE_DIR)
source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_extra_rules $::env(RULE_LEF)
# The slow corner alone, or the corners that CORNERS names. With MODES, every library is read once and
# each pair of mode and corner becomes a scene of its own below.
set corner_libraries {slow WC_LIB_FILES typical TC_LIB_FILES fast BC_LIB_FILES}
if {[info exists ::env(MODES)]} {
    foreach corner $::env(CORNERS) {
        foreach lib $::env([dict get $corner_libraries $corner]) {
            read_liberty $lib
        }
    }
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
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
proc read_sdc_strict {file {mode ""}} {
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
        if {$mode eq ""} {
            read_sdc $file
        } else {
            read_sdc -mode $mode $file
        }
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::strict_$query ::$query
        }
    }
}
# Every mode at every corner (MODES, from the clock tree on), each with its own constraints, or the
# full-rate constraints alone (SDC_FILE). The scenes are named mode_corner, and the first mode is left
# as the mode of later commands.
proc read_constraints {} {
    if {![info exists ::env(MODES)]} {
        read_sdc_strict $::env(SDC_FILE)
        return
    }
    foreach mode $::env(MODES) {
        set_mode $mode
        foreach corner $::env(CORNERS) {
            define_scene ${mode}_$corner -mode $mode -liberty $::env([dict get $::corner_libraries $corner])
        }
    }
    foreach mode $::env(MODES) {
        read_sdc_strict [file join $::env(CONSTRAINTS_DIR) $mode.sdc] $mode
    }
    if {"shift" in $::env(MODES)} {
        scan_enable_at_flops shift
    }
    set_mode [lindex $::env(MODES) 0]
}

# The shift constraints hold scan_en at 1, and a clock gate whose test enable is held at 1 passes no
# edge in the timer, which would leave every gated register untimed in shift. The flow's shift scenes
# hold the flops' scan enables instead and leave the gates' test enables free.
proc scan_enable_at_flops {mode} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
    set enables {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
        # spare flops have their scan enable tied low
        if {[string match spare_* [get_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "SE"} {
                lappend enables $pin
            }
        }
    }
    set_case_analysis 1 $enables
    puts "Scan enable held at [llength $enables] flops in $mode"
}

# Stages after the clock tree set clock_tree_built before this file, so that port budgets count from
# the tree's mean arrival and the clocks are propagated
proc propagate_clocks {} {
    foreach mode [expr {[info exists ::env(MODES)] ? $::env(MODES) : {{}}}] {
        if {$mode ne ""} { set_mode $mode }
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(MODES)]} { set_mode [lindex $::env(MODES) 0] }
}

read_constraints
source $::env(SET_RC_TCL)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    propagate_clocks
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

# Worst setup slack at the slow corner and worst hold slack at each corner, for every mode
proc report_mode_timing {} {
    if {![info exists ::env(MODES)]} return
    set report [open $::env(STAGE_DIR)/timing_modes.rpt w]
    set heading [format "%-6s %12s %12s" mode "setup slow" "setup TNS"]
    foreach corner $::env(CORNERS) {
        append heading [format " %12s" "hold $corner"]
    }
    puts $report "$heading   (ps)"
    foreach mode $::env(MODES) {
        set line [format "%-6s %12.1f %12.1f" $mode [worst_slack -max -scene ${mode}_slow] \
            [total_negative_slack -max -scene ${mode}_slow]]
        foreach corner $::env(CORNERS) {
            append line [format " %12.1f" [worst_slack -min -scene ${mode}_$corner]]
        }
        puts $report $line
    }
    close $report
    puts [read_file $::env(STAGE_DIR)/timing_modes.rpt]
}

proc read_file {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# Setup and hold slack by path group (each capturing clock, and the bounded crossings), failing endpoints
# by unit, the share of SLVT cells, and the worst paths of each group
proc report_stage_timing {} {
    report_mode_timing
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
