include = "signoff/ldpc_core.limits.toml"
design = "designs/ldpc_core.json"

[vars]
flow = "build/flow"                  # the flow's build folder (make FLOW_BUILD)

[files]
synth = "$flow/ldpc_core/synth/ldpc_core.v"
def = "$flow/ldpc_core/final.def"
gds = "$flow/ldpc_core/final.gds"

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
sdc = ["constraints/ldpc_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_core.sdc"]

# Port budgets of the partition, from the floorplan notes. The top takes 5.0 ns
# of each data port's period, and 2.5 ns of the reset's, which reaches every
# register.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]                # static, set before the clock runs
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]                # static, set before the clock runs
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "chains are stitched after the first global placement; the RTL ties scan_out low"

# DECKS
# The kit's extra rules are left out, as a release run does for blocks of
# over 10,000 cells, because they run on one core and take most of an hour.
[decks]
extra_rules = false
