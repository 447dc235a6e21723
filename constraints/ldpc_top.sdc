set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# In shift every clock port runs at 25 MHz, and axil_clk follows clk
# undivided.
if {$mode eq "shift"} {
    set clk_period 40.0
    set axil_divide 1
    set dmd_period 40.0
    set clk_setup 1.2
    set axil_setup 1.2
    set dmd_setup 1.2
    set scan_outside 20.0
} else {
    set clk_period 8.474
    set axil_divide 2
    set dmd_period 13.888
    set clk_setup 0.255
    set axil_setup 0.509
    set dmd_setup 0.417
    set scan_outside 4.2
}
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by $axil_divide [get_ports axil_clk]
create_clock -name dmd_clk -period $dmd_period [get_ports dmd_clk]
set_clock_uncertainty -setup $clk_setup [get_clocks clk]
set_clock_uncertainty -setup $axil_setup [get_clocks axil_clk]
set_clock_uncertainty -setup $dmd_setup [get_clocks dmd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axil_clk dmd_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Sign-off holds the test controls at their mode's value. The flow leaves them
# free so that placement and hold repair see the shift paths as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {test_mode scan_en}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {s_axis_*}]
set_load 0.030 [get_ports {m_axis_*}]
set_load 0.020 [get_ports {s_axil_* irq}]
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_axil [at_mean_arrival axil_clk]
set at_dmd [at_mean_arrival dmd_clk]

# SOFT SYMBOLS, dmd_clk
set inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$at_dmd -max 5.6 $inputs
set_input_delay {*}$at_dmd -min 0.0 $inputs
set_output_delay {*}$at_dmd -max 5.6 [get_ports s_axis_tready]
set_output_delay {*}$at_dmd -min 0.0 [get_ports s_axis_tready]

# DECODED OUTPUT, clk
set outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$at_clk -max 4.2 $outputs
set_output_delay {*}$at_clk -min 0.0 $outputs
set_input_delay {*}$at_clk -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$at_clk -min 0.0 [get_ports m_axis_tready]

# REGISTERS, axil_clk
set inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$at_axil -max 9.3 $inputs
set_input_delay {*}$at_axil -min 0.0 $inputs
set_output_delay {*}$at_axil -max 9.3 $outputs
set_output_delay {*}$at_axil -min 0.0 $outputs

# RESETS
# Each reset port is asynchronous to its clock and enters a two-stage
# synchronizer. The path into the first stage is bounded to one period of its
# clock like a crossing, without a hold check. The input delay of 0 only makes
# the port a start of those paths. rst_n enters its synchronizer in dmd_clk,
# whose output alone feeds the one in clk (below, with the clock crossings).
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock axil_clk 0.0 [get_ports axil_rst_n]
set_input_delay -clock dmd_clk 0.0 [get_ports dmd_rst_n]
set core_reset_syncs [get_cells {u_core_input_reset_sync.u_sync.stage1*}]
set register_reset_sync [get_cells {u_register_reset_sync.u_sync.stage1*}]
set input_reset_sync [get_cells {u_input_reset_sync.u_sync.stage1*}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_syncs $clk_period
set_max_delay -ignore_clock_latency -from [get_ports axil_rst_n] -to $register_reset_sync \
    [expr {$clk_period * $axil_divide}]
set_max_delay -ignore_clock_latency -from [get_ports dmd_rst_n] -to $input_reset_sync $dmd_period
set_false_path -hold -from [get_ports {rst_n axil_rst_n dmd_rst_n}] \
    -to [concat $core_reset_syncs $register_reset_sync $input_reset_sync]

# In test mode the synchronizers are bypassed, and each reset port reaches the
# registers of its domain directly (rst_n also the cores and s_axis_tready).
# The ports stay asynchronous, so these paths get the same bound and no hold
# check. The tester holds them inactive while the chains shift. The flow
# leaves test_mode free and sees these paths as well.
if {$mode eq "shift" || ![info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
    set_max_delay -ignore_clock_latency -from [get_ports axil_rst_n] [expr {$clk_period * $axil_divide}]
    set_max_delay -ignore_clock_latency -from [get_ports dmd_rst_n] $dmd_period
    set_false_path -hold -from [get_ports {rst_n axil_rst_n dmd_rst_n}]
}

# CLOCK CROSSINGS
# The input FIFO passes Gray-coded pointers and its flush handshake between
# dmd_clk and clk through two-stage synchronizers. The paths into the first
# stages are bounded to one period of clk so that the pointer bits stay within
# one capture cycle, and hold does not apply across the asynchronous boundary.
# The FIFO word is written at the same dmd_clk edge as the pointer that shows
# it, and the read side takes it into the beat registers no earlier than two
# clk edges after that pointer. The word's paths get the pointer's bound.
set clk_syncs [get_cells {u_input_fifo.g_write_pointer_sync*.u_sync.stage1* u_input_fifo.u_request_sync.stage1*}]
set beat_registers [get_cells {u_input_fifo.beat_data* u_input_fifo.beat_user* u_input_fifo.beat_last*}]
set dmd_syncs [get_cells {u_input_fifo.g_read_pointer_sync*.u_sync.stage1* u_input_fifo.u_flush_sync.stage1*
    u_input_fifo.u_pending_sync.stage1*}]
set_max_delay -ignore_clock_latency -from [get_clocks dmd_clk] -to [concat $clk_syncs $beat_registers] 8.474
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $dmd_syncs 8.474
set_false_path -hold -from [get_clocks dmd_clk] -to [concat $clk_syncs $beat_registers]
set_false_path -hold -from [get_clocks clk] -to $dmd_syncs

# The decoder reset, synchronized to dmd_clk, enters the clk domain through a
# second two-stage synchronizer, so that the clk domain enters reset only
# after s_axis_tready has fallen. Its first stage gets the same bound.
set core_reset_sync [get_cells {u_core_reset_sync.u_sync.stage1*}]
set_max_delay -ignore_clock_latency -from [get_clocks dmd_clk] -to $core_reset_sync 8.474
set_false_path -hold -from [get_clocks dmd_clk] -to $core_reset_sync

# The input enable of the register file reaches the FIFO's write side through
# a two-stage synchronizer in dmd_clk. It is bounded to one dmd_clk period.
set enable_sync [get_cells {u_input_fifo.u_enable_sync.stage1*}]
set_max_delay -ignore_clock_latency -from [get_clocks axil_clk] -to $enable_sync 13.888
set_false_path -hold -from [get_clocks axil_clk] -to $enable_sync

# TEST CONTROLS
# test_mode and scan_en are set before the clocks run and held, so their
# budget is the whole period. They reach every register through the reset
# bypass and the scan multiplexers.
set_input_delay {*}$at_clk -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {test_mode scan_en}]

# The flow leaves them free, and then they reach the dmd_clk registers,
# s_axis_tready and, through the reset bypass, the AXI4-Lite readies as if
# they crossed from clk. No mode times those paths, since both controls are
# constant in each, so the flow does not either.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks dmd_clk]
    set_false_path -from [get_ports {test_mode scan_en}] \
        -to [get_ports {s_axil_awready s_axil_wready s_axil_arready}]
}

# SCAN PORTS
# Chains 0 to 15 shift in clk, chain 16 in axil_clk and chain 17 in dmd_clk.
set clk_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$at_clk -max $scan_outside $clk_chains
set_input_delay {*}$at_clk -min 0.0 $clk_chains
set_input_delay {*}$at_axil -max $scan_outside [get_ports {scan_in[16]}]
set_input_delay {*}$at_axil -min 0.0 [get_ports {scan_in[16]}]
set_input_delay {*}$at_dmd -max $scan_outside [get_ports {scan_in[17]}]
set_input_delay {*}$at_dmd -min 0.0 [get_ports {scan_in[17]}]
set clk_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
    scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$at_clk -max $scan_outside $clk_chains
set_output_delay {*}$at_clk -min 0.0 $clk_chains
set_output_delay {*}$at_axil -max $scan_outside [get_ports {scan_out[16]}]
set_output_delay {*}$at_axil -min 0.0 [get_ports {scan_out[16]}]
set_output_delay {*}$at_dmd -max $scan_outside [get_ports {scan_out[17]}]
set_output_delay {*}$at_dmd -min 0.0 [get_ports {scan_out[17]}]
