# One spare of the base put to use as a change would, written as DEF, then the stages' spare check, which
# must accept the cell with the list SPARE_CASE_LIST and stop on it without a list
#   input CELL PIN: the pin moves from its tie to the output net of the nearest register
#   output CELL PIN: the output pin takes over the D input of the nearest register
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
lassign $::env(SPARE_CASE_EDIT) edit cell pin
set spare [$block findInst $cell]
if {$spare eq "NULL"} { error "no cell $cell in $::env(STAGE_DB)" }

# Nearest register
lassign [$spare getLocation] x y
set best ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[$inst findITerm D] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} continue
    lassign [$inst getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
}
set register [lindex $best 1]

# Spares and their tie nets carry dont_touch, which forbids a new connection
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
if {$edit eq "input"} {
    set iterm [$spare findITerm $pin]
    set net [[$register findITerm QN] getNet]
    $iterm disconnect
    $iterm connect $net
} elseif {$edit eq "output"} {
    set load [$register findITerm D]
    set net [odb::dbNet_create $block ${cell}_case]
    $load disconnect
    $load connect $net
    [$spare findITerm $pin] connect $net
} else {
    error "unknown edit $edit"
}
puts "$edit of $cell: [$net getName] of [$register getName]"

write_def $::env(CASE_DEF)
if {[info exists ::env(SPARE_CASE_LIST)] && $::env(SPARE_CASE_LIST) ne ""} {
    set ::env(SPARES_USED) $::env(SPARE_CASE_LIST)
    source $::env(FLOW_DIR)/spare_check.tcl
    puts "The spare check accepted $cell as listed in $::env(SPARE_CASE_LIST)"
}
set ::env(SPARES_USED) ""
source $::env(FLOW_DIR)/spare_check.tcl
