# Clock trees, and the SRAMs' clock gates hung on the core_clk tree
source $::env(FLOW_DIR)/setup.tcl

# SRAM clock gates off the net
# The tree builder gives macros a tree of their own, which clocks them well before the registers that
# feed them and costs hold cells at every input. Each macro's clock gate stands beside it, and the gate,
# not the macro, is hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} { error "macro [inst_name $inst] has no clock gate" }
    set pin [$gate findITerm CLK]
    dict set macro_clocks $gate [$pin getNet]
    $pin disconnect
}

# Trees
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
# The clock muxes must not be copied, since every mode's clocks are generated at their outputs. The tree
# builder copies a gate that it meets behind a generated clock and builds nothing there if it may not, so
# core_clk and dp_clk stand at the scan clock muxes' outputs while the trees are built.
set clock_muxes [get_cells {u_clk_rst/u_*_scan/u_mux u_clk_rst/u_*_mux/u_or}]
set_dont_touch $clock_muxes
create_clock -name core_clk -period [get_property [get_clocks core_clk] period] [get_pins u_clk_rst/u_core_scan/u_mux/Y]
create_clock -name dp_clk -period [get_property [get_clocks dp_clk] period] [get_pins u_clk_rst/u_dp_scan/u_mux/Y]
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}[tree_options $::env(CTS_MAX_SKEW)]
unset_dont_touch $clock_muxes
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# Leaf nets of a tree: nets below the root, through the tree's buffers alone, that reach register clock pins
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] && ![string match ICG* $master]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

# Macro clock gates onto the tree above the leaf that their net had with a register nearest to them.
# At SS a gate takes about twice a tree buffer's delay from its clock to the macro, so the gate taps
# the tree MACRO_GATE_TAP_LEVELS buffers above that leaf, and the macro is clocked with the registers
# around it.
proc tap_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
dict for {gate root} $macro_clocks {
    set pin [$gate findITerm CLK]
    lassign [$gate getLocation] pin_x pin_y
    set best ""
    foreach net [leaf_nets $root] {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set tap [tap_above $best $::env(MACRO_GATE_TAP_LEVELS)]
    $pin connect $tap
    puts [format "%s clock from %s, above leaf %s %.1f um from its nearest pin" [inst_name $gate] [$tap getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

source $::env(FLOW_DIR)/spare_check.tcl
write_db $::env(STAGE_DIR)/tree.odb
