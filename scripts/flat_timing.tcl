set corner $::env(CORNER)
set mode $::env(MODE)
set core_out $::env(CORE_OUT)
set top_out $::env(TOP_OUT)
set report_dir $::env(REPORT_DIR)
set constraints $::env(SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set started [clock seconds]

# CORNER
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corners {
    slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}
    fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    error "no corner $corner, only [dict keys $corners]"
}
lassign [dict get $corners $corner] extraction cells macro

set core_netlist $core_out/layout/final.v
set top_netlist $top_out/layout/final.v
set core_spef $core_out/parasitics/$extraction.spef
set top_spef $top_out/parasitics/$extraction.spef
foreach file [list $core_netlist $top_netlist $core_spef $top_spef $constraints] {
    if {![file readable $file]} {
        error "missing $file"
    }
}

# LIBRARIES
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib

# NETLISTS
# The top's netlist instantiates the core by name, so reading the core's
# netlist first links every copy to it.
read_verilog $core_netlist
read_verilog $top_netlist
link_design -hier ldpc_top

set netlist [open $top_netlist]
set cores [regexp -all -inline -line {^\s*ldpc_core\s+(\S+)\s*\(} [read $netlist]]
close $netlist
set cores [lmap {line name} $cores { set name }]
if {[llength $cores] != 4} {
    error "the top holds [llength $cores] cores, not 4"
}

# PARASITICS
proc read_parasitics {} {
    read_spef $::top_spef
    foreach core $::cores {
        read_spef -path $core $::core_spef
    }
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the constraints
# measure on the propagated tree. The timer keeps the net models that it built
# for that measurement, so the parasitics are read again to take in the port
# loads that the constraints set.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_parasitics

# CHECKS
# A driver or a port that reaches no load is no path (unused SRAM outputs and
# AXI4-Lite data bits), so it is left out of the annotation and endpoint
# checks. A name that cannot be found counts as a fault.
proc drives_nothing {name} {
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
        return 0
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        return 1
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs] == 0}
}

proc listed_faults {text heading} {
    set faults {}
    set inside 0
    foreach line [split $text "\n"] {
        if {[regexp $heading $line]} {
            set inside 1
        } elseif {[regexp {^\S} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s+(\S+)$} $line -> name] && ![drives_nothing $name]} {
            lappend faults $name
        }
    }
    return $faults
}

file mkdir $report_dir
set faults 0

set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "flat timing $mode $corner: setup slack $setup ns, hold slack $hold ns"
if {$setup < 0 || $hold < 0} {
    incr faults
}

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read the parasitic annotation report"
}
set unannotated [listed_faults $annotation {^Found \d+ (partially )?unannotated}]
puts "flat timing $mode $corner: [llength $unannotated] loaded drivers without parasitics"
incr faults [llength $unannotated]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_check [utl::teeStringEnd]
set unconstrained [listed_faults $setup_check {^Warning: .*unconstrained endpoints}]
set other [regexp -all -line {^Warning: (?!.*unconstrained endpoints)} $setup_check]
puts "flat timing $mode $corner: [llength $unconstrained] unconstrained endpoints, $other other setup warnings"
incr faults [expr {[llength $unconstrained] + $other}]

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report_dir/hold.rpt

# Paths through the partition's ports are the ones that neither level times
# with parasitics on both sides.
set boundary {}
foreach core $cores {
    lappend boundary {*}[get_pins $core/* -filter "name != clk"]
}
report_checks -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/boundary_hold.rpt
set boundary_slack {}
foreach side {max min} {
    set slacks [lmap end [find_timing_paths -path_delay $side -through $boundary] { $end slack }]
    lappend boundary_slack [format %.3f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
}
puts "flat timing $mode $corner: through the core ports, setup slack [lindex $boundary_slack 0] ns, hold slack [lindex $boundary_slack 1] ns"

set file [open $report_dir/checks.rpt w]
puts $file $annotation
puts $file $setup_check
close $file

set seconds [expr {[clock seconds] - $started}]
set file [open $report_dir/summary.txt w]
puts $file "setup_slack_ns $setup"
puts $file "hold_slack_ns $hold"
puts $file "boundary_setup_slack_ns [lindex $boundary_slack 0]"
puts $file "boundary_hold_slack_ns [lindex $boundary_slack 1]"
puts $file "unannotated_drivers [llength $unannotated]"
puts $file "unconstrained_endpoints [llength $unconstrained]"
puts $file "setup_warnings $other"
puts $file "seconds $seconds"
close $file

if {$faults} {
    error "flat timing in $mode at $corner fails, see $report_dir"
}
puts "flat timing $mode $corner: passes in $seconds s"
