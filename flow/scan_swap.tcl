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
