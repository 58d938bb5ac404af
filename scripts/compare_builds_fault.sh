#!/bin/sh
# ============================================================================
# compare_builds_fault.sh : build comparison with one cell moved
# ============================================================================

# sh scripts/compare_builds_fault.sh BUILD WORK [STAGE]
# The copy of BUILD in WORK links every file but the STAGE database, in
# which one cell is moved one site. The comparison must fail on that stage
# alone.

set -eu
build=$(realpath "$1")
work=$(realpath -m "$2")
stage=${3:-3_5_place_dp}
results=flow/results/ihp-sg13g2/berneray_mme/base
scratch=$work/fault-build

# ---------------------------------------------------------------- linked copy
rm -rf "$scratch"
mkdir -p "$scratch/flow" "$scratch/$results"
for entry in "$build"/*; do
    [ "$(basename "$entry")" = flow ] || ln -s "$entry" "$scratch/"
done
for entry in "$build"/flow/*; do
    [ "$(basename "$entry")" = results ] || ln -s "$entry" "$scratch/flow/"
done
for entry in "$build/$results"/*; do
    ln -s "$entry" "$scratch/$results/"
done

# ---------------------------------------------------------------- planted move
rm "$scratch/$results/$stage.odb"
FAULT_IN=$build/$results/$stage.odb FAULT_OUT=$scratch/$results/$stage.odb FAULT_PLANTED=$work/fault-planted.txt \
    openroad -threads 1 -no_splash -exit scripts/compare_builds_fault.tcl > "$work/fault-plant.log" 2>&1
cell=$(cut -d' ' -f1 "$work/fault-planted.txt")

# ---------------------------------------------------------------- comparison
report=$work/fault-compare.txt
status=0
python3 scripts/compare_builds.py "$build" "$scratch" "$work" > "$report" || status=$?
if [ "$status" -ne 1 ]; then
    echo "compare_builds_fault.sh: FAIL  the comparison exited $status, see $report"
    exit 1
fi
others=$(grep -E '^[a-z]+ +[^ ]+ +' "$report" | grep -v -E '  equal$' | grep -v -E "^stage +$stage +differing$" || true)
if [ -n "$others" ] || ! grep -q -E "^stage +$stage +differing$" "$report"; then
    echo "compare_builds_fault.sh: FAIL  stage $stage is not the only differing item, see $report"
    exit 1
fi
if ! grep -q -F -- "- $cell " "$report"; then
    echo "compare_builds_fault.sh: FAIL  the differing lines do not show $cell, see $report"
    exit 1
fi
echo "compare_builds_fault.sh: stage $stage alone differs, at $cell, as it must"
