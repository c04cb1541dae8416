#!/usr/bin/env python3
"""One group per SLVT cell from the dump of slvt_paths.py --levels -1, first match wins."""
import collections, sys

RULES = [
    ("SRAM clock branch heads and tails", lambda k, e, s: k == "SRAM clock branch"),
    ("scan_en distribution to SE pins", lambda k, e, s: s == {"port scan_en"}),
    ("into u_nxt.fetch_address_q / fetch_cut_q", lambda k, e, s: any("u_nxt.fetch_address_q" in x or "u_nxt.fetch_cut_q" in x for x in e)),
    ("into u_steer.alloc_uop / error_line_q / packet_q", lambda k, e, s: any(x.startswith("u_steer.") for x in e)),
    ("into u_csr.u_core.read_data_q", lambda k, e, s: any("u_csr.u_core.read_data_q" in x for x in e)),
    ("into SRAM macro inputs", lambda k, e, s: any(x.startswith("SRAM ") for x in e)),
    ("into u_decq.g_entry[*] registers", lambda k, e, s: any(x.startswith("u_decq.g_entry") for x in e)),
    ("into u_entry override registers", lambda k, e, s: any(x.startswith("u_entry") for x in e)),
    ("other", lambda k, e, s: True),
]

counts = collections.OrderedDict((name, collections.Counter()) for name, _ in RULES)
labels = sys.argv[1:]
for label in labels:
    path, tag = label.split("=")
    for line in open(path):
        inst, cell, kind, ends, starts = line.rstrip("\n").split("\t")
        e = set(x for x in ends.split(";") if x)
        s = set(x for x in starts.split(";") if x)
        for name, rule in RULES:
            if rule(kind, e, s):
                counts[name][tag] += 1
                break
tags = [l.split("=")[1] for l in labels]
print("group\t" + "\t".join(tags))
for name, c in counts.items():
    print(name + "\t" + "\t".join(str(c[t]) for t in tags))
print("all\t" + "\t".join(str(sum(c[t] for c in counts.values())) for t in tags))
