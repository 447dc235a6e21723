set from_database start
source flow/lib/read.tcl
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLACK BEFORE
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set slack_report [open $run_dir/metal_eco_slack.rpt w]
puts $slack_report "stage endpoint setup_ns hold_ns"
proc report_endpoint_slack {stage} {
    foreach pin $::eco_endpoints {
        set setup [get_property [get_pins $pin] slack_max]
        set hold [get_property [get_pins $pin] slack_min]
        puts $::slack_report [format "%s %s %.3f %.3f" $stage $pin $setup $hold]
    }
    puts $::slack_report [format "%s worst %.3f %.3f" $stage [worst_slack -max] [worst_slack -min]]
}

# CONNECTION EDITS
# Every net that gains or loses a pin is noted, and only those are routed
# again. Spare cells and tie nets are dont_touch, which the edits lift for
# their own pins and set again after.
set eco_changed [dict create]
set eco_used {}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 120 "metal ECO: no net $name"
    }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_expect_driver {name pattern} {
    set driver [eco_driver [eco_find_net $name]]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
        utl::error FLW 121 "metal ECO: net $name is not driven by $pattern"
    }
}

proc eco_expect_load {name pin} {
    foreach iterm [[eco_find_net $name] getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin} {
            return
        }
    }
    utl::error FLW 122 "metal ECO: net $name has no load $pin"
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 123 "metal ECO: net $name exists already"
    }
    return [[odb::dbNet_create $::block $name] getName]
}

proc eco_note {net} {
    if {$net ne "NULL"} {
        dict set ::eco_changed [$net getName] 1
    }
}

proc eco_connect_iterm {iterm name} {
    set inst [$iterm getInst]
    set net [eco_find_net $name]
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
    }
    foreach {object value} $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object value} $held {
        $object setDoNotTouch $value
    }
    eco_note $old
    eco_note $net
}

proc eco_connect {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 124 "metal ECO: [$inst getName] has no pin $pin"
    }
    eco_connect_iterm $iterm $name
}

proc eco_move_load {pin name} {
    lassign [split $pin /] inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 125 "metal ECO: no cell $inst_name"
    }
    eco_connect $inst $pin_name $name
}

# SPARE GROUPS
# A group is known by the number in its cells' names (spare_N_kind). A cell is
# free while its output drives nothing.
proc eco_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc eco_cell {group kind} {
    return [$::block findInst spare_${group}_$kind]
}

proc eco_group_centre {group} {
    set box [[eco_cell $group buf] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_groups {} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_(\d+)_buf$} [$inst getName] -> group]} {
            lappend groups $group
        }
    }
    return [lsort -integer $groups]
}

proc eco_groups_with {kinds} {
    set groups {}
    foreach group [eco_groups] {
        set free 1
        foreach kind $kinds {
            set inst [eco_cell $group $kind]
            if {$inst eq "NULL" || ![eco_free $inst]} {
                set free 0
            }
        }
        if {$free} {
            lappend groups $group
        }
    }
    return $groups
}

proc eco_nearest_to {x y groups} {
    set best ""
    set best_distance inf
    foreach group $groups {
        lassign [eco_group_centre $group] gx gy
        set distance [expr {hypot($gx - $x, $gy - $y)}]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 126 "metal ECO: no spare group left"
    }
    return $best
}

# The group nearest to the mean place of the nets' drivers, among those
# whose listed cells are all free.
proc eco_nearest_group {nets args} {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $nets {
        set box [[[eco_driver [eco_find_net $name]] getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $nets]
    return [eco_nearest_to [expr {$sum_x / $count}] [expr {$sum_y / $count}] [eco_groups_with $args]]
}

proc eco_take {group kind} {
    set inst [eco_cell $group $kind]
    if {$inst eq "NULL" || ![eco_free $inst]} {
        utl::error FLW 127 "metal ECO: spare_${group}_$kind is not free"
    }
    # Inputs leave their tie nets.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial]} {
            set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
            foreach {object value} $held {
                $object setDoNotTouch 0
            }
            $iterm disconnect
            foreach {object value} $held {
                $object setDoNotTouch $value
            }
            eco_note $net
        }
    }
    lassign [eco_group_centre $group] x y
    lappend ::eco_used [list $group $kind [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    return $inst
}

# A buffer in the first group, then one in the group nearest to each point
# a step apart on the straight line to the last group.
proc eco_buffers_on_way {from to step} {
    set buffers [list [eco_take $from buf]]
    lassign [eco_group_centre $from] x0 y0
    lassign [eco_group_centre $to] x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0) / $::dbu}]
    set count [expr {int(ceil($length / $step))}]
    for {set index 1} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set candidates [lsearch -all -inline -not -exact [eco_groups_with buf] $to]
        set group [eco_nearest_to [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $candidates]
        lappend buffers [eco_take $group buf]
    }
    return $buffers
}

# REVISION BITS
# The read path pin moves from the bit's tie cell to spare_revision_N, whose
# output gets a net of its own.
proc eco_flip_revision_bit {bit} {
    set spare [$::block findInst spare_revision_$bit]
    set tie ""
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first "u_register_file.g_revision_bit\[$bit\]." $name] == 0} {
            set tie $inst
        }
    }
    if {$spare eq "NULL" || $tie eq ""} {
        utl::error FLW 128 "metal ECO: no REVISION tie pair for bit $bit"
    }
    set tie_net [[lindex [eco_outputs $tie] 0] getNet]
    set loads {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm getInst] ne $tie} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        utl::error FLW 129 "metal ECO: REVISION bit $bit drives [llength $loads] pins"
    }
    set net [eco_net revision_bit_$bit]
    eco_connect_iterm [lindex [eco_outputs $spare] 0] $net
    eco_connect_iterm [lindex $loads 0] $net
    lappend ::eco_used [list revision $bit [$spare getName] [[$spare getMaster] getName] \
        [expr {[lindex [$spare getLocation] 0] / double($::dbu)}] [expr {[lindex [$spare getLocation] 1] / double($::dbu)}]]
}

proc eco_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT" && ![$iterm isSpecial]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

source flow/$design/metal_eco.tcl
report_endpoint_slack before
global_route -start_incremental
eco_edits

# SPARES USED
set file [open $run_dir/metal_eco_spares.rpt w]
puts $file "group kind cell master x_um y_um"
foreach entry $eco_used {
    puts $file [format "%s %s %s %s %.1f %.1f" {*}$entry]
}
close $file

# NETS TO ROUTE
# Every changed net loses its wire, and the incremental route brings back
# only those. The router loads every other wire as it stands. A net left with
# its driver alone, such as a REVISION tie cell's old net, keeps the driver
# and gets no wire, so the cell stays in the netlist as it was placed.
set reroute {}
set open_nets {}
foreach name [lsort [dict keys $eco_changed]] {
    set net [eco_find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend reroute $name
    } else {
        lappend open_nets $name
    }
}
set file [open $run_dir/metal_eco_nets.txt w]
puts $file [join $reroute "\n"]
close $file
utl::info FLW 130 "metal ECO: [llength $eco_used] spare cells used, [llength $reroute] nets to route, [llength $open_nets] left with their driver alone ([join $open_nets {, }])"

# ROUTE
# No cell may be added, so antenna faults are cured by bridges to another
# layer alone.
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $run_dir/metal_eco_drc.rpt -verbose 1

# CHECKS
drt::check_drc -output_file $run_dir/metal_eco_drc.rpt
set file [open $run_dir/metal_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $run_dir/metal_eco_antenna.rpt]
set opens [check_wiring]
check_placement -verbose
if {$violations || $antennas || $opens} {
    utl::error FLW 131 "metal ECO: $violations router violations, $antennas antenna faults, $opens wiring faults"
}

# SLACK AFTER
extract_parasitics -for_timing -ext_model_file $rules
report_endpoint_slack after
close $slack_report
foreach pin $eco_endpoints {
    report_checks -to [get_pins $pin] -format full -fields {fanout cap slew} -digits 3 >> $run_dir/metal_eco_paths.rpt
}
source flow/lib/report.tcl

# VIEWS
write_db $run_dir/final.odb
write_def $run_dir/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $run_dir/final.v
extract_parasitics -ext_model_file $rules
write_spef $run_dir/final.spef
