#!/usr/bin/env bash
# Top-level testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-3}
period_ns=7.2337

runs=(
  "+test=wide_phases"
  "+test=wide_phases +seed=7"
  "+test=wide_late +seed=2"
  "+test=wide_narrow"
  "+test=workload"
  "+test=config"
  "+test=stats"
  "+test=overflow +saturate=65600"
  "+test=resets"
  "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=test_mode"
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

# Build the bench
echo "building mawenzi_icf_tb in $build"
if ! verilator --binary --timing -Wno-fatal -j "$threads" --Mdir "$build/obj" \
    --top-module mawenzi_icf_tb -f tb/files.f -o mawenzi_icf_tb > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each entry and judge it by its last line
begin=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g' | tr '=' '-' | tr -cd 'a-z0-9_,+-')
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/obj/mawenzi_icf_tb" $run +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-60s %5.2f s\n" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-60s %5.2f s, see %s\n" "$run" "$seconds" "$log"
    grep -E "^ERROR|%Error" "$log" | head -5 | sed 's/^/     /'
  fi
  grep -E "^FIGURE" "$log" | sed 's/^/     /'
done
total=$(echo "$(date +%s.%N) - $begin" | bc)

printf "all runs took %.2f s\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
