#!/bin/sh
# =============================================================================
# eqcheck.sh : eqcheck of a layout netlist against the RTL, scan held off
# =============================================================================

# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs one folder below.
set -eu
flow_dir=$1
stage=${2:-5_place}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$(realpath -m "$FLOW_RESULTS/..")/eqcheck_$stage
rm -rf "$work"
mkdir -p "$work/in"

# The build's library set (FLOW_VT, release 1.0's LVT by default).
libs=""
for flavour in ${FLOW_VT:-LVT}; do
    for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz \
                 SIMPLE_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
        libs="$libs $kit/asap7sc7p5t_$group"
    done
done
lib_flags=$(for lib in $libs $kit/fakeram_256x128.lib; do printf ' --lib %s' "$lib"; done)

# Reference from the RTL without the scan outputs, which scan rewires.
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}")
gatesyn ref --top cfu -G TRACKER_DEPTH=${TRACKER_DEPTH:-32} $lib_flags --remove-port scan_out \
    -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1

# The stage's netlist with scan_out turned into an inner wire, without the
# instances that EQUIVALENCE_DROP names (idle spare cells and their ties,
# which drive nothing), and with the renames of EQUIVALENCE_RENAME.
NETLIST_STAGE=$stage laypnr -threads "${THREADS:-8}" -no_splash -exit flow/write_netlist.tcl > "$work/write.log" 2>&1
EQUIVALENCE_DROP="${EQUIVALENCE_DROP:-}" EQUIVALENCE_RENAME="${EQUIVALENCE_RENAME:-}" \
    EQUIVALENCE_GATE_COPIES="${EQUIVALENCE_GATE_COPIES:-}" python3 - "$FLOW_RESULTS/$stage.v" "$work/in/net.v" <<'PYTHON'
import fnmatch, os, re, sys
text = open(sys.argv[1]).read()
patterns = os.environ["EQUIVALENCE_DROP"].split()
if patterns:
    exact = {pattern for pattern in patterns if not any(mark in pattern for mark in "*?[")}
    globs = [pattern for pattern in patterns if pattern not in exact]
    kept, dropped = [], 0
    for statement in re.split(r'(?<=;)', text):
        match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\(', statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            name = match.group(2).lstrip("\\")
            if name in exact or any(fnmatch.fnmatchcase(name, pattern) for pattern in globs):
                dropped += 1
                continue
        kept.append(statement)
    if not dropped:
        sys.exit(f"eqcheck.sh: EQUIVALENCE_DROP ({len(patterns)} names) matches no instance")
    print(f"eqcheck.sh: {dropped} instances dropped ({len(patterns)} names)")
    text = "".join(kept)
# A spare flop that an ECO uses takes the name of the RTL register it holds,
# so that the solver pairs the two by name.
for pair in os.environ["EQUIVALENCE_RENAME"].split():
    old, new = pair.split("=", 1)
    pattern = re.compile(r'(^\s*\w+\s+)\\?' + re.escape(old) + r'(\s+\()', re.M)
    text, count = pattern.subn(lambda m: m.group(1) + "\\" + new + " " + m.group(2).lstrip(), text)
    if count != 1:
        sys.exit(f"eqcheck.sh: EQUIVALENCE_RENAME names {old}, which is {count} instances, not one")
    print(f"eqcheck.sh: {old} renamed {new}")
# A clock gate that the layout copied by register group (the 1066 MHz grade)
# is merged with its copies again: each copy's clock, enable and test enable
# must reach the same net as the gate's through buffers and inverters, two
# inverters cancelling, and its registers then take the gate's output.
if os.environ.get("EQUIVALENCE_GATE_COPIES"):
    statements = re.split(r'(?<=;)', text)
    cells, buffers, inverters = {}, {}, {}
    for index, statement in enumerate(statements):
        match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$', statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3))}
        cells[match.group(2).lstrip("\\")] = (index, match.group(1), pins)
        if re.match(r'(BUFx|HB\dxp)', match.group(1)) and "A" in pins and "Y" in pins:
            buffers[pins["Y"]] = pins["A"]
        if re.match(r'INVx', match.group(1)) and "A" in pins and "Y" in pins:
            inverters[pins["Y"]] = pins["A"]

    def source(net):
        for _ in range(1000):
            if net not in buffers:
                return net
            net = buffers[net]
        sys.exit(f"eqcheck.sh: the buffers before {net} form a loop")

    def origin(net, depth=0):
        net = source(net)
        if net not in inverters or depth > 100:
            return net
        inner = origin(inverters[net], depth + 1)
        return inner[1] if isinstance(inner, tuple) else ("not", inner)

    merged = {}
    for name, (index, cell, pins) in cells.items():
        copy = re.match(r'(.*)_copy\d+$', name)
        if not copy or not cell.startswith("ICG"):
            continue
        if copy.group(1) not in cells:
            sys.exit(f"eqcheck.sh: {name} is a copy of {copy.group(1)}, which the netlist lacks")
        gate = cells[copy.group(1)][2]
        for pin in ("CLK", "ENA", "SE"):
            if origin(pins.get(pin, "")) != origin(gate.get(pin, "")):
                sys.exit(f"eqcheck.sh: {name}/{pin} reaches {origin(pins.get(pin, ''))}, "
                         f"not {origin(gate.get(pin, ''))} as {copy.group(1)}/{pin} does")
        statements[index] = ""
        merged[pins["GCLK"]] = gate["GCLK"]
    if not merged:
        sys.exit("eqcheck.sh: EQUIVALENCE_GATE_COPIES is set, but the netlist holds no copy of a clock gate")
    names = "|".join(re.escape(net) for net in merged)
    text = re.sub(r'^\s*wire\s+(' + names + r')\s*;[ \t]*\n?', "", "".join(statements), flags=re.M)
    text = re.sub(r'(?<=[(\s])(' + names + r')(?=[\s)])', lambda m: merged[m.group(1)], text)
    print(f"eqcheck.sh: {len(merged)} copies of clock gates merged into their gates")
text = re.sub(r'(module\s+cfu\s*\()([^;]*)\);', lambda m: m.group(1) + re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', m.group(2)) + ');', text, count=1)
text = re.sub(r'\boutput\s+(\[7:0\]\s*)scan_out\s*;', r'wire \1scan_out;', text)
open(sys.argv[2], 'w').write(text)
PYTHON
cp -r "$flow_dir/synth/stages" "$work/in/stages"

liberty=$(printf "'%s', " $libs $kit/fakeram_256x128.lib | sed 's/, $//')
sed "s#LIBERTY#$liberty#" tools/eqcheck.yaml > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
