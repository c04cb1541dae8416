#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist through every chain.
# Usage: scan_shift.sh NETLIST WORK_DIR [--cut]   (--cut breaks one chain, which must then fail)
set -euo pipefail

netlist=$1
work=$2
cut=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
models=${ASAP7_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

if [ ! -f "$netlist" ]; then
    echo "FAIL: no netlist $netlist"
    exit 1
fi
mkdir -p "$work"
python3 "$root/scripts/cell_models.py" "$models" "$work/cells"

flops=$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_\w+\s' "$netlist" || true)
if [ "$flops" -eq 0 ]; then
    echo "FAIL: no scan flops in $netlist"
    exit 1
fi

# A cut chain: the scan input of one flop in the middle of the netlist is tied low.
design=$netlist
if [ "$cut" = "--cut" ]; then
    design=$work/cut.v
    python3 - "$netlist" "$design" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pins = [m for m in re.finditer(r"\.SI\((?!scan_in)[^)]*\)", text)]
victim = pins[len(pins) // 2]
open(sys.argv[2], "w").write(text[:victim.start()] + ".SI(1'b0)" + text[victim.end():])
print(f"scan: cut {victim.group(0)}")
PYTHON
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_shift_tb -Mdir "$work/obj" \
    "$work"/cells/asap7_primitives.v "$work"/cells/asap7sc7p5t_*.v "$root"/tb/models/fakeram7_*.sv "$design" "$root/tests/scan_shift_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: scan shift build"; exit 1; }
"$work/obj/Vscan_shift_tb" +flops="$flops" | tee "$work/run.log"
grep -q "^PASS: scan shift" "$work/run.log"
