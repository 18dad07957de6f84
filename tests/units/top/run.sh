#!/usr/bin/env bash
# Top unit tests: lint, then each testbench
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top}
jobs=${JOBS:-2}
macros=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ $# -gt 0 ]; then
    benches=("$@")
else
    benches=(lint icf_capture_pipe_tb icf_ctx_router_tb icf_remap_tb icf_err_stats_tb)
fi

passed=0
failed=0
mkdir -p "$build"

# Lint each unit, and the top at both stage unit counts, with every warning on
lint() {
    local status=0
    local unit
    local name
    local params
    for unit in icf_capture_pipe icf_ctx_router icf_cfg_decoder icf_out_merge icf_err_stats \
            mawenzi_icf:1 mawenzi_icf:2; do
        name=${unit/:/_units}
        params=()
        if [ "${unit#*:}" != "$unit" ]; then
            params=(+define+ICF_STAGE_UNITS="${unit#*:}")
        fi
        unit=${unit%:*}
        echo "run.sh: lint $unit ${params[*]:-}"
        if ! verilator --lint-only -Wall -DFUNCTIONAL "$here/lint.vlt" \
                "$root"/rtl/*.sv "$here/sg13g2_slgcp_1.sv" \
                "$macros/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
                "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
                --top-module "$unit" "${params[@]}" > "$build/lint_$name.log" 2>&1; then
            cat "$build/lint_$name.log"
            status=1
        fi
    done
    return $status
}

for bench in "${benches[@]}"; do
    if [ "$bench" = lint ]; then
        if lint; then
            passed=$((passed + 1))
        else
            echo "run.sh: lint failed"
            failed=$((failed + 1))
        fi
        continue
    fi

    echo "run.sh: building $bench"
    work="$build/$bench"
    mkdir -p "$work"
    if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j "$jobs" \
            --top-module "$bench" -F "$here/$bench.f" -Mdir "$work/obj" -o "$bench" \
            > "$work/build.log" 2>&1; then
        echo "run.sh: $bench did not build, see $work/build.log"
        failed=$((failed + 1))
        continue
    fi

    echo "run.sh: running $bench"
    (cd "$root" && "$work/obj/$bench" ${PLUSARGS:-}) > "$work/run.log" 2>&1
    status=$?
    grep -v "^- " "$work/run.log"
    if [ "$status" -eq 0 ] && grep -q "^PASS $bench\$" "$work/run.log" \
            && ! grep -q "^FAIL\|ERROR\|Assertion failed\|%Error" "$work/run.log"; then
        passed=$((passed + 1))
    else
        echo "run.sh: $bench failed, see $work/run.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
