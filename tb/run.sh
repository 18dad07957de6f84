#!/usr/bin/env bash
# Top-level testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-3}
period_ns=7.2337

# Runs of the release, one stage unit a lane
release_runs=(
  "+test=wide_phases"
  "+test=wide_late +seed=2"
  "+test=wide_narrow"
  "+test=handover"
  "+test=workload"
  "+test=config"
  "+test=stats"
  "+test=overflow +saturate=65600"
  "+test=resets"
  "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=test_mode"
  "+test=order"
)

# Runs of the variant with two stage units, where the calendar differs
variant_runs=(
  "+test=wide_phases"
  "+test=wide_phases +seed=7"
  "+test=wide_late +seed=2"
  "+test=wide_narrow"
  "+test=handover"
  "+test=workload"
  "+test=order"
)

mkdir -p "$build"
passed=0
failed=0

# Build and run the model self-test
echo "building icf_model_tb in $build/model"
if verilator --binary --timing -Wno-fatal -j "$threads" --Mdir "$build/model" --top-module icf_model_tb \
    model/icf_model_pkg.sv tb/icf_stimulus_pkg.sv model/icf_model_tb.sv > "$build/model.log" 2>&1 \
    && "$build/model/Vicf_model_tb" >> "$build/model.log" 2>&1 \
    && grep -q "^MODEL PASS" "$build/model.log"; then
  passed=$((passed + 1))
  echo "PASS model self-test"
else
  failed=$((failed + 1))
  echo "FAIL model self-test, see $build/model.log"
fi
grep -E "^INFO" "$build/model.log" | sed 's/^/     /'

# Build the bench for one lane size and run each entry, judging it by its last line
run_size() {
  local units=$1
  shift
  local folder="$build/units$units"
  local run name log start seconds last

  echo "building mawenzi_icf_tb with STAGE_UNITS = $units in $folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --Mdir "$folder/obj" +define+ICF_STAGE_UNITS="$units" \
      --top-module mawenzi_icf_tb -f tb/files.f -o mawenzi_icf_tb > "$folder/build.log" 2>&1; then
    grep -E "%Error" "$folder/build.log" | head -20
    echo "FAIL build with STAGE_UNITS = $units, see $folder/build.log"
    failed=$((failed + $#))
    return
  fi

  for run in "$@"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g' | tr '=' '-' | tr -cd 'a-z0-9_,+-')
    log="$folder/$name.log"
    start=$(date +%s.%N)
    "$folder/obj/mawenzi_icf_tb" $run +period_ns=$period_ns > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
      passed=$((passed + 1))
      printf "PASS S=%s %-60s %5.2f s\n" "$units" "$run" "$seconds"
    else
      failed=$((failed + 1))
      printf "FAIL S=%s %-60s %5.2f s, see %s\n" "$units" "$run" "$seconds" "$log"
      grep -E "^ERROR|%Error" "$log" | head -5 | sed 's/^/     /'
    fi
    grep -E "^FIGURE" "$log" | sed 's/^/     /'
  done
}

begin=$(date +%s.%N)
run_size 1 "${release_runs[@]}"
run_size 2 "${variant_runs[@]}"
total=$(echo "$(date +%s.%N) - $begin" | bc)

printf "all builds and runs took %.2f s\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
