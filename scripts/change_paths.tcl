# Setup and hold slack of the worst path through each net that a metal-only change edited, in one mode
# at one corner, for the change's record
#
# Run by OpenROAD on the changed layout as DEF with its SPEF:
#   MODE=full CORNER=slow NETS=edited_nets.txt DEF=... SPEF=... OUT=... openroad -exit change_paths.tcl
# A net without a timed path through it (a tie, say) gets "-".

set mode $::env(MODE)
set corner $::env(CORNER)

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

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file

set out [open $::env(OUT) w]
puts $out [join {mode corner net setup_ps setup_end hold_ps hold_end} \t]
foreach name $names {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        error "no net $name in the changed layout"
    }
    set row [list $mode $corner [get_full_name $net]]
    foreach delay {max min} {
        set ends [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends] && [get_property [lindex $ends 0] slack] ne "INF"} {
            set end [lindex $ends 0]
            lappend row [ps [$end slack]] [get_full_name [get_property $end endpoint]]
        } else {
            lappend row - -
        }
    }
    puts $out [join $row \t]
}
close $out
