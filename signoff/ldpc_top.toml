include = "signoff/ldpc_top.limits.toml"
design = "design.json"

# TIME-OUTS
# Each tool's time-out doubled: each of the routing check's two tiles of the
# top took 19 to 27 minutes in runs 014 to 016, against a 30-minute time-out,
# and one timed out in a run beside another whole run.
patience = 2

[vars]
flow = "build/flow"                  # the flow's build folder (make FLOW_BUILD)

[files]
synth = "$flow/ldpc_top/synth/ldpc_top.v"
def = "$flow/ldpc_top/final.def"
gds = "$flow/ldpc_top/final.gds"

# PLANTED FAULTS
# STATUS.input_pending ignores the FIFO's words, so it rises one clk cycle
# late, which the bench's read at the third clk edge after a lone beat must
# fail.
[[fault]]
name = "late_input_pending"
build = "python3 tests/faults/late_input_pending.py rtl/ldpc_input_fifo.sv"
fails = "bench"

# The clk reset synchronizer samples rst_n again, so the clk domain enters
# reset before s_axis_tready falls and reset_entry counts beats taken after it.
[[fault]]
name = "clk_reset_from_port"
build = "python3 tests/faults/clk_reset_from_port.py rtl/ldpc_top.sv"
fails = "bench"

# s_axis_tready falls one edge after the write side enters reset, which takes a
# beat at the third dmd_clk edge after dmd_rst_n falls.
[[fault]]
name = "input_ready_ungated"
build = "python3 tests/faults/input_ready_ungated.py rtl/ldpc_input_fifo.sv"
fails = "bench"

# s_axil_awready alone falls one edge late, so an address offered at the third
# axil_clk edge after axil_rst_n falls can be taken.
[[fault]]
name = "address_ready_ungated"
build = "python3 tests/faults/address_ready_ungated.py rtl/ldpc_register_file.sv"
fails = "bench"

# CORNERS
# Every corner times the kit's current cell Liberty, the one that synthesis,
# the flow and flat timing read, in place of the flow platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top.sdc"]

[[macro]]
name = "ldpc_core"
lef = "$flow/ldpc_core/abstract/ldpc_core.lef"
gds = "$flow/ldpc_core/final.gds"
lib = { slow = "$flow/ldpc_core/abstract/ldpc_core_slow.lib", typical = "$flow/ldpc_core/abstract/ldpc_core_typ.lib", fast = "$flow/ldpc_core/abstract/ldpc_core_fast.lib" }

# Ports that the specification's budgets leave out. Clocks and resets take
# only their driver, since the resets are bounded by set_max_delay alone.
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]                # static, set before the clocks run
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]                # static, set before the clocks run
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]               # half the 40 ns shift period
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The functional ports keep their budgets while the clocks shift at 25 MHz.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 9.3]
output_ns = [0.0, 9.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.3]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_core*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "chains are stitched after the first global placement; the RTL ties scan_out low, and the top's own flops now lead each core's chain"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register file answers OKAY to every access, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "only word addresses are decoded, strobes are ignored, and no register has a field above bit 4"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_flush", "u_input_fifo.read_gray", "u_input_fifo.read_pending", "u_input_fifo.write_gray", "u_input_fifo.write_request", "u_register_file.enable", "u_core_input_reset_sync.u_sync.stage2"]
reason = "Gray-coded FIFO pointers and the FIFO's flush handshake between dmd_clk and clk, CTRL.enable into dmd_clk, and the decoder reset from its dmd_clk synchronizer into clk, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.storage"]
to = ["u_input_fifo.beat_data", "u_input_fifo.beat_last", "u_input_fifo.beat_user"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axil_rst_n"]
to = ["u_register_reset_sync.u_sync.stage1"]
reason = "asynchronous reset port into its two-stage synchronizer in axil_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dmd_rst_n"]
to = ["u_input_reset_sync.u_sync.stage1"]
reason = "asynchronous reset port into its two-stage synchronizer in dmd_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_input_reset_sync.u_sync.stage1"]
reason = "asynchronous reset port into its two-stage synchronizer in dmd_clk, which alone passes it on into clk"

# DECKS
# The kit's extra rules are left out, as a release run does for blocks of
# over 10,000 cells, because they run on one core and take most of an hour.
[decks]
extra_rules = false
