# RELEASE 1.2
# Registers whose inputs change, timed before and after.
set eco_endpoints {
    u_register_file.s_axil_rdata\[0\]$_DFFE_PP_/D
    u_register_file.s_axil_rdata\[1\]$_DFFE_PP_/D
    u_register_file.s_axil_rdata\[9\]$_DFFE_PP_/D
}

# Connections of the 1.1 database that the change uses. The names are those
# that synthesis gave the routed top, and each is checked for its driver
# before anything changes.
eco_expect_driver u_input_fifo.beat_valid {*beat_valid*DFF*}
eco_expect_driver _00908_ _06787_    ;# read pointer differs from the synchronized write pointer
eco_expect_driver _00340_ _06219_    ;# read_flush inverted
eco_expect_driver _05254_ _11133_    ;# read address is STATUS
eco_expect_driver net2656 rebuffer2656    ;# register file in reset
eco_expect_driver _05356_ _11224_    ;# bit 9 of REVISION and PARITY_FAILS, inverted
eco_expect_load _05357_ _11226_/C1    ;# other bit 9 terms of the read value

proc eco_edits {} {
    # REVISION
    # The minor number goes from 1 to 2. Bits 0 and 1 flip, each by moving its
    # read path pin to the spare tie cell of the other value beside it.
    eco_flip_revision_bit 0
    eco_flip_revision_bit 1

    # STATUS.INPUT_PENDING
    # The FIFO's read side gives the inverted bit: (not empty or beat held) and
    # not flushing.
    set fifo_group [eco_nearest_group {_00908_ _00340_ u_input_fifo.beat_valid} o21ai buf]
    set pending_gate [eco_take $fifo_group o21ai]
    eco_connect $pending_gate A1 _00908_
    eco_connect $pending_gate A2 u_input_fifo.beat_valid
    eco_connect $pending_gate B1 _00340_
    eco_connect $pending_gate Y [eco_net input_pending_n]

    # The register file's read path takes it about 1.2 mm north. Buffers from the
    # spare groups on the way keep each stretch of wire near 400 um.
    set register_group [eco_nearest_group {_05254_ net2656 _05356_} nor2_0 nand2_0 nand2_1]
    set buffers [eco_buffers_on_way $fifo_group $register_group 400.0]
    set net input_pending_n
    set stage 0
    foreach buffer $buffers {
        eco_connect $buffer A $net
        set net [eco_net input_pending_n_[incr stage]]
        eco_connect $buffer X $net
    }

    # Bit 9 of the read value gains STATUS.input_pending while the register file
    # is out of reset, the form in which its other terms arrive.
    set enable_gate [eco_take $register_group nor2_0]
    eco_connect $enable_gate A $net
    eco_connect $enable_gate B net2656
    eco_connect $enable_gate Y [eco_net status_input_pending]

    set select_gate [eco_take $register_group nand2_0]
    eco_connect $select_gate A _05254_
    eco_connect $select_gate B status_input_pending
    eco_connect $select_gate Y [eco_net status_input_pending_n]

    set merge_gate [eco_take $register_group nand2_1]
    eco_connect $merge_gate A _05356_
    eco_connect $merge_gate B status_input_pending_n
    eco_connect $merge_gate Y [eco_net read_value_9_other]
    eco_move_load _11226_/C1 read_value_9_other
}
