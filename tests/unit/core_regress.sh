#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/core_regress}
rtl=${RTL_DIR:-$root/rtl}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${JOBS:-4}
cases=$root/tests/cases
: "${SIM_BATCH:?run through make, which takes the simulator from tools/tools.mk}"

# SOURCES
units=(core load_port channel_bank sequencer address_gen rate_table accumulator parity_count result_port
       edge_bank sram_2p read_funnel write_funnel check_unit variable_unit decision_store clock_gate)
sources=("$root/tests/unit/ldpc_core_tb.sv" "$root/tb/ldpc_core_checks.sv")
for unit in "${units[@]}"; do
    sources+=("$rtl/ldpc_$unit.sv")
done
sources+=(
    "$root/tests/unit/models/sg13g2_slgcp_1.sv"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

rm -rf "$build"
mkdir -p "$build"

# ROW-1 PARITY CYCLES OF THE MODEL
parity=$build/parity.hex
(cd "$root" && python3 -m model.cycles --parity "$parity") > "$build/parity.log" 2>&1 || {
    tail -n 5 "$build/parity.log"
    echo "FAIL core_regress: model parity cycles"
    exit 1
}

# RUNS
# Each case runs with every settings label of the manifest (iNoNeN), and the
# workload also with result back-pressure and with bad frames in between.
runs=()
while read -r name _ _ _ labels _; do
    [[ -z $name || $name == \#* ]] && continue
    for label in ${labels//,/ }; do
        if [[ ! $label =~ ^i([0-9]+)o([0-9]+)e([01])$ ]]; then
            echo "FAIL core_regress: label $label of $name"
            exit 1
        fi
        settings="+max_iter=${BASH_REMATCH[1]} +offset=${BASH_REMATCH[2]} +early=${BASH_REMATCH[3]}"
        files="+in=$cases/$name.in.hex +out=$cases/${name}_$label.out.hex +parity=$parity +accumulator_distance"
        runs+=("${name}_$label $files $settings")
        if [[ $name == workload ]]; then
            runs+=("${name}_${label}_stall $files $settings +stall=1")
            runs+=("${name}_${label}_bad $files $settings +bad=1")
        fi
    done
done < "$cases/manifest.txt"

if [[ ${#runs[@]} -eq 0 ]]; then
    echo "FAIL core_regress: no cases in $cases/manifest.txt"
    exit 1
fi

# All runs share one build of the testbench, and each is stopped after 1,200 s.
printf '%s\n' "${runs[@]}" > "$build/runs.txt"
$SIM_BATCH "$build/runs" "$build/runs.txt" "$jobs" 1200 ${SIM_DEFINE_FLAG}FUNCTIONAL $SIM_TOP_FLAG ldpc_core_tb \
    "${sources[@]}" || {
    echo "FAIL core_regress: build, see $build/runs"
    exit 1
}

# RESULTS
failed=0
for run in "${runs[@]}"; do
    name=${run%% *}
    if grep -q "^PASS ldpc_core_tb" "$build/runs/$name.log"; then
        echo "PASS $name: $(grep -o '[0-9]* frames, [0-9]* beats' "$build/runs/$name.log"), $(grep -o '[0-9]* iterations checked' "$build/runs/$name.log") for row-1 parity"
    else
        echo "FAIL $name: $(grep -m 1 -i '^FAIL\|^MISMATCH\|error' "$build/runs/$name.log" || echo 'no result line')"
        failed=1
    fi
done
grep -h "cycles an iteration\|stalls an iteration\|read-after-write" "$build/runs/workload_i10o1e0.log" || failed=1

if [[ $failed -ne 0 ]]; then
    echo "FAIL core_regress"
    exit 1
fi
echo "PASS core_regress: ${#runs[@]} runs"
