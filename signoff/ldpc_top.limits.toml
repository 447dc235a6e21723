# Decoder top level with four ldpc_core partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                        # ceiling: twice the planned 11,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                    # half of the 3% per rail; each core takes the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474                    # 118 MHz
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 16.948                   # 59 MHz, clk divided by 2
uncertainty_ns = [0.05, 0.509]

[[timing.clock]]
name = "dmd_clk"
modes = ["func"]
period_ns = 13.888                   # 72 MHz, asynchronous
uncertainty_ns = [0.05, 0.417]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                     # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.6]                # adjacent demodulator
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.2]                # frame processor across the die
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 9.3]
output_ns = [0.0, 9.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.3]               # register-file interrupt, on the AXI4-Lite clock
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[goal]]
figure = "bench_iteration_cycles"    # worst cycles per iteration over rates 1/2, 2/3 and 4/5
max = 1400

[[goal]]
figure = "bench_frame_interval_cycles"   # rate 1/2, ten iterations, four cores
max = 3500

# Outline at RTL freeze: four cores of at most 2.22 mm2 each (width 90 um plus
# 1.5 times the height), the 340 um west and south arms around the 300 um
# keep-out, 40 um channels and margins, in 3:2.
[[goal]]
figure = "die_area_um2"
max = 11560000
