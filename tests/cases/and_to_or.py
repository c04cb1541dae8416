#!/usr/bin/env python3
"""Copy of a gate-level netlist with its first AND2x2 gate changed to an OR2x2, which an
equivalence proof must refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^(\s*)AND2x2_ASAP7_75t_(\w+)(\s+\S+\s*\()", text, re.M)
if match is None:
    sys.exit("no AND2x2 gate found in " + source)
changed = match.group(1) + "OR2x2_ASAP7_75t_" + match.group(2) + match.group(3)
open(target, "w").write(text[:match.start()] + changed + text[match.end():])
print("changed" + match.group(3).rstrip("( ") + " from AND2x2 to OR2x2")
