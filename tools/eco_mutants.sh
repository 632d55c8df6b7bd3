#!/usr/bin/env bash
set -euo pipefail

usage="usage: tools/eco_mutants.sh MUTANTS DESIGN_JSON PLUSARGS CELL_LIST FOLDER"
list=${1:?$usage}
design=${2:?$usage}
plusargs=${3:?$usage}
cells=${4:?$usage}
folder=${5:?$usage}
threads=${BENCH_THREADS:-4}
seconds=${BENCH_RUN_SECONDS:-300}
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
source_root=$(dirname "$design")/src
test -s "$list" && test -s "$plusargs" && test -s "$cells"
rm -rf "$folder"
mkdir -p "$folder"

# BUILD AND RUN
# One bench build a mutant, with the mutated copy of its file in place of the patched one. A run passes
# as the bench target judges it: exit 0, BENCH PASS last and no failure line.
run_mutant() {
    local name=$1 file=$2 from=$3 to=$4
    local work=$folder/$name
    mkdir -p "$work"
    cp "$source_root/$file" "$work/$(basename "$file")"
    python3 - "$work/$(basename "$file")" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit('eco_mutants: %r occurs %d times in %s' % (old, text.count(old), path))
open(path, 'w').write(text.replace(old, new))
EOF
    local sources
    sources=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
    sources=${sources//"$source_root/$file"/"$work/$(basename "$file")"}
    poppy verilate --binary --timing --timescale 1ns/1ps -j "$threads" --top-module kmc_engine_tb --Mdir "$work/obj" \
        -o bench $sources sim/*.v -f "$cells" > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; return 1; }
    local failed=0 index=0
    while read -r args; do
        index=$((index + 1))
        local status=0
        timeout "$seconds" "$work/obj/bench" $args "+period_ns=$period" > "$work/$index.log" 2>&1 || status=$?
        local last
        last=$(grep -v '^- ' "$work/$index.log" | tail -n 1 || true)
        if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || \
            grep -qE 'BENCH FAIL|^%Error|^ERROR|Assertion failed' "$work/$index.log"; then
            failed=$((failed + 1))
            echo "$name: fails $args: $(grep -m 1 -E 'BENCH FAIL|^%Error|^ERROR|Assertion failed' "$work/$index.log" | cut -c1-160)"
        fi
    done < "$plusargs"
    echo "$name: $failed of $index runs fail" | tee "$work/summary.txt"
}

# CONTROL
# The unchanged patched RTL must pass every run, or the mutants' failures mean nothing. The control
# takes the first mutant's file and puts its text back unchanged.
IFS=$'\t' read -r _ first_file first_text _ < "$list"
run_mutant control "$first_file" "$first_text" "$first_text" > /dev/null 2>&1 || true
test -s "$folder/control/summary.txt" || { echo "eco_mutants: the control did not run"; exit 1; }
grep -q '^control: 0 of [1-9][0-9]* runs fail$' "$folder/control/summary.txt" || {
    cat "$folder/control/summary.txt"; echo "eco_mutants: the unchanged RTL fails"; exit 1; }
echo "eco_mutants: $(cat "$folder/control/summary.txt")"

# MUTANTS
survivors=0
count=0
while IFS=$'\t' read -r name file from to; do
    [ -z "$name" ] && continue
    count=$((count + 1))
    run_mutant "$name" "$file" "$from" "$to"
    grep -q " 0 of " "$folder/$name/summary.txt" && survivors=$((survivors + 1))
done < "$list"
test "$count" -gt 0
echo "eco_mutants: $((count - survivors)) of $count mutants caught"
test "$survivors" -eq 0
