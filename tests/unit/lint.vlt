`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule PINCONNECTEMPTY -file "*/ldpc_sram_2p.sv"
// Spare read bits 31 and 30 of the edge bank macros. The simulator's lint
// ignores -match and would waive the rule for the whole file, so lint.sh
// narrows each of these to the line that declares the signal.
lint_off -rule UNUSEDSIGNAL -file "*/ldpc_edge_bank.sv" -match "*even_read_data*"
lint_off -rule UNUSEDSIGNAL -file "*/ldpc_edge_bank.sv" -match "*odd_read_data*"
