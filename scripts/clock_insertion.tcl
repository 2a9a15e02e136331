# Insertion delay of frl_clk and dp_clk from their pins, in one mode at one corner
#   MODE=full CORNER=slow LIB_FILES=... NETLIST=... SPEF=... CONSTRAINTS_DIR=... sta -no_init -exit clock_insertion.tcl

set mode $::env(MODE)
set clocks [dict get {
    full {frl_clk dp_clk}
    half {frl_clk dp_clk}
    shift {scan_frl_clk scan_dp_clk}
} $mode]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rajang_pcon
# The mode's SDC without driving cells, as the Liberty views are written, so that the figures start at
# the pin. Early arrivals carry its early derate and late ones its late derate.
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc

# In shift the timer passes no edge through a clock gate whose test enable is held at 1, which would
# leave the registers behind the gates out. scan_en changes no clock path, so it is left free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Early and late arrival of the rising edge at every register clock pin
proc arrival {pin side clock} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            lappend found [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        }
    }
    $paths finish
    return $found
}

# The registers that take the FRL lanes and drive the DP lanes
set port_cells {}
if {$mode ne "shift"} {
    foreach cell [sta::get_fanout -from [get_ports {frl_rx_data[*] frl_rx_valid[*]}] -flat -endpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
    foreach cell [sta::get_fanin -to [get_ports {dp_tx_data[*]}] -flat -startpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
}

proc report {label early late} {
    lassign [lindex [lsort -real -index 0 $early] 0] first first_pin
    lassign [lindex [lsort -real -index 0 $late] end] last last_pin
    puts [format "%-28s %6d %8.1f %8.1f  earliest %s, latest %s" $label [llength $late] $first $last $first_pin $last_pin]
}

sta::worst_slack_cmd max
puts [format "%-28s %6s %8s %8s  %s" clock sinks "min ps" "max ps" "mode $mode, corner $::env(CORNER)"]
set failed 0
foreach clock $clocks {
    foreach group {all port} {
        set early($group) {}
        set late($group) {}
    }
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set groups [expr {[dict exists $port_cells [get_full_name [$pin instance]]] ? {all port} : {all}}]
        set times [arrival $pin min $clock]
        if {[llength $times]} {
            foreach group $groups { lappend early($group) [list [tcl::mathfunc::min {*}$times] $name] }
        }
        set times [arrival $pin max $clock]
        if {[llength $times]} {
            foreach group $groups { lappend late($group) [list [tcl::mathfunc::max {*}$times] $name] }
        }
    }
    if {![llength $early(all)] || ![llength $late(all)]} {
        puts "$clock reaches no register"
        incr failed
        continue
    }
    report $clock $early(all) $late(all)
    if {[llength $late(port)]} {
        report "$clock, port registers" $early(port) $late(port)
    }
}
exit [expr {$failed ? 1 : 0}]
