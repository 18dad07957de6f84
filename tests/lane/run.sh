#!/usr/bin/env bash
# Lane port testbench runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane-bench}
jobs=${JOBS:-4}
period_ns=7.2337

if [ $# -gt 0 ]; then
    seeds=("$@")
else
    seeds=(1 2 3 4)
fi

cd "$root"
mkdir -p "$build"

echo "run.sh: building icf_lane_tb in $build"
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --Mdir "$build/obj" --top-module icf_lane_tb \
        -f tests/lane/files.f -o icf_lane_tb > "$build/build.log" 2>&1; then
    grep -E "%Error" "$build/build.log" | head -20
    echo "run.sh: build failed, see $build/build.log"
    exit 1
fi

passed=0
failed=0
for seed in "${seeds[@]}"; do
    log="$build/seed-$seed.log"
    start=$(date +%s%N)
    "$build/obj/icf_lane_tb" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    last=$(grep -v '^- ' "$log" | tail -n 1)

    # Judge the run as the sign-off does, by its last line and any error
    if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
        passed=$((passed + 1))
        echo "PASS +seed=$seed ($milliseconds ms)"
    else
        failed=$((failed + 1))
        echo "FAIL +seed=$seed ($milliseconds ms), see $log"
        grep -m 3 -E "^ERROR|%Error|BENCH FAIL" "$log" | sed 's/^/     /'
    fi
    grep -E "^INFO (kinds|[0-9]+ resets)" "$log" | sed 's/^/     /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
