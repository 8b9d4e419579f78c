#!/usr/bin/env bash
# =============================================================================
# staging_seeds.sh : random test over many seeds in Verilator
# =============================================================================

# Usage: staging_seeds.sh [DESIGN [WORK]]. The bench is built once from the
# files that DESIGN names, then +test=random runs for every seed from
# SEED_FIRST to SEED_LAST, JOBS at a time. A seed passes only on exit 0 with
# the bench's PASS line and no FAIL line.
set -u -o pipefail
cd "$(dirname "$0")/.."

design=${1:-eco/nswp/design.json}
work=${2:-build/nswp/staging_seeds}
first=${SEED_FIRST:-1}
last=${SEED_LAST:-200}
jobs=${JOBS:-4}
run_seconds=${RUN_SECONDS:-120}

fail() {
    echo "staging_seeds: FAIL, $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

command -v verilator > /dev/null || fail "no verilator on PATH"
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
       "inc": " ".join("-I" + i for i in b["inc"]), "gate": b["inc"][0] + "/gate",
       "period": clock["period_ns"], "timescale": b["timescale"]}[sys.argv[2]])' "$design" "$1"
}

top=$(read_design top) || fail "$design has no bench"
rtl=$(read_design rtl)
bench=$(read_design bench)
inc=$(read_design inc)
gate=$(read_design gate)
period=$(read_design period)
timescale=$(read_design timescale)

# The RTL names the LVT clock gate and reset bypass cells, which the kit
# models under RVT names only.
models="$gate/cells_lvt.sv $gate/fakeram_256x128.sv"
for file in $rtl $bench $models; do
    [ -f "$file" ] || fail "no $file, make the patched copy first"
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/runs"
start=$SECONDS
# shellcheck disable=SC2086
verilator --binary -j "$jobs" --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique -CFLAGS -O1 \
    --Mdir "$work/obj" --prefix Vbench --top-module "$top" -o bench \
    $inc $models $cells $rtl $bench > "$work/build.log" 2>&1 ||
    { tail -n 20 "$work/build.log"; fail "bench build, see $work/build.log"; }
build_seconds=$((SECONDS - start))

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

start=$SECONDS
export work run_seconds period
seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c '
    timeout "$run_seconds" "$work/obj/bench" +verilator+seed+{} +test=random +seed={} +period_ns="$period" \
        > "$work/runs/seed_{}.log" 2>&1
    echo $? > "$work/runs/seed_{}.rc"'
run_seconds_used=$((SECONDS - start))

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

failed=()
for seed in $(seq "$first" "$last"); do
    log=$work/runs/seed_$seed.log
    status=$(cat "$work/runs/seed_$seed.rc" 2> /dev/null || echo none)
    if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        continue
    fi
    failed+=("$seed")
    case $status in
        124)  reason="no end within $run_seconds s" ;;
        0)    reason=$(grep -m 1 'BENCH ERROR' "$log" | sed 's/^.*BENCH ERROR //') ;;
        *)    reason="exit $status" ;;
    esac
    echo "seed $seed: FAIL, ${reason:-no BENCH PASS line}"
done

total=$((last - first + 1))
timing="build $build_seconds s, runs $run_seconds_used s"
if [ "${#failed[@]}" -eq 0 ]; then
    echo "staging_seeds: PASS, $total of $total seeds of +test=random passed ($timing)"
else
    echo "staging_seeds: FAIL, ${#failed[@]} of $total seeds of +test=random failed: ${failed[*]} ($timing)"
    exit 1
fi
