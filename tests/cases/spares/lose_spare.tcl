# The stages' spare check on a copy of a database without one spare cell: it must stop
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set lost [$block findInst $::env(SPARE_CASE_CELL)]
if {$lost eq "NULL"} { error "no cell $::env(SPARE_CASE_CELL) in $::env(STAGE_DB)" }
# Tie nets carry dont_touch, which forbids the disconnection
foreach iterm [$lost getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
$lost setDoNotTouch 0
odb::dbInst_destroy $lost
source $::env(FLOW_DIR)/spare_check.tcl
