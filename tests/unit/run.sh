#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/units}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
cell_models=("$root/tests/unit/models/sg13g2_slgcp_1.sv")
kit_cells=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
: "${SIM_RUN:?run through make, which takes the simulator from tools/tools.mk}"
benches=${*:-ldpc_sram_2p ldpc_clock_gate ldpc_edge_bank ldpc_read_funnel ldpc_write_funnel ldpc_check_unit ldpc_variable_unit ldpc_decision_store top_input_fifo top_input_fifo_jitter top_register_file}

if [ $# -eq 0 ]; then
    "$root/tests/unit/lint.sh"
fi

for bench in $benches; do
    top=${bench}_tb
    defines=(${SIM_DEFINE_FLAG}FUNCTIONAL)
    sources=("$root/tests/unit/${bench}_tb.sv")
    case $bench in
        ldpc_sram_2p) sources+=("$rtl/ldpc_sram_2p.sv" "${sram_models[@]}") ;;
        ldpc_edge_bank) sources+=("$rtl/ldpc_edge_bank.sv" "$rtl/ldpc_sram_2p.sv" "${sram_models[@]}") ;;
        ldpc_clock_gate) sources+=("$rtl/ldpc_clock_gate.sv" "${cell_models[@]}") ;;
        ldpc_decision_store | ldpc_check_unit | ldpc_variable_unit)
            sources+=("$rtl/${bench}.sv" "$rtl/ldpc_clock_gate.sv" "${cell_models[@]}") ;;
        top_input_fifo)
            sources+=("$rtl/ldpc_input_fifo.sv" "$rtl/ldpc_reset_sync.sv" "$rtl/ldpc_sync_cell.sv" "${kit_cells[@]}") ;;
        top_input_fifo_jitter)
            # The same bench with a synchronizer model that takes a late change
            # at random, so that Gray bits and resets arrive out of step.
            top=top_input_fifo_tb
            defines+=(${SIM_DEFINE_FLAG}LATE_CAPTURE)
            sources=("$root/tests/unit/top_input_fifo_tb.sv" "$rtl/ldpc_input_fifo.sv" "$rtl/ldpc_reset_sync.sv"
                "$root/tests/unit/jitter/ldpc_sync_cell.sv" "${kit_cells[@]}") ;;
        top_register_file)
            sources+=("$rtl/ldpc_register_file.sv" "$rtl/ldpc_event_counters.sv" "$rtl/ldpc_reset_sync.sv"
                "$rtl/ldpc_sync_cell.sv" "$rtl/ldpc_tie_cell.sv" "${kit_cells[@]}") ;;
        *) sources+=("$rtl/${bench}.sv") ;;
    esac

    rm -rf "$build/$bench"
    mkdir -p "$build/$bench"
    if ! $SIM_RUN "${defines[@]}" $SIM_TOP_FLAG "$top" $SIM_SEED_FLAG "$seed" \
        "${sources[@]}" > "$build/$bench/run.log" 2>&1; then
        tail -n 20 "$build/$bench/run.log"
        echo "FAIL $bench"
        exit 1
    fi
    if ! grep -q "^PASS ${top}" "$build/$bench/run.log"; then
        tail -n 20 "$build/$bench/run.log"
        echo "FAIL $bench: no pass line"
        exit 1
    fi
    grep "^${top}: " "$build/$bench/run.log" || true
    echo "PASS $bench"
done
