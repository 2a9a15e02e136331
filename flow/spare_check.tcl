# Spare cells still whole: as many as placement made, inputs on their cluster's ties, outputs open
set expected [odb::dbIntProperty_find $block spare_cells]
if {$expected eq "NULL"} { error "the database records no spare cells" }
set expected [$expected getValue]
set spares 0
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spares
    set prefix [join [lrange [split $name _] 0 2] _]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            set tie [string match TIE* [[$inst getMaster] getName]]
            if {!$tie && $net ne "NULL"} { lappend faults "$name output [[$iterm getMTerm] getName] drives [$net getName]" }
            if {$tie && ($net eq "NULL" || ![string match ${prefix}_* [$net getName]])} {
                lappend faults "$name lost its cluster net"
            }
        } elseif {$net eq "NULL" || ![string match ${prefix}_* [$net getName]]} {
            lappend faults "$name input [[$iterm getMTerm] getName] is off its cluster's ties"
        }
    }
}
puts "Spare cells: $spares of $expected"
if {$spares != $expected} { error "[expr {$expected - $spares}] spare cells lost" }
if {[llength $faults]} { error "spare cells changed: [join [lrange $faults 0 9] {, }]" }
