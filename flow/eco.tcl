set from_database route
source flow/lib/read.tcl
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
utl::info FLW 90 [format "routed: worst setup slack %.3f ns, hold %.3f ns" $setup_before $hold_before]

# EDITS
# A round runs where the routed database misses setup or hold, or where the
# level asks for one. Only the
# nets that the level's ECO file returns are routed again.
if {$setup_before < 0 || $hold_before < 0 || ([info exists eco_always] && $eco_always)} {
    remove_fillers
    global_route -start_incremental
    set touched [source flow/$design/eco.tcl]
    foreach name $touched {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Removing the fillers also removed the decap cells, so they go back after
    # the round's detailed placement and before its detailed route.
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $run_dir/eco_drc.rpt -verbose 1
    extract_parasitics -for_timing -ext_model_file $rules
    utl::info FLW 91 "[llength $touched] nets routed again"
}

# CHECKS
check_placement -verbose
check_macros
check_supplies
set antennas [check_antennas -report_file $run_dir/eco_antenna.rpt]
set opens [check_wiring]
source flow/lib/report.tcl
utl::info FLW 92 [format "eco: worst setup slack %.3f ns (was %.3f), hold %.3f ns (was %.3f), %s antenna faults, %s wiring faults" \
    [worst_slack -max] $setup_before [worst_slack -min] $hold_before $antennas $opens]

write_db $run_dir/eco.odb
write_def $run_dir/eco.def
