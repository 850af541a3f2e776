#!/bin/bash
# Points at which two top netlists differ
# Usage: tools/eco_equivalence.sh GOLDEN CANDIDATE OUT_DIR RTL_FILE...
# Registers are paired by name, so that every register input and output port
# that differs is listed; the RTL files give the partition's ports for its
# black box. Writes OUT_DIR/points.txt, one point a line. Exit 0 when equal,
# 1 when the checker finds differences, 2 on no answer or a run that fails.
set -u
golden=$1 candidate=$2 out=$3
shift 3
top=bct_cluster
threads=${THREADS:-4}
. "$(dirname "$0")/equivalence_common.sh"

equivalence_folder "$out"
equivalence_libs LVT SLVT RVT
sram_lib=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib")
libs="$libs $sram_lib"
lib_flags="$lib_flags --lib $sram_lib"
rm -f "$work/points.txt" "$work/report.json"

# Write the partition's black box from the RTL
files=()
for file in "$@"; do
    files+=("$(realpath "$file")")
done
gatesyn ref --top "$top" $lib_flags --blackbox bct_complex --threads "$threads" \
    -o "$work/in/boxes_ref.v" "${files[@]}" > "$work/boxes.log" 2>&1 \
    || { tail -5 "$work/boxes.log"; echo "eco equivalence: FAIL, no black box of the partition"; exit 2; }
cp "$work/in/boxes_ref.v.boxes" "$work/in/boxes.v"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# Compare with scan enable held low
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/boxes.v']
  - ['in/candidate.v', 'in/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
coarse_cells: false
clock: ['clk_i']
registers: paired
constants: {scan_en_i: 0}
max_reported_differences: 400
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "eco equivalence: $(basename "$candidate") against $(basename "$golden"), registers paired by name"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict:" "$work/run.log" | sed 's/^.*Verdict: /eco equivalence: verdict /' | cut -c1-200
if [ "$status" -le 1 ]; then
    python3 - "$work/report.json" "$work/points.txt" "$status" <<'PY' || status=2
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
points = [difference["candidate"] for difference in comparison["differences"]]
if int(sys.argv[3]) == 1 and not points:
    sys.exit("eco equivalence: the checker found a difference but listed no point")
if comparison["differences_truncated"]:
    sys.exit("eco equivalence: the list of points is cut short")
with open(sys.argv[2], "w") as out:
    for point in points:
        out.write(point + "\n")
        print(f"eco equivalence: differs at {point}")
PY
fi
case $status in
    0) echo "eco equivalence: equal" ;;
    1) echo "eco equivalence: $(wc -l < "$work/points.txt") points differ" ;;
    *) echo "eco equivalence: FAIL, no answer (exit $status), see $work/run.log" ;;
esac
exit $status
