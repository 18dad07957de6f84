#!/usr/bin/env bash
# Lane port testbench runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane-bench}
jobs=${JOBS:-4}
sizes=${STAGE_UNITS:-1 2}
period_ns=7.2337

if [ $# -gt 0 ]; then
    seeds=("$@")
else
    seeds=(1 2 3 4)
fi

cd "$root"
mkdir -p "$build"

passed=0
failed=0
for units in $sizes; do
    folder="$build/units$units"
    mkdir -p "$folder"

    # Build with the define that sets the lane's size
    echo "run.sh: building icf_lane_tb with STAGE_UNITS = $units in $folder"
    if ! verilator --binary --timing -Wno-fatal -j "$jobs" --Mdir "$folder/obj" --top-module icf_lane_tb \
            +define+ICF_STAGE_UNITS="$units" -f tests/lane/files.f -o icf_lane_tb > "$folder/build.log" 2>&1; then
        grep -E "%Error" "$folder/build.log" | head -20
        echo "run.sh: build with STAGE_UNITS = $units failed, see $folder/build.log"
        failed=$((failed + ${#seeds[@]}))
        continue
    fi

    for seed in "${seeds[@]}"; do
        log="$folder/seed-$seed.log"
        start=$(date +%s%N)
        "$folder/obj/icf_lane_tb" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
        milliseconds=$((($(date +%s%N) - start) / 1000000))
        last=$(grep -v '^- ' "$log" | tail -n 1)

        # Judge the run as the sign-off does, by its last line and any error
        if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
            passed=$((passed + 1))
            echo "PASS S=$units +seed=$seed ($milliseconds ms)"
        else
            failed=$((failed + 1))
            echo "FAIL S=$units +seed=$seed ($milliseconds ms), see $log"
            grep -m 3 -E "^ERROR|%Error|BENCH FAIL" "$log" | sed 's/^/     /'
        fi
        grep -E "^INFO (kinds|slots|[0-9]+ resets)" "$log" | sed 's/^/     /'
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
