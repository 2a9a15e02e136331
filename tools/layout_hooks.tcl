# Steps of the layout flow that use the router's own commands and options, which OpenROAD lacks.
# flow/setup.tcl sources this file; another router needs its own version of these procs.

# Options of clock_tree_synthesis beyond OpenROAD's: the bound on skew, without which the tree
# builder spends skew on timing
proc tree_options {max_skew} {
    list -max_skew $max_skew
}

# Extracted parasitics handed straight to the timer
proc extract_for_timing {} {
    extract_parasitics -for_timing
}

# Router violations of the wires as they stand, counted from the checker's report
proc router_violations {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# Opens, dead ends and rings of the signal wiring
proc wiring_faults {} {
    check_wiring
}

# Rounds of setup, hold and slew repair on extracted wires, each routed and extracted again and taken
# back if it loses
proc routed_repair {rounds setup_margin hold_margin drc_report} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -output_drc $drc_report]
}

# Extraction rules for every later extraction, and for the wire estimates too
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Rules beyond the technology LEF (a LEF of further layer rules), for the router and its checker
proc read_extra_rules {lef} {
    read_rule_lef $lef
}
