#!/usr/bin/env bash
# Equivalence of a placed netlist, scan outputs removed, with the design as read (register by
# register) and with the RTL (every power-up of the netlist acts as one of the RTL)
# Usage: equiv.sh WORK_DIR NETLIST WORDS STAGES RTL_FILE...
#   WORDS: the words file of the synthesis run (the design as read, with its flops under their
#   names); STAGES: the stages folder of the same run
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: equiv.sh WORK_DIR NETLIST WORDS STAGES RTL_FILE..." >&2
    exit 1
fi
netlist=$(realpath "$2")
words=$(realpath "$3")
stages=$(realpath "$4")
work_dir=$1
shift 4
sources=()
for file in "$@"; do
    sources+=("$(realpath "$file")")
done
if [ -z "${EQUIV_LIBS:-}" ]; then
    echo "FAIL: no Liberty files for the equivalence check" >&2
    exit 1
fi
for input in "$netlist" "$words"; do
    if [ ! -s "$input" ]; then
        echo "FAIL: $input is missing or empty" >&2
        exit 1
    fi
done
if [ ! -f "$stages/hints.lec" ]; then
    echo "FAIL: $stages holds no hints.lec" >&2
    exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the resolved folder with every design file one level down.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
cd "$work_dir"
rm -rf in ./*.log ./*.out ./*.json ./*.yaml ./*.findings
mkdir in
cp "$netlist" in/useq.v
cp -r "$stages" in/stages

# The RTL ties scan_out to zero and the netlist without scan outputs lacks the port, so it is
# taken off the words file. Each of its four lines has to be found exactly once.
python3 - "$words" in/words.v <<'PY'
import sys

text = open(sys.argv[1]).read()
edits = [
    (", scan_out);", ");"),
    ("  output [7:0] scan_out;\n", ""),
    ("  wire [7:0] scan_out;\n", ""),
    ("  assign scan_out = 8'h00;\n", ""),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"FAIL: {old!r} found {count} times in {sys.argv[1]}")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
PY

# Reference from the RTL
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

# Jobs
# Common: two clocks, so control_rule is off (glitches and crossings are left to sign-off); the
# scan controls held at 0; the ten SRAMs compared at their pins.
common="verilog_design1_top: 'useq'
verilog_design2_top: 'useq'
liberty_files: [$lib_list]
controls: plain
golden_x: free
clock: ['core_clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-480}"

# Registers: the words file holds the flops of the synthesized netlist under the names that the
# layout keeps, so every register pairs by name, and the claim is strict, register by register.
# Each flop holds the same polarity as its partner there (the scan flops keep the complement of
# D, as the synthesized ones do), so the default polarity: same stands.
cat > job_registers.yaml <<JOB
input_paths:
  - ['in/words.v', 'in/ref.v.boxes']
  - ['in/useq.v', 'in/ref.v.boxes']
$common
registers: paired
coarse_cells: words
report_json: 'report_registers.json'
log_file: 'eqcheck_registers.log'
JOB

# RTL: the reference that gatesyn ref reads from the RTL files names registers after its cells,
# so a paired job would have to pair them by behaviour, and since the core reset order came in
# that leaves about 600 registers without a partner (tools/README.rst, Equivalence). So this job
# frees the registers: each power-up of the netlist has to act as some power-up of the RTL, from
# the first clock on (mode replace). The stages of the synthesis run guide the search; eqcheck
# believes nothing in them.
cat > job_rtl.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/useq.v', 'in/ref.v.boxes']
$common
mode: replace
coarse_cells: true
hints: ['in/stages']
report_json: 'report_rtl.json'
log_file: 'eqcheck_rtl.log'
JOB

# Proofs
# Only exit 0 is a proof. A real difference can also end as 2 (no answer).
failed=0
for job in registers rtl; do
    status=0
    timeout $(( ${EQUIV_BUDGET_S:-480} + 120 )) "${EQUIV_EXE:-eqcheck}" --config job_$job.yaml \
        > eqcheck_$job.out 2>&1 || status=$?
    verdict=$(grep -h "Verdict:" eqcheck_$job.out | sed 's/^.*\] //' | tail -1 || true)
    echo "$job: ${verdict:-no verdict}"
    if [ $status -ne 0 ]; then
        grep -h "diagnosis:" eqcheck_$job.out | sed 's/^.*\] //' | head -5 || true
        echo "FAIL: equivalence ($job), exit $status (see $work_dir/eqcheck_$job.out)"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    exit 1
fi

# Pairs of the register job
python3 - <<'PY'
import json
import sys

registers = json.load(open("report_registers.json")).get("registers")
if not registers:
    sys.exit("FAIL: report_registers.json holds no register counts")
print(f"registers: {registers['paired']} paired, {registers['unpaired']} unpaired, "
      f"{registers['renamed_count']} renamed, {registers['turned_count']} holding the complement")
PY
echo "equivalence passed"
