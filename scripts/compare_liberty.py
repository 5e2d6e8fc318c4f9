#!/usr/bin/env python3
"""Compare the port timing of two hand-off Liberty views of rdn.

The clock pin's insertion delay (min and max clock tree path); for each
output port, the clock-to-output delay (cell_rise and cell_fall,
the later of the two) at the SDC's 10 fF load; for each input port, the
setup and hold constraints. Prints one row per port with both releases and
the difference, and a summary per group of ports. Fails if a file is
missing, a view has no clocked output arc, or the two views differ in their
ports.

Usage: compare_liberty.py OLD.lib NEW.lib [--old-name 1.0] [--new-name 1.2]
"""

import argparse
import re
import sys

LOAD_PF = 0.010


def fail(message):
    print(f"FAIL: compare liberty ({message})")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def at_load(index, values, load):
    if len(index) != len(values) or not index:
        raise ValueError("table and index differ in length")
    if load <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if load <= index[position]:
            x0, x1 = index[position - 1], index[position]
            y0, y1 = values[position - 1], values[position]
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return values[-1]


def blocks(text, keyword):
    """Yield (argument, body) of each 'keyword(arg) { ... }' at any depth."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():position - 1]


def table(body, name):
    for _, inner in blocks(body, name):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', inner)
        values = re.search(r'values\s*\(\s*"([^"]*)"', inner)
        if not values:
            raise ValueError(f"{name} without values")
        value_list = numbers(values.group(1))
        if index is None:
            if len(value_list) != 1:
                raise ValueError(f"{name} with several values and no index")
            return value_list[0]
        return at_load(numbers(index.group(1)), value_list, LOAD_PF)
    return None


def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ports = {}
    try:
        for pin, body in blocks(text, r"\bpin"):
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            if not direction:
                raise ValueError(f"pin {pin} without a direction")
            entry = {"direction": direction.group(1), "arcs": {}}
            for _, timing in blocks(body, r"timing"):
                related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
                kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
                if not kind:
                    raise ValueError(f"timing of pin {pin} without timing_type")
                if kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                    # the clock's insertion delay, on the clock pin itself
                    related_name = pin
                elif related:
                    related_name = related.group(1).strip()
                else:
                    raise ValueError(f"timing of pin {pin} without related_pin")
                key = (related_name, kind.group(1))
                if kind.group(1) in ("rising_edge", "falling_edge", "min_clock_tree_path",
                                     "max_clock_tree_path"):
                    rise = table(timing, "cell_rise")
                    fall = table(timing, "cell_fall")
                    delays = [value for value in (rise, fall) if value is not None]
                    if not delays:
                        raise ValueError(f"arc {key} of pin {pin} without delays")
                    entry["arcs"][key] = max(delays)
                else:
                    rise = table(timing, "rise_constraint")
                    fall = table(timing, "fall_constraint")
                    constraints = [value for value in (rise, fall) if value is not None]
                    if not constraints:
                        raise ValueError(f"check {key} of pin {pin} without constraints")
                    entry["arcs"][key] = max(constraints)
            ports[pin] = entry
    except ValueError as error:
        fail(f"{path}: {error}")
    if not any(entry["direction"] == "output" and entry["arcs"] for entry in ports.values()):
        fail(f"{path} has no clocked output arc")
    return ports


def group(port):
    for prefix, name in (("m_axis", "pixel output"), ("s_axis", "pixel input"),
                         ("s_axil", "register bus"), ("scan", "scan")):
        if port.startswith(prefix):
            return name
    return "control"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--added", action="store_true",
                        help="list arcs that only the new view has instead of failing on them")
    arguments = parser.parse_args()
    old = read_view(arguments.old)
    new = read_view(arguments.new)
    if set(old) != set(new):
        fail(f"ports differ: {sorted(set(old) ^ set(new))}")
    rows = []
    added = []
    for port in sorted(old):
        arcs = set(old[port]["arcs"]) | set(new[port]["arcs"])
        for arc in sorted(arcs):
            before = old[port]["arcs"].get(arc)
            after = new[port]["arcs"].get(arc)
            if before is None and after is not None and arguments.added:
                added.append((port, arc, after))
                continue
            if before is None or after is None:
                fail(f"arc {arc[1]} from {arc[0]} of {port} is in one view only")
            rows.append((port, arc, before, after))
    print(f"{'port':24} {'arc':26} {arguments.old_name:>9} {arguments.new_name:>9} {'change':>8}  (ns, 10 fF)")
    for port, (related, kind), before, after in rows:
        print(f"{port:24} {related + ' ' + kind:26} {before:9.3f} {after:9.3f} {after - before:+8.3f}")
    print()
    summary = {}
    for port, (related, kind), before, after in rows:
        direction = old[port]["direction"]
        label = {"rising_edge": "clock to output", "falling_edge": "clock to output"}.get(kind, kind)
        key = (group(port), direction, label)
        summary.setdefault(key, []).append(after - before)
    print(f"{'ports':14} {'direction':9} {'arc':18} {'count':>5} {'change min':>10} {'change max':>10}")
    for (name, direction, label), changes in sorted(summary.items()):
        print(f"{name:14} {direction:9} {label:18} {len(changes):5d} {min(changes):+10.3f} {max(changes):+10.3f}")
    if added:
        print()
        print(f"arcs in the {arguments.new_name} view only:")
        for port, (related, kind), after in added:
            print(f"{port:24} {related + ' ' + kind:26} {after:9.3f}")
    print(f"compare liberty: {len(rows)} arcs compared, {len(added)} added")


if __name__ == "__main__":
    main()
