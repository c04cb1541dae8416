#!/usr/bin/env python3
"""Hold slack at the fast corner, sign-off's against the flow's, pin by pin.

The flow repairs hold on its own extraction with a margin of 15 ps, and 10 ps more on the SRAM
inputs, because sign-off reads some hold slacks lower. This script measures how much lower, on
every hold endpoint that sign-off timed in the functional mode at the fast corner.

  hold_gap.py pins SIGNOFF_TSV PINS_OUT
      writes the endpoints of sign-off's hold slacks, with sign-off's slack in ps
  hold_gap.py compare PINS FLOW_TSV REPORT
      compares them with the flow's slacks of the same pins and writes the report

Anything that cannot be read, and any pin without both figures, fails the run.
"""

import statistics
import sys


def fail(message):
    print(f"FAIL: hold_gap: {message}")
    sys.exit(1)


def write_pins(signoff_tsv, pins_out):
    rows = []
    with open(signoff_tsv) as tsv:
        for number, line in enumerate(tsv, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) < 6:
                fail(f"{signoff_tsv}:{number}: hold row with {len(fields)} fields")
            try:
                slack_ps = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{signoff_tsv}:{number}: slack '{fields[4]}' is not a number")
            rows.append((fields[5], slack_ps))
    if not rows:
        fail(f"{signoff_tsv} has no hold slacks")
    with open(pins_out, "w") as out:
        for pin, slack in rows:
            out.write(f"{pin}\t{slack:.3f}\n")
    print(f"hold_gap: {len(rows)} hold endpoints from sign-off")


def read_pairs(path):
    pairs = {}
    with open(path) as tsv:
        for number, line in enumerate(tsv, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: expected pin and slack")
            try:
                pairs[fields[0]] = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[1]}' is not a number")
    if not pairs:
        fail(f"{path} is empty")
    return pairs


def summary(name, rows):
    """rows: (gap, pin, flow, signoff), gap = flow - signoff"""
    gaps = sorted(row[0] for row in rows)
    worst = min(rows, key=lambda row: row[3])
    near = [row for row in rows if row[3] < 30.0]
    lines = [
        f"{name}: {len(rows)} pins",
        f"  flow minus sign-off: least {gaps[0]:.1f} ps, median {statistics.median(gaps):.1f} ps, "
        f"95th percentile {gaps[int(0.95 * (len(gaps) - 1))]:.1f} ps, most {gaps[-1]:.1f} ps",
        f"  least sign-off slack {worst[3]:.1f} ps at {worst[1]} (flow {worst[2]:.1f} ps)",
    ]
    if near:
        top = max(near, key=lambda row: row[0])
        lines.append(f"  {len(near)} pins under 30 ps at sign-off, largest gap among them {top[0]:.1f} ps at {top[1]}")
    else:
        lines.append("  no pin under 30 ps at sign-off")
    return lines


def compare(pins_path, flow_path, report_path):
    signoff = read_pairs(pins_path)
    flow = read_pairs(flow_path)
    absent = [pin for pin in signoff if pin not in flow]
    if absent:
        fail(f"{len(absent)} pins have no flow slack, first {absent[0]}")
    rows = [(flow[pin] - signoff[pin], pin, flow[pin], signoff[pin]) for pin in signoff]
    sram = [row for row in rows if ".u_macro/" in row[1]]
    other = [row for row in rows if ".u_macro/" not in row[1]]
    if not sram or not other:
        fail("expected both SRAM inputs and other endpoints")
    lines = ["Hold at the fast corner, functional mode: the flow's timing on its own extraction "
             "minus sign-off's, by pin"]
    lines += summary("SRAM inputs", sram)
    lines += summary("other endpoints", other)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main(argv):
    if len(argv) == 4 and argv[1] == "pins":
        write_pins(argv[2], argv[3])
    elif len(argv) == 5 and argv[1] == "compare":
        compare(argv[2], argv[3], argv[4])
    else:
        fail("usage: hold_gap.py pins SIGNOFF_TSV PINS_OUT | compare PINS FLOW_TSV REPORT")


if __name__ == "__main__":
    main(sys.argv)
