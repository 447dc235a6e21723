# FLOORPLAN
set signal_top_layer TopMetal1
set aspect 1.5                          ;# die width over height
set keep_out 300.0                      ;# process monitor, south-west corner, um
set arm_least 340.0                     ;# both arms of the L, with a 40 um junction
set core_channel 40.0                   ;# between cores
set east_margin 40.0                    ;# results of the east cores
set north_margin 20.0
set core_margin 4.8                     ;# die edge to rows
set macro_halo 4.0

# The cores go to these slots in the order of their instance names.
set core_slots {south_west south_east north_west north_east}

# SCAN
# Chain ports of each clock. Chains 0 to 15 enter the cores, where chain 4n+m
# runs through core n's chain m, and the stitch puts a segment of the top's
# own clk flops in front of each.
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} axil_clk 16 dmd_clk 17}

# CHECKS
# The register file reads only wdata[4:0] and word addresses, so the other
# AXI4-Lite input bits have no load. Once the tree is built their input
# delays count from a register's clock pin, and the router's timer then lists
# each of them as an unconstrained endpoint of its own.
lappend unconstrained_allowed {s_axil_wdata\[*} {s_axil_wstrb\[*} {s_axil_araddr\[[01]\]} {s_axil_awaddr\[[01]\]}

# PLACEMENT
set place_density 0.60
set setup_margin 0.0

# CLOCK TREE AND REPAIR
# Input ports are timed from the register nearest the mean clock arrival, so
# a port path carries the skew to its capture register. Sign-off's own
# extraction puts the long trunk wires of the tree later at the fast corner,
# and it picks its reference register with the parasitics read. At 1.0, scan_in[15]
# into its chain's first flop had 0.087 ns less hold slack in sign-off than in
# the flow, under one cell library, so the margin is 0.1 ns above the core's.
set hold_margin 0.2

# SPARES
# Groups on a grid of about 200 um over both arms. Each unit below must have
# a group within 100 um of its centre, the input FIFO by its read side.
set spare_pitch 200.0
set spare_reach 100.0
set spare_near {
    register_file u_register_file.*
    fifo_read_side u_input_fifo.beat_*
    dispatcher u_dispatcher.*
    output_arbiter u_output_arbiter.*
}
set revision_tie_pattern u_register_file.g_revision_bit*
set revision_tie_count 16
