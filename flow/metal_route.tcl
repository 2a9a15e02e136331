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
proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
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

# The checker also flags the held vias against the supply's, which it passes on ordinary nets, so only
# violations that name an edited net count here. The whole layout is checked again once it is spliced.
router_violations $stage_dir/route_drc.rpt
set violations 0
set file [open $stage_dir/route_drc.rpt]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source] && [string range $source 4 end] in $edited} {
            incr violations
            break
        }
    }
}
close $file
puts "Router violations on edited nets: $violations"
if {$violations} {
    error "the edited nets routed with $violations violations (see $stage_dir/route_drc.rpt)"
}
foreach name $edited {
    if {[[$block findNet $name] getWire] eq "NULL" && [llength [[$block findNet $name] getITerms]] > 1} {
        error "edited net $name has no wire"
    }
}
write_def $stage_dir/$::env(DESIGN_NAME).def
