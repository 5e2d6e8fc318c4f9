#!/usr/bin/env python3
"""Map an ECO patch onto the spare cell types and prove it equivalent."""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

PREFIX = "sky130_fd_sc_hd__"
LOGIC_TYPES = [PREFIX + name for name in
               ("nand2_2", "nor2_2", "inv_2", "a21oi_2", "o21ai_2", "mux2_1", "xor2_1")]
BUFFER_TYPES = [PREFIX + name for name in ("buf_2", "buf_4", "buf_8", "buf_16")]
TIE_TYPE = PREFIX + "conb_1"
SPARE_TYPES = LOGIC_TYPES + BUFFER_TYPES + [TIE_TYPE]

# ABC's mappers stop without a buffer in the library (&nf silently), so the
# smallest spare buffer goes in. The count shows any that ABC places.
ABC_TYPES = LOGIC_TYPES + [PREFIX + "buf_2"]

DEFAULT_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "sky130A/libs.ref/sky130_fd_sc_hd/lib",
                               "sky130_fd_sc_hd__tt_025C_1v80.lib")

# ABC scripts, with commas for spaces as yosys passes them. The delay script
# is yosys's own for Liberty mapping without its sequential steps.
ABC_SCRIPTS = {
    "area": "+strash;ifraig;dc2;strash;&get,-n;&dch,-f;&nf,-R,1000;&put;mfs3,-ae;topo",
    "delay": "+strash;&get,-n;&fraig,-x;&put;dc2;strash;&get,-n;&dch,-f;&nf;&put",
}


class MapError(Exception):
    pass


class ProofError(MapError):
    pass


def liberty_cells(text):
    """Yield (name, start, end) of every cell group at library level."""
    depth = 0
    position = 0
    cell_start = None
    cell_name = None
    length = len(text)
    while position < length:
        char = text[position]
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise MapError("unterminated comment in Liberty")
            position = end + 2
            continue
        if char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise MapError("unterminated string in Liberty")
            position = end + 1
            continue
        if char == "{":
            depth += 1
            if depth == 2:
                line_start = text.rfind("\n", 0, position) + 1
                header = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{',
                                  text[line_start:position + 1])
                if header:
                    cell_start = line_start
                    cell_name = header.group(1)
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise MapError("unbalanced braces in Liberty")
            if depth == 1 and cell_start is not None:
                yield cell_name, cell_start, position + 1
                cell_start = None
                cell_name = None
        position += 1
    if depth != 0:
        raise MapError("unbalanced braces in Liberty")


def write_spare_liberty(source, destination):
    """Copy the library with only the spare logic cells left in it.

    Every cell is given an area of 1, so that ABC's area recovery counts
    cells. A spare costs one slot whatever its size.
    """
    with open(source) as handle:
        text = handle.read()
    pieces = []
    kept = []
    sequential = set()
    names = set()
    last = 0
    for name, start, end in liberty_cells(text):
        names.add(name)
        body = text[start:end]
        if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M):
            sequential.add(name)
        between = text[last:start]
        if between.strip():
            pieces.append(between)
        if name in ABC_TYPES:
            pieces.append(re.sub(r"^(\s*area\s*:\s*)[^;]+;", r"\g<1>1.0;", body,
                                 count=1, flags=re.M))
            kept.append(name)
        last = end
    pieces.append(text[last:])
    missing = sorted(set(ABC_TYPES) - set(kept))
    if missing:
        raise MapError("spare types missing from %s: %s" % (source, " ".join(missing)))
    with open(destination, "w") as handle:
        handle.write("".join(pieces))
    return names, sequential


def run_yosys(commands, work, name):
    script = os.path.join(work, name + ".ys")
    log = os.path.join(work, name + ".log")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    environment = dict(os.environ, TMPDIR=os.path.abspath(work))
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-5:]) if os.path.exists(log) else result.stderr
        raise MapError("yosys %s failed (status %d), see %s\n%s"
                       % (name, result.returncode, log, tail.rstrip()))
    return log


def module_netlist(liberty, verilog, module, work, name):
    """Ports and cells of one module, with the kit's cells as black boxes."""
    netlist = os.path.join(work, name + ".json")
    run_yosys([
        "read_liberty -lib %s" % liberty,
        "read_verilog -noautowire %s" % verilog,
        "hierarchy -check -top %s" % module,
        "write_json %s" % netlist,
    ], work, name)
    with open(netlist) as handle:
        design = json.load(handle)
    if module not in design["modules"]:
        raise MapError("no module %s in %s" % (module, verilog))
    return design["modules"][module]


def port_signature(netlist):
    return {name: (port["direction"], len(port["bits"]))
            for name, port in netlist["ports"].items()}


def cell_counts(netlist):
    return collections.Counter(cell["type"] for cell in netlist["cells"].values())


def joined_outputs(netlist):
    """Output ports that no spare cell drives alone: a copy of another port."""
    driven = set()
    for cell in netlist["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    users = collections.Counter()
    for port in netlist["ports"].values():
        users.update(bit for bit in port["bits"] if isinstance(bit, int))
    joined = []
    for name, port in netlist["ports"].items():
        if port["direction"] != "output":
            continue
        if any(not isinstance(bit, int) or bit not in driven or users[bit] > 1
               for bit in port["bits"]):
            joined.append(name)
    return sorted(joined)


def map_patch(liberty, spare_liberty, patch, module, work, script_name):
    mapped = os.path.join(work, "mapped_%s.v" % script_name)
    run_yosys([
        "read_liberty -ignore_miss_func %s" % liberty,
        "read_verilog -noautowire %s" % patch,
        "hierarchy -check -top %s" % module,
        "flatten",
        "hierarchy -top %s" % module,
        "opt",
        "techmap",
        "opt -fast",
        "abc -liberty %s -script %s" % (spare_liberty, ABC_SCRIPTS[script_name]),
        "hilomap -singleton -hicell %s HI -locell %s LO" % (TIE_TYPE, TIE_TYPE),
        "opt_clean -purge",
        "write_verilog -noattr -noexpr %s" % mapped,
    ], work, "map_" + script_name)
    return mapped


def prove(liberty, patch, mapped, module, work):
    """Combinational miter of patch and mapped patch, proved by SAT."""
    log = os.path.join(work, "prove.log")
    try:
        run_yosys([
            "read_liberty -ignore_miss_func %s" % liberty,
            "read_verilog -noautowire %s" % patch,
            "rename %s spare_map_gold" % module,
            "read_verilog -noautowire %s" % mapped,
            "rename %s spare_map_gate" % module,
            "miter -equiv -flatten -make_assert spare_map_gold spare_map_gate spare_map_miter",
            "hierarchy -top spare_map_miter",
            "sat -verify -prove-asserts -show-ports spare_map_miter",
        ], work, "prove")
    except MapError as error:
        raise ProofError("the mapped patch is not equivalent, see %s\n%s" % (log, error))


def check(liberty, patch, mapped, module, work, source_netlist):
    netlist = module_netlist(liberty, mapped, module, work, "mapped")
    if port_signature(netlist) != port_signature(source_netlist):
        raise MapError("the ports of %s differ from those of %s" % (mapped, patch))
    counts = cell_counts(netlist)
    foreign = sorted(set(counts) - set(SPARE_TYPES))
    if foreign:
        raise MapError("cells outside the spare types in %s: %s"
                       % (mapped, " ".join("%s (%d)" % (name, counts[name]) for name in foreign)))
    joined = joined_outputs(netlist)
    if joined:
        raise MapError("outputs that copy another port in %s, which the ECO must join by hand: %s"
                       % (mapped, " ".join(joined)))
    prove(liberty, patch, mapped, module, work)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="Verilog of the patch module")
    parser.add_argument("module", help="name of the patch module")
    parser.add_argument("output", help="mapped patch, written (or read with --check)")
    parser.add_argument("--work", required=True, help="folder for scripts, logs and the Liberty copy")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY, help="Liberty with the cell functions")
    parser.add_argument("--check", action="store_true",
                        help="prove and count an existing mapped patch, map nothing")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        # Patch
        spare_liberty = os.path.join(args.work, "spare_cells.lib")
        known, sequential = write_spare_liberty(args.liberty, spare_liberty)
        source = module_netlist(args.liberty, args.patch, args.module, args.work, "patch")
        source_counts = cell_counts(source)
        for name in sorted(source_counts):
            if name not in known:
                raise MapError("%s is not a cell of %s" % (name, args.liberty))
            if name in sequential:
                raise MapError("%s is sequential, and the patch must be combinational" % name)
        for name in sorted(source_counts):
            print("patch: %s %d" % (name, source_counts[name]))
        print("patch: total %d" % sum(source_counts.values()))

        # Mapping
        if args.check:
            candidate = args.output
        else:
            results = {}
            for script_name in ABC_SCRIPTS:
                mapped = map_patch(args.liberty, spare_liberty, args.patch, args.module,
                                   args.work, script_name)
                total = sum(cell_counts(module_netlist(
                    args.liberty, mapped, args.module, args.work, "count_" + script_name)).values())
                results[script_name] = (total, mapped)
                print("abc %s: %d" % (script_name, total))
            kept = min(results, key=lambda name: (results[name][0], name != "area"))
            print("abc kept: %s" % kept)
            candidate = results[kept][1]

        # Proof and count
        counts = check(args.liberty, args.patch, candidate, args.module, args.work, source)
        if candidate != args.output:
            shutil.copyfile(candidate, args.output)
    except ProofError as error:
        print("spare map: FAIL %s" % error, file=sys.stderr)
        print("proof: FAIL")
        return 1
    except (MapError, OSError) as error:
        print("spare map: FAIL %s" % error, file=sys.stderr)
        print("spare map: FAIL")
        return 1

    print("proof: equivalent, %d outputs" % sum(
        len(port["bits"]) for port in source["ports"].values() if port["direction"] == "output"))
    for name in SPARE_TYPES:
        print("spare map: %s %d" % (name, counts.get(name, 0)))
    print("spare map: total %d" % sum(counts.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
