#!/bin/bash
# Proof of one mutant against the design
# Usage: scripts/mutants/prove.sh NAME OUT_DIR
# Exit 0 when the mutant is proved equal to the design, 1 when the proof
# finds a difference, 2 when it gives no answer or cannot run.
set -u
cd "$(dirname "$0")/../.."
if [ $# -ne 2 ]; then
    echo "usage: scripts/mutants/prove.sh NAME OUT_DIR" >&2
    exit 2
fi
name=$1 out=$2
patch_file=scripts/mutants/$name.patch
[ -f "$patch_file" ] || { echo "$name: FAIL, no $patch_file"; exit 2; }

# Read the proof line of the patch's header
read -r kind top rest < <(sed -n 's/^proof: //p' "$patch_file")
[ -n "${kind:-}" ] || { echo "$name: FAIL, no proof line in $patch_file"; exit 2; }
mutated=$(sed -n 's|^+++ b/||p' "$patch_file" | cut -f1)

# Apply the patch to a copy of the RTL
rm -rf "$out"
mkdir -p "$out/design" "$out/mutant"
cp -r rtl "$out/design/"
cp -r rtl "$out/mutant/"
if ! patch -p1 -s -d "$out/mutant" < "$patch_file" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    echo "$name: FAIL, the patch does not apply"
    exit 2
fi
echo "$name: patched $(echo $mutated)"

case $kind in
    equivalence)
        tools/mutant_equivalence.sh "$top" "$out/proof" "$out/design" "$out/mutant" $rest
        exit $?
        ;;
    formal)
        ;;
    *)
        echo "$name: FAIL, unknown proof kind $kind"
        exit 2
        ;;
esac

# Formal proof: the miter reads the design's files and the renamed copies
set -- $rest
harness=$1
shift
design_files="$*"

# Write one configuration: $1 task name, $2 mode, $3 depth, $4 engines,
# $5 extra read options
write_config() {
    local task=$1 mode=$2 depth=$3 engines=$4 options=$5
    {
        echo "[options]"
        echo "mode $mode"
        echo "depth $depth"
        echo "timeout 900"
        echo
        echo "[engines]"
        printf "%b\n" "$engines"
        echo
        echo "[script]"
        printf "read_slang %s--top %s" "$options" "$top"
        for file in $design_files $harness; do printf " %s" "$(basename "$file")"; done
        for file in $mutated; do printf " mutant_%s" "$(basename "$file")"; done
        echo
        echo "prep -top $top"
        echo
        echo "[files]"
        for file in $design_files $harness; do echo "$(realpath "$file")"; done
        for file in $mutated; do echo "mutant_$(basename "$file") $(realpath "$out/mutant/$file")"; done
    } > "$out/$task.sby"
}

# Run one configuration and print its status word
run_config() {
    local task=$1
    sby -f "$out/$task.sby" > "$out/$task.log" 2>&1
    grep -h "summary: .*returned\|failed assertion\|successful proof" "$out/$task.log" \
        | sed "s/^.*summary: */$name: /" >&2
    awk '{print $1; exit}' "$out/$task/status" 2>/dev/null
}

# Prove the claim with its lemmas by induction, while PDR searches for a
# difference at any depth
echo "$name: formal proof of $top"
start=$(date +%s)
write_config proof prove 4 "smtbmc yices\nabc pdr" ""
status=$(run_config proof)
echo "$name: proof $status in $(( $(date +%s) - start )) s"
case $status in
    PASS) exit 0 ;;
    FAIL) ;;
    *)    exit 2 ;;
esac

# A failed lemma alone shows no difference at the ports of the miter, so
# search for one with the claim alone
start=$(date +%s)
write_config claim prove 4 "abc pdr" "-D CLAIM_ONLY "
status=$(run_config claim)
echo "$name: claim alone $status in $(( $(date +%s) - start )) s"
[ "$status" = FAIL ] && exit 1
exit 2
