#!/usr/bin/env bash
# ============================================================================
# test_master_compare.sh : the master compare fails on each spoiled DEF
# ============================================================================

# Each case edits a copy of the start DEF in one way that a Vt swap must
# not, and the compare of the start DEF with that copy must fail with the
# case's message. The clock marking case spoils the start side instead, so
# it is compared with itself. The start DEF against itself, and against a
# copy with one ordinary logic cell swapped from LVT to RVT, must pass.
set -u
cd "$(dirname "$0")/.."

start=${1:-build/g1066/spare/results/final.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
spoiled=$work/spoiled.def
missed=0

if [ ! -s "$start" ]; then
    echo "test_master_compare: no $start"
    exit 1
fi

# Name of the first component whose line matches
first() {
    grep -m1 -E "^ *- $1" "$start" | awk '{print $2}'
}

# Component edits
swap() {
    awk -v name="$1" -v from="$2" -v to="$3" '
        /^COMPONENTS /     { inside = 1 }
        /^END COMPONENTS/  { inside = 0 }
        inside && $2 == name { sub(from, to) }
        { print }' "$start" > "$spoiled"
}

move() {
    awk -v name="$1" '
        /^COMPONENTS /     { inside = 1 }
        /^END COMPONENTS/  { inside = 0 }
        inside && $2 == name && match($0, /\( -?[0-9]+ /) {
            x = substr($0, RSTART + 2, RLENGTH - 3) + 54
            $0 = substr($0, 1, RSTART - 1) "( " x " " substr($0, RSTART + RLENGTH)
        }
        { print }' "$start" > "$spoiled"
}

mark_clock() {
    awk '
        /^NETS /       { inside = 1 }
        /^END NETS/    { inside = 0 }
        inside && !done && /^ *- .*\+ USE SIGNAL/ { sub(/\+ USE SIGNAL/, "+ USE CLOCK"); done = 1 }
        { print }' "$start" > "$spoiled"
}

unplace() {
    awk -v name="$1" '
        /^COMPONENTS /     { inside = 1 }
        /^END COMPONENTS/  { inside = 0 }
        inside && $2 == name { sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "+ UNPLACED") }
        { print }' "$start" > "$spoiled"
}

remove() {
    awk -v name="$1" '
        /^COMPONENTS /     { inside = 1; $2 = $2 - 1 }
        /^END COMPONENTS/  { inside = 0 }
        inside && $2 == name { next }
        { print }' "$start" > "$spoiled"
}

# Filler runs and logic cells by their row neighbours. The order of cells in
# a row is enough here, because every row segment of a filled layout is
# covered from end cap to end cap.
neighbours() {
    python3 - "$start" "$work/kept.txt" "$spoiled" "$1" <<'EOF'
import re
import sys
from collections import defaultdict

start, kept_list, spoiled, case = sys.argv[1:]
component = re.compile(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)")
kept = {line.split()[0] for line in open(kept_list) if not line.startswith("#")}
rows = defaultdict(list)
inside = False
for line in open(start):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        name, master, x, y = component.match(line).groups()
        rows[int(y)].append((int(x), name, master))

def filler(master):
    return master.startswith("FILLER")

def logic(name, master):
    return master.endswith("_ASAP7_75t_L") and not filler(master) and name not in kept \
        and not master.startswith(("BUF", "INV", "ICG", "TAPCELL", "TIE"))

chosen = None
for y in sorted(rows):
    cells = sorted(rows[y])
    for index in range(1, len(cells) - 1):
        left, cell, right = cells[index - 1], cells[index], cells[index + 1]
        if case == "filler" and filler(cell[2]) and not filler(left[2]) and left[2].endswith("_ASAP7_75t_L"):
            last = index
            while last + 1 < len(cells) and filler(cells[last + 1][2]):
                last += 1
            if last > index and last + 1 < len(cells) and cells[last + 1][2].endswith("_ASAP7_75t_L") \
                    and all(item[2].endswith("_ASAP7_75t_L") for item in cells[index:last + 1]):
                chosen = {item[1] for item in cells[index:last + 1]}
        elif case == "logic" and logic(cell[1], cell[2]) and not filler(left[2]) and not filler(right[2]):
            chosen = {cell[1]}
        if chosen:
            break
    if chosen:
        break
if not chosen:
    sys.exit(f"no {case} case found in {start}")

inside = False
with open(spoiled, "w") as output:
    for line in open(start):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.split()[1] in chosen:
            line = line.replace("_ASAP7_75t_L ", "_ASAP7_75t_R ", 1)
        output.write(line)
print(f"{len(chosen)} cells to RVT, first {sorted(chosen)[0]}")
EOF
}

spoil() {
    case $1 in
        clock_buffer)    swap "$(first 'clkbuf_\S+ \S+_ASAP7_75t_L ')" _ASAP7_75t_L _ASAP7_75t_R ;;
        clock_gate)      swap "$(first '\S+ ICG\S+_ASAP7_75t_L ')" _ASAP7_75t_L _ASAP7_75t_R ;;
        spare)           swap spare_g01_nand0 _ASAP7_75t_L _ASAP7_75t_R ;;
        spare_tie)       swap "$(first 'tie_spare_g')" _ASAP7_75t_L _ASAP7_75t_R ;;
        synchronizer)    swap "$(first '\S+_sync\.stage')" _ASAP7_75t_L _ASAP7_75t_R ;;
        tap)             swap "$(first 'TAP_TAPCELL_ROW')" _ASAP7_75t_L _ASAP7_75t_R ;;
        moved)           move "$(first '\S+ AO32x1_ASAP7_75t_L ')" ;;
        removed)         remove "$(first '\S+ AO32x1_ASAP7_75t_L ')" ;;
        other_cell)      swap "$(first '_\S+ INVx1_ASAP7_75t_L ')" INVx1_ INVx2_ ;;
        unparsed)        unplace "$(first '\S+ AO32x1_ASAP7_75t_L ')" ;;
        clock_mark)      mark_clock ;;
        filler_flavour)  neighbours filler ;;
        logic_swap)      neighbours logic ;;
    esac
}

expected() {
    case $1 in
        clock_buffer|clock_gate) echo 'kept cells changed flavour: .*\(clock\)' ;;
        spare)           echo 'kept cells changed flavour: spare_g01_nand0 \(spare\)' ;;
        spare_tie)       echo 'kept cells changed flavour: .*\(spare_tie\)' ;;
        synchronizer)    echo 'kept cells changed flavour: .*\(synchronizer\)' ;;
        tap)             echo 'kept cells changed flavour: .*\(tap\)' ;;
        moved)           echo '1 components moved' ;;
        removed)         echo '1 components removed' ;;
        other_cell)      echo 'not a flavour of the same cell: .*INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L' ;;
        filler_flavour)  echo 'take a flavour neither neighbour has' ;;
        unparsed)        echo 'cannot parse component line' ;;
        clock_mark)      echo 'USE CLOCK nets have a driver outside the traced clock network' ;;
    esac
}

# Same file on both sides
output=$(python3 scripts/master_compare.py "$start" "$start" --kept-out "$work/kept.txt" 2>&1)
status=$?
classes=$(awk '!/^#/ {print $2}' "$work/kept.txt" 2>/dev/null | sort -u | tr '\n' ' ')
if [ "$status" -eq 0 ] && printf '%s\n' "$output" | grep -q '^pass  master_compare: 0 flavour swaps' \
    && [ "$classes" = "clock spare spare_tie synchronizer tap " ]; then
    echo "passes  identical ($(printf '%s\n' "$output" | grep '^pass' | cut -c 1-160))"
else
    echo "MISSED  identical (exit $status, kept classes '$classes', $(printf '%s\n' "$output" | grep -E '^(pass|FAIL)' | head -1))"
    echo "test_master_compare: the start DEF must pass against itself before any case"
    exit 1
fi

# Spoiled copies
for case in clock_buffer clock_gate spare spare_tie synchronizer tap moved removed other_cell filler_flavour \
    unparsed clock_mark; do
    expect=$(expected "$case")
    if ! spoil "$case" > "$work/case.log" 2>&1; then
        echo "MISSED  $case (the case did not run: $(tail -1 "$work/case.log"))"
        missed=$((missed + 1))
        continue
    fi
    if cmp -s "$start" "$spoiled"; then
        echo "MISSED  $case (the case changes nothing in $start)"
        missed=$((missed + 1))
        continue
    fi
    before=$start
    [ "$case" = clock_mark ] && before=$spoiled
    output=$(python3 scripts/master_compare.py "$before" "$spoiled" 2>&1)
    status=$?
    if [ "$status" -ne 0 ] && printf '%s\n' "$output" | grep -qE "$expect"; then
        echo "caught  $case ($(printf '%s\n' "$output" | grep -E "$expect" | head -1 | cut -c 1-160))"
    else
        echo "MISSED  $case (exit $status, no '$expect')"
        missed=$((missed + 1))
    fi
    rm -f "$spoiled"
done

# One logic cell swapped
if spoil logic_swap > "$work/case.log" 2>&1 && ! cmp -s "$start" "$spoiled"; then
    output=$(python3 scripts/master_compare.py "$start" "$spoiled" 2>&1)
    status=$?
    if [ "$status" -eq 0 ] && printf '%s\n' "$output" | grep -q '^pass  master_compare: 1 flavour swaps'; then
        echo "passes  logic_swap ($(cat "$work/case.log"))"
    else
        echo "MISSED  logic_swap (exit $status, $(printf '%s\n' "$output" | grep -E '^FAIL' | head -1 | cut -c 1-160))"
        missed=$((missed + 1))
    fi
else
    echo "MISSED  logic_swap (the case did not run: $(tail -1 "$work/case.log"))"
    missed=$((missed + 1))
fi

echo "test_master_compare: $missed cases missed"
[ "$missed" -eq 0 ]
