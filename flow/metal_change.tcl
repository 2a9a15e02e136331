# Metal-only change: the net edits of a patch on the base's routed layout
# Every cell keeps its master and place. A net that an edit only adds pins to keeps its wires, and only its
# new pins are routed to them. A net that loses a pin loses its wires and is routed again whole. Both are
# routed in a session of their own (flow/metal_route.tcl), which holds all other wiring.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

set edited_nets {}
set pins_added [dict create]
set pins_removed [dict create]

proc net_name {net} {
    expr {$net eq "NULL" ? "(open)" : [$net getName]}
}

# Names as the netlist writes them, without the database's escapes
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# One instance whose name matches a regular expression, or an error
proc find_instance {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp -- $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern: [lmap inst [lrange $found 0 4] { plain_name $inst }]"
    }
    return [lindex $found 0]
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[plain_name $inst] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc output_pin {inst} {
    set outputs [lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "OUTPUT"} { set iterm } else continue
    }]
    if {[llength $outputs] != 1} {
        error "[plain_name $inst] has [llength $outputs] outputs"
    }
    return [lindex $outputs 0]
}

proc pin_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

# A pin that leaves or joins a net; a pin that comes back undoes its earlier move
proc note_pin {kind net pin} {
    set other [expr {$kind eq "added" ? "removed" : "added"}]
    upvar #0 pins_$kind recorded pins_$other undone
    if {[dict exists $undone $net] && $pin in [dict get $undone $net]} {
        dict set undone $net [lsearch -all -inline -not -exact [dict get $undone $net] $pin]
    } else {
        dict lappend recorded $net $pin
    }
}

# Moves one pin to another net (NULL leaves it open). Spares and revision ties are dont_touch, which
# forbids a new connection, so the flag is lifted for the edit and set again after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held_nets {}
    foreach touched [list $old $net] {
        if {$touched eq "NULL"} continue
        if {[$touched isDoNotTouch]} {
            lappend held_nets $touched
            $touched setDoNotTouch 0
        }
        if {[$touched getName] ni $::edited_nets} {
            lappend ::edited_nets [$touched getName]
        }
    }
    set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
    if {$old ne "NULL"} {
        $iterm disconnect
        note_pin removed [$old getName] $pin
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        note_pin added [$net getName] $pin
    }
    $inst setDoNotTouch $held
    foreach touched $held_nets {
        $touched setDoNotTouch 1
    }
    puts "Edit [plain_name $inst]/[[$iterm getMTerm] getName]: [net_name $old] -> [net_name $net]"
}

# Patch commands

# The net on one cell's output moves to the output of another, which must drive nothing (a tie pair)
proc move_output {from_inst to_inst} {
    set from [output_pin $from_inst]
    set to [output_pin $to_inst]
    set net [$from getNet]
    if {$net eq "NULL"} {
        error "[plain_name $from_inst] drives no net"
    }
    set open [$to getNet]
    if {$open ne "NULL" && [pin_count $open] > 1} {
        error "[plain_name $to_inst] drives [$open getName], which has other pins"
    }
    reconnect $from NULL
    if {$open ne "NULL"} {
        reconnect $to NULL
    }
    reconnect $to $net
}

proc move_driver {from_pattern to_pattern} {
    move_output [find_instance $from_pattern] [find_instance $to_pattern]
}

# Bit BIT of the metal revision set to VALUE: the bit's net moves to that tie of its pair
proc set_revision_bit {bit value} {
    set pattern "gen_metal_revision\[^0-9\]*$bit\[^0-9\].*u_tie_"
    set low [find_instance ${pattern}low$]
    set high [find_instance ${pattern}high$]
    set high_net [[output_pin $high] getNet]
    set now [expr {$high_net ne "NULL" && [pin_count $high_net] > 1}]
    if {$now == $value} {
        error "metal revision bit $bit is already $value"
    }
    if {$value} {
        move_output $low $high
    } else {
        move_output $high $low
    }
}

# A gate put between a load and its driver: the load's pin moves to NET, which the gate drives, and the
# gate's input takes the load's old net
proc insert_after {load_pattern load_pin gate_pattern gate_pin net_name} {
    set load [find_pin [find_instance $load_pattern] $load_pin]
    set old [$load getNet]
    if {$old eq "NULL"} {
        error "[plain_name [$load getInst]]/$load_pin is open"
    }
    reconnect [find_pin [find_instance $gate_pattern] $gate_pin] $old
    reconnect $load [find_net $net_name]
}

# A net by its name, with or without the database's escapes
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    foreach net [$::block getNets] {
        if {[plain_name $net] eq $name} {
            return $net
        }
    }
    error "no net $name"
}

# An input pin onto a net, such as a spare's input taken from its tie to a signal
proc connect_pin {pattern pin net_name} {
    reconnect [find_pin [find_instance $pattern] $pin] [find_net $net_name]
}

# An input pin tied again, to the nearest tie cell of VALUE outside the metal revision; a spare takes a
# tie of its own cluster (spare_ROW_COLUMN_*) where there is one
proc tie_pin {pattern pin value} {
    set inst [find_instance $pattern]
    set iterm [find_pin $inst $pin]
    lassign [$inst getLocation] x y
    set cluster ""
    if {[string match spare_* [$inst getName]]} {
        set cluster [join [lrange [split [$inst getName] _] 0 2] _]_*
    }
    set kind [expr {$value ? "TIEHI*" : "TIELO*"}]
    set best ""
    foreach tie [$::block getInsts] {
        if {![string match $kind [[$tie getMaster] getName]]} continue
        if {[info exists ::env(REVISION_TIES)] && [string match $::env(REVISION_TIES) [plain_name $tie]]} continue
        set net [[output_pin $tie] getNet]
        if {$net eq "NULL"} continue
        lassign [$tie getLocation] tie_x tie_y
        set rank [list [expr {$cluster eq "" || ![string match $cluster [$tie getName]]}] \
            [expr {abs($tie_x - $x) + abs($tie_y - $y)}]]
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0] ||
            ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
            set best [concat $rank [list $net]]
        }
    }
    if {$best eq ""} {
        error "no tie cell of value $value"
    }
    reconnect $iterm [lindex $best 2]
}

# The net on a cell's output, made if the output is open; its name is returned
proc output_net {pattern {name ""}} {
    set iterm [output_pin [find_instance $pattern]]
    if {[$iterm getNet] ne "NULL"} {
        return [[$iterm getNet] getName]
    }
    if {$name eq ""} {
        set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    }
    reconnect $iterm [odb::dbNet_create $::block $name]
    return $name
}

# Layers on which the edited nets are routed, M2 to M7 unless the patch names fewer; each layer left out
# keeps the base's masks
set route_layers [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
proc route_on_layers {low high} {
    set ::route_layers [list $low $high]
}

# Clock trees
# Each domain's tree starts at its scan clock mux, through which the functional clock passes too.
set clock_roots {
    frl_clk u_clk_rst/u_frl_scan/u_mux
    core_clk u_clk_rst/u_core_scan/u_mux
    dp_clk u_clk_rst/u_dp_scan/u_mux
    cfg_clk u_clk_rst/u_cfg_scan/u_mux
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Leaves of a domain's tree that no clock gate stands above: nets reached from the root through buffers
# and pairs of inverters alone, each with register clock pins on it
proc ungated_leaves {domain} {
    set root [$::block findInst [dict get $::clock_roots $domain]]
    if {$root eq "NULL"} {
        error "no clock root for $domain"
    }
    set leaves {}
    set queue [list [list [[output_pin $root] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set next [[output_pin $inst] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$inverted ^ [string match INV* $master]}]]
                }
            } elseif {[is_register $inst] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The ungated leaf of a domain whose nearest register lies closest to a point
proc nearest_ungated_leaf {domain x y} {
    set best ""
    foreach net [ungated_leaves $domain] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![is_register [$iterm getInst]]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net [$iterm getInst]]
            }
        }
    }
    if {$best eq ""} {
        error "$domain has no ungated leaf"
    }
    return $best
}

# A spare flop's clock taken from its tie onto the nearest ungated leaf of a domain
proc hang_clock {pattern domain} {
    set flop [find_instance $pattern]
    set clock ""
    foreach iterm [$flop getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock $iterm
        }
    }
    if {$clock eq ""} {
        error "[plain_name $flop] has no clock pin"
    }
    lassign [$flop getLocation] x y
    lassign [nearest_ungated_leaf $domain $x $y] distance leaf neighbour
    puts [format "Clock of %s: leaf %s of %s, %.2f um from %s" [plain_name $flop] [$leaf getName] $domain \
        [expr {$distance / double($::dbu)}] [plain_name $neighbour]]
    reconnect $clock $leaf
}

# The base's router violations, which the changed layout may not exceed
set file [open $::env(STAGE_DIR)/base_violations.txt w]
puts $file [router_violations $::env(STAGE_DIR)/base_drc.rpt]
close $file

# The patch
source $::env(PATCH)

# Nets left without pins are removed. A net that lost a pin is routed again whole; one that only gained
# pins keeps its wires and is listed with its new pins.
set routed {}
set kept {}
foreach name $edited_nets {
    set net [$block findNet $name]
    if {[pin_count $net] == 0} {
        puts "Removed net $name"
        odb::dbNet_destroy $net
        continue
    }
    set removed [expr {[dict exists $pins_removed $name] ? [dict get $pins_removed $name] : {}}]
    set added [expr {[dict exists $pins_added $name] ? [dict get $pins_added $name] : {}}]
    if {![llength $removed] && ![llength $added]} {
        continue
    }
    if {[$net getWire] ne "NULL" && ![llength $removed]} {
        puts "Kept the wires of $name, new pins: $added"
        lappend kept "$name $added"
    } elseif {[$net getWire] ne "NULL"} {
        puts "Routing $name again: it lost [join $removed {, }]"
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $name
}
if {![llength $routed]} {
    error "the patch edits no net"
}
set file [open $::env(STAGE_DIR)/edited_nets.txt w]
puts $file [join $routed \n]
close $file
set file [open $::env(STAGE_DIR)/kept_nets.txt w]
puts $file [join $kept \n]
close $file
set file [open $::env(STAGE_DIR)/route_layers.txt w]
puts $file [join $route_layers -]
close $file
puts "Edited nets: [llength $routed]"
write_stage
