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

# Lint each top at both unit counts. The kit's timing blocks are ignored, as
# no test here has delays.
lint() {
  name=$1
  shift
  echo "engine: lint $name"
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$@" \
      "$here/kit_models.vlt" $models $engine $lane > "$build/lint-$name.log" 2>&1; then
    cat "$build/lint-$name.log"
    echo "engine: lint of $name failed"
    exit 1
  fi
}

lint icf_stage_unit-both --top-module icf_stage_unit -GFIRST_PASS=0 -GPASSES=2
lint icf_stage_unit-pass0 --top-module icf_stage_unit -GFIRST_PASS=0 -GPASSES=1
lint icf_stage_unit-pass1 --top-module icf_stage_unit -GFIRST_PASS=1 -GPASSES=1
lint icf_pred_acc --top-module icf_pred_acc
lint icf_lane-1 --top-module icf_lane -GSTAGE_UNITS=1
lint icf_lane-2 --top-module icf_lane -GSTAGE_UNITS=2

failed=0
for units in 1 2; do
  work=$build/units$units
  mkdir -p "$work"
  echo "engine: build the testbench with $units stage units in $work"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --top-module engine_tb -GSTAGE_UNITS=$units -Mdir "$work" -o engine_tb \
      $models $engine "$here/engine_tb.sv" > "$work/build.log" 2>&1; then
    tail -40 "$work/build.log"
    echo "engine: build with $units stage units failed"
    exit 1
  fi

  for start in cleared loaded; do
    echo "engine: run seed $seed with $units stage units from a $start state"
    log=$work/run-$start.log
    plusargs=+seed=$seed
    if [ "$start" = loaded ]; then
      plusargs="$plusargs +loaded"
    fi
    "$work/engine_tb" $plusargs > "$log" 2>&1 || true
    grep '^engine_tb\|^ERROR\|^BENCH\|Assertion' "$log" || true
    if grep -q 'BENCH FAIL\|Assertion failed' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
      echo "engine: $start run with $units stage units failed, see $log"
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "engine: FAIL"
  exit 1
fi
echo "engine: PASS"
