#!/usr/bin/env bash
# Equivalence check against the RTL
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
out=$5

# Work in the real folder, since the checker refuses paths through links
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in/lib"
echo "equiv: preparing $work"

# Copy the SRAM views beside the inputs
macro_libs=()
while read -r lib; do
    cp "$lib" "$work/in/lib/"
    macro_libs+=("in/lib/$(basename "$lib")")
done <"$KIT_DIR/macro_lib.txt"

# Write the reference without the scan outputs
ref_args=()
for lib in $EQUIV_CELL_LIBS; do ref_args+=(--lib "$lib"); done
for lib in "${macro_libs[@]}"; do ref_args+=(--lib "$work/$lib"); done
for dir in ${EQUIV_INCLUDES:-}; do ref_args+=(-I "$(realpath "$dir")"); done
mapfile -t sources < <(xargs realpath <"$file_list")
echo "equiv: writing the reference of $top"
(cd "$work" && $REF_TOOL ref --top "$top" -G "CONTEXTS=$CONTEXTS" --threads "$THREADS" "${ref_args[@]}" \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v "${sources[@]}") >"$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with scan_out turned into a wire
echo "equiv: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*$)", "", text[:header_end])
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[header_end:])
if count != 1:
    sys.exit("equiv: scan_out is not declared once as an output")
open(sys.argv[2], "w").write(header + body)
PYTHON

# Copy the stages and hints
cp -r "$stages" "$work/in/stages"

# List unknowns of the reference, which golden_x: free holds the netlist to
golden_x=${EQUIV_GOLDEN_X:-free}
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    echo "equiv: the reference holds unknowns, checked with golden_x: $golden_x"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -10
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $EQUIV_CELL_LIBS "${macro_libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')]"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    sed -n 's/^# the job needs //p' "$work/in/stages/hints.lec"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} >"$work/job.yaml"

# Run the check; only exit 0 is a pass
echo "equiv: proving $netlist against the RTL"
status=0
(cd "$work" && $EQUIV --config job.yaml) >"$work/run.log" 2>&1 || status=$?
tail -5 "$work/run.log"
if ((status != 0)); then
    echo "equiv: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equiv: PASS"
