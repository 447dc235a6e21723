# FLOORPLAN
set signal_top_layer Metal5
set core_width 1870.08                  ;# die, um
set core_height 1186.92
set core_margin 4.8                     ;# die edge to rows
set bank_gap 20.16                      ;# between the two banks of a row
set pin_channel 40.0                    ;# rows along each bank's pin edge
set channel_bank_west 40.32             ;# channel bank to the west edge of the rows
set macro_halo 10.0

# Banks by instance name. Lane group 0 (u_bank0, lanes 0 to 5) sits on the
# north edge, lane group 1 (u_bank1) on the south edge, even banks to the west.
set bank_slots {
    north_west *u_bank0.u_even.*
    north_east *u_bank0.u_odd.*
    south_west *u_bank1.u_even.*
    south_east *u_bank1.u_odd.*
    channel    *u_channel.*
}

# SCAN
# Chain ports of each clock, south to north.
set scan_chains {clk {0 1 2 3}}

# CHECKS
# Endpoints that may stay unconstrained (patterns).
set unconstrained_allowed {}

# PLACEMENT
set place_density 0.60
set setup_margin 0.0

# CLOCK TREE AND REPAIR
# Hold into the SRAM data, mask and address pins is up to 1.03 ns at the slow
# corner, and a margin of 0.1 ns keeps it after extraction.
set hold_margin 0.1

# ECO
# Sign-off's extraction put the channel bank's A_DOUT[29] at 64.74 fF against
# its 64 fF limit after the flow's own repair, so the routed database always
# gets a round that repairs capacitance and slew with a 10% margin.
set eco_always 1
set eco_design_margin 10

# SPARES
# Groups on a grid of about 200 um, and none of the units below needs a group
# of its own. The core has no REVISION register.
set spare_pitch 200.0
set spare_reach 100.0
set spare_near {}
set revision_tie_pattern ""
set revision_tie_count 0
