#!/usr/bin/env bash
# ============================================================================
# test_spare_checks.sh : each spare-cell check fails on its spoiled DEF
# ============================================================================

# A case is a sed script on the spare layout's final DEF. Its name gives the
# check, and its expect line a pattern that the check's output must hold.
set -u
cd "$(dirname "$0")/.."

start_def=${1:-build/g933/backend/results/final.def}
final_def=${2:-build/spare/results/final.def}
plan=${3:-build/spare/plan/spare_plan.txt}
work=$(mktemp -d)
missed=0

for case in tests/cases/spare_wires_*.sed tests/cases/spare_map_*.sed; do
    [ -e "$case" ] || continue
    name=$(basename "$case" .sed)
    expect=$(sed -n 's/^# expect: //p' "$case")
    sed -f "$case" "$final_def" > "$work/spoiled.def"
    if cmp -s "$final_def" "$work/spoiled.def"; then
        echo "MISSED  $name (the case changes nothing in $final_def)"
        missed=$((missed + 1))
        continue
    fi
    case $name in
        spare_wires_*) command=(python3 scripts/spare_wires.py "$start_def" "$work/spoiled.def") ;;
        spare_map_*)   command=(python3 scripts/spare_map.py "$work/spoiled.def" --plan "$plan" --out "$work/map.txt") ;;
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
echo "test_spare_checks: $missed bad inputs passed unseen"
[ "$missed" -eq 0 ]
