#!/bin/sh
# =============================================================================
# compare_points.sh : eqcheck of two synthesised netlists, point by point
# =============================================================================

# Usage: compare_points.sh RELEASE.v PATCHED.v WORK NEW_REGISTER... Registers
# pair by name. Each new register of the patched netlist becomes an input of
# both, so that every point that reads it is still compared. eqcheck refuses
# inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one folder below.
set -eu
release=$1
patched=$2
work=$(realpath -m "$3")
shift 3
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"

python3 scripts/cut_registers.py "$patched" "$work/in/patched.v" --cut "$@"
python3 scripts/cut_registers.py "$release" "$work/in/release.v" --add "$@"

libs=""
for group in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
             SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib; do
    libs="$libs '$kit/asap7sc7p5t_$group',"
done
cat > "$work/job.yaml" <<JOB
input_paths: ['in/release.v', 'in/patched.v']
verilog_design1_top: 'cfu'
verilog_design2_top: 'cfu'
liberty_files: [$libs '$kit/fakeram_256x128.lib']
registers: paired
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
search: points
max_reported_differences: 400
budget_wall_s: 900
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# A difference is the expected outcome, so the verdict is read from the
# report: exit 2 with every point decided.
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
python3 - <<'PYTHON'
import json, re, sys
report = json.load(open("report.json"))
log = open("run.log").read()
counted = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", log)
if not counted:
    sys.exit("compare_points: no count of differing points in run.log")
differ, undecided = map(int, counted.groups())
listed = [item["candidate"] for item in report["diagnosis"]["failing"]]
groups = {}
for name in listed:
    key = re.sub(r"\[\d+\]", "[*]", name)
    groups[key] = groups.get(key, 0) + 1
print(f"compare_points: {differ} points differ, {undecided} undecided, {len(listed)} listed")
for key, count in sorted(groups.items()):
    print(f"    {count:4d}  {key}")
sys.exit(1 if undecided else 0)
PYTHON
