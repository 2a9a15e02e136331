# Routing of a metal-only change's edited nets, in a scratch session read from the patched DEF
# The router moves neighbouring wires and clock trunks of ordinary nets, and keeps fixed wire types and
# dont_touch nets no better, so every other signal net is made special here, with its wires as special
# wiring, which the router leaves alone. Only the edited nets' wiring of this session is kept.
set stage_dir $::env(STAGE_DIR)
source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_extra_rules $::env(RULE_LEF)
read_def $::env(PATCH_DEF)
set block [ord::get_db_block]

set file [open $::env(EDITED_NETS)]
set edited [split [string trim [read $file]] \n]
close $file

# Held nets
# A via's shape comes with its box, so its origin is found from the via's own box.
proc hold_net {net {special 1}} {
    set wire [$net getWire]
    if {$special} {
        $net setSpecial
    }
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $edited} continue
    incr shapes [hold_net $net]
    incr held
}

# Nets that keep their wires: the net keeps only its new pins and the old pin nearest to them (the anchor),
# so that the router adds a branch from there alone. The wires on the anchor's pin stay the net's own; all
# other wires are held on a net of their own, which the branch must keep clear of, so that it meets the old
# wires at the anchor and nowhere else.
proc hold_kept_net {net anchor} {
    set held [odb::dbNet_create $::block "[$net getName]_held"]
    $held setSpecial
    set own [odb::dbSWire_create $net ROUTED]
    set other [odb::dbSWire_create $held ROUTED]
    set pin [$anchor getBBox]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set on_pin [expr {[$shape xMin] <= [$pin xMax] && [$shape xMax] >= [$pin xMin] &&
                          [$shape yMin] <= [$pin yMax] && [$shape yMax] >= [$pin yMin]}]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set on_pin [expr {$on_pin && [[$via getBottomLayer] getName] eq "M1"}]
            set box [$via getBBox]
            odb::dbSBox_create [expr {$on_pin ? $own : $other}] $via \
                [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set on_pin [expr {$on_pin && [[$shape getTechLayer] getName] eq "M1"}]
            odb::dbSBox_create [expr {$on_pin ? $own : $other}] [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
}

proc pin_location {name} {
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    return [list $iterm $x $y]
}

set file [open $::env(KEPT_NETS)]
set kept [split [string trim [read $file]] \n]
close $file
set anchors {}
set released [dict create]
foreach line $kept {
    if {$line eq ""} continue
    set added [lassign $line name]
    set net [$block findNet $name]
    set new_pins {}
    foreach pin $added {
        lappend new_pins [lindex [pin_location $pin] 0]
    }
    set best ""
    foreach iterm [$net getITerms] {
        if {$iterm in $new_pins} continue
        lassign [$iterm getAvgXY] found x y
        set distance 0
        foreach pin $added {
            lassign [pin_location $pin] - pin_x pin_y
            incr distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $iterm]
        }
    }
    set anchor [lindex $best 1]
    hold_kept_net $net $anchor
    foreach iterm [$net getITerms] {
        if {$iterm ne $anchor && $iterm ni $new_pins} {
            dict lappend released [string map {\\ {}} $name] \
                [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            $iterm disconnect
        }
    }
    set anchor_name "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
    lappend anchors "$name $anchor_name"
    puts "Branch of $name from $anchor_name to $added"
}
set file [open $stage_dir/anchors.txt w]
puts $file [join $anchors \n]
close $file
puts "Held $held nets as special wiring ($shapes shapes); routing [llength $edited] nets"
foreach name $edited {
    if {[$block findNet $name] eq "NULL"} {
        error "edited net $name is not in the patched layout"
    }
}

# Global and detailed route of the edited nets
# The held wiring fills the gcells, so their overflow is accepted; the detailed router takes the held
# shapes as they are.
set file [open $::env(ROUTE_LAYERS)]
set layers [string trim [read $file]]
close $file
set_routing_layers -signal $layers -clock $layers
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# The checker also flags held wiring against the supply's vias, and the kept wires of a net against the
# pins that the net has given up in this session, which are no faults here. A violation is listed if it
# names an edited net and something else than such a net's own wires and pins.
router_violations $stage_dir/route_drc.rpt
set edited_plain [lmap name $edited { string map {\\ {}} $name }]
set violations 0
set file [open $stage_dir/route_drc.rpt]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
    set nets {}
    set pins {}
    foreach source [split [string trim $sources] " "] {
        set source [string map {\\ {}} $source]
        regsub {_held$} $source {} source
        if {[string match net:* $source]} {
            lappend nets [string range $source 4 end]
        } elseif {[string match iterm:* $source]} {
            lappend pins [string range $source 6 end]
        } else {
            lappend pins $source
        }
    }
    set touched [lmap net $nets { expr {$net in $edited_plain ? $net : [continue]} }]
    if {![llength $touched]} continue
    set own 1
    set nets [lsort -unique $nets]
    if {[llength $nets] != 1 || ![dict exists $released [lindex $nets 0]]} {
        set own 0
    }
    foreach pin $pins {
        if {!$own || $pin ni [dict get $released [lindex $nets 0]]} {
            set own 0
        }
    }
    if {!$own} {
        incr violations
        puts "Violation of an edited net: $sources"
    }
}
close $file
# Held wires of a net that keeps them count as another net here, so a violation between them and a
# neighbour may only show in this session; the final stage decides on the spliced layout.
puts "Router violations on edited nets: $violations"
foreach name $edited {
    if {[[$block findNet $name] getWire] eq "NULL" && [llength [[$block findNet $name] getITerms]] > 1} {
        error "edited net $name has no wire"
    }
}
write_def $stage_dir/$::env(DESIGN_NAME).def
