#!/usr/bin/env bash
# ============================================================================
# test_mask_list.sh : the mask list on spoiled copies of a GDS
# ============================================================================

# A case is a script that writes a spoiled copy of the released GDS. Its
# expect line gives a pattern that the output of the failing check must
# hold, and an expect-pass line one that a passing check must print. A
# not-allowed line takes layers out of the allowed set for that case. The
# released GDS compared with itself must pass with no layer differing.
set -u
cd "$(dirname "$0")/.."

release=${1:-build/spare/results/final.gds}
python=${PYTHON_EXE:-/opt/eda/bin/python3}
: "${MASK_LIST_OPTIONS:?MASK_LIST_OPTIONS gives the allowed layers and the extra layer names}"
read -r -a options <<< "$MASK_LIST_OPTIONS"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

if [ ! -s "$release" ]; then
    echo "test_mask_list: no $release"
    exit 1
fi

# Same file on both sides
output=$("$python" scripts/mask_list.py "$release" "$release" "${options[@]}" 2>&1)
status=$?
if [ "$status" -eq 0 ] && printf '%s\n' "$output" | grep -q '^pass  mask_list: 0 layers differ, 0 masks, .*, 0 label-only'; then
    echo "passes  identical ($(printf '%s\n' "$output" | grep '^pass' | head -1))"
else
    echo "MISSED  identical (exit $status, $(printf '%s\n' "$output" | grep -E '^(pass|FAIL)' | head -1))"
    missed=$((missed + 1))
fi

# Spoiled copies
for case in tests/cases/mask_list_*.py; do
    [ -e "$case" ] || continue
    name=$(basename "$case" .py)
    expect=$(sed -n 's/^# expect: //p' "$case")
    expect_pass=$(sed -n 's/^# expect-pass: //p' "$case")
    read -r -a removed <<< "$(sed -n 's/^# not allowed: //p' "$case")"

    # Allowed set of this case
    case_options=()
    in_allowed=0
    for word in "${options[@]}"; do
        case $word in
            --allowed) in_allowed=1 ;;
            --*) in_allowed=0 ;;
        esac
        if [ "$in_allowed" -eq 1 ] && [[ " ${removed[*]} " == *" $word "* ]]; then
            continue
        fi
        case_options+=("$word")
    done

    if ! "$python" "$case" "$release" "$work/spoiled.gds" > "$work/case.log" 2>&1; then
        echo "MISSED  $name (the case did not run: $(tail -1 "$work/case.log"))"
        missed=$((missed + 1))
        continue
    fi
    if cmp -s "$release" "$work/spoiled.gds"; then
        echo "MISSED  $name (the case changes nothing in $release)"
        missed=$((missed + 1))
        continue
    fi
    output=$("$python" scripts/mask_list.py "$release" "$work/spoiled.gds" "${case_options[@]}" 2>&1)
    status=$?
    if [ -n "$expect" ] && [ -n "$expect_pass" ]; then
        echo "MISSED  $name (both an expect and an expect-pass line)"
        missed=$((missed + 1))
    elif [ -n "$expect" ] && [ "$status" -ne 0 ] && printf '%s\n' "$output" | grep -qE "$expect"; then
        echo "caught  $name ($(printf '%s\n' "$output" | grep -E "$expect" | head -1 | cut -c 1-160))"
    elif [ -n "$expect_pass" ] && [ "$status" -eq 0 ] && printf '%s\n' "$output" | grep -q '^pass  mask_list' \
            && printf '%s\n' "$output" | grep -qE "$expect_pass"; then
        echo "passes  $name ($(printf '%s\n' "$output" | grep -E "$expect_pass" | head -1 | cut -c 1-160))"
    else
        echo "MISSED  $name (exit $status, no '$expect$expect_pass', $(printf '%s\n' "$output" | grep -E '^(pass|FAIL)' | head -1))"
        missed=$((missed + 1))
    fi
    rm -f "$work/spoiled.gds"
done

echo "test_mask_list: $missed cases missed"
[ "$missed" -eq 0 ]
