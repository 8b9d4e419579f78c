#!/bin/sh
# =============================================================================
# test_dft.sh : each scan and reset check fails on its bad input
# =============================================================================

# A case is a sed script on the placed netlist. Its name gives the target
# that must fail, and its expect line a pattern that must stand in the output.
# A case with an input or needs line on the used list is skipped unless
# DFT_USED names one.
set -u
: "${MAKE:=make}"
: "${DFT_USED:=}"
missed=0
skipped=0

# The unspoiled netlist must keep the scan rules with the list, or a case
# could be caught for the list's own fault.
if [ -n "$DFT_USED" ]; then
    if ! output=$($MAKE --no-print-directory scan-rules DFT_USED="$DFT_USED" 2>&1); then
        printf '%s\n' "$output" | grep -E '^(rule|scan_chains)' | head -5
        echo "test_dft: the netlist breaks the scan rules with $DFT_USED before any case"
        exit 1
    fi
fi

for case in tests/cases/scan_sim_*.sed tests/cases/scan_rules_*.sed tests/cases/xsim_*.sed; do
    name=$(basename "$case" .sed)
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$DFT_USED" ] && grep -qE '^# (input|needs): used list' "$case"; then
        echo "skipped $name (needs a used list)"
        skipped=$((skipped + 1))
        continue
    fi
    case $name in
        scan_sim_*)   target=scan-sim ;;
        scan_rules_*) target=scan-rules ;;
        xsim_*)       target=xsim-netlist ;;
    esac
    output=$($MAKE --no-print-directory "$target" DFT_CASE="$case" DFT_USED="$DFT_USED" 2>&1)
    status=$?
    if [ "$status" -ne 0 ] && [ -n "$expect" ] && printf '%s\n' "$output" | grep -qE "$expect"; then
        echo "caught  $name ($target: $(printf '%s\n' "$output" | grep -E "$expect" | head -1 | sed 's/^ *//'))"
    else
        echo "MISSED  $name ($target exit $status, no '$expect')"
        missed=$((missed + 1))
    fi
done

echo "test_dft: $missed bad inputs passed unseen$([ "$skipped" -eq 0 ] || echo ", $skipped skipped")"
[ "$missed" -eq 0 ]
