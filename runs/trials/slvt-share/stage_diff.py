#!/usr/bin/env python3
"""Vt changes of the standard cells between two stage DEFs, by instance name."""
import re, sys, collections

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
VT = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def components(path):
    text = open(path).read()
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    cells = {}
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if PHYSICAL.match(cell):
            continue
        for suffix, vt in VT.items():
            if cell.endswith(suffix):
                cells[name] = (cell, vt)
    return cells


def kind(name):
    match = re.match(r"([A-Za-z]+)", name.lstrip("\\"))
    return match.group(1) if match else "synth"


before, after = components(sys.argv[1]), components(sys.argv[2])
moves = collections.Counter()
for name, (cell, vt) in after.items():
    if name in before:
        if before[name][1] != vt:
            moves[(f"{before[name][1]}->{vt}", "kept")] += 1
    else:
        moves[(f"new {vt}", kind(name))] += 1
for name, (cell, vt) in before.items():
    if name not in after:
        moves[(f"gone {vt}", kind(name))] += 1
slvt_b = sum(1 for c in before.values() if c[1] == "SLVT")
slvt_a = sum(1 for c in after.values() if c[1] == "SLVT")
print(f"cells {len(before)} -> {len(after)}, SLVT {slvt_b} -> {slvt_a}")
for (move, k), count in sorted(moves.items(), key=lambda x: -x[1]):
    print(f"  {move:12s} {k:16s} {count}")
