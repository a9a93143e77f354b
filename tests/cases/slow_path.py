#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf")
parser.add_argument("copy")
parser.add_argument("--flop", default="u_table0.slice_data\\[0\\]\\$_DFF_P_")
parser.add_argument("--added", type=float, default=1000.0)
args = parser.parse_args()

with open(args.sdf) as source:
    lines = source.readlines()

# the cell that drives D of the flop, found by the wire that ends there
load = re.compile(r"\(INTERCONNECT (\S+)\.\w+ " + re.escape(args.flop) + r"\.D ")
driver = None
for line in lines:
    match = load.search(line)
    if match:
        driver = match.group(1)
        break
if driver is None:
    print(f"no wire ends at {args.flop}.D")
    sys.exit(1)

value = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def slower(match):
    fields = [f"{float(field) + args.added:.4f}" if field else "" for field in match.groups()]
    return "(" + ":".join(fields) + ")"


inside = False
changed = 0
with open(args.copy, "w") as copy:
    for line in lines:
        if "(INSTANCE" in line:
            inside = line.strip() == f"(INSTANCE {driver})"
        if inside and "(IOPATH" in line:
            line = value.sub(slower, line)
            changed += 1
        copy.write(line)
if changed == 0:
    print(f"{driver} has no IOPATH")
    sys.exit(1)
print(f"{changed} IOPATH entries of {driver}, which drives {args.flop}.D, slowed by {args.added:.0f} ps")
