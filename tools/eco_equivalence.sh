#!/bin/bash
# Points at which two top netlists differ
# Usage: tools/eco_equivalence.sh GOLDEN CANDIDATE OUT_DIR RTL_FILE...
# Registers are paired by name, so that every register input and output port
# that differs is listed; the RTL files give the partition's ports for its
# black box. Writes OUT_DIR/points.txt, one point a line. Exit 0 when equal,
# 1 when the checker finds differences, 2 on no answer or a run that fails.
# The checker stops once it has found differences and may leave other points
# undecided, so the list is proved whole: both netlists are cut at the listed
# registers' data inputs (flow/eco/cut_points.py) and compared again, until a
# comparison of the cut pair passes. Points found on the way join the list.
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
rm -f "$work"/points.txt "$work"/report*.json "$work"/run*.log "$work"/job*.yaml "$work"/in/*_cut.v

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

# One comparison with scan enable held low: ROUND GOLDEN CANDIDATE (below in/)
compare() {
    lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
    cat > "$work/job_$1.yaml" <<JOB
input_paths:
  - ['in/$2', 'in/boxes.v']
  - ['in/$3', 'in/boxes.v']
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
report_json: 'report_$1.json'
log_file: 'eqcheck_$1.log'
JOB
    round_status=0
    (cd "$work" && eqcheck --config "job_$1.yaml" > "run_$1.log" 2>&1) || round_status=$?
    grep -h "Verdict:" "$work/run_$1.log" | sed "s/^.*Verdict: /eco equivalence: round $1 verdict /" | cut -c1-200
    [ "$round_status" -le 1 ] || return 0
    # Add the points that this round lists to points.txt
    python3 - "$work/report_$1.json" "$work/points.txt" "$round_status" <<'PY' || round_status=2
import json, os, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
points = [difference["candidate"] for difference in comparison["differences"]]
if int(sys.argv[3]) == 1 and not points:
    sys.exit("eco equivalence: the checker found a difference but listed no point")
known = open(sys.argv[2]).read().split() if os.path.exists(sys.argv[2]) else []
new = [point for point in points if point not in known]
if int(sys.argv[3]) == 1 and not new:
    sys.exit("eco equivalence: a cut point differs again")
with open(sys.argv[2], "a") as out:
    for point in new:
        out.write(point + "\n")
        print(f"eco equivalence: differs at {point}")
if comparison["differences_truncated"]:
    print("eco equivalence: this round's list is cut short; the cut netlists are compared again")
PY
}

echo "eco equivalence: $(basename "$candidate") against $(basename "$golden"), registers paired by name"
compare 1 golden.v candidate.v
status=$round_status
round=1
cut=$(dirname "$0")/../flow/eco/cut_points.py
while [ "$status" -eq 1 ]; do
    round=$((round + 1))
    if [ "$round" -gt 6 ]; then
        echo "eco equivalence: the list of points is not whole after 5 cut rounds"
        status=2
        break
    fi
    python3 "$cut" "$work/in/golden.v" "$work/in/golden_cut.v" "$work/points.txt" > /dev/null \
        && python3 "$cut" "$work/in/candidate.v" "$work/in/candidate_cut.v" "$work/points.txt" > /dev/null \
        || { echo "eco equivalence: the listed points can't be cut"; status=2; break; }
    compare "$round" golden_cut.v candidate_cut.v
    case $round_status in
        0) echo "eco equivalence: the netlists cut at the $(wc -l < "$work/points.txt") listed points are equal"
           break ;;
        1) ;;
        *) status=2 ;;
    esac
done
case $status in
    0) echo "eco equivalence: equal" ;;
    1) echo "eco equivalence: $(wc -l < "$work/points.txt") points differ" ;;
    *) echo "eco equivalence: FAIL, no answer (exit $status), see the run logs in $work" ;;
esac
exit $status
