#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/units}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rtl=${RTL_DIR:-$root/rtl}
: "${SIM_LINT:?run through make, which takes the simulator and synthesis from tools/tools.mk}"
: "${SYNTH_ELAB:?run through make, which takes the simulator and synthesis from tools/tools.mk}"
units=(ldpc_sram_2p ldpc_clock_gate ldpc_edge_bank ldpc_read_funnel ldpc_write_funnel ldpc_check_unit ldpc_variable_unit ldpc_decision_store)
sources=()
for unit in "${units[@]}"; do
    sources+=("$rtl/$unit.sv")
done
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$root/tests/unit/models/sg13g2_slgcp_1.sv"
)
mkdir -p "$build/lint"

# WAIVERS
# A waiver that names a signal (-match "*NAME*") becomes one for the line that
# declares it, since the simulator's lint ignores -match and would waive the
# rule for the whole file. A name that is not declared exactly once stops the
# lint.
waivers=$build/lint/lint.vlt
declared_on() {
    local glob=$1 name=$2 source
    for source in "${sources[@]}"; do
        if [[ $source == $glob ]]; then
            grep -n -E "^\s*(logic|wire|reg)\b[^;]*\b$name\s*[;,=]" "$source" | cut -d : -f 1
        fi
    done
}
while IFS= read -r line; do
    if [[ $line =~ ^(lint_off .*-file \"([^\"]+)\")\ -match\ \"\*([A-Za-z_][A-Za-z0-9_]*)\*\"$ ]]; then
        lines=($(declared_on "${BASH_REMATCH[2]}" "${BASH_REMATCH[3]}"))
        if [[ ${#lines[@]} -ne 1 ]]; then
            echo "LINT FAIL waiver of ${BASH_REMATCH[3]}: ${#lines[@]} declarations in ${BASH_REMATCH[2]}" >&2
            exit 1
        fi
        line="${BASH_REMATCH[1]} -lines ${lines[0]}"
    elif [[ $line == lint_off*-match* ]]; then
        echo "LINT FAIL waiver names no signal: $line" >&2
        exit 1
    fi
    echo "$line"
done < "$root/tests/unit/lint.vlt" > "$waivers"

# LINT
status=0
for unit in "${units[@]}"; do
    if $SIM_LINT ${SIM_DEFINE_FLAG}FUNCTIONAL $SIM_TOP_FLAG "$unit" \
        "$waivers" "${sources[@]}" "${models[@]}" > "$build/lint/$unit.log" 2>&1; then
        echo "LINT PASS $unit"
    else
        grep '^%' "$build/lint/$unit.log" || tail -n 5 "$build/lint/$unit.log"
        echo "LINT FAIL $unit"
        status=1
    fi
done

# SYNTHESIS PARSE
# Macro and cell come in as black boxes from their Liberty views.
export SYNTH_LIBS=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SYNTH_MACRO_LIBS=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
for unit in "${units[@]}"; do
    if DESIGN=$unit RTL_FILES="${sources[*]}" $SYNTH_ELAB > "$build/lint/$unit.parse.log" 2>&1; then
        echo "PARSE PASS $unit"
    else
        tail -n 5 "$build/lint/$unit.parse.log"
        echo "PARSE FAIL $unit"
        status=1
    fi
done
exit $status
