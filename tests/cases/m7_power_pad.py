#!/usr/bin/env python3
"""Copy of a placed DEF with one M7 power pad across a reserved track, which check_floorplan must refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# a reserved M7 track well inside the die: one of the M7 obstructions over the whole height
matches = re.findall(r"LAYER M7\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if len(matches) < 200:
    sys.exit("too few M7 obstructions found in " + source)
x0, y0, x1, y1 = (int(value) for value in matches[len(matches) // 2])
centre = (x0 + x1) // 2
pad = f"\n    + ROUTED M7 200 + SHAPE STRIPE ( {centre - 300} {y0 + 40000} ) ( {centre + 300} {y0 + 40000} )"

# add the pad to the VDD special net
start = text.find("\nSPECIALNETS")
net = re.compile(r"\n\s*-\s+VDD\b[^\n]*").search(text, start) if start >= 0 else None
if not net:
    sys.exit("no VDD special net found in " + source)
text = text[:net.end()] + pad + text[net.end():]
open(target, "w").write(text)
