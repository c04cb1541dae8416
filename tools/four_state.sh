#!/usr/bin/env bash
# Short four-state run of the testbench on the RTL in poppy, whose checks fail on any unknown
# control output after reset
# Usage: four_state.sh WORK_DIR [TEST [SEED]]
set -euo pipefail

work=$1
test=${2:-core_reset}
seed=${3:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# Sources in the order that design.json gives, then the cell and SRAM models and the bench
python3 - "$root" > "$work/files.f" <<'PYTHON'
import json, pathlib, sys
root = pathlib.Path(sys.argv[1])
design = json.loads((root / "design.json").read_text())
names = list(design["files"])
names += [str(model.relative_to(root)) for model in sorted((root / "tb" / "models").glob("*.sv"))]
names += design["bench"]["files"]
for name in dict.fromkeys(names):
    print(root / name)
PYTHON

# No two-state start: every register begins unknown, as poppy's default four-state run does.
status=0
(cd "$work" && poppy sim -f files.f --top useq_tb --timescale 1ns/1ps --threads 4 --seed "$seed" \
    +test="$test" +seed="$seed") > "$work/run.log" 2>&1 || status=$?
tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
    echo "FAIL: four-state run of $test (exit $status, see $work/run.log)"
    exit 1
fi
if grep -qiE "unknown control output|^FAIL|\berror\b" "$work/run.log"; then
    echo "FAIL: four-state run of $test reports a failure (see $work/run.log)"
    exit 1
fi
echo "PASS: four-state run of $test"
