#!/usr/bin/env bash
# Lint of the gate-level testbenches
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
macros=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failed=0

# Lint each bench against the RTL, which has the netlists' ports and instance names.
# The kit's SRAM core model gives a width warning of its own, which is not the bench's.
for bench in icf_lane_scan_tb mawenzi_icf_scan_tb icf_lane_reset_tb mawenzi_icf_reset_tb; do
    echo "lint.sh: $bench"
    if ! verilator --lint-only --quiet --timing -DFUNCTIONAL -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC \
            "$root"/rtl/*.sv "$root/tb/sg13g2_slgcp_1.sv" \
            "$macros/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
            "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$here/scan_chain_check.sv" "$here/known_check.sv" "$here/$bench.sv" \
            --top-module "$bench"; then
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "lint.sh: FAIL"
    exit 1
fi
echo "lint.sh: every bench passes"
