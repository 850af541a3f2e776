# Shared steps of the equivalence scripts

# Every step reads top and threads, which the calling script sets.

# Make the work folder OUT with its inputs in OUT/in
# The checker refuses paths through links and inputs in its working folder,
# so work in the real path with the inputs one folder below.
equivalence_folder() {
    mkdir -p "$1/in"
    work=$(realpath "$1")
}

# List the SS Liberty files of the given thresholds, with the LVT flops
equivalence_libs() {
    lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
    libs=""
    for vt in "$@"; do
        for group in INVBUF SIMPLE AO OA; do
            libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)"
        done
    done
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
    lib_flags=""
    for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
}

# Write the reference in/PREFIXref.v from RTL files: PREFIX OPTIONS FILE...
equivalence_reference() {
    prefix=$1 options=$2
    shift 2
    gatesyn ref --top "$top" $lib_flags $options --threads "$threads" \
        -o "$work/in/${prefix}ref.v" --findings "$work/in/${prefix}findings.txt" \
        "$@" > "$work/${prefix}ref.log" 2>&1
}

# Write the job JOB.yaml: JOB GOLDEN CANDIDATE HINTS REPORT LOG [CONSTANTS]
# GOLDEN, CANDIDATE and HINTS are named below in/.
equivalence_job() {
    lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
    {
        cat <<JOB
input_paths:
  - ['in/$2', 'in/$2.boxes']
  - ['in/$3', 'in/$2.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_i']
JOB
        [ -z "${7:-}" ] || echo "constants: {$7}"
        cat <<JOB
hints: ['in/$4']
threads: $threads
budget_wall_s: 600
report_json: '$5'
log_file: '$6'
JOB
    } > "$work/$1.yaml"
}

# Run the checker on JOB.yaml in the work folder, its output in LOG
equivalence_run() {
    (cd "$work" && eqcheck --config "$1.yaml" > "$2" 2>&1)
}
