#!/bin/sh
# Builds the testbench and runs every run, one line each; exits 1 when any run fails.
#   tb/run.sh [verilator|four-state|model] [RUN ...]
# The four-state simulator's command line comes from SIM_RUN (see tools/tools.mk), and
# model runs the reference model's own directed checks.
set -u
cd "$(dirname "$0")/.."

mode=${1:-verilator}
[ $# -gt 0 ] && shift
runs=${*:-"workload branches windows patches flush credits parity axi core_reset axi_reset random.1 random.2"}
build=build/tb/$mode
period=1.1111
sources="rtl/useq_pla_pkg.sv $(ls rtl/*.sv | grep -v useq_pla_pkg) $(ls tb/models/*.sv)
         model/useq_model_pkg.sv tb/useq_tb_pkg.sv tb/useq_tb.sv"
mkdir -p "$build"

# model checks
if [ "$mode" = model ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module useq_model_check \
    -Mdir "$build/obj" rtl/useq_pla_pkg.sv model/useq_model_pkg.sv tb/useq_model_check.sv \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
  "$build/obj/Vuseq_model_check" | tee "$build/model.log" | grep -v '^- '
  grep -q "^model checks passed" "$build/model.log"
  exit $?
fi

# build
case $mode in
  verilator)
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module useq_tb -Mdir "$build/obj" $sources > "$build/build.log" 2>&1 ||
      { tail -20 "$build/build.log"; echo "testbench build failed"; exit 1; } ;;
  four-state)
    [ -n "${SIM_RUN:-}" ] || { echo "SIM_RUN is not set"; exit 1; }
    printf '%s\n' $sources > "$build/files.f" ;;
  *)
    echo "unknown mode $mode"; exit 1 ;;
esac

# runs
failed=0
passed=0
for run in $runs; do
  test=${run%%.*}
  plusargs="+test=$test"
  [ "$run" != "$test" ] && plusargs="$plusargs +seed=${run#*.}"
  log="$build/$run.log"
  start=$(date +%s.%N)
  if [ "$mode" = verilator ]; then
    "$build/obj/Vuseq_tb" $plusargs +period_ns=$period > "$log" 2>&1
  else
    $SIM_RUN useq_tb -f "$build/files.f" $plusargs +period_ns=$period > "$log" 2>&1
  fi
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  last=$(grep -v -E '^\s*$|^- |^FIGURE ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass %6.2f s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.2f s  %s\n' "$run" "$seconds" "$(grep -m1 -E 'cycle [0-9]+, test|Error|Fatal' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
