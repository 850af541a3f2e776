#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -eu
top=$1 netlist=$2 stages=$3 out=$4 scan_enable=$5 scan_out=$6 threads=$7
shift 7
. "$(dirname "$0")/equivalence_common.sh"

equivalence_folder "$out"
equivalence_libs LVT SLVT RVT

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference of $top"
equivalence_reference "" "--remove-port $scan_out" "$@"
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# Check with scan enable held low
equivalence_job job ref.v net.v stages report.json eqcheck.log "$scan_enable: 0"
echo "equivalence: checking $(basename "$netlist") against the RTL"
status=0
equivalence_run job run.log || status=$?
tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence: PASS"
