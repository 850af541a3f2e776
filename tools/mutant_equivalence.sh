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

# Work in the real folder with the inputs one folder below: the checker
# refuses paths through links and inputs in its working folder
mkdir -p "$out/in"
work=$(realpath "$out")
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=""
for group in INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)"
done
libs="$libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

# Write the reference and the netlist of each side
for side in design mutant; do
    dir=$design_dir
    [ "$side" = mutant ] && dir=$mutant_dir
    files=()
    for file in "$@"; do
        files+=("$(realpath "$dir/$file")")
    done
    echo "mutant equivalence: reference and netlist of the $side"
    lib_flags=""
    for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
    gatesyn ref --top "$top" $lib_flags --threads "$threads" -o "$work/in/${side}_ref.v" \
        --findings "$work/in/${side}_findings.txt" "${files[@]}" > "$work/${side}_ref.log" 2>&1 \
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
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
status=0
for pair in "design mutant" "mutant design"; do
    set -- $pair
    golden=$1 candidate=$2
    job=${candidate}_against_${golden}
    cat > "$work/$job.yaml" <<JOB
input_paths:
  - ['in/${golden}_ref.v', 'in/${golden}_ref.v.boxes']
  - ['in/${candidate}_net.v', 'in/${golden}_ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_i']
hints: ['in/${candidate}_stages']
threads: $threads
budget_wall_s: 600
report_json: '$job.json'
log_file: '$job.eqcheck.log'
JOB
    echo "mutant equivalence: netlist of the $candidate against the RTL of the $golden"
    result=0
    (cd "$work" && eqcheck --config "$job.yaml" > "$job.log" 2>&1) || result=$?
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
