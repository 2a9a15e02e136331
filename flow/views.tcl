# Hand-off views of the final layout, one kind a session: VIEW=lef, lib (of the mode MODE whose
# constraints SDC_FILE gives, at the corner that CORNERS names) or sdc (of the mode of SDC_FILE),
# written to VIEW_FILE
set ::clock_tree_built 1

# A timing model counts the driving cell of the clock port into every arc, so none may be read for one,
# also not from a file that the mode's constraints source.
if {$::env(VIEW) eq "lib"} {
    rename set_driving_cell {}
    proc set_driving_cell {args} {
        error "set_driving_cell in the constraints of a timing model: $args"
    }
}
source $::env(FLOW_DIR)/setup.tcl
set view_file $::env(VIEW_FILE)

# Copies a Liberty model, replacing each setup table of a port in requirements {port {rise|fall ps}}: every
# row becomes the first, shifted until its first entry is the port's requirement for that edge of the data.
# The rows follow the clock's transition, which a latency-free requirement does not depend on. An edge
# without a table of its own gets one from the other edge's.
proc shift_table {lines requirement} {
    set first ""
    set shifted {}
    foreach line $lines {
        if {[string match *\"* $line]} {
            set parts [split $line \"]
            for {set index 1} {$index < [llength $parts]} {incr index 2} {
                if {$first eq ""} {
                    set values [split [lindex $parts $index] ,]
                    set shift [expr {$requirement - [lindex $values 0]}]
                    set first [join [lmap value $values { format %.2f [expr {$value + $shift}] }] ,]
                }
                lset parts $index $first
            }
            set line [join $parts \"]
        }
        lappend shifted $line
    }
    return $shifted
}

proc shift_setup_tables {source target requirements} {
    set input [open $source]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set output [open $target w]
    set port ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        regexp {^\s*pin\("([^"]+)"\)} $line -> port
        if {![regexp {^\s*timing\(\) \{} $line] || ![dict exists $requirements $port]} {
            puts $output $line
            continue
        }

        # The timing group and its constraint tables
        set depth 0
        set group {}
        set tables {}
        for {} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
                dict set tables $edge [llength $group]
            }
            lappend group $line
            incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
            if {$depth == 0} break
        }
        if {[lsearch -regexp $group {timing_type : setup_rising;}] < 0} {
            puts $output [join $group \n]
            continue
        }
        set blocks {}
        dict for {edge start} $tables {
            set stop [lsearch -start $start -regexp $group {^\s*\}$}]
            dict set blocks $edge [lrange $group $start $stop]
        }
        set body [lrange $group 0 [expr {[tcl::mathfunc::min {*}[dict values $tables]] - 1}]]
        foreach edge {rise fall} {
            if {![dict exists [dict get $requirements $port] $edge]} {
                if {[dict exists $blocks $edge]} { lappend body {*}[dict get $blocks $edge] }
                continue
            }
            set block [expr {[dict exists $blocks $edge] ? [dict get $blocks $edge] : [lindex [dict values $blocks] 0]}]
            set block [lreplace $block 0 0 [regsub {(rise|fall)_constraint} [lindex $block 0] ${edge}_constraint]]
            lappend body {*}[shift_table $block [dict get $requirements $port $edge]]
        }
        lappend body [lindex $group end]
        puts $output [join $body \n]
    }
    close $output
}

switch $::env(VIEW) {
    lef {
        write_abstract_lef -bloat_occupied_layers $view_file
    }
    lib {
        # The corner's libraries alone are loaded, so that no other corner's delays leak into its arcs
        source $::env(VIEW_HOOKS)
        time_inputs_as_signoff
        read_spef $::env(SPEF_FILE)

        # The clock selects and resets are bounded by set_max_delay -ignore_clock_latency alone, and in the
        # functional modes some of their paths end at a bypass mux input that case analysis blocks. A model's
        # arc counts the clock's latency into the check and knows no such end, so each setup table of these
        # ports is shifted until its entry at zero transitions is the worst latency-free requirement of the
        # port's paths (arrival and setup or recovery time, or the arrival alone at a blocked end).
        set clock_sources {}
        foreach clock [all_clocks] {
            foreach pin [get_property $clock sources] {
                lappend clock_sources [get_full_name $pin]
            }
        }
        set requirements {}
        foreach port [all_inputs] {
            set name [get_full_name $port]
            if {$name in $clock_sources} continue
            foreach {edge option} {rise -rise_from fall -fall_from} {
                set ends [find_timing_paths $option $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends] || 0 in [lmap end $ends { $end is_path_delay }]} continue
                set worst [tcl::mathfunc::max {*}[lmap end $ends { expr {[$end data_arrival_time] + [$end margin]} }]]
                dict set requirements $name $edge [sta::time_sta_ui $worst]
            }
        }

        set model_file $view_file.model
        write_timing_model -library_name $::env(DESIGN_NAME)_$::env(MODE)_$::env(CORNERS) \
            -cell_name $::env(DESIGN_NAME) $model_file
        shift_setup_tables $model_file $view_file $requirements
        file delete $model_file
        puts "Latency-free setup tables: [join [dict keys $requirements] { }]"
    }
    sdc {
        write_sdc -map_hpins $view_file
    }
    default {
        error "no view named $::env(VIEW)"
    }
}
