#!/usr/bin/env python3
"""Threshold-voltage share of the standard cells in a DEF or a Verilog netlist."""

import argparse
import re
import sys

SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def cell_names(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = text.split("COMPONENTS", 2)[1]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--slvt-max", type=float, default=35.0)
    args = parser.parse_args()

    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0}
    for name in cell_names(args.design):
        if PHYSICAL.match(name):
            continue
        for suffix, flavour in SUFFIXES.items():
            if name.endswith(suffix):
                counts[flavour] += 1
                break

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no standard cells found in {args.design}")
        return 1

    for flavour, count in counts.items():
        print(f"{flavour:5s} {count:7d} {100.0 * count / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"vt_slvt_pct {share:.2f}")
    if share > args.slvt_max:
        print(f"FAIL: SLVT share {share:.2f}% is over {args.slvt_max}%")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
