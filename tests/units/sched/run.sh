#!/usr/bin/env bash
# Scheduler, slicer and reset synchronizer unit tests
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/sched}
jobs=${JOBS:-2}

if [ $# -gt 0 ]; then
    benches=("$@")
else
    benches=(icf_slicer_tb icf_reset_sync_tb icf_ctx_sched_tb)
fi

passed=0
failed=0
mkdir -p "$build"

for bench in "${benches[@]}"; do
    unit=${bench%_tb}
    echo "run.sh: linting $unit"
    if verilator --lint-only -Wall "$root/rtl/$unit.sv" > "$build/$unit.lint.log" 2>&1; then
        passed=$((passed + 1))
    else
        echo "run.sh: $unit has lint warnings, see $build/$unit.lint.log"
        failed=$((failed + 1))
    fi

    echo "run.sh: building $bench"
    work="$build/$bench"
    mkdir -p "$work"
    if ! verilator --binary --timing --assert -Wno-fatal --build-jobs "$jobs" \
            --top-module "$bench" -F "$here/$bench.f" -Mdir "$work/obj" -o "$bench" \
            > "$work/build.log" 2>&1; then
        echo "run.sh: $bench did not build, see $work/build.log"
        failed=$((failed + 1))
        continue
    fi

    echo "run.sh: running $bench"
    if (cd "$root" && "$work/obj/$bench" ${PLUSARGS:-}) 2>&1 | tee "$work/run.log" \
            && grep -q "^PASS $bench" "$work/run.log"; then
        passed=$((passed + 1))
    else
        echo "run.sh: $bench failed, see $work/run.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
