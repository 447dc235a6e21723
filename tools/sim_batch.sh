#!/bin/bash
set -euo pipefail

simulator=$1
out=$2
rows=$3
jobs=$4
limit=$5
shift 5
THREADS=${THREADS:-4}

rm -rf "$out"
mkdir -p "$out"

# BUILD
"$simulator" elab "$@" > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    exit 1
}

# ROWS
# Batch rows take only +name=value, so a bare plusarg gets =1, which
# $test$plusargs still finds.
names=()
while read -r name arguments; do
    [[ -z $name ]] && continue
    names+=("$name")
    read -r -a words <<< "$arguments"
    for index in "${!words[@]}"; do
        [[ ${words[$index]} == +*=* ]] || words[index]+="=1"
    done
    echo "${words[*]}"
done < "$rows" > "$out/lanes.txt"

# RUNS
# The batch exits 1 when any row fails, and each run's log decides.
status=0
"$simulator" batch --plain --build-threads "$THREADS" -j "$jobs" --timeout "$limit" \
    --lanes "$out/lanes.txt" --out "$out/batch" "$@" > "$out/batch.log" 2>&1 || status=$?
if [[ $status -gt 1 ]]; then
    tail -n 20 "$out/batch.log"
    exit 1
fi

# LOGS
for index in "${!names[@]}"; do
    log=$out/${names[$index]}.log
    cat "$out/batch/rows/$index/stdout" "$out/batch/rows/$index/stderr" > "$log" 2>/dev/null || true
    record=$(awk -v row="$index" '$1 == row {$1 = ""; print substr($0, 2)}' "$out/batch/records.txt")
    if [[ $record != "V EXIT status=0" ]]; then
        echo "FAIL run ended: ${record:-no record}" >> "$log"
    fi
done
