#!/usr/bin/env python3
"""Check that an ECO adds and moves cells only inside the macro channels, or
with --metal-only that it keeps every cell and rewires only cells there."""

import argparse
import os
import subprocess
import sys
import tempfile

# Each database is read by OpenROAD, which writes one line for every
# instance, macro, region and the core, all in microns.
DUMP = r"""
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(ECO_CHECK_OUT) w]
proc box {rect} {
  global dbu
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}
puts $out "core\t[box [$block getCoreArea]]"
foreach region [$block getRegions] {
  foreach rect [$region getBoundaries] {
    puts $out "region\t[$region getName]\t[box $rect]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getOrient]\t[box [$inst getBBox]]"
}
close $out
"""

# Signal pins and ports for --metal-only. The last line carries the counts,
# so that a dump cut short fails.
CONNECTIONS = r"""
set out [open $::env(ECO_CHECK_OUT) a]
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out "pin\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t$name"
    incr pins
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $out "port\t[$bterm getName]\t$name"
}
puts $out "end\t[llength [$block getInsts]]\t$pins\t[llength [$block getBTerms]]"
close $out
"""

FIELDS = {"core": 5, "region": 6, "macro": 9, "cell": 9, "pin": 5, "port": 3, "end": 4}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}

MAX_ADDED = 150
MAX_MOVED = 300


def dump(database, openroad, work, metal_only=False):
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as file:
        file.write(DUMP + CONNECTIONS if metal_only else DUMP)
    table = os.path.join(work, os.path.basename(database) + ".tsv")
    environment = dict(os.environ, ECO_CHECK_DB=database, ECO_CHECK_OUT=table)
    result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(table):
        sys.exit(f"FAIL: OpenROAD could not read {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return read_table(table, database, metal_only)


def strict_line(fields, design):
    """Whether a line of a --metal-only dump has its full form."""
    kind = fields[0]
    if FIELDS.get(kind) != len(fields) or design["end"] is not None or not fields[1]:
        return False
    try:
        if kind in ("core", "region", "macro", "cell"):
            [float(value) for value in fields[-4:]]
        elif kind == "end":
            [int(value) for value in fields[1:]]
    except ValueError:
        return False
    if kind == "pin":
        return ((fields[1] in design["cells"] or fields[1] in design["macros"])
                and fields[2] != "" and fields[3] in DIRECTIONS
                and (fields[1], fields[2]) not in design["pins"])
    return True


def read_table(table, database, metal_only):
    design = {"core": None, "regions": {}, "macros": {}, "cells": {},
              "pins": {}, "directions": {}, "ports": {}, "end": None}
    with open(table) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if metal_only and not strict_line(fields, design):
                sys.exit(f"FAIL: unreadable line in the dump of {database}: {line.strip()}")
            if fields[0] == "core":
                design["core"] = tuple(map(float, fields[1:5]))
            elif fields[0] == "region":
                design["regions"].setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
            elif fields[0] in ("macro", "cell"):
                name, master, kind, orient = fields[1:5]
                entry = (master, kind, orient, tuple(map(float, fields[5:9])))
                design["macros" if fields[0] == "macro" else "cells"][name] = entry
            elif metal_only and fields[0] == "pin":
                design["pins"][(fields[1], fields[2])] = fields[4]
                design["directions"][(fields[1], fields[2])] = fields[3]
            elif metal_only and fields[0] == "port":
                design["ports"][fields[1]] = fields[2]
            elif metal_only and fields[0] == "end":
                design["end"] = tuple(map(int, fields[1:]))
            else:
                sys.exit(f"FAIL: unreadable line in the dump of {database}: {line.strip()}")
    if design["core"] is None or not design["macros"] or not design["cells"]:
        sys.exit(f"FAIL: the dump of {database} has no core, macros or cells")
    if metal_only:
        counts = (len(design["macros"]) + len(design["cells"]), len(design["pins"]), len(design["ports"]))
        if design["end"] != counts:
            sys.exit(f"FAIL: the dump of {database} is cut short or miscounted: "
                     f"end line {design['end']}, read {counts}")
    return design


def macro_rows(macros):
    """Group the macros into rows by their y extent, lowest row first."""
    rows = []
    for box in sorted((entry[3] for entry in macros.values()), key=lambda box: box[1]):
        for row in rows:
            if box[1] < row[-1][3] and box[3] > row[-1][1]:
                row.append(box)
                break
        else:
            rows.append([box])
    return rows


def channels(design):
    """The macro channels: the gaps between the macros of a row and between a
    row and the core edge beside it, over the row's height, and the outer
    channels between a row and the core edge above or below it."""
    core_x0, core_y0, core_x1, core_y1 = design["core"]
    rows = macro_rows(design["macros"])
    found = []
    for index, row in enumerate(rows):
        bottom = min(box[1] for box in row)
        top = max(box[3] for box in row)
        edges = [core_x0] + [x for box in sorted(row) for x in (box[0], box[2])] + [core_x1]
        for west, east in zip(edges[0::2], edges[1::2]):
            if east > west:
                found.append((f"column channel, row {index + 1}", (west, bottom, east, top)))
        if index == 0 and bottom > core_y0:
            found.append(("outer channel, south", (core_x0, core_y0, core_x1, bottom)))
        if index == len(rows) - 1 and top < core_y1:
            found.append(("outer channel, north", (core_x0, top, core_x1, core_y1)))
    return found


def inside(box, area, tolerance=0.001):
    return (box[0] >= area[0] - tolerance and box[1] >= area[1] - tolerance
            and box[2] <= area[2] + tolerance and box[3] <= area[3] + tolerance)


def net_pins(design):
    """The pins on each net, an instance pin as (instance, pin) and a port as (port,)."""
    nets = {}
    for key, net in design["pins"].items():
        if net:
            nets.setdefault(net, set()).add(key)
    for port, net in design["ports"].items():
        if net:
            nets.setdefault(net, set()).add((port,))
    return nets


def check_metal_only(start, final, areas):
    start_cells, final_cells = start["cells"], final["cells"]

    # Cells kept as they were, fill included
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = sorted(set(start_cells) & set(final_cells))
    resized = [name for name in kept if start_cells[name][0] != final_cells[name][0]]
    moved = [name for name in kept if start_cells[name][2] != final_cells[name][2]
             or start_cells[name][3][:2] != final_cells[name][3][:2]]
    print(f"{'cell':60s} {'master':32s} {'x':>9s} {'y':>9s}  before")
    for name in added:
        master, _, _, box = final_cells[name]
        print(f"added {name:54s} {master:32s} {box[0]:9.2f} {box[1]:9.2f}")
    for name in removed:
        master, _, _, box = start_cells[name]
        print(f"removed {name:52s} {master:32s} {box[0]:9.2f} {box[1]:9.2f}")
    for name in resized:
        master, _, _, box = final_cells[name]
        print(f"resized {name:52s} {master:32s} {box[0]:9.2f} {box[1]:9.2f}  {start_cells[name][0]}")
    for name in moved:
        master, _, _, box = final_cells[name]
        old = start_cells[name]
        print(f"moved {name:54s} {master:32s} {box[0]:9.2f} {box[1]:9.2f}  "
              f"{old[3][0]:.2f} {old[3][1]:.2f} {old[2]}")

    # A net that keeps exactly its pins under a new name is the same net.
    start_nets, final_nets = net_pins(start), net_pins(final)
    by_pins = {frozenset(pins): net for net, pins in final_nets.items()}
    renamed = {}
    for net, pins in start_nets.items():
        match = by_pins.get(frozenset(pins))
        if match is not None and match != net:
            renamed[net] = match

    # Pins on another net
    skipped = set(added) | set(removed)
    changed = {}
    for key in sorted(set(start["pins"]) | set(final["pins"])):
        if key[0] in skipped:
            continue
        old = start["pins"].get(key, "")
        new = final["pins"].get(key, "")
        if renamed.get(old, old) != new:
            changed.setdefault(key[0], []).append(f"{key[1]}: {old or '(none)'} -> {new or '(none)'}")

    # A tie cell keeps its pin while the net behind it gains or loses pins,
    # so a cell with outputs and no inputs counts when its net changes.
    inputs, outputs = set(), {}
    for (instance, pin), direction in final["directions"].items():
        if direction in ("INPUT", "INOUT"):
            inputs.add(instance)
        elif direction == "OUTPUT":
            outputs.setdefault(instance, []).append(pin)
    for instance, pins in outputs.items():
        if instance in inputs or instance in changed or instance not in start_cells or instance not in final_cells:
            continue
        for pin in pins:
            before = start_nets.get(start["pins"].get((instance, pin), ""), set())
            after = final_nets.get(final["pins"].get((instance, pin), ""), set())
            if before != after:
                changed.setdefault(instance, []).append(
                    f"{pin}: net {final['pins'][(instance, pin)]}, pins gained {len(after - before)}, "
                    f"lost {len(before - after)}")

    ports = [f"{port}: {net or '(none)'} -> {final['ports'].get(port) or '(none)'}"
             for port, net in sorted(start["ports"].items())
             if renamed.get(net, net) != final["ports"].get(port, "")]
    ports += [f"{port}: (none) -> {net}" for port, net in sorted(final["ports"].items())
              if port not in start["ports"]]

    print("connections changed:")
    print(f"{'cell':60s} {'master':32s} {'x':>9s} {'y':>9s}  area")
    counts = {"region": 0, "channel": 0, "outside": 0, "macro": 0}
    for name, pins in sorted(changed.items()):
        if name in final["macros"]:
            master, _, _, box = final["macros"][name]
            area = "macro"
            counts["macro"] += 1
        else:
            master, _, _, box = final_cells[name]
            area = next((area for area, rect in areas if inside(box, rect)), None)
            counts["outside" if area is None else "region" if area.startswith("region ") else "channel"] += 1
        print(f"{name:60s} {master:32s} {box[0]:9.2f} {box[1]:9.2f}  {area or 'OUTSIDE'}")
        for pin in pins:
            print(f"    {pin}")
    for port in ports:
        print(f"port {port}")
    if renamed:
        print(f"nets renamed with the same pins: {len(renamed)}")
        for old, new in sorted(renamed.items())[:20]:
            print(f"    {old} -> {new}")
        if len(renamed) > 20:
            print(f"    and {len(renamed) - 20} more")

    cells = counts["region"] + counts["channel"] + counts["outside"]
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"cells with changed connections {cells}: in the region {counts['region']}, "
          f"in the channels {counts['channel']}, outside {counts['outside']}")
    print(f"macros with changed pins {counts['macro']}, ports on another net {len(ports)}, "
          f"nets renamed with the same pins {len(renamed)}")
    failures = []
    for change, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {change}")
    if counts["outside"]:
        failures.append(f"{counts['outside']} cells with changed connections outside the region and the channels")
    if ports:
        failures.append(f"{len(ports)} ports on another net")
    if not cells:
        failures.append("no cell's connections changed, so the final database is not the ECO's")
    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="database before the ECO")
    parser.add_argument("final", help="database after the ECO")
    parser.add_argument("--region", default="eco_decode", help="ECO region, allowed besides the channels")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--metal-only", action="store_true",
                        help="no cell added, removed, resized or moved; connections change only in the allowed areas")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        start = dump(arguments.start, arguments.openroad, work, arguments.metal_only)
        final = dump(arguments.final, arguments.openroad, work, arguments.metal_only)

    if start["macros"] != final["macros"]:
        sys.exit("FAIL: the macros differ between the two databases")
    if arguments.region not in final["regions"]:
        sys.exit(f"FAIL: the final database has no region {arguments.region}")
    areas = [(f"region {arguments.region}", box) for box in final["regions"][arguments.region]]
    areas += channels(final)
    print("allowed areas (um):")
    for name, box in areas:
        print(f"  {name:28s} {box[0]:9.2f} {box[1]:9.2f} {box[2]:9.2f} {box[3]:9.2f}")
    if arguments.metal_only:
        return check_metal_only(start, final, areas)

    # Fill is laid again after routing and takes the free sites wherever
    # cells were removed, so it is counted but not held to the channels.
    added, moved, fill = [], [], 0
    for name, (master, kind, orient, box) in sorted(final["cells"].items()):
        before = start["cells"].get(name)
        if before is not None and before[0] == master and before[2:] == (orient, box):
            continue
        if kind == "CORE_SPACER":
            fill += 1
            continue
        (added if before is None else moved).append((name, master, box))
    removed = [name for name in start["cells"] if name not in final["cells"]
               and start["cells"][name][1] != "CORE_SPACER"]

    outside = 0
    print(f"{'cell':60s} {'master':32s} {'x':>9s} {'y':>9s}  area")
    for change, cells in (("added", added), ("moved", moved)):
        for name, master, box in cells:
            area = next((area for area, rect in areas if inside(box, rect)), None)
            if area is None:
                outside += 1
            print(f"{change} {name:54s} {master:32s} {box[0]:9.2f} {box[1]:9.2f}  {area or 'OUTSIDE'}")

    print(f"cells added {len(added)}, moved {len(moved)}, removed {len(removed)}, "
          f"outside the channels {outside}; fill cells added or moved {fill}")
    failures = []
    if outside:
        failures.append(f"{outside} cells outside the channels")
    if len(added) > MAX_ADDED:
        failures.append(f"{len(added)} cells added, more than {MAX_ADDED}")
    if len(moved) > MAX_MOVED:
        failures.append(f"{len(moved)} cells moved, more than {MAX_MOVED}")
    if not added:
        failures.append("no cell added, so the final database is not the ECO's")
    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
