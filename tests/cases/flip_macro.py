#!/usr/bin/env python3
"""Copy of a placed DEF with one south bank turned upright, which check_floorplan must refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
flipped = False
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if not flipped and "fakeram7_256x256" in line and re.search(r"\) FS\b", line):
            line = re.sub(r"\) FS\b", ") N", line, count=1)
            flipped = True
        out.write(line)
if not flipped:
    sys.exit("no mirrored bank found in " + source)
