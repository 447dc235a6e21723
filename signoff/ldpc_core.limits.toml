# Decoder core partition, placed four times in ldpc_top.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                        # ceiling: twice the planned 18,000

[limits]
ir_drop_pct = 1.5                    # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474                    # 118 MHz
uncertainty_ns = [0.05, 0.255]       # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                     # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Outline at RTL freeze: the frozen RTL's scan-ready netlist (721,986 um2 of
# cells) at 52% of the rows, plus the five SRAMs, their halos and the row
# margin (about 829,600 um2), is 2.218 mm2.
[[goal]]
figure = "die_area_um2"
max = 2220000
