# Spare cells for metal-only changes, in clusters on a grid over the standard-cell area
# Each cluster stands at the middle of its tile, or just outside the macro and halo that cover that
# point. Inputs are tied to the cluster's own ties and outputs stay open. Gates and ties are kept out
# of repair and sizing. The flops are left free, because a fixed flop stops the clock tree builder,
# and their clock pins are tied low.

set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set tile_x [expr {[$core dx] / double($columns)}]
set tile_y [expr {[$core dy] / double($rows)}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height dy]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Masters of a cluster, one line of cells per placement row
set lines {}
set cluster_width 0
foreach line $::env(SPARE_LINES) {
    set masters {}
    set width 0
    foreach entry [split $line ,] {
        lassign [split $entry :] kind name
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spare master $name not found" }
        lappend masters $kind $master
        incr width [$master getWidth]
    }
    lappend lines $masters
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $lines] * $row_height}]
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]

# Macros with their halos, and the clearance a cluster keeps from them
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set clear_x [expr {$cluster_width / 2 + round($::env(SPARE_CLEARANCE) * $dbu)}]
set clear_y [expr {$cluster_height / 2 + round($::env(SPARE_CLEARANCE) * $dbu)}]
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc blocked {x y} {
    foreach box $::blockages {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $::clear_x && $x < $x1 + $::clear_x && $y > $y0 - $::clear_y && $y < $y1 + $::clear_y} {
            return $box
        }
    }
    return ""
}

# Cluster middles
# A point under a macro moves west, east or north past the halo, whichever is nearest and free.
# Where that lands within half a tile of another cluster, the tile is left to that one, whose reach
# covers the tile's few registers beside the macro.
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $tile_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $tile_y)}]
        set box [blocked $x $y]
        if {$box ne ""} {
            lassign $box x0 y0 x1 y1
            set best ""
            foreach candidate [list [list [expr {$x0 - $clear_x}] $y] [list [expr {$x1 + $clear_x}] $y] \
                                   [list $x [expr {$y1 + $clear_y}]]] {
                lassign $candidate cx cy
                if {$cx - $clear_x < [$core xMin] || $cx + $clear_x > [$core xMax] || [blocked $cx $cy] ne ""} continue
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best eq ""} { error "no free place for spare cluster $column $row" }
            lassign $best x y

            set near 0
            foreach {other_column other_row other_x other_y} $centres {
                if {hypot($x - $other_x, $y - $other_y) < min($tile_x, $tile_y) / 2} { set near 1 }
            }
            if {$near} {
                puts "Spare cluster $column $row left out: its tile lies under a macro, beside another cluster"
                continue
            }
        }
        lappend centres $column $row $x $y
    }
}

# Rows by their lower edge, for the orientation of each line
set row_orient {}
foreach site_row [$block getRows] {
    dict set row_orient [[$site_row getBBox] yMin] [$site_row getOrient]
}

proc spare_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::spare_fixed $net
    return $net
}
proc spare_inst {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set high_pins $::env(SPARE_HIGH_PINS)
set spare_count 0
set spare_fixed {}
foreach {column row x y} $centres {
    set prefix spare_${column}_${row}
    set x0 [expr {[$core xMin] + (($x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set y0 ""
    foreach row_y [dict keys $row_orient] {
        set lines_there 1
        for {set line 1} {$line < [llength $lines]} {incr line} {
            if {![dict exists $row_orient [expr {$row_y + $line * $row_height}]]} { set lines_there 0 }
        }
        if {!$lines_there} continue
        set distance [expr {abs($row_y + $cluster_height / 2 - $y)}]
        if {$y0 eq "" || $distance < $y0_distance} {
            set y0 $row_y
            set y0_distance $distance
        }
    }

    # Ties at the start of the first line
    set low_net [spare_net ${prefix}_low]
    set high_net [spare_net ${prefix}_high]
    set tie_x $x0
    foreach {kind master net} [list tie_low $tie_low $low_net tie_high $tie_high $high_net] {
        set tie [spare_inst $master ${prefix}_$kind $tie_x $y0]
        lappend spare_fixed $tie
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { [$tie findITerm [$mterm getName]] connect $net }
        }
        set tie_x [expr {$tie_x + [$master getWidth]}]
        incr spare_count
    }

    set line_y $y0
    set first 1
    foreach masters $lines {
        set cell_x [expr {$first ? $tie_x : $x0}]
        foreach {kind master} $masters {
            set inst [spare_inst $master ${prefix}_$kind $cell_x $line_y]
            set pins {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                lappend pins [$mterm getName]
            }
            foreach pin $pins {
                # A flop with set and reset would hold both at once with every input low
                set net [expr {$pin in $high_pins && "RESETN" in $pins ? $high_net : $low_net}]
                [$inst findITerm $pin] connect $net
            }
            if {[$master findMTerm CLK] eq "NULL"} { lappend spare_fixed $inst }
            set cell_x [expr {$cell_x + [$master getWidth]}]
            incr spare_count
        }
        set line_y [expr {$line_y + $row_height}]
        set first 0
    }
}

# Supplies first, since a don't-touch cell takes no new connection
global_connect
foreach object $spare_fixed {
    $object setDoNotTouch 1
}

# The count is kept in the database, so that every later stage can check that none was lost
odb::dbIntProperty_create $block spare_cells $spare_count
puts [format "Spare cells: %d in %d clusters, tiles %.2f x %.2f um" $spare_count [expr {[llength $centres] / 4}] \
    [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}]]
