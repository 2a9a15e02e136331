# Worst setup or hold paths of the final layout in one mode at one corner, for the run records
#
# Run by OpenROAD on the layout as DEF with its SPEF:
#   MODE=full CORNER=slow CHECK=setup COUNT=5 DEF=... SPEF=... OUT=... openroad -exit worst_paths.tcl
# One path per endpoint. Each line gives the start and end points, the launch and capture clocks, the
# slack, the cells between start and end, the data path's delay from the start point and the share of
# it in wires, the clock skew (capture minus launch latency) and whether a macro pin starts or ends
# the path.

set mode $::env(MODE)
set corner $::env(CORNER)
set delay [dict get {setup max hold min} $::env(CHECK)]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env([dict get {slow WC_LIB_FILES typical TC_LIB_FILES fast BC_LIB_FILES} $corner]) {
    read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Slack and clock delays of a path end come in seconds, arrivals of its points in ps
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc round {time} { format %.1f $time }
proc is_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

set out [open $::env(OUT) w]
puts $out [join {mode corner check slack_ps start end launch capture levels data_ps wire_ps skew_ps macro} \t]
set ends [find_timing_paths -path_delay $delay -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 [expr {$::env(COUNT) - 1}]] {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]

    # Levels are the cells passed; wire delay is the arrival gained from each driver to the next input
    set levels 0
    set wire 0.0
    set arrivals {}
    foreach point [get_property $end points] {
        lappend arrivals [list [get_property $point pin] [get_property $point arrival]]
    }
    for {set index 1} {$index < [llength $arrivals]} {incr index} {
        lassign [lindex $arrivals $index-1] from from_time
        lassign [lindex $arrivals $index] to to_time
        if {[$to is_driver]} {
            incr levels
        } else {
            set wire [expr {$wire + $to_time - $from_time}]
        }
    }
    set data [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]

    # Launch and capture latencies as the path report gives them
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    with_output_to_variable text [list sta::report_path_end $end]
    set latencies [regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    set skew "-"
    if {[llength $latencies] == 4} {
        set skew [round [expr {[lindex $latencies 3] - [lindex $latencies 1]}]]
    }
    set macro [expr {[is_macro $start_pin] || [is_macro $end_pin] ? "yes" : "no"}]
    puts $out [join [list $mode $corner $::env(CHECK) [ps [$end slack]] [get_full_name $start_pin] \
        [get_full_name $end_pin] [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
        [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] $levels [round $data] [round $wire] \
        $skew $macro] \t]
}
close $out
