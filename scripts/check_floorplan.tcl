set design $::env(DESIGN)
read_db $::env(LAYOUT)
source flow/$design/setup.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc report {verdict item text} {
    puts [format "%-5s %-18s %s" $verdict $item $text]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc judge {passed item text} {
    report [expr {$passed ? "PASS" : "FAIL"}] $item $text
}

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc level {layer} {
    [$::tech findLayer $layer] getRoutingLevel
}

proc listed {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    join $shown ", "
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# TARGETS
# Figures of the specification, held here so that the flow's settings are
# judged against them rather than against themselves.
if {$design eq "ldpc_core"} {
    set signal_layer Metal5
    set supply_layer TopMetal1
    set pin_sides {west {load_*} east {result_*}}
} else {
    set signal_layer TopMetal1
    set supply_layer TopMetal2
    set pin_sides {west {s_axis_*} east {m_axis_*} north {s_axil_* irq}}
}
set utilization_target 0.52
# One row more or less moves the core's utilization by about 0.26 points, so
# half a point is what rounding the outline to whole rows needs.
set utilization_tolerance 0.005
set keep_out_target 300.0
set arm_target 300.0
set aspect_target 1.5
set aspect_tolerance 0.005
set channel_target 40.0
set balance_target 0.10
set orientations {R0 MX MY R180}

# UTILIZATION
# Cell area of the synthesized netlist, with the kit's LEF sizes, over the
# rows, which are the core area less macros and halos. Flops count at the size
# of their scan twins, since the floorplan stage swaps them before placement.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$design eq "ldpc_core"} {
    set netlist [open $::env(SYNTH_NETLIST)]
    set synth_area 0.0
    set synth_cells 0
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s*(sg13g2_\w+)\s+\S+\s*\($} $line -> name]} continue
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            report FAIL utilization "$name of the synthesized netlist has no LEF"
            continue
        }
        if {[regexp {^sg13g2_(dfrbpq?_\d+)$} $name -> flop] && [$db findMaster sg13g2_s$flop] ne "NULL"} {
            set master [$db findMaster sg13g2_s$flop]
        }
        set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
        incr synth_cells
    }
    close $netlist
    set utilization [expr {$row_area > 0 ? $synth_area / $row_area : 0}]
    judge [expr {$synth_cells > 0 && abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
        [format "%.1f%% (%d cells, %.0f um2 over %.0f um2 of rows), target %.0f%% +- %.1f" [expr {100 * $utilization}] \
        $synth_cells [expr {$synth_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] \
        [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}
report INFO placed_area [format "%.1f%% of the rows after global placement" \
    [expr {$row_area > 0 ? 100 * $placed_area / $row_area : 0}]]

# PIN SIDES
proc edges_of {bterm} {
    set die $::die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                lappend sides west
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend sides east
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend sides north
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend sides south
            } else {
                lappend sides inside
            }
        }
    }
    return [lsort -unique $sides]
}

dict for {side patterns} $pin_sides {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr count
        set sides [edges_of $bterm]
        if {$sides ne $side} {
            lappend wrong "$name ([expr {$sides eq {} ? {no pin} : $sides}])"
        }
    }
    if {$count == 0} {
        report FAIL pins "no port matches $patterns"
    } elseif {[llength $wrong]} {
        report FAIL pins "$patterns must be $side: [listed $wrong]"
    } else {
        report PASS pins "$patterns: $count on the $side edge"
    }
}

# MACROS
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ni $orientations} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
judge [expr {[llength $macros] > 0 && [llength $turned] == 0}] orientation \
    [expr {[llength $turned] ? "turned: [listed $turned]" : "[llength $macros] macros in $orientations"}]

# LANE GROUPS
# Lane group 0 sits in the north half with its pins facing south, lane group 1
# in the south half facing north. The pins face the side of the macro that
# holds the centre of its signal pins.
if {$design eq "ldpc_core"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    foreach {group pattern half facing} {0 *u_bank0.* north south 1 *u_bank1.* south north} {
        set banks [lmap inst $macros { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
        set wrong {}
        foreach inst $banks {
            set box [$inst getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set pin_sum 0.0
            set pins 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set pin_box [$iterm getBBox]
                set pin_sum [expr {$pin_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
                incr pins
            }
            set where [expr {$centre > $middle ? "north" : "south"}]
            set faces [expr {$pins && $pin_sum / $pins < $centre ? "south" : "north"}]
            if {$where ne $half || $faces ne $facing} {
                lappend wrong "[$inst getName] in the $where half facing $faces"
            }
        }
        judge [expr {[llength $banks] == 2 && [llength $wrong] == 0}] lane_group_$group \
            [expr {[llength $wrong] ? [listed $wrong] : "[llength $banks] banks in the $half half, pins facing $facing"}]
    }
}

# ROUTING LAYERS
# The flow's signal layers, the block's routing range, the signal pins and
# wires, and the supply grid and pins.
judge [expr {$signal_top_layer eq $signal_layer}] signal_setting \
    "flow/$design/setup.tcl routes signals up to $signal_top_layer, target $signal_layer"
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
judge [expr {$low >= 1 && $high >= $low && $high <= [level $signal_layer]}] signal_range \
    "routing levels $low to $high in the database, at most [level $signal_layer] ($signal_layer)"

set wrong {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply ? $layer ne $supply_layer : [level $layer] > [level $signal_layer]} {
                lappend wrong "[$bterm getName] on $layer"
            }
        }
    }
}
judge [expr {[llength $wrong] == 0}] pin_layers \
    [expr {[llength $wrong] ? [listed $wrong] : "signal pins up to $signal_layer, supply pins on $supply_layer"}]

set shape [odb::dbShape]
set high_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $signal_layer]} {
            lappend high_wires "[$net getName] on [$layer getName]"
            break
        }
    }
}
judge [expr {[llength $high_wires] == 0}] signal_wires \
    [expr {[llength $high_wires] ? [listed $high_wires] : "no signal wire above $signal_layer"}]

set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend grid_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
set wrong [lmap layer $grid_layers { expr {[level $layer] > [level $supply_layer] ? $layer : [continue]} }]
if {$design eq "ldpc_core"} {
    set wrong [lmap layer $grid_layers { expr {$layer ni {Metal1 Metal5 TopMetal1} ? $layer : [continue]} }]
}
judge [expr {[llength $grid_layers] && [llength $wrong] == 0}] grid_layers "stripes on $grid_layers"

# TOP OUTLINE
if {$design eq "ldpc_top"} {
    set width [expr {double([$die dx])}]
    set height [expr {double([$die dy])}]
    set ratio [expr {$width / $height}]
    judge [expr {abs($ratio / $aspect_target - 1) <= $aspect_tolerance}] aspect \
        [format "%s x %s um, ratio %.4f, target %.1f within %.1f%%" [um $width] [um $height] $ratio \
        $aspect_target [expr {100 * $aspect_tolerance}]]

    # KEEP-OUT
    # Nothing below TopMetal1 may enter the south-west square: no cell, row,
    # wire, via or pin. A shape may touch its edge.
    judge [expr {$keep_out >= $keep_out_target}] keep_out_setting \
        "flow/ldpc_top/setup.tcl keeps out $keep_out um, target $keep_out_target um"
    set limit_x [expr {[$die xMin] + round($keep_out_target * $dbu)}]
    set limit_y [expr {[$die yMin] + round($keep_out_target * $dbu)}]
    set ceiling [level TopMetal1]
    proc inside {box} {
        expr {[$box xMin] < $::limit_x && [$box yMin] < $::limit_y}
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "NONE" && [inside [$inst getBBox]]} {
            lappend intruders "cell [$inst getName]"
        }
    }
    foreach row [$block getRows] {
        if {[inside [$row getBBox]]} {
            lappend intruders "row [$row getName]"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getRoutingLevel] < $ceiling && [inside $box]} {
                    lappend intruders "[$net getName] on [$layer getName]"
                    break
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layer [$shape getTechLayer]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getBottomLayer]
            }
            if {[$layer getRoutingLevel] < $ceiling && [$shape xMin] < $limit_x && [$shape yMin] < $limit_y} {
                lappend intruders "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] < $ceiling && [inside $box]} {
                    lappend intruders "pin [$bterm getName]"
                }
            }
        }
    }
    judge [expr {[llength $intruders] == 0}] keep_out \
        [expr {[llength $intruders] ? "inside $keep_out_target um: [listed $intruders]" \
            : "nothing below TopMetal1 in the south-west $keep_out_target um square"}]

    # ARMS AND CHANNELS
    set cores [lmap inst $macros { expr {[[$inst getMaster] getName] eq "ldpc_core" ? $inst : [continue]} }]
    set west [tcl::mathfunc::min {*}[lmap inst $cores { [$inst getBBox] xMin }]]
    set south [tcl::mathfunc::min {*}[lmap inst $cores { [$inst getBBox] yMin }]]
    set west_arm [expr {$west - [$die xMin]}]
    set south_arm [expr {$south - [$die yMin]}]
    judge [expr {[um $west_arm] >= $arm_target && [um $south_arm] >= $arm_target}] arms \
        "west arm [um $west_arm] um, south arm [um $south_arm] um, target at least $arm_target um"

    set channels {}
    set wrong {}
    foreach first $cores {
        foreach second $cores {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            set x_gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
            set y_gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
            if {$x_gap > 0 && $y_gap < 0} {
                set gap $x_gap
                set channel [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                    [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
            } elseif {$y_gap > 0 && $x_gap < 0} {
                set gap $y_gap
                set channel [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                    [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
            } elseif {$x_gap <= 0 && $y_gap <= 0} {
                lappend wrong "[$first getName] overlaps [$second getName]"
                continue
            } else {
                continue
            }
            lassign $channel left bottom right top
            lappend channels [um $gap]
            if {[um $gap] > $channel_target} {
                lappend wrong "[$first getName] to [$second getName] [um $gap] um"
            }
            foreach other $macros {
                set box [$other getBBox]
                if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                    lappend wrong "[$other getName] in the channel of [$first getName] and [$second getName]"
                }
            }
        }
    }
    judge [expr {[llength $cores] == 4 && [llength $channels] > 0 && [llength $wrong] == 0}] channels \
        [expr {[llength $wrong] ? [listed $wrong] : "[llength $cores] cores, channels of [lsort -unique $channels] um, none wider than $channel_target um"}]
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan data pins, the
# buffers between them and any partition, to its scan_out port.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} break
        set net NULL
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} {
                set net [[$driver findITerm $pin] getNet]
                break
            }
        }
    }
    return ""
}

# Stops that a net reaches through buffers and inverters: a scan flop, a
# partition's scan input or a scan output port.
proc next_stops {start} {
    set stops {}
    set queue [list $start]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend stops [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend stops [list partition $inst $pin]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $stops
}

set partition_chains [dict create]
if {[info exists ::env(PARTITION_CHAINS)] && [file exists $::env(PARTITION_CHAINS)]} {
    set source [open $::env(PARTITION_CHAINS)]
    foreach line [split [read $source] "\n"] {
        if {[llength $line] == 4} {
            lassign $line - index clock length
            dict set partition_chains $index [list $clock $length]
        }
    }
    close $source
}

set expected [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED) eq "1"}]
set chains [dict create]
set problems {}
set chained_flops [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} continue
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set ending ""
    set unknown {}
    set cut {}
    while {1} {
        set stops [expr {$net eq "NULL" ? {} : [next_stops $net]}]
        if {[llength $stops] != 1} {
            if {$length > 0 || [llength $stops] > 1} {
                set ending "breaks after $length flops ([llength $stops] stops)"
            }
            break
        }
        lassign [lindex $stops 0] kind target pin
        if {$kind eq "port"} {
            set ending $target
            break
        }
        if {$kind eq "partition"} {
            if {[string match {*sync.stage1*} $last]} {
                lappend cut $last
            }
            regexp {\[([0-9]+)\]} $pin -> inner
            if {[dict exists $partition_chains $inner]} {
                lassign [dict get $partition_chains $inner] inner_clock inner_length
                set clock [clock_of [$target findITerm $inner_clock]]
                set length [expr {$length + $inner_length}]
            } else {
                set clock unknown
                lappend unknown "chain $port: no length for [$target getName] chain $inner"
            }
            lappend clocks $clock
            set last "[$target getName] chain $inner"
            set net [[$target findITerm [string map {scan_in scan_out} $pin]] getNet]
            continue
        }
        if {[dict exists $chained_flops [$target getName]]} {
            set ending "loops at [$target getName]"
            break
        }
        dict set chained_flops [$target getName] $port
        incr length
        lappend clocks [clock_of [$target findITerm CLK]]
        set last [string map {\\ ""} [$target getName]]
        set net [[$target findITerm Q] getNet]
    }
    # A path through partitions alone, whose chains are not known, is no chain.
    if {$length == 0} continue
    lappend problems {*}$unknown
    dict set chains $port [list [lsort -unique $clocks] $length $last $ending $cut]
}

# Spare flops are unscanned, so they are counted on their own.
set flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            lappend spare_flops [$inst getName]
        } else {
            incr flops
        }
    }
}

if {[dict size $chains] == 0} {
    if {$expected} {
        report FAIL scan "not stitched, and chains are expected (SCAN_STITCHED=1)"
    } else {
        report INFO scan "not stitched, and no chains are expected yet (SCAN_STITCHED=0)"
    }
} else {
    if {!$expected} {
        report INFO scan "chains found though SCAN_STITCHED=0, judged all the same"
    }
    set lengths [dict create]
    foreach port [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $port] clocks length last ending cut
        set faults {}
        if {$ending ne "scan_out\[$port\]"} {
            lappend faults "ends at [expr {$ending eq {} ? {nothing} : $ending}]"
        }
        if {[llength $clocks] != 1 || $clocks eq "" || $clocks eq "unknown"} {
            lappend faults "clocks {$clocks}"
        }
        if {[info exists scan_chains]} {
            set planned ""
            dict for {clock ports} $scan_chains {
                if {$port in $ports} {
                    set planned $clock
                }
            }
            if {$planned ne "" && $planned ne $clocks} {
                lappend faults "clock $clocks where the flow plans $planned"
            }
        }
        if {[string match {*sync.stage1*} $last]} {
            lappend faults "ends on the first stage $last"
        }
        foreach stage $cut {
            lappend faults "leaves for a partition after the first stage $stage"
        }
        judge [expr {[llength $faults] == 0}] scan_chain_$port \
            "$length flops in $clocks, last $last[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
        dict lappend lengths $clocks $length
    }
    dict for {clock counts} $lengths {
        set longest [tcl::mathfunc::max {*}$counts]
        set shortest [tcl::mathfunc::min {*}$counts]
        set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1}]
        judge [expr {$spread <= $balance_target}] scan_balance \
            [format "%s: %d chains of %d to %d flops, %.1f%% apart, target %.0f%%" $clock [llength $counts] \
            $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_target}]]
    }
    foreach problem $problems {
        report FAIL scan $problem
    }
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port] && ![dict exists $chains $port]} {
            lappend missing [$bterm getName]
        }
    }
    judge [expr {[llength $missing] == 0}] scan_ports \
        [expr {[llength $missing] ? "no chain from [listed $missing]" : "[dict size $chains] chains, one from each scan_in port"}]
    set chained_spares [lmap name $spare_flops { expr {[dict exists $chained_flops $name] ? $name : [continue]} }]
    judge [expr {[dict size $chained_flops] == $flops && [llength $chained_spares] == 0}] scan_cover \
        "[dict size $chained_flops] of $flops functional flip-flops of this level in chains"
    report INFO scan_spares "[llength $spare_flops] spare flip-flops, unscanned[expr {[llength $chained_spares] ? ", but chained: [listed $chained_spares]" : ""}]"

    if {[info exists ::env(CHAIN_REPORT)]} {
        set out [open $::env(CHAIN_REPORT) w]
        foreach port [lsort -integer [dict keys $chains]] {
            lassign [dict get $chains $port] clocks length
            puts $out "chain $port $clocks $length"
        }
        close $out
    }
}

if {$failures} {
    puts "$failures floorplan and scan targets missed"
    exit 1
}
puts "floorplan and scan targets met"
exit 0
