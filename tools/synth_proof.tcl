set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# The cells' own library comes first because it sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# BUILD
# No constraints are read, so the netlist is built for area. It only carries
# the changed RTL into the equivalence checker.
synthesize -provable -stages $out/stages
write_netlist $out/$top.v
