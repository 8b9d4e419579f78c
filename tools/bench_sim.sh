#!/bin/sh
# =============================================================================
# bench_sim.sh : one RTL testbench run in poppy
# =============================================================================

# Usage: bench_sim.sh LOG TOP SEED ARGS..., where ARGS are the source files,
# +incdir+ folders and plusargs, or bench_sim.sh --version. The exit status
# is poppy's, and 127 when it is not on PATH.
set -u
if ! command -v poppy > /dev/null; then
    echo "bench_sim: no poppy on PATH" >&2
    exit 127
fi
if [ "${1:-}" = "--version" ]; then
    exec poppy --version
fi

log=$1
top=$2
seed=$3
shift 3

# One simulation thread and one build thread a run, so that parallel runs
# keep to their share of the machine.
exec poppy sim --top "$top" --seed "$seed" --threads 1 --build-threads 1 "$@" > "$log" 2>&1
