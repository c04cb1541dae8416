#!/usr/bin/env bash
# Equivalence of an ECO netlist with the frozen netlist it started from, register by register
# Usage: eco_equiv.sh WORK_DIR FROZEN_NETLIST ECO_NETLIST
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: eco_equiv.sh WORK_DIR FROZEN_NETLIST ECO_NETLIST" >&2
    exit 1
fi
frozen=$(realpath "$2")
candidate=$(realpath "$3")
if [ -z "${EQUIV_LIBS:-}" ]; then
    echo "FAIL: no Liberty files for the equivalence check" >&2
    exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its working folder.
mkdir -p "$1"
work_dir=$(realpath "$1")
cd "$work_dir"
rm -rf in eqcheck.log eqcheck.out report.json
mkdir in
cp "$frozen" in/frozen.v
cp "$candidate" in/eco.v

lib_list=""
for lib in $EQUIV_LIBS; do
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Job
# An ECO only resizes, swaps and buffers, so every register keeps its name and its partner, and the
# scan chains are compared too. Two clocks, so control_rule is off.
cat > job.yaml <<JOB
input_paths:
  - ['in/frozen.v']
  - ['in/eco.v']
verilog_design1_top: 'useq'
verilog_design2_top: 'useq'
liberty_files: [$lib_list]
registers: paired
clock: ['core_clk', 'axi_clk']
control_rule: off
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Proof
# Only exit 0 is a proof.
status=0
timeout $(( ${EQUIV_BUDGET_S:-900} + 300 )) "${EQUIV_EXE:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out | sed 's/^.*\] //' | tail -1 || true
if [ $status -ne 0 ]; then
    grep -h "diagnosis:" eqcheck.out | sed 's/^.*\] //' | head -5 || true
    echo "FAIL: ECO equivalence, exit $status (see $work_dir/eqcheck.out)"
    exit 1
fi
echo "ECO equivalence passed"
