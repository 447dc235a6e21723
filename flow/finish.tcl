set from_database eco
source flow/lib/read.tcl
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

# FILL
# The route and ECO stages place the decap cells, so a call here only fills
# what is left, with plain fill.
filler_placement $plain_fill_cells
global_connect
check_placement -verbose

# DECAP
# Count and capacitance of the decap cells in the finished layout. Each
# cell's capacitance comes from a simulation of the kit's netlist at the
# typical corner (scripts/decap_capacitance.sp).
set file [open $::env(DECAP_VALUES)]
set decap_values [dict create]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(sg13g2_decap_\d+)\s+(\S+)$} $line -> cell farads]} {
        dict set decap_values $cell $farads
    }
}
close $file
set decap_count 0
set decap_farads 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_decap_* $cell]} continue
    if {![dict exists $decap_values $cell]} {
        utl::error FLW 96 "no capacitance for $cell in $::env(DECAP_VALUES)"
    }
    incr decap_count
    set decap_farads [expr {$decap_farads + [dict get $decap_values $cell]}]
}
set file [open $run_dir/decap.rpt w]
puts $file "decap_cells $decap_count"
puts $file [format "decap_capacitance_pf %.1f" [expr {$decap_farads * 1e12}]]
close $file
utl::info FLW 97 [format "decap: %d cells, %.1f pF" $decap_count [expr {$decap_farads * 1e12}]]
if {$decap_count == 0} {
    utl::error FLW 98 "final layout holds no decap cells"
}

# CHECKS
# The finished layout must be clean by the router's own rules, antennas and
# wiring before any view is written.
drt::check_drc -output_file $run_dir/final_drc.rpt
set file [open $run_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $run_dir/final_antenna.rpt]
set opens [check_wiring]
if {$violations || $antennas || $opens} {
    utl::error FLW 95 "final layout: $violations router violations, $antennas antenna faults, $opens wiring faults"
}
check_macros
check_supplies

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $run_dir/final.odb
write_def $run_dir/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $run_dir/final.v
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $run_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $run_dir/final.spef
}
source flow/lib/report.tcl
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 3 >> $report
}
