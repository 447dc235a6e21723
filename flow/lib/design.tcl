# WIRES
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists from_database]} {
    set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-$signal_top_layer
}

# CELLS
# Layout-only cells and the plain clock gate are never chosen by repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_ebufn*}

# FILL
# The placer fills each gap with the widest cells that fit, so decap cells
# take every gap of four sites or more and the narrow fill cells the rest.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set plain_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
