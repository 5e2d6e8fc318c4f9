#!/usr/bin/env python3
"""Short excerpt of the worst path in an OpenSTA path report, for run records."""

import argparse
import re
import sys
from pathlib import Path


def paths(text):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"(?m)^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            raise SystemExit(f"FAIL: path excerpt (a path without a slack line in {block[:60]!r})")
        yield float(match.group(1)), block


def excerpt(block, data_lines):
    lines = block.splitlines()
    head = [line for line in lines[:4] if line.strip()]
    arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival is None:
        raise SystemExit("FAIL: path excerpt (no data arrival line)")
    data = lines[max(arrival - data_lines, 0):arrival + 1]
    tail = [line for line in lines[arrival + 1:] if re.search(r"required time|slack|uncertainty|setup time|hold time|clock reconvergence", line)]
    return head + ["..."] + data + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--lines", type=int, default=6, help="data-path lines before the arrival")
    args = parser.parse_args()
    if not args.report.is_file():
        raise SystemExit(f"FAIL: path excerpt (no report {args.report})")
    found = list(paths(args.report.read_text()))
    if not found:
        raise SystemExit(f"FAIL: path excerpt (no path in {args.report})")
    slack, block = min(found, key=lambda entry: entry[0])
    print("\n".join(line[:118] for line in excerpt(block, args.lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
