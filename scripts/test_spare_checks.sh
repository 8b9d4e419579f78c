#!/usr/bin/env bash
# ============================================================================
# test_spare_checks.sh : each spare-cell check fails on its spoiled DEF
# ============================================================================

# A case is a sed script on the spare layout's final DEF. Its name gives the
# check, and its expect line a pattern that the check's output must hold.
# With a used list, the spare map and the drop list read it, and a case
# whose input line reads "used list" edits the list instead of the DEF.
# Cases that need a list are skipped without one.
set -u
cd "$(dirname "$0")/.."

start_def=${1:-build/g933/backend/results/final.def}
final_def=${2:-build/spare/results/final.def}
plan=${3:-build/spare/plan/spare_plan.txt}
used=${4:-}
work=$(mktemp -d)
missed=0
skipped=0

# The unspoiled layout must pass with the list, or a case could be caught
# for the list's own fault.
if [ -n "$used" ]; then
    if ! python3 scripts/spare_map.py "$final_def" --plan "$plan" --out "$work/map.txt" --used "$used" > "$work/start.log" 2>&1 \
        || ! python3 scripts/spare_unused.py "$final_def" --used "$used" 2>> "$work/start.log" > /dev/null; then
        grep FAIL "$work/start.log" | head -5
        echo "test_spare_checks: $final_def fails with $used before any case"
        rm -rf "$work"
        exit 1
    fi
fi

for case in tests/cases/spare_wires_*.sed tests/cases/spare_map_*.sed tests/cases/spare_unused_*.sed; do
    [ -e "$case" ] || continue
    name=$(basename "$case" .sed)
    expect=$(sed -n 's/^# expect: //p' "$case")
    input=$(sed -n 's/^# input: //p' "$case")
    needs=$(sed -n 's/^# needs: //p' "$case")
    if [ -z "$used" ] && [ -n "$input$needs" ]; then
        echo "skipped $name (needs a used list)"
        skipped=$((skipped + 1))
        continue
    fi

    # Spoiled input
    def=$final_def
    list=$used
    if [ "$input" = "used list" ]; then
        original=$used
        list=$work/used.txt
        spoiled=$list
    else
        original=$final_def
        def=$work/spoiled.def
        spoiled=$def
    fi
    sed -f "$case" "$original" > "$spoiled"
    if cmp -s "$original" "$spoiled"; then
        echo "MISSED  $name (the case changes nothing in $original)"
        missed=$((missed + 1))
        continue
    fi

    listed=()
    [ -n "$list" ] && listed=(--used "$list")
    case $name in
        spare_wires_*)  command=(python3 scripts/spare_wires.py "$start_def" "$def") ;;
        spare_map_*)    command=(python3 scripts/spare_map.py "$def" --plan "$plan" --out "$work/map.txt" "${listed[@]}") ;;
        spare_unused_*) command=(python3 scripts/spare_unused.py "$def" "${listed[@]}") ;;
    esac
    output=$("${command[@]}" 2>&1)
    status=$?
    if [ "$status" -ne 0 ] && [ -n "$expect" ] && printf '%s\n' "$output" | grep -qE "$expect"; then
        echo "caught  $name ($(printf '%s\n' "$output" | grep -E "$expect" | head -1))"
    else
        echo "MISSED  $name (exit $status, no '$expect')"
        missed=$((missed + 1))
    fi
done

rm -rf "$work"
echo "test_spare_checks: $missed bad inputs passed unseen$([ "$skipped" -eq 0 ] || echo ", $skipped skipped")"
[ "$missed" -eq 0 ]
