set from_database global_place
source flow/lib/read.tcl
source flow/spares.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SPARE REPORT
# Positions after legalization, with the clock that each spare flop joined.
set file [open $run_dir/spares.rpt w]
puts $file "group x_um y_um clock"
for {set group 0} {$group < $spare_groups} {incr group} {
    set flop [$block findInst spare_${group}_flop]
    set box [$flop getBBox]
    puts $file [format "%d %.1f %.1f %s" $group [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [root_port [clock_root [[$flop findITerm CLK] getNet]]]]
}
close $file
set instances [llength [$block getInsts]]
utl::info FLW 109 [format "spares: %d of %d cells, %.1f%%" $spare_cells $instances [expr {100.0 * $spare_cells / $instances}]]

# CHECKS
check_constrained
check_macros
check_supplies
source flow/lib/report.tcl

write_db $run_dir/place.odb
write_def $run_dir/place.def
write_verilog $run_dir/place.v
