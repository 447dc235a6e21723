set run_dir $::env(RUN_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(CORE_ABSTRACT)/ldpc_core.lef
read_def $run_dir/final.def

# CHANGED REGION
# Only the rerouted nets keep their wires in this scratch session, so the
# picture shows the cells with the ECO's wiring alone.
set file [open $run_dir/metal_eco_nets.txt]
set nets [split [string trim [read $file]] "\n"]
close $file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getName] in $nets} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {60 * $dbu}]
save_image -area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]] -width 500 $::env(IMAGE)
