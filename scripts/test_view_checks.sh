#!/usr/bin/env bash
# ============================================================================
# test_view_checks.sh : each hand-off view check fails on its spoiled case
# ============================================================================
set -u
cd "$(dirname "$0")/.."

views=${1:-build/backend/views}
final_def=${2:-build/backend/results/final.def}
threads=${VIEW_THREADS:-4}
: "${MODEL_PORTS:?MODEL_PORTS gives the ports and clocks of the model comparison}"
work=$(mktemp -d)
log=$work/check.log
passed=0
failed=0
run="openroad -threads $threads -no_splash -exit"
export FLOW_THREADS=$threads

for needed in "$views/cfu.lef" "$views/sdc/cfu_func.sdc" "$views/cfu_ss.lib" \
              "$views/reports/sdc_func_project.txt" "$views/reports/ports_flat_ss.json"; do
    if [ ! -s "$needed" ]; then
        echo "test_view_checks: no $needed, run make views first"
        exit 1
    fi
done

# The check must exit non-zero and name the expected item as failed.
expect() {
    local item=$1
    shift
    if "$@" > "$log" 2>&1; then
        echo "test_view_checks: $item was not caught"
        failed=$((failed + 1))
    elif grep -q "^FAIL  $item" "$log"; then
        echo "test_view_checks: $item caught: $(grep -m1 "^FAIL  $item" "$log" | cut -c 29- | cut -c 1-150)"
        passed=$((passed + 1))
    else
        echo "test_view_checks: failed without naming $item, last lines:"
        tail -n 5 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

item_of() {
    sed -n 's/^# expect: //p' "$1"
}

# Abstract: the case edits the LEF's lines inside the check.
for case in tests/cases/abstract_*.py; do
    expect "$(item_of "$case")" openroad -python -no_splash -exit scripts/check_abstract.py \
        "$views/cfu.lef" "$final_def" --case "$case"
done

# Hand-off SDC: the spoiled copy is read alone and compared with the
# project's constraints as the views build read them.
for case in tests/cases/sdc_*.sed; do
    name=$(basename "$case" .sed)
    sed -f "$case" "$views/sdc/cfu_func.sdc" > "$work/cfu_func.sdc"
    if cmp -s "$views/sdc/cfu_func.sdc" "$work/cfu_func.sdc"; then
        echo "test_view_checks: $case changes nothing in the SDC"
        failed=$((failed + 1))
        continue
    fi
    HANDOFF_MODE=func HANDOFF_VIEWS=$views HANDOFF_READ=handoff HANDOFF_SDC=$work/cfu_func.sdc \
        HANDOFF_FIGURES=$work/$name $run scripts/handoff_sdc.tcl > "$work/$name.log" 2>&1
    expect "$(item_of "$case")" tclsh scripts/compare_sdc.tcl "$work/cfu_func.sdc" \
        "$views/reports/sdc_func_project" "$work/$name"
done

# Timing model: the spoiled slow model is timed through the wrapper and
# compared with the flat timing of the views build.
for case in tests/cases/model_*.sed; do
    name=$(basename "$case" .sed)
    sed -f "$case" "$views/cfu_ss.lib" > "$work/cfu_ss.lib"
    if cmp -s "$views/cfu_ss.lib" "$work/cfu_ss.lib"; then
        echo "test_view_checks: $case changes nothing in the model"
        failed=$((failed + 1))
        continue
    fi
    PORT_CORNER=ss PORT_VIEWS=$views PORT_MODEL=$work/cfu_ss.lib PORT_OUT=$work/$name.json \
        PORT_LIST=$MODEL_PORTS $run scripts/port_timing.tcl > "$work/$name.log" 2>&1
    expect "$(item_of "$case")" python3 scripts/model_table.py ss "$work/$name.json" "$views/reports/ports_flat_ss.json"
done

rm -rf "$work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
