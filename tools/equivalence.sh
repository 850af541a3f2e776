#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -eu
top=$1 netlist=$2 stages=$3 out=$4 scan_enable=$5 scan_out=$6 threads=$7
shift 7

# Work in the real folder with the inputs one folder below: the checker
# refuses paths through links and inputs in its working folder
mkdir -p "$out/in"
work=$(realpath "$out")
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=""
for vt in LVT SLVT RVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)"
    done
done
libs="$libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference of $top"
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top "$top" $lib_flags --remove-port "$scan_out" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_i']
constants: {$scan_enable: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equivalence: checking $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence: PASS"
