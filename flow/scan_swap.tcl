# Scan flops in place of plain flops
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, with its enable on scan_en.
# Synchronizer first stages stay plain, so that no chain feeds a foreign signal into one; the
# glitch-free mux and reset synchronizer flops have an asynchronous set or reset and no scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [inst_name $inst]]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer first stages left plain"

# Test enables of the clock gates
# Every clock gate opens in shift, so that a chain shifts through groups whose enable reads 0. Synthesis
# ties the test enable of the gates that it infers low; they move to scan_en here, and a tie that is
# left with nothing to drive goes. The glitch-free muxes' gates are part of the muxes and stay shut in
# shift, where the scan clock mux bypasses them.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clk_rst/* [inst_name $inst]]} {
        lappend clock_gates $inst
    }
}
set connected 0
foreach inst $clock_gates {
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    $test_enable connect $scan_enable
    incr connected
}
foreach inst $clock_gates {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [inst_name $inst] has its test enable off scan_en"
    }
}
puts "Scan swap: [llength $clock_gates] clock gates with their test enable on scan_en, $connected of them moved from a tie"
