#!/bin/bash
# Equivalence of a mutated RTL copy with the design
# Usage: tools/mutant_equivalence.sh TOP OUT_DIR DESIGN_RTL_DIR MUTANT_RTL_DIR FILE...
# Each FILE is a path below both RTL folders. Exit 0 when both directions
# are proved, 1 when the checker finds a difference, 2 on no answer or a
# run that fails.
set -u
if [ $# -lt 5 ]; then
    echo "usage: tools/mutant_equivalence.sh TOP OUT_DIR DESIGN_RTL_DIR MUTANT_RTL_DIR FILE..." >&2
    exit 2
fi
top=$1 out=$2 design_dir=$3 mutant_dir=$4
shift 4
threads=${THREADS:-4}
. "$(dirname "$0")/equivalence_common.sh"

equivalence_folder "$out"
equivalence_libs LVT

# Write the reference and the netlist of each side
for side in design mutant; do
    dir=$design_dir
    [ "$side" = mutant ] && dir=$mutant_dir
    files=()
    for file in "$@"; do
        files+=("$(realpath "$dir/$file")")
    done
    echo "mutant equivalence: reference and netlist of the $side"
    equivalence_reference "${side}_" "" "${files[@]}" \
        || { tail -5 "$work/${side}_ref.log"; echo "mutant equivalence: FAIL, no reference of the $side"; exit 2; }
    rm -rf "$work/in/${side}_stages"
    gatesyn -e "foreach lib {$libs} { read_liberty \$lib }" \
        "set_thread_count $threads" \
        "set_register_policy keep" \
        "set_keep_registers" \
        "set_design_rules -same_polarity" \
        "read_rtl -top $top ${files[*]}" \
        "synthesize -stages $work/in/${side}_stages" \
        "write_netlist $work/in/${side}_net.v" > "$work/${side}_synth.log" 2>&1 \
        || { tail -5 "$work/${side}_synth.log"; echo "mutant equivalence: FAIL, no netlist of the $side"; exit 2; }
done

# Prove each side's netlist against the other side's RTL
status=0
for pair in "design mutant" "mutant design"; do
    set -- $pair
    golden=$1 candidate=$2
    job=${candidate}_against_${golden}
    equivalence_job "$job" "${golden}_ref.v" "${candidate}_net.v" "${candidate}_stages" "$job.json" "$job.eqcheck.log"
    echo "mutant equivalence: netlist of the $candidate against the RTL of the $golden"
    result=0
    equivalence_run "$job" "$job.log" || result=$?
    grep -h "Verdict:" "$work/$job.log" | sed 's/^.*Verdict: /mutant equivalence: /' | cut -c1-160
    case $result in
        0) ;;
        1) [ $status -eq 0 ] && status=1 ;;
        *) status=2 ;;
    esac
done

case $status in
    0) echo "mutant equivalence: PASS, $top proved equal both ways" ;;
    1) echo "mutant equivalence: FAIL, $top differs" ;;
    *) echo "mutant equivalence: FAIL, no answer for $top" ;;
esac
exit $status
