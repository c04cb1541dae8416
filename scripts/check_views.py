#!/usr/bin/env python3
"""Checks that the block's timing views of the three corners were written each at its own corner.

Usage: check_views.py SLOW.lib TYPICAL.lib FAST.lib

A timing view written in a session that had several corners loaded can carry the slow corner's
delays into the fast view, which would hide hold misses one level up. Each view is therefore read
on its own, and every delay arc (clock to output, clock tree path, combinational) is matched by
pin, related pin, timing type and order across the three. The corners' tables have indices of
their own, so each table is interpolated at the slow table's index points that lie within all
three tables' ranges. Every delay must then be larger at the slow corner than at the typical
one, and larger at the typical than at the fast one. The check fails when a file cannot be read,
when the three views do not hold the same arcs, when a view holds no delay arc, when a table
has no index, or when any delay is out of order.
"""

import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = ("cell_rise", "cell_fall")
NUMBER = r"-?[0-9.]+(?:[eE][+-]?[0-9]+)?"


def numbers(text):
    return [float(v) for v in re.findall(NUMBER, text)]


def read_templates(text, path):
    """Returns each lookup table template's index lists (one or two)."""
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = [numbers(found) for found in re.findall(r'index_[12]\("([^"]*)"\)', body)]
        if not indices:
            raise ValueError(f"{path}: template {name} has no index")
        templates[name] = indices
    return templates


def read_arcs(path):
    """Returns the view's operating voltage and temperature, and its delay tables by key.

    A table is (indices, values), the values in rows of the first index."""
    with open(path) as f:
        text = f.read()
    voltage = re.search(r"nom_voltage\s*:\s*(" + NUMBER + ")", text)
    temperature = re.search(r"nom_temperature\s*:\s*(" + NUMBER + ")", text)
    if voltage is None or temperature is None:
        raise ValueError(f"{path}: no nom_voltage or nom_temperature")
    templates = read_templates(text, path)
    arcs = {}
    pin = None
    seen = {}
    lines = text.splitlines()
    i = 0
    while i < len(lines):
        line = lines[i].strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            i += 1
            continue
        if line.startswith("timing()"):
            # Collect the timing group up to its closing brace
            depth = 0
            body = []
            while i < len(lines):
                body.append(lines[i])
                depth += lines[i].count("{") - lines[i].count("}")
                i += 1
                if depth == 0:
                    break
            group = "\n".join(body)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = timing_type.group(1) if timing_type else "combinational"
            if kind not in DELAY_TYPES:
                continue
            if pin is None:
                raise ValueError(f"{path}: timing group outside a pin near line {i}")
            base = (pin, related.group(1) if related else "", kind)
            order = seen.get(base, 0)
            seen[base] = order + 1
            for table in TABLES:
                found = re.search(table + r"\((\w*)\)\s*\{(.*?)\}", group, re.S)
                if found is None:
                    continue
                template, content = found.groups()
                own = [numbers(v) for v in re.findall(r'index_[12]\("([^"]*)"\)', content)]
                indices = own or templates.get(template)
                if not indices:
                    raise ValueError(f"{path}: {table} on {base} has no index (template {template!r})")
                values = numbers(re.search(r"values\((.*?)\);", content, re.S).group(1))
                rows = len(indices[0])
                columns = len(indices[1]) if len(indices) > 1 else 1
                if len(values) != rows * columns:
                    raise ValueError(f"{path}: {table} on {base} has {len(values)} values for a "
                                     f"{rows} x {columns} index")
                arcs[base + (order, table)] = (indices, values)
            continue
        i += 1
    return float(voltage.group(1)), float(temperature.group(1)), arcs


def interpolate(axis, x):
    """Position of x on an index: the lower point and the weight of the upper one."""
    if len(axis) == 1:
        return 0, 0.0
    k = 0
    while k < len(axis) - 2 and x > axis[k + 1]:
        k += 1
    return k, (x - axis[k]) / (axis[k + 1] - axis[k])


def value_at(table, point):
    indices, values = table
    if len(indices) == 1:
        k, w = interpolate(indices[0], point[0])
        upper = values[min(k + 1, len(values) - 1)]
        return values[k] * (1 - w) + upper * w
    columns = len(indices[1])
    i, wi = interpolate(indices[0], point[0])
    j, wj = interpolate(indices[1], point[1])
    i1 = min(i + 1, len(indices[0]) - 1)
    j1 = min(j + 1, columns - 1)
    v = lambda a, b: values[a * columns + b]
    return ((v(i, j) * (1 - wj) + v(i, j1) * wj) * (1 - wi) +
            (v(i1, j) * (1 - wj) + v(i1, j1) * wj) * wi)


def common_points(tables):
    """The slow table's index points that lie within the range of every table."""
    axes = []
    for n in range(len(tables[0][0])):
        if any(len(t[0]) != len(tables[0][0]) for t in tables):
            return []
        low = max(t[0][n][0] for t in tables)
        high = min(t[0][n][-1] for t in tables)
        axes.append([x for x in tables[0][0][n] if low <= x <= high])
    if len(axes) == 1:
        return [(x, None) for x in axes[0]]
    return [(x, y) for x in axes[0] for y in axes[1]]


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    names = ("slow", "typical", "fast")
    views = {}
    for name, path in zip(names, argv[1:]):
        try:
            views[name] = read_arcs(path)
        except (OSError, ValueError) as error:
            print(f"FAIL views: {error}")
            return 1
    failures = []
    for name in names:
        voltage, temperature, arcs = views[name]
        print(f"{name}: {voltage} V, {temperature} C, {len(arcs)} delay tables")
        if not arcs:
            failures.append(f"{name} view holds no delay arc")
    keys = [set(views[name][2]) for name in names]
    if not (keys[0] == keys[1] == keys[2]):
        failures.append("the three views do not hold the same delay arcs "
                        f"({len(keys[0])}, {len(keys[1])}, {len(keys[2])} tables)")
    out_of_order = 0
    worst = {}
    compared = 0
    for key in sorted(keys[0] & keys[1] & keys[2]):
        tables = [views[name][2][key] for name in names]
        points = common_points(tables)
        if not points:
            failures.append(f"no common index point on {key}")
            continue
        for point in points:
            slow, typical, fast = (value_at(table, point) for table in tables)
            compared += 1
            if not (slow > typical > fast):
                out_of_order += 1
                if out_of_order <= 5:
                    failures.append(f"{key[0]} from {key[1]} ({key[2]}, {key[4]}) at {point}: "
                                    f"slow {slow:.2f}, typical {typical:.2f}, fast {fast:.2f}")
        if key[2] in ("rising_edge", "falling_edge"):
            for name, table in zip(names, tables):
                worst[name] = max(worst.get(name, 0.0), value_at(table, points[0]))
    if out_of_order:
        failures.append(f"{out_of_order} table values out of the order slow > typical > fast")
    if worst:
        print("largest clock to output at the least transition and load: " +
              ", ".join(f"{name} {worst[name]:.1f} ps" for name in names))
    else:
        failures.append("no clock-to-output arc in the views")
    if failures:
        for failure in failures:
            print(f"FAIL views: {failure}")
        return 1
    print(f"PASS views: {len(keys[0])} delay tables, {compared} points, in the order slow > typical > fast")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
