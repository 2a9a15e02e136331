# Spare cells still whole: as many as placement made, and each a spare (inputs on its cluster's ties,
# outputs open) unless the list of a metal change (SPARES_USED) names it as used
if {![info exists block]} {
    read_db $::env(STAGE_DB)
    set block [ord::get_db_block]
}
set expected [odb::dbIntProperty_find $block spare_cells]
if {$expected ne "NULL"} {
    set expected [$expected getValue]
} elseif {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    # A changed layout, read back from DEF, has lost placement's count, so the base's DEF gives it
    set expected $::env(SPARE_CELLS)
} else {
    error "the database records no spare cells"
}

# Cells that the change lists
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] \n] {
        set name [string trim [lindex [split $line #] 0]]
        if {$name ne ""} { lappend spares_used $name }
    }
    close $file
}

# Spare cells by cluster, and the nets of each cluster's ties
set spare_insts {}
set cluster_ties {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_[a-z0-9_]+$} [$inst getName] -> cluster]} continue
    lappend spare_insts $inst $cluster
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend cluster_ties $cluster [[$iterm getNet] getName]
        }
    }
}

# A gate or flop whose input has left its cluster's ties or whose output drives a net is used, and so
# is a tie whose net reaches a cell outside its cluster
set spares 0
set used {}
set faults {}
foreach {inst cluster} $spare_insts {
    set name [$inst getName]
    set tie [string match TIE* [[$inst getMaster] getName]]
    set reason ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || $reason ne ""} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set load [[$other getInst] getName]
                if {$load eq $name || ($tie && [regexp "^${cluster}_\[a-z0-9_\]+$" $load])} continue
                set reason "output $pin drives [string map {\\ {}} "[$net getName] ($load)"]"
                break
            }
            if {$reason eq "" && [llength [$net getBTerms]]} { set reason "output $pin drives port [$net getName]" }
        } elseif {$net eq "NULL"} {
            set reason "input $pin open"
        } elseif {![dict exists $cluster_ties $cluster] || [$net getName] ni [dict get $cluster_ties $cluster]} {
            set reason "input $pin on [string map {\\ {}} [$net getName]]"
        }
    }
    set listed [expr {$name in $spares_used}]
    if {$reason eq ""} {
        incr spares
        if {$listed} { lappend faults "$name listed but still a spare" }
    } else {
        lappend used $name
        if {!$listed} { lappend faults "$name used but not listed: $reason" }
    }
}
foreach name $spares_used {
    if {[$block findInst $name] eq "NULL" || ![regexp {^spare_[0-9]+_[0-9]+_} $name]} {
        lappend faults "$name listed but no spare cell"
    }
}
if {[llength [lsort -unique $spares_used]] != [llength $spares_used]} { lappend faults "a cell listed twice" }

set spare_total [expr {[llength $spare_insts] / 2}]
puts "Spare cells: $spare_total of $expected, $spares still spares, [llength $used] used"
if {$spare_total != $expected} { error "[expr {$expected - $spare_total}] spare cells lost" }
if {[llength $faults]} { error "spare cells changed: [join [lrange $faults 0 9] {, }]" }
