`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule PINCONNECTEMPTY -file "*/ldpc_sram_2p.sv"
// Spare read bits 31 and 30 of the edge bank macros. The waiver names the
// lines of the two declarations because the simulator's lint ignores -match.
lint_off -rule UNUSEDSIGNAL -file "*/ldpc_edge_bank.sv" -lines 56-57
