#!/usr/bin/env python3
"""Copy of the abstract LEF with M7 closed over the whole block, which check_abstract.py must refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
obstructions = re.search(r"^\s*OBS\s*\n", text, re.M)
if not size or not obstructions:
    sys.exit("no SIZE or OBS found in " + source)

# M7 as the bloated abstract wrote it: one rectangle over the whole block
head, body = text[:obstructions.end()], text[obstructions.end():]
body = re.sub(r"^\s*LAYER M7 ;\n(?:\s*RECT[^\n]*\n)*", "", body, flags=re.M)
closed = f"    LAYER M7 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
open(target, "w").write(head + closed + body)
