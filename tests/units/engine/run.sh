#!/bin/sh
# Lattice engine testbench
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/engine
build=${BUILD_DIR:-$root/build/engine/units}
seed=${1:-1}
kit=${PDK_ROOT:?PDK_ROOT must point at the installed kits}/ihp-sg13g2/libs.ref

models="-DFUNCTIONAL
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
engine="rtl/icf_sram_2p256x32.sv
  rtl/icf_lattice_mem.sv
  rtl/icf_clock_gate.sv
  rtl/icf_stage_unit.sv
  rtl/icf_pred_acc.sv"
lane="rtl/icf_reset_sync.sv
  rtl/icf_ctx_sched.sv
  rtl/icf_slicer.sv
  rtl/icf_lane.sv"

mkdir -p "$build"
cd "$root"

# The kit's timing blocks are ignored, as no test here has delays.
for top in icf_stage_unit icf_pred_acc icf_lane; do
  echo "engine: lint $top"
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$top" \
      "$here/kit_models.vlt" $models $engine $lane > "$build/lint-$top.log" 2>&1; then
    cat "$build/lint-$top.log"
    echo "engine: lint of $top failed"
    exit 1
  fi
done

echo "engine: build the testbench in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module engine_tb -Mdir "$build" -o engine_tb \
    $models $engine "$here/engine_tb.sv" > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "engine: build failed"
  exit 1
fi

failed=0
for start in cleared loaded; do
  echo "engine: run seed $seed from a $start state"
  log=$build/run-$start.log
  plusargs=+seed=$seed
  if [ "$start" = loaded ]; then
    plusargs="$plusargs +loaded"
  fi
  "$build/engine_tb" $plusargs > "$log" 2>&1 || true
  grep '^engine_tb\|^ERROR\|^BENCH\|Assertion' "$log" || true
  if grep -q 'BENCH FAIL\|Assertion failed' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
    echo "engine: $start run failed, see $log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "engine: FAIL"
  exit 1
fi
echo "engine: PASS"
