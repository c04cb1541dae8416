#!/usr/bin/env python3
"""Copy of a netlist with the scan input of one flop in the middle tied low, which the scan shift
simulation must refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pins = list(re.finditer(r"\.SI\((?!scan_in)[^)]*\)", text))
if not pins:
    sys.exit("no chained scan input found in " + source)
victim = pins[len(pins) // 2]
open(target, "w").write(text[:victim.start()] + ".SI(1'b0)" + text[victim.end():])
print(f"cut {victim.group(0)}")
