#!/usr/bin/env python3
"""Leakage and total power by threshold voltage from a per-instance power table (W in, mW out)."""
import csv, re, sys, collections

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def flavour(cell):
    if cell.startswith("fakeram"):
        return "SRAM macro"
    for suffix, vt in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if cell.endswith(suffix):
            return vt + (" physical" if PHYSICAL.match(cell) else "")
    return "other"


count = collections.Counter()
sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
with open(sys.argv[1]) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        group = flavour(row["cell"])
        count[group] += 1
        for i, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            sums[group][i] += float(row[key])
total_leak = sum(s[2] for s in sums.values())
total = sum(s[3] for s in sums.values())
print(f"{'group':16s} {'cells':>7s} {'leak mW':>9s} {'leak %':>7s} {'uW/cell':>8s} {'total mW':>9s}")
for group in sorted(sums, key=lambda g: -sums[g][2]):
    s = sums[group]
    per = 1e6 * s[2] / count[group] if count[group] else 0
    print(f"{group:16s} {count[group]:7d} {1e3 * s[2]:9.4f} {100 * s[2] / total_leak:6.1f}% {per:8.4f} {1e3 * s[3]:9.3f}")
print(f"{'all':16s} {sum(count.values()):7d} {1e3 * total_leak:9.4f} {'':7s} {'':8s} {1e3 * total:9.3f}")
