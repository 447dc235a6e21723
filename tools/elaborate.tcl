set top $::env(DESIGN)

# LIBRARIES
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
