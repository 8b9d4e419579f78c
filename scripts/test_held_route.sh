#!/usr/bin/env bash
# ============================================================================
# test_held_route.sh : held routing of a spare-cell change
# ============================================================================

# A case tests/cases/held_*.sed spoils the spliced DEF, and its expect line
# gives a pattern that the splice check's message must hold. HELD_LAYOUT is
# the layout command that runs the change and the routing.
set -u
cd "$(dirname "$0")/.."

release_def=${1:-build/spare/results/final.def}
work=${2:-build/wzr/heldtest}
layout=${HELD_LAYOUT:-}
readback="openroad -threads 4 -no_splash -exit"
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
if [ -z "$layout" ]; then
    echo "FAIL test_held_route: HELD_LAYOUT names no layout command"
    exit 1
fi
if [ ! -f "$release_def" ]; then
    echo "FAIL test_held_route: no $release_def"
    exit 1
fi
rm -rf "$work/patch" "$work/route" "$work/release" "$work/readback" "$work/cases"
mkdir -p "$work/patch" "$work/route" "$work/release" "$work/readback" "$work/cases"
missed=0

# ----------------------------------------------------------------------------
# Change, held routing and read-back
# ----------------------------------------------------------------------------

ECO_DEF_IN=$release_def ECO_CHANGES=tests/cases/held_g21.eco \
    ECO_DEF_OUT=$work/patch/patched.def ECO_NETS=$work/patch/nets.txt \
    $layout scripts/eco_connect.tcl > "$work/patch/eco_connect.log" 2>&1 \
    || { tail -5 "$work/patch/eco_connect.log"; echo "FAIL test_held_route: the change was not made"; exit 1; }
grep '^eco_connect:' "$work/patch/eco_connect.log"

HELD_DEF_IN=$work/patch/patched.def HELD_NETS=$work/patch/nets.txt \
    HELD_DEF_OUT=$work/route/held.def HELD_REPORTS=$work/route \
    $layout flow/held_route.tcl > "$work/route/held_route.log" 2>&1 \
    || { grep -E 'held_|Error' "$work/route/held_route.log" | tail -5; echo "FAIL test_held_route: held routing failed"; exit 1; }
grep -E '^held_(route|def)' "$work/route/held_route.log"

# The release is checked in the same area first, so that its own markers
# are known and only new ones fail the spliced DEF.
area=$(cat "$work/route/held_area.txt")
HELD_READBACK_DEF=$release_def HELD_NETS=/dev/null HELD_BOX=$area HELD_REPORTS=$work/release \
    $readback scripts/held_readback.tcl > "$work/release/readback.log" 2>&1
if [ ! -s "$work/release/readback_drc.rpt" ] && ! grep -q '^held_readback: 0 violations' "$work/release/readback.log"; then
    tail -5 "$work/release/readback.log"
    echo "FAIL test_held_route: the release was not checked"
    exit 1
fi
grep '^held_readback: [0-9]* violations' "$work/release/readback.log" | sed 's/^/release /'

HELD_READBACK_DEF=$work/route/held.def HELD_NETS=$work/patch/nets.txt HELD_BOX=$area \
    HELD_KNOWN_DRC=$work/release/readback_drc.rpt HELD_REPORTS=$work/readback \
    $readback scripts/held_readback.tcl > "$work/readback/readback.log" 2>&1 \
    || { grep -E 'held_readback|Error' "$work/readback/readback.log" | tail -8; echo "FAIL test_held_route: the spliced DEF fails its read-back"; exit 1; }
grep '^held_readback' "$work/readback/readback.log"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# expect NAME PATTERN COMMAND...: the command must fail with PATTERN in its
# output.
expect() {
    local name=$1 pattern=$2
    shift 2
    local output status
    output=$("$@" 2>&1)
    status=$?
    if [ "$status" -ne 0 ] && printf '%s\n' "$output" | grep -qE "$pattern"; then
        echo "caught  $name ($(printf '%s\n' "$output" | grep -E "$pattern" | head -1 | cut -c1-150))"
    else
        echo "MISSED  $name (exit $status, no '$pattern')"
        missed=$((missed + 1))
    fi
}

for case in tests/cases/held_*.sed; do
    name=$(basename "$case" .sed)
    pattern=$(sed -n 's/^# expect: //p' "$case")
    sed -f "$case" "$work/route/held.def" > "$work/cases/spoiled.def"
    if cmp -s "$work/route/held.def" "$work/cases/spoiled.def"; then
        echo "MISSED  $name (the case changes nothing)"
        missed=$((missed + 1))
        continue
    fi
    expect "$name" "$pattern" python3 scripts/held_def.py check "$work/patch/patched.def" "$work/cases/spoiled.def" \
        "$work/patch/nets.txt" --tech-lef "$tech_lef"
done

# A listed net with an M6 wire in the release: the first such net of the DEF
m6_net=$(awk '/^NETS /{inside=1} inside && /^    - /{name=$2} inside && /NEW M6 /{print name; exit}' "$release_def")
{ cat "$work/patch/nets.txt"; echo "$m6_net"; } > "$work/cases/m6_nets.txt"
expect held_route_m6_net "wired above M5.*$(printf '%s' "$m6_net" | sed 's/[][\.*^$]/\\&/g') \(.*M6" \
    env HELD_DEF_IN="$work/patch/patched.def" HELD_NETS="$work/cases/m6_nets.txt" \
    HELD_DEF_OUT="$work/cases/m6.def" HELD_REPORTS="$work/cases/m6" $layout flow/held_route.tcl

# The new net left off the list
grep -v '^eco_g21_nand0_y$' "$work/patch/nets.txt" > "$work/cases/short_nets.txt"
expect held_route_unlisted_new_net "unlisted nets of two or more pins have no wiring: eco_g21_nand0_y" \
    env HELD_DEF_IN="$work/patch/patched.def" HELD_NETS="$work/cases/short_nets.txt" \
    HELD_DEF_OUT="$work/cases/short.def" HELD_REPORTS="$work/cases/short" $layout flow/held_route.tcl

# The change before routing: the tie net's old wire still reaches the pins
# that left it
expect held_readback_unrouted "new violation: Short" \
    env HELD_READBACK_DEF="$work/patch/patched.def" HELD_NETS="$work/patch/nets.txt" HELD_BOX="$area" \
    HELD_KNOWN_DRC="$work/release/readback_drc.rpt" HELD_REPORTS="$work/cases/unrouted" \
    $readback scripts/held_readback.tcl

echo "test_held_route: $missed bad inputs passed unseen"
[ "$missed" -eq 0 ]
