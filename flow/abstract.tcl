set from_database final
source flow/lib/read.tcl
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $run_dir/final.spef

# VIEWS
# Each corner's view comes from a session with that corner alone, and the
# LEF from the slow one. The constraints are read without the port drivers,
# whose delay would count into every arc of the view.
set corner [lindex $corners 0]
set out $run_dir/abstract
file mkdir $out
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    source flow/lib/pin_antenna.tcl
    gate_area_at_pin_layer $out/$design.lef
}
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
utl::info FLW 96 "view $out/${design}_$corner.lib, clock latency [format %.3f [mean_clock_arrival clk]] ns"
