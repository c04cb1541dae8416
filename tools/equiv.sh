#!/usr/bin/env bash
# Equivalence of a placed netlist, scan outputs removed, with the RTL, register by register
# Usage: equiv.sh WORK_DIR NETLIST RTL_FILE...
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: equiv.sh WORK_DIR NETLIST RTL_FILE..." >&2
    exit 1
fi
netlist=$(realpath "$2")
work_dir=$1
shift 2
sources=()
for file in "$@"; do
    sources+=("$(realpath "$file")")
done
if [ -z "${EQUIV_LIBS:-}" ]; then
    echo "FAIL: no Liberty files for the equivalence check" >&2
    exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the resolved folder with every design file one level down.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
cd "$work_dir"
rm -rf in eqcheck.log eqcheck.out report.json
mkdir in
cp "$netlist" in/useq.v

# Reference
lib_args=()
lib_list=""
for lib in $EQUIV_LIBS; do
    lib_args+=(--lib "$lib")
    lib_list="$lib_list${lib_list:+, }'$lib'"
done
if ! "${SYNTH_EXE:-gatesyn}" ref --top useq "${lib_args[@]}" --remove-port scan_out \
        --findings ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1; then
    tail -20 ref.log
    echo "FAIL: no reference written (see $work_dir/ref.log)"
    exit 1
fi

# Job
# The flops of ASAP7 have only QN, and their Liberty keeps the complement of D as the state, so
# every flop of the netlist holds the complement of its RTL register. polarity: either allows
# that, and it needs plain controls in the netlist.
# Two clocks, so control_rule is off. Glitches and crossings are left to sign-off.
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/useq.v', 'in/ref.v.boxes']
verilog_design1_top: 'useq'
verilog_design2_top: 'useq'
liberty_files: [$lib_list]
registers: paired
polarity: either
controls: plain
golden_x: free
coarse_cells: true
clock: ['core_clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-480}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Proof
# Only exit 0 is a proof. A real difference can also end as 2 (no answer).
status=0
timeout $(( ${EQUIV_BUDGET_S:-480} + 120 )) "${EQUIV_EXE:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out | sed 's/^.*\] //' | tail -1 || true
if [ $status -ne 0 ]; then
    grep -h "diagnosis:" eqcheck.out | sed 's/^.*\] //' | head -5 || true
    echo "FAIL: equivalence, exit $status (see $work_dir/eqcheck.out)"
    exit 1
fi

# Pairs
# The reference names a register bit by its cell (_8036_[3]), so eqcheck pairs the registers by
# behaviour, not by name, and a netlist with two register names swapped still passes.
python3 - <<'PY'
import json

registers = json.load(open("report.json"))["registers"]
print(f"registers: {registers['paired']} paired, {registers['unpaired']} unpaired, "
      f"{registers['turned_count']} holding the complement")
PY
echo "equivalence passed"
