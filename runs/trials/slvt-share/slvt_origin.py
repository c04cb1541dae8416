#!/usr/bin/env python3
"""Stage from which each final SLVT cell has been SLVT without a break, for one build folder."""
import collections, re, sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
STAGES = ["2_floorplan", "3_1_place_gp_skip_io", "3_3_place_gp", "3_place", "4_cts", "5_1_grt", "5_route", "6_final"]


def components(path):
    text = open(path).read().split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    return {n.replace("\\", ""): c for n, c in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text, re.M) if not PHYSICAL.match(c)}


folder = sys.argv[1]
cells = {s: components(f"{folder}/{s}.def") for s in STAGES}
origin = collections.Counter()
for inst, cell in cells["6_final"].items():
    if not cell.endswith("_ASAP7_75t_SL"):
        continue
    first = "6_final"
    for stage in reversed(STAGES):
        if cells[stage].get(inst, "").endswith("_ASAP7_75t_SL"):
            first = stage
        else:
            break
    origin[first] += 1
for stage in STAGES:
    print(f"{stage:22s} {origin[stage]}")
