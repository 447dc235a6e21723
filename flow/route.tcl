set from_database clock
source flow/lib/read.tcl
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

# LAYERS
# The floorplan laid the signal tracks on the cells' grid (0.48 um across,
# 0.42 um up). Metal2 loses most capacity, because the cells' pins and the
# rails' vias sit on it, and Metal3 carries the pins of both levels.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_top_layer 0.15

# GLOBAL ROUTE
# The router takes the adjustments as a preference: it may fill an adjusted
# gcell edge while real tracks are left, and it stops only where tracks run
# out. The congestion report names the crowded gcells.
global_route -congestion_report_file $run_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
utl::info FLW 81 "global route: worst setup slack [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 83 "after repair: worst setup slack [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# ANTENNAS
# Diodes go in with a margin of 30% below the allowed ratios, since the
# detailed route lengthens some nets.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

# DECAP AND FILL
# Both go in before the detailed route, which then keeps its Metal1 clear of
# the decap cells' (rule M1.b).
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1
set file [open $run_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $run_dir/antenna.rpt]
set opens [check_wiring]

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
check_macros
check_supplies
source flow/lib/report.tcl
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 3 >> $report
}
utl::info FLW 84 "route: $violations router violations, $antennas antenna faults, $opens wiring faults"

write_db $run_dir/route.odb
write_def $run_dir/route.def
