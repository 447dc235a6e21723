# SPARE GROUPS
# Groups go in after the chains are stitched and before the clock tree, on a
# regular grid over the rows. The legalizer places their cells next to their
# grid point. Cell and net names start with spare_, which the checks use.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell kinds of a group, with the tie value of their inputs. Each tie cell
# drives at most eight pins, the kit's fanout limit, so a group has two of
# each value.
set spare_kinds {
    nand2_0 {sg13g2_nand2_1 low_0} nand2_1 {sg13g2_nand2_1 low_0}
    nor2_0 {sg13g2_nor2_1 low_0} nor2_1 {sg13g2_nor2_1 low_0}
    inv_0 {sg13g2_inv_2 low_1} inv_1 {sg13g2_inv_2 low_1}
    mux2 {sg13g2_mux2_1 low_1}
    xor2 {sg13g2_xor2_1 high_0}
    a21oi {sg13g2_a21oi_1 high_0}
    o21ai {sg13g2_o21ai_1 high_0}
    buf {sg13g2_buf_4 high_1}
    flop {sg13g2_sdfrbpq_1 low_1}
}
set tie_masters {low sg13g2_tielo high sg13g2_tiehi}
set tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set fanout_limit 8

proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 100 "no cell $name"
    }
    return $master
}

# CLOCK ROOTS
# A flop's clock net is followed back through clock gates to the net that the
# gates share, which the spare flop joins so that the tree reaches it.
proc clock_root {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
            return $net
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
}

proc root_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

set clocked {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    lappend clocked [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $root]
}

proc nearest_clock {x y} {
    set best ""
    set best_distance inf
    foreach flop $::clocked {
        lassign $flop fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# GRID
# Points that fall on a macro, its halo or outside the rows are left out.
set die [$block getDieArea]
set columns [expr {max(1, round([$die dx] / ($spare_pitch * $dbu)))}]
set lines [expr {max(1, round([$die dy] / ($spare_pitch * $dbu)))}]
set step_x [expr {[$die dx] / double($columns)}]
set step_y [expr {[$die dy] / double($lines)}]

set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_point {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {round([$die xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$die yMin] + ($line + 0.5) * $step_y)}]
        if {[free_point $x $y]} {
            lappend points [list $x $y]
        }
    }
}

# UNITS THAT NEED A GROUP CLOSE BY
# A unit whose centre lies further than spare_reach from every grid point
# gets a group of its own at its centre.
foreach {unit pattern} $spare_near {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 101 "spares: no cells of $unit ($pattern)"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    set nearest inf
    foreach point $points {
        lassign $point px py
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y) / $dbu)}]
    }
    if {$nearest > $spare_reach} {
        lappend points [list $x $y]
        utl::info FLW 102 [format "spares: %s, nearest grid group %.0f um from its centre, so a group of its own" $unit $nearest]
    } else {
        utl::info FLW 102 [format "spares: %s, nearest grid group %.0f um from its centre" $unit $nearest]
    }
}

# GROUPS
set index 0
foreach point $points {
    lassign $point x y
    set ties [dict create]
    foreach {value number} {low 0 low 1 high 0 high 1} {
        set tie_master [dict get $tie_masters $value]
        set tie [odb::dbInst_create $block [master $tie_master] spare_${index}_tie_${value}_$number]
        set net [odb::dbNet_create $block spare_${index}_${value}_$number]
        [$tie findITerm [dict get $tie_pins $tie_master]] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        dict set ties ${value}_$number $net
    }
    dict for {kind entry} $spare_kinds {
        lassign $entry cell tie
        set inst [odb::dbInst_create $block [master $cell] spare_${index}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            switch -- [$mterm getName] {
                CLK {
                    set root [nearest_clock $x $y]
                    if {[root_port $root] eq ""} {
                        utl::error FLW 103 "spares: clock net [$root getName] near group $index reaches no port"
                    }
                    $iterm connect $root
                }
                RESET_B {
                    $iterm connect [dict get $ties high_1]
                }
                default {
                    $iterm connect [dict get $ties $tie]
                }
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$kind ne "flop"} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    dict for {name net} $ties {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $fanout_limit} {
            utl::error FLW 104 "spares: [$net getName] ties $loads pins"
        }
        set_dont_touch [get_nets [$net getName]]
    }
    foreach inst [$block getInsts] {
        if {[string match spare_${index}_tie_* [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    incr index
}

# REVISION TIES
# Each tie cell of the REVISION register moves next to the read path pin that
# it drives, with a spare tie cell of the other value beside it, named after
# the bit. A metal-only change flips a bit by moving that pin to the spare.
set revision_ties 0
foreach inst [$block getInsts] {
    if {![string match $revision_tie_pattern [$inst getName]]} continue
    set cell [[$inst getMaster] getName]
    if {$cell ni {sg13g2_tiehi sg13g2_tielo}} {
        utl::error FLW 105 "spares: REVISION cell [$inst getName] is $cell, not a tie cell"
    }
    set net [[$inst findITerm [dict get $tie_pins $cell]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        utl::error FLW 106 "spares: REVISION cell [$inst getName] drives [llength $loads] pins"
    }
    set box [[lindex $loads 0] getInst]
    set box [$box getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set other [expr {$cell eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
        utl::error FLW 110 "spares: no bit number in [$inst getName]"
    }
    set spare [odb::dbInst_create $block [master $other] spare_revision_$bit]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    set_dont_touch [get_cells [list [$inst getName] [$spare getName]]]
    incr revision_ties
}
if {$revision_ties != $revision_tie_count} {
    utl::error FLW 107 "spares: $revision_ties REVISION tie cells found, $revision_tie_count expected"
}
global_connect

set spare_groups $index
set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
    }
}
utl::info FLW 108 "spares: $spare_groups groups, $spare_cells cells with $revision_ties spare REVISION ties"
