#!/usr/bin/env python3
"""Checks that the block's abstract LEF keeps every reserved M7 track of its layout free."""

import argparse
import bisect
import re
import sys

LAYER = "M7"

# The reservation covers one M7 track in three. A few tracks of slack keep the bar from
# depending on which phase of the grid was taken.
TRACK_SLACK = 3


class Unreadable(Exception):
    pass


def min_width(path, layer):
    """The layer's WIDTH in microns from the technology LEF."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    block = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
    if block is None:
        raise Unreadable(f"{path}: no LAYER {layer}")

    # Property strings hold semicolons of their own
    body = re.sub(r'"[^"]*"', '""', block.group(1))
    for statement in body.split(";"):
        words = statement.split()
        if len(words) == 2 and words[0] == "WIDTH":
            return float(words[1])
    raise Unreadable(f"{path}: LAYER {layer} has no WIDTH")


def read_def(path, layer):
    """Units, die box, the layer's track count and the full-height blockages' x spans."""
    units = die = None
    tracks = 0
    spans = []
    blockages = None
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS" and words[1] == "X" and "LAYER" in words:
                if layer in words[words.index("LAYER") + 1:]:
                    tracks += int(words[words.index("DO") + 1])
            elif words[0] == "BLOCKAGES":
                blockages = []
            elif words[0] == "END" and words[1:2] == ["BLOCKAGES"]:
                break
            elif blockages is not None:
                blockages.append(line)
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if tracks == 0:
        raise Unreadable(f"{path}: no {layer} tracks")
    if blockages is None:
        raise Unreadable(f"{path}: no BLOCKAGES section")

    for statement in " ".join(blockages).split(";"):
        words = statement.split()
        if words[:3] != ["-", "LAYER", layer]:
            continue
        for found in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x0, y0, x1, y1 = (int(value) for value in found.groups())
            if min(y0, y1) <= die[1] and max(y0, y1) >= die[3]:
                spans.append((min(x0, x1), max(x0, x1)))
    return units, die, tracks, spans


def read_abstract(path, layer):
    """Size and the layer's rectangles in microns, as (x0, y0, x1, y1, owner)."""
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).split()
    macros = []
    size = None
    rects = []
    obstructions = closed = False
    section = owner = current = None
    i = 0

    def statement():
        nonlocal i
        try:
            end = tokens.index(";", i)
        except ValueError:
            raise Unreadable(f"{path}: statement {' '.join(tokens[i:i + 4])} is not closed by ';'")
        words = tokens[i + 1:end]
        i = end + 1
        return words

    try:
        while i < len(tokens):
            word = tokens[i]
            if section is None:
                if word == "MACRO":
                    macros.append(tokens[i + 1])
                    i += 2
                elif word == "SIZE" and macros:
                    words = statement()
                    size = (float(words[0]), float(words[2]))
                elif word == "PIN" and macros:
                    section, owner, current = "PIN", tokens[i + 1], None
                    i += 2
                elif word == "OBS":
                    section, owner, current = "OBS", "OBS", None
                    obstructions = True
                    i += 1
                elif word == "END":
                    closed = closed or (macros and tokens[i + 1] == macros[0])
                    i += 2
                elif word in ("PROPERTYDEFINITIONS", "UNITS"):
                    i = tokens.index("END", i) + 2
                else:
                    statement()
                continue

            if word == "END":
                if section == "OBS":
                    section = None
                    i += 1
                elif tokens[i + 1] == owner:
                    section = None
                    i += 2
                else:
                    i += 1
            elif word == "PORT":
                current = None
                i += 1
            elif word == "LAYER":
                current = statement()[0]
            elif word == "RECT":
                words = [value for value in statement() if value != "MASK"]
                if current == layer:
                    x0, y0, x1, y1 = (float(value) for value in words[-4:])
                    rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), owner))
            elif word in ("POLYGON", "PATH", "VIA", "ITERATE") and (current == layer or word == "VIA"):
                raise Unreadable(f"{path}: {word} in {owner} is not read")
            else:
                statement()
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{path}: cannot read near token {i} ({error})")

    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, not one")
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    if not obstructions:
        raise Unreadable(f"{path}: no OBS section")
    if section is not None or not closed:
        raise Unreadable(f"{path}: macro {macros[0]} is not closed")
    return size, rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="abstract LEF of the block")
    parser.add_argument("layout", help="DEF of the same layout with its routing blockages")
    parser.add_argument("tech", help="technology LEF")
    args = parser.parse_args()

    try:
        width = min_width(args.tech, LAYER)
        units, die, tracks, spans = read_def(args.layout, LAYER)
        size, rects = read_abstract(args.abstract, LAYER)
    except (OSError, Unreadable) as error:
        print(f"FAIL abstract: {error}")
        return 1

    half_width = round(width * units / 2)
    centres = sorted({(x0 + x1) // 2 for x0, x1 in spans})
    needed = tracks // 3 - TRACK_SLACK
    if len(centres) < max(needed, 1):
        print(f"FAIL abstract: {len(centres)} reserved {LAYER} tracks in {args.layout}, "
              f"fewer than the {needed} that one in three of its {tracks} tracks asks for")
        return 1

    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if any(abs(a - b) > 1 / units for a, b in zip(size, die_size)):
        print(f"FAIL abstract: size {size[0]} x {size[1]} um is not the die's "
              f"{die_size[0]} x {die_size[1]} um")
        return 1
    if not rects:
        print(f"FAIL abstract: no {LAYER} rectangle in {args.abstract}")
        return 1

    # Footprint of each reserved track: its centre plus or minus half the minimum width
    blocking = []
    covered = set()
    for x0, y0, x1, y1, owner in rects:
        left = round(x0 * units) + die[0]
        right = round(x1 * units) + die[0]
        if round(y1 * units) + die[1] <= die[1] or round(y0 * units) + die[1] >= die[3]:
            continue
        first = bisect.bisect_right(centres, left - half_width)
        last = bisect.bisect_left(centres, right + half_width)
        if last > first:
            blocking.append((owner, x0, y0, x1, y1, last - first))
            covered.update(centres[first:last])

    pins = sum(1 for rect in rects if rect[4] != "OBS")
    read = f"{len(rects)} {LAYER} rectangles read ({pins} of pins)"
    if blocking:
        for owner, x0, y0, x1, y1, count in blocking[:5]:
            print(f"  {owner} RECT {x0} {y0} {x1} {y1}: reserved tracks crossed {count}")
        print(f"FAIL abstract: {len(covered)} of {len(centres)} reserved {LAYER} tracks blocked by "
              f"{len(blocking)} of {read}; {tracks} tracks in all")
        return 1
    print(f"PASS abstract: {len(centres)} of {tracks} {LAYER} tracks reserved and free, {read}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
