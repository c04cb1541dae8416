#!/usr/bin/env python3
"""Copy of a DEF with every LVT and RVT logic cell turned SLVT, which vt_share.py must refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
head, section, tail = text.partition("\nCOMPONENTS")
body, end, rest = tail.partition("END COMPONENTS")
body, count = re.subn(r"^(\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_(?:L|R)\b",
                      r"\1_ASAP7_75t_SL", body, flags=re.M)
if count == 0:
    sys.exit("no LVT or RVT cell found in " + source)
open(target, "w").write(head + section + body + end + rest)
print(f"{count} cells turned SLVT")
