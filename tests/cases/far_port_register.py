#!/usr/bin/env python3
"""Copy of a placed DEF with the decode packet's input register for bit 2 moved 60 um into the
die, which check_port_registers.tcl must refuse. The flow holds port registers in place after
detailed placement, so the DEF may give the register as FIXED rather than PLACED."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^(\s*-\s+\S*input_packet_q\\\[2\\\]\S*\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(\d+)(\s+\d+\s*\))", re.M)
match = pattern.search(text)
if match is None:
    sys.exit("no placed or fixed register u_decq.input_packet_q[2] in " + source)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
moved = int(match.group(2)) + 60 * units
open(target, "w").write(text[:match.start(2)] + str(moved) + text[match.end(2):])
print(f"moved {match.group(0).split()[1]} by 60 um")
