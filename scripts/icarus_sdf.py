#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf")
parser.add_argument("copy")
args = parser.parse_args()

iopath = re.compile(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) ((?:\([-\d.:]*\)\s*)+)\)")
triple = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")

counts = {"cells": 0, "IOPATH": 0, "written": 0, "INTERCONNECT": 0, "TIMINGCHECK": 0, "COND": 0, "bus bits": 0}


def widest(rows):
    low = min(float(row[0]) for row in rows if row[0])
    high = max(float(row[2]) for row in rows if row[2])
    return f"({low:.4f}::{high:.4f})"


# Icarus reads no COND, no bit of a bus in an IOPATH and no TIMINGCHECK, and it stops at the
# first COND that holds a ~. Every path from one pin to another (or to a bus) therefore
# becomes one IOPATH with the smallest minimum and the largest maximum of its conditions or
# bits, and the timing checks are left out. The kit models of the Vt flavours are simulated
# by their RVT models, so the cell types are renamed alike.
paths = {}
indent = ""
skip = None
pending = ""
with open(args.sdf) as source, open(args.copy, "w") as copy:
    for line in source:
        stripped = line.strip()
        if skip is not None:
            if stripped == ")" and line[:len(line) - len(line.lstrip())] == skip:
                skip = None
            continue
        if stripped == "(TIMINGCHECK":
            counts["TIMINGCHECK"] += 1
            skip = line[:len(line) - len(line.lstrip())]
            continue
        if stripped.startswith("(COND") and "(IOPATH" not in stripped:
            pending = stripped
            continue
        if pending:
            stripped = pending + " " + stripped
            pending = ""
        match = iopath.search(stripped)
        if match:
            start, end, values = match.groups()
            counts["IOPATH"] += 1
            if stripped.startswith("(COND"):
                counts["COND"] += 1
            bus = re.sub(r"\[\d+\]$", "", end)
            if bus != end:
                counts["bus bits"] += 1
            indent = line[:len(line) - len(line.lstrip())]
            paths.setdefault((start, bus), []).append(triple.findall(values))
            continue
        if paths:
            for (start, end), rows in paths.items():
                width = max(len(row) for row in rows)
                rows = [row + [row[-1]] * (width - len(row)) for row in rows]
                columns = [widest([row[index] for row in rows]) for index in range(width)]
                copy.write(f"{indent}(IOPATH {start} {end} {' '.join(columns)})\n")
                counts["written"] += 1
            paths = {}
        if stripped == "(CELL":
            counts["cells"] += 1
        if stripped.startswith("(INTERCONNECT"):
            counts["INTERCONNECT"] += 1
        line = re.sub(r'(CELLTYPE "\w+_ASAP7_75t_)(SL|L)"', r'\1R"', line)
        # hierarchy in the simulation copies is written with / in escaped names
        copy.write(line.replace("\\.", "\\/"))

if counts["cells"] == 0 or counts["IOPATH"] == 0 or skip is not None:
    print(f"{args.sdf} holds no cells, no IOPATH entries or an unended TIMINGCHECK")
    sys.exit(1)
print(" ".join(f"{name}={value}" for name, value in counts.items()))
