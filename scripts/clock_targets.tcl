# Insertion delay and skew of each clock domain of rajang_pcon, as the specification bounds them
#
# Run by OpenROAD on a layout as DEF, with its SPEF, in one mode at one corner:
#   MODE=full CORNER=slow DEF=... SPEF=... openroad -exit clock_targets.tcl
# The insertion delay of a register is its late clock arrival from the clock pin, the mux, the
# external driver and the derates included; skew is the spread of the mean of early and late arrivals
# over every register and macro of a domain. Prints one line per domain and exits 1 if one misses.

set insertion_limit 350.0
set skew_limit 80.0
set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_clocks [expr {$mode in {full half} && $corner eq "slow" ? {frl_clk dp_clk} : {}}]
set domains [dict get {
    full {frl_clk core_clk dp_clk cfg_clk}
    half {frl_clk core_clk dp_clk cfg_clk}
    shift {scan_frl_clk scan_core_clk scan_dp_clk scan_cfg_clk}
} $mode]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env([dict get {slow WC_LIB_FILES fast BC_LIB_FILES} $corner]) {
    read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc

# The timer passes no edge through a clock gate whose test enable is held at 1, so in shift the registers
# behind the gates would go unmeasured. scan_en is left free here, which changes no clock path.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
}

# Early and late arrival of each domain's rising edge at every clock pin of a register or macro
foreach clock $domains {
    set arrivals($clock) {}
}
proc arrivals_at {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            dict lappend found $clock $time
        }
        $paths finish
    }
    return $found
}
sta::worst_slack_cmd max
set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -filter is_macro] {
    lappend sinks [get_pins [get_full_name $macro]/clk]
}
foreach pin $sinks {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    dict for {clock times} [arrivals_at $pin] {
        if {[info exists arrivals($clock)]} {
            set sorted [lsort -real $times]
            lappend arrivals($clock) [list [get_full_name $pin] [lindex $sorted 0] [lindex $sorted end]]
        }
    }
}

set failed 0
puts [format "%-14s %6s %8s %s" clock sinks "ps" "mode $mode, corner $corner"]
foreach clock $domains {
    set sinks $arrivals($clock)
    if {![llength $sinks]} {
        puts [format "FAIL  %-14s no register reached" $clock]
        incr failed
        continue
    }
    set latest [lindex [lsort -real -index 2 $sinks] end]
    set means [lsort -real -index 1 [lmap sink $sinks { list [lindex $sink 0] [expr {([lindex $sink 1] + [lindex $sink 2]) / 2}] }]]
    lassign [lindex $means 0] first_pin first
    lassign [lindex $means end] last_pin last
    set skew [expr {$last - $first}]
    set skew_ok [expr {$skew <= $skew_limit}]
    puts [format "%s  %-14s %6d %8.1f skew, %.1f at %s to %.1f at %s (limit %.0f)" [expr {$skew_ok ? "PASS" : "FAIL"}] \
        $clock [llength $sinks] $skew $first $first_pin $last $last_pin $skew_limit]
    if {!$skew_ok} { incr failed }
    if {$clock in $insertion_clocks} {
        set insertion_ok [expr {[lindex $latest 2] <= $insertion_limit}]
        puts [format "%s  %-14s %6d %8.1f insertion delay, latest at %s (limit %.0f)" \
            [expr {$insertion_ok ? "PASS" : "FAIL"}] $clock [llength $sinks] [lindex $latest 2] \
            [lindex $latest 0] $insertion_limit]
        if {!$insertion_ok} { incr failed }
    }
}
puts "$failed failed"
exit [expr {$failed ? 1 : 0}]
