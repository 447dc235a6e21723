#!/bin/bash
set -euo pipefail

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
THREADS=${THREADS:-4}
EQUIV_WALL=${EQUIV_WALL:-600}
EQUIV_MEMORY=${EQUIV_MEMORY:-20}
EQUIV_RESET=${EQUIV_RESET:-}
tools=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/synth" "$work/report.json" "$work/equiv.log" "$work/run.log"
mkdir -p "$work/in" "$work/synth"

# REFERENCE
# The original RTL, written as the checker's word-level golden.
libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$lib")
done
boxes=()
for box in $EQUIV_BLACKBOXES; do
    boxes+=(--blackbox "$box")
done
"$SYNTH" ref --top "$DESIGN" "${libs[@]}" "${boxes[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# CANDIDATE
# The changed copy, synthesized with every register kept under its RTL name.
DESIGN=$DESIGN SYNTH_DIR="$work/synth" SYNTH_LIBS="$EQUIV_LIBS" RTL_FILES="$CHANGED_FILES" THREADS=$THREADS \
    "$SYNTH" "$tools/synth_proof.tcl" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }
cp "$work/synth/$DESIGN.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# JOB
# Registers are free, so that a change which alters a register but no output
# can still be proved. Reads past the end of an array are x in the reference
# and may take any value (golden_x: dont_care).
quote() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(quote $EQUIV_LIBS)
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quote $EQUIV_CLOCKS)
hints: ['in/stages']
report_json: report.json
log_file: equiv.log
threads: $THREADS
budget_wall_s: $EQUIV_WALL
budget_rss_gb: $EQUIV_MEMORY
JOB
if [[ -n $EQUIV_RESET ]]; then
    echo "reset: {${EQUIV_RESET/=/: }}" >> "$work/job.yaml"
    echo "reset_cycles: 1" >> "$work/job.yaml"
fi

# RUN
# Only exit 0 is a proof. Exit 1 is a difference, and exit 2 (no answer, for
# example at the wall budget) fails like one.
cd "$work"
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
grep -h -m 1 "Verdict:" run.log | sed 's/^.*Verdict: //' || tail -20 run.log
grep -h -m 4 "Found difference for PO:" run.log | sed 's/^.*Found difference for PO: /differs at /' || true
exit $status
