# Scan chains by clock gate and location
# Chains stay inside one clock domain, so that no lockup latch is needed. Each domain gets at least one
# chain and the rest go where chains are longest; inside a domain the groups of flops behind one clock
# gate are cut into strips by x, and each chain runs down one half of its strip and back up the other,
# so that it starts and ends near the scan pins on the north edge. A hop from one gate's group to the
# next costs hold cells in front of a scan input, because the two groups' clocks arrive apart.

# Domain of a clock net: the scan clock mux found behind its buffers and clock gates
proc clock_domain {net} {
    if {$net eq "NULL"} { return "" }
    if {[info exists ::net_domain($net)]} { return $::net_domain($net) }
    set domain ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^u_clk_rst/u_(\w+)_scan/u_mux$} [inst_name $driver] -> domain]} break
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set domain [clock_domain [$input getNet]]
                break
            }
        }
    }
    set ::net_domain($net) $domain
    return $domain
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} { error "scan flop [inst_name $inst] has no domain clock" }
    dict lappend flops $domain $inst
}

# Chains for each domain: one each, then to the domain with the longest chains
set chain_count $::env(SCAN_CHAINS)
set domains [lsort [dict keys $flops]]
if {[llength $domains] > $chain_count} { error "[llength $domains] domains for $chain_count chains" }
foreach domain $domains { dict set chains_of $domain 1 }
for {set spare [expr {$chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    foreach domain $domains {
        set length [expr {double([llength [dict get $flops $domain]]) / [dict get $chains_of $domain]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $inst
}
# Bands of 5.4 um, walked in turn east and west
proc snake {points downward} {
    set keyed {}
    foreach point $points {
        lassign $point x y item
        set band [expr {int(floor($y / 5.4))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$downward ? -$band : $band}] $along $item]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

# Clock gate of a flop: the gate that drives its clock net, or none
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Groups in chain order: the flops of one clock gate stay together, at their middle, so that a chain
# crosses from one gate's group to the next a few times rather than at every other flop. Flops without
# a gate are groups of one.
proc flop_groups {insts} {
    set groups {}
    set singles 0
    foreach inst $insts {
        set gate [clock_gate $inst]
        if {$gate eq ""} {
            set gate single[incr singles]
        }
        dict lappend groups $gate [location $inst]
    }
    set result {}
    dict for {gate points} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set count [llength $points]
        lappend result [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [list $gate $points]]
    }
    return $result
}

# Flops of a list of groups in order, each group walked by its own snake
proc group_flops {groups} {
    set order {}
    foreach group $groups {
        lassign $group gate points
        lappend order {*}[lmap inst [snake $points 0] { list $gate $inst }]
    }
    return $order
}

set chain_index 0
set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s %11s  %s" chain domain flops "gate hops" "first / last"]
foreach domain $domains {
    set groups [lsort -index 0 -real [flop_groups [dict get $flops $domain]]]
    set parts [dict get $chains_of $domain]
    set total [llength [dict get $flops $domain]]

    # Strips of equal flop count: the groups in order of x, cut at the flop counts of an even split, so
    # that a group is parted only where a strip ends
    set order {}
    foreach group $groups {
        lassign [lindex $group 2] gate points
        foreach point $points {
            lappend order [list $gate $point]
        }
    }
    set strips {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last [expr {($part + 1) * $total / $parts - 1}]
        set pieces {}
        foreach entry [lrange $order $first $last] {
            dict lappend pieces [lindex $entry 0] [lindex $entry 1]
        }
        set strip {}
        dict for {gate points} $pieces {
            set piece_x 0.0
            set piece_y 0.0
            foreach point $points {
                set piece_x [expr {$piece_x + [lindex $point 0]}]
                set piece_y [expr {$piece_y + [lindex $point 1]}]
            }
            set piece_count [llength $points]
            lappend strip [list [expr {$piece_x / $piece_count}] [expr {$piece_y / $piece_count}] [list $gate $points]]
        }
        lappend strips $strip
    }

    foreach strip $strips {
        set half [expr {[llength $strip] / 2}]
        set order [group_flops [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] \
            [snake [lrange $strip $half end] 0]]]
        set hops 0
        set previous ""
        foreach entry $order {
            set gate [lindex $entry 0]
            if {$previous ne "" && $gate ne $previous && !([string match single* $gate] && [string match single* $previous])} {
                incr hops
            }
            set previous $gate
        }
        set order [lmap entry $order { lindex $entry 1 }]

        # scan_in gate, flop to flop, scan_out gate
        set in_gate [$block findInst u_scan_in_and_$chain_index]
        set out_gate [$block findInst u_scan_out_and_$chain_index]
        if {$in_gate eq "NULL" || $out_gate eq "NULL"} { error "scan gates of chain $chain_index are missing" }
        set link [[$in_gate findITerm Y] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block scan_in_chain_$chain_index]
            [$in_gate findITerm Y] connect $link
        }
        foreach inst $order {
            [$inst findITerm SI] connect $link
            set output [$inst findITerm QN]
            set link [$output getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block [inst_name $inst]_scan_out]
                $output connect $link
            }
        }
        set test_mode [[$block findBTerm test_mode] getNet]
        foreach pin {A B} {
            set input [$out_gate findITerm $pin]
            set tie_net [$input getNet]
            if {$tie_net eq $test_mode} continue
            $input disconnect
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                set tie [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
            $input connect $link
            break
        }
        puts $report [format "%-6d %-6s %7d %11d  %s / %s" $chain_index $domain [llength $order] $hops \
            [string map {\\ ""} [inst_name [lindex $order 0]]] [string map {\\ ""} [inst_name [lindex $order end]]]]
        incr chain_index
    }
}
close $report
