#!/usr/bin/env bash
# =============================================================================
# bench_seeds.sh : one bench test over a list of seeds
# =============================================================================

# Usage: bench_seeds.sh DESIGN WORK SEED..., where a SEED is a number or a
# range such as 1-80. TEST (random by default) runs for every seed at the
# core period of DESIGN, JOBS at a time, in the simulator of
# tools/bench_sim.sh. A seed passes only on exit 0 with the bench's PASS line
# and no FAIL line.
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "bench_seeds: FAIL, $*"
    exit 1
}

[ $# -ge 3 ] || fail "usage: bench_seeds.sh DESIGN WORK SEED..."
design=$1
work=$2
shift 2
test_name=${TEST:-random}
jobs=${JOBS:-4}
run_seconds=${RUN_SECONDS:-300}
simulator=tools/bench_sim.sh

# -----------------------------------------------------------------------------
# Seeds
# -----------------------------------------------------------------------------

seeds=()
for word in "$@"; do
    case $word in
        "" | *[!0-9-]* | -* | *- | *-*-*) fail "seed '$word' is neither a number nor a range" ;;
        *-*) [ "${word%-*}" -le "${word#*-}" ] || fail "seed range $word is empty"
             seeds+=($(seq "${word%-*}" "${word#*-}")) ;;
        *)   seeds+=("$word") ;;
    esac
done
[ "${#seeds[@]}" -gt 0 ] || fail "no seeds in $*"

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for tool in python3 timeout xargs; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -x "$simulator" ] || fail "no $simulator"
version=$("$simulator" --version 2>&1) || fail "simulator not usable: $version"
[ -f "$design" ] || fail "no $design"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models are not found"

cells=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
[ -n "$cells" ] || fail "no cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell"

read_design() {
    python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
b = d["bench"]
clock = next(c for c in d["clocks"] if c["port"] == "core_clk")
print({"top": b["top"], "rtl": " ".join(d["files"]), "bench": " ".join(b["files"]),
       "inc": " ".join("+incdir+" + i for i in b["inc"]), "gate": b["inc"][0] + "/gate",
       "period": clock["period_ns"]}[sys.argv[2]])' "$design" "$1"
}

top=$(read_design top) || fail "$design has no bench or no core_clk"
rtl=$(read_design rtl)
bench=$(read_design bench)
inc=$(read_design inc)
gate=$(read_design gate)
period=$(read_design period)

# The RTL names the LVT clock gate and reset bypass cells, which the kit
# models under RVT names only.
models="$gate/cells_lvt.sv $gate/fakeram_256x128.sv"
for file in $rtl $bench $models; do
    [ -f "$file" ] || fail "no $file, make the patched copy first"
done

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/runs"
echo "bench_seeds: $test_name at $period ns, ${#seeds[@]} seeds, $jobs jobs, $version"

start=$SECONDS
export work run_seconds period test_name simulator top
export sources="$inc $cells $models $rtl $bench"
printf '%s\n' "${seeds[@]}" | xargs -P "$jobs" -I{} sh -c '
    timeout "$run_seconds" "$simulator" "$work/runs/seed_{}.log" "$top" {} $sources \
        +test="$test_name" +seed={} +period_ns="$period"
    echo $? > "$work/runs/seed_{}.rc"'
run_seconds_used=$((SECONDS - start))

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

failed=()
printf '%-6s %-6s %s\n' seed result cycles > "$work/seeds.txt"
for seed in "${seeds[@]}"; do
    log=$work/runs/seed_$seed.log
    status=$(cat "$work/runs/seed_$seed.rc" 2> /dev/null || echo none)
    cycles=$(sed -n 's/^summary: \([0-9]*\) cycles.*/\1/p' "$log" 2> /dev/null)
    if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        printf '%-6s %-6s %s\n' "$seed" pass "$cycles" >> "$work/seeds.txt"
        continue
    fi
    printf '%-6s %-6s %s\n' "$seed" fail "${cycles:--}" >> "$work/seeds.txt"
    failed+=("$seed")
    case $status in
        124)  reason="no end within $run_seconds s" ;;
        0)    reason=$(grep -m 1 'BENCH ERROR' "$log" | sed 's/^.*BENCH ERROR //') ;;
        *)    reason="exit $status, $(tail -n 1 "$log" 2> /dev/null)" ;;
    esac
    echo "seed $seed: FAIL, ${reason:-no BENCH PASS line}"
done

total=${#seeds[@]}
most=$(awk 'NR > 1 && $3 ~ /^[0-9]+$/ && $3 > most { most = $3; seed = $1 } END { if (seed) print most " cycles (seed " seed ")" }' \
       "$work/seeds.txt")
timing="runs $run_seconds_used s, longest ${most:-unknown}"
if [ "${#failed[@]}" -eq 0 ]; then
    echo "bench_seeds: PASS, $total of $total seeds of +test=$test_name passed ($timing)"
else
    echo "bench_seeds: FAIL, ${#failed[@]} of $total seeds of +test=$test_name failed: ${failed[*]} ($timing)"
    exit 1
fi
