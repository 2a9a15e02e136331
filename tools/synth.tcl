# Synthesis of the block at the slow corner, run by make with the variables of flow/config
set top $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)

# Libraries: LVT first, the macros' Liberty last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(CLOCK_GATE_CELL)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)
set_flatten_separator /
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

# Registers keep their names and polarity, so that the sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Clock gates for register groups that share a load enable
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) -max_bits $::env(CLOCK_GATE_MAX_BITS) \
    -except $::env(CLOCK_GATE_EXCEPT)

# The scan gates at the block edge drive nothing until the chains are stitched
set_dont_touch [get_cells {u_scan_in_and_* u_scan_out_and_*}]

# Both ties of each metal revision bit stay, the unused one too, for a metal-only change to move the net
set_dont_touch [get_cells {u_regs/*/u_tie_*}]

synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_cell_usage > $out_dir/synth_cells.rpt
write_netlist -flat -paths $out_dir/$top.v
# Hints for the equivalence check, which pair each inferred clock gate with its enable
write_hints $out_dir/hints

# Cells by unit and threshold voltage
set units {}
set total 0
set slvt 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    set vt [lindex [split [get_property $cell ref_name] _] end]
    dict incr units $unit
    dict incr units "$unit $vt"
    incr total
    if {$vt eq "SL"} { incr slvt }
}
set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s" unit cells LVT RVT SLVT]
foreach unit [lsort [dict keys $units]] {
    if {[llength $unit] > 1} continue
    set row [list $unit [dict get $units $unit]]
    foreach vt {L R SL} {
        lappend row [expr {[dict exists $units "$unit $vt"] ? [dict get $units "$unit $vt"] : 0}]
    }
    puts $report [format "%-12s %8d %8d %8d %8d" {*}$row]
}
set slvt_pct [expr {100.0 * $slvt / $total}]
puts $report [format "%-12s %8d   SLVT %.1f%% of cells" total $total $slvt_pct]
close $report

if {$slvt_pct > $::env(SLVT_LIMIT_PCT)} {
    error [format "SLVT cells are %.1f%% of the netlist, over the limit of %s%%" $slvt_pct $::env(SLVT_LIMIT_PCT)]
}
