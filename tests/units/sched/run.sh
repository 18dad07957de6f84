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

    # Run the scheduler at both stage unit counts, the others once
    if [ "$unit" = icf_ctx_sched ]; then
        counts=(1 2)
    else
        counts=("")
    fi

    for units in "${counts[@]}"; do
        name=$bench
        params=()
        if [ -n "$units" ]; then
            name=$bench-units$units
            params=(-GSTAGE_UNITS="$units")
        fi

        echo "run.sh: linting $unit ${params[*]:-}"
        if verilator --lint-only -Wall "${params[@]}" "$root/rtl/$unit.sv" > "$build/$name.lint.log" 2>&1; then
            passed=$((passed + 1))
        else
            echo "run.sh: $unit has lint warnings, see $build/$name.lint.log"
            failed=$((failed + 1))
        fi

        echo "run.sh: building $name"
        work="$build/$name"
        mkdir -p "$work"
        if ! verilator --binary --timing --assert -Wno-fatal --build-jobs "$jobs" "${params[@]}" \
                --top-module "$bench" -F "$here/$bench.f" -Mdir "$work/obj" -o "$bench" \
                > "$work/build.log" 2>&1; then
            echo "run.sh: $name did not build, see $work/build.log"
            failed=$((failed + 1))
            continue
        fi

        echo "run.sh: running $name"
        if (cd "$root" && "$work/obj/$bench" ${PLUSARGS:-}) 2>&1 | tee "$work/run.log" \
                && grep -q "^PASS $bench" "$work/run.log"; then
            passed=$((passed + 1))
        else
            echo "run.sh: $name failed, see $work/run.log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
