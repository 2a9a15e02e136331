# Port slacks of rajang_pcon in one mode and corner, flat (SIDE=block) or through its timing model (SIDE=abstract)

set side $::env(SIDE)
set out $::env(OUT)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# Clock arrival at a pin, relative to the clock's edge: {clock {min|max {rise|fall ps}}}
proc clock_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
                set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
                if {[dict exists $found $clock $side $source_edge]} {
                    set time [tcl::mathfunc::$side $time [dict get $found $clock $side $source_edge]]
                }
                dict set found $clock $side $source_edge $time
            }
            $paths finish
        }
    }
    return $found
}

# Worst setup and hold slack of the paths from each input and to each output, clock sources left out
proc write_port_slacks {file} {
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    set report [open $file w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $sources} continue
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            set worst ""
            foreach end [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend slacks [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
        }
        puts $report "$name [join $slacks { }]"
    }
    close $report
}

if {$side eq "block"} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # The timer passes no edge through a clock gate whose test enable is held at 1, so in shift the registers
    # behind the gates would go untimed, where sign-off and the router time them. scan_en is left free, as for
    # the clock targets: it changes no clock path, and the flops' checks do not depend on it.
    if {$::env(MODE) eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    write_port_slacks $out/block.slacks

    # Insertion delay of each clock at its registers: mean, least and greatest of the midway arrivals, and the
    # latest late arrival
    set report [open $out/insertion.txt w]
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $pins]} continue
        set times [lmap {pin corners} $pins { sta::time_sta_ui [lindex [dict values $corners] 0] }]
        set latest 0.0
        foreach pin [dict keys $pins] {
            set arrivals [clock_arrivals $pin]
            if {[dict exists $arrivals $name max rise]} {
                set latest [expr {max($latest, [dict get $arrivals $name max rise])}]
            }
        }
        puts $report [format "%s %d %.1f %.1f %.1f %.1f" $name [llength $times] \
            [sta::time_sta_ui [lindex [dict values $means] 0]] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $latest]
    }
    close $report

    # Port budgets as a wrapper sees them
    # The constraints as read are replayed in a child interpreter whose queries return tagged names. Commands on
    # inner pins, cells or nets are dropped, and a generated clock gives way to its master, whose port the model's
    # arcs name. A port delay counted from a register's clock arrival (-reference_pin) counts from the clock port
    # instead: the register's arrival is added to an input's delay and taken off an output's, the late one for
    # -max and the early one for -min. For an output the timer pairs the reference register's late arrival with
    # the early source latency of a generated clock and gives back the difference as reconvergence pessimism,
    # which comes to the same.
    write_sdc -digits 4 $out/block.sdc
    set file [open $out/block.sdc]
    set text [read $file]
    close $file

    set replay [interp create]
    foreach {query tag} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net get_lib_cells lib_cell
                         get_lib_pins lib_pin} {
        $replay eval [list proc $query {args} "lmap name \[lindex \$args end\] { list $tag \$name }"]
    }
    $replay eval { proc list {args} { concat {*}$args } }
    set ::budget_lines {}
    set ::masters {}
    set ::uncertainties {}
    $replay alias current_design ::replay_skip
    $replay alias unknown ::replay_command
    proc replay_skip {args} {}

    proc master_of {clock} {
        expr {[dict exists $::masters $clock] ? [dict get $::masters $clock] : $clock}
    }

    proc object_text {objects} {
        set words [lmap object $objects {
            lassign $object tag name
            if {$tag eq "clock" && [dict exists $::masters $name]} { set name [dict get $::masters $name] }
            string cat "\[get_${tag}s {" $name "}\]"
        }]
        expr {[llength $words] == 1 ? [lindex $words 0] : "\[list [join $words { }]\]"}
    }

    proc replay_command {command args} {
        # create_generated_clock -name G ... -master_clock M ...
        if {$command eq "create_generated_clock"} {
            set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
            set master [lindex [lindex $args [expr {[lsearch -exact $args -master_clock] + 1}] 0] 1]
            dict set ::masters $name $master
            return
        }
        if {$command eq "set_clock_uncertainty" && [llength $args] == 3} {
            lassign $args check value name
            dict set ::uncertainties $name $check $value
            lappend ::budget_lines [list uncertainty $name $check $value]
            return
        }
        # A crossing between two clocks that share one master port is inside the block: the wrapper, which
        # sees one clock there, would take it for every path of that clock
        set ends {}
        foreach flag {-from -to} {
            set index [lsearch -exact $args $flag]
            if {$index < 0} continue
            set clocks {}
            foreach object [lindex $args [expr {$index + 1}]] {
                if {[lindex $object 0] eq "clock"} { lappend clocks [lindex $object 1] }
            }
            dict set ends $flag $clocks
        }
        if {[dict size $ends] == 2} {
            foreach from [dict get $ends -from] {
                foreach to [dict get $ends -to] {
                    if {$from ne $to && [master_of $from] eq [master_of $to]} return
                }
            }
        }

        set reference ""
        set words {}
        set skip 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word eq "-reference_pin"} {
                incr index
                set reference [lindex [lindex $args $index] 0 1]
                continue
            }
            set tags [lsort -unique [lmap object $word { expr {[llength $object] == 2 ? [lindex $object 0] : "none"} }]]
            if {[llength $word] && "none" ni $tags && [lsearch -regexp $tags {^(pin|cell|net|lib_cell|lib_pin)$}] < 0} {
                lappend words [object_text $word]
            } elseif {[llength $word] && "none" ni $tags} {
                set skip 1
            } else {
                lappend words [list $word]
            }
        }
        if {$skip} return
        if {$reference ne ""} {
            set clock [lindex [lindex $args [expr {[lsearch -exact $args -clock] + 1}]] 0 1]
            lappend ::budget_lines [list referenced $command $reference $clock $words]
        } else {
            lappend ::budget_lines [list plain "$command [join $words { }]"]
        }
    }
    $replay eval [string map [list "\\\n" " "] $text]
    interp delete $replay

    set budgets [open $out/budgets.sdc w]
    foreach line $::budget_lines {
        switch [lindex $line 0] {
            plain {
                puts $budgets [lindex $line 1]
            }
            uncertainty {
                # A generated clock must carry its master's uncertainty, which then serves for both
                lassign $line - name check value
                if {[dict exists $::masters $name]} {
                    set master [dict get $::masters $name]
                    if {![dict exists $::uncertainties $master $check] || [dict get $::uncertainties $master $check] != $value} {
                        error "clock $name has another $check uncertainty than its master $master"
                    }
                } else {
                    puts $budgets "set_clock_uncertainty $check $value $name"
                }
            }
            referenced {
                lassign $line - command reference clock words
                set value [lindex $words 0]
                set clock_edge [expr {"-clock_fall" in $words ? "fall" : "rise"}]
                set arrivals [clock_arrivals [get_pins $reference]]
                set early [dict get $arrivals $clock min $clock_edge]
                set late [dict get $arrivals $clock max $clock_edge]
                set offset [expr {"-max" in $words ? $late : $early}]
                set value [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
                puts $budgets "$command [format %.4f $value] [join [lrange $words 1 end] { }]"
            }
        }
    }
    close $budgets
} else {
    read_verilog $::env(WRAPPER)
    link_design $::env(DESIGN)_wrapper
    read_sdc $::env(BUDGETS)
    set_propagated_clock [all_clocks]
    write_port_slacks $out/abstract.slacks
}
