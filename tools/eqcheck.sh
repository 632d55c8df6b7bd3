#!/usr/bin/env bash
set -euo pipefail

netlist=${1:?usage: tools/eqcheck.sh NETLIST FOLDER EXPECTED_EXIT}
expected=${3:?usage: tools/eqcheck.sh NETLIST FOLDER EXPECTED_EXIT}
threads=${CHECK_THREADS:-4}
budget=${EQCHECK_BUDGET:-600}

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder and reads copies one folder below.
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# LIBRARIES
# The same views as synthesis, with the memories last.
libraries=()
for vt in L R SL; do
    for group in INVBUF SIMPLE AO OA; do
        libraries+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | head -n 1)")
    done
    libraries+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib | head -n 1)")
done
for macro in $MACRO_NAMES; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
library_flags=()
for library in "${libraries[@]}"; do
    test -s "$library"
    library_flags+=(--lib "$library")
done

# REFERENCE
# The RTL ties the scan outputs low and the netlist drives them from the chains, so both lose them.
mapfile -t sources < "$BUILD/rtl.f"
gatesyn ref --top "$DESIGN_NAME" -G "LANES=$LANES" "${library_flags[@]}" --remove-port scan_out \
    --threads "$threads" --findings "$work/in/ref_findings.txt" -o "$work/in/ref.v" "${sources[@]}"
test -s "$work/in/ref.v"

# NETLIST AND HINTS
python3 flow/strip_netlist.py "$netlist" "$work/in/net.v" --port scan_out --cell "$TAP_CELL"
# A functional ECO's netlist is proved with the hints of the ECO's own synthesis (EQCHECK_STAGES).
stages=${EQCHECK_STAGES:-$BUILD/stages}
test -s "$stages/hints.lec"
cp -r "$stages" "$work/in/stages"

# JOB
# With three clocks the pulse rule is off, so glitches and crossings go unchecked. Scan is held in
# functional mode unless EQCHECK_CONSTANTS frees scan_mode, which the capture ECO of release 1.2 needs.
constants=${EQCHECK_CONSTANTS:-"{scan_en: 0, scan_mode: 0}"}
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk', 'tck']
control_rule: off
constants: $constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: out/report.json
log_file: out/eqcheck.log
EOF

# A changed netlist may be compared from reset (EQCHECK_RESET, the reset map). A difference found
# after the reset is also one from a free start, which can take the same inputs.
if [ -n "${EQCHECK_RESET:-}" ]; then
    printf 'reset: %s\nreset_cycles: 8\n' "$EQCHECK_RESET" >> "$work/job.yaml"
fi

# RUN
# Exit 0 is a proof. A real difference can also end as 2 (no answer), so only 1 counts as the
# expected failure of a changed netlist.
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$work/eqcheck.txt" 2>&1 || status=$?
grep 'Verdict' "$work/eqcheck.txt" || tail -n 20 "$work/eqcheck.txt"
if [ "$status" -ne "$expected" ]; then
    echo "eqcheck: exit $status, expected $expected (log in $work)"
    exit 1
fi
echo "eqcheck: exit $status as expected"
