#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf")
parser.add_argument("log")
args = parser.parse_args()

with open(args.sdf) as source:
    lines = source.readlines()
paths = sum(1 for line in lines if "(IOPATH" in line)
wires = sum(1 for line in lines if "(INTERCONNECT" in line)
if paths == 0 or wires == 0:
    print(f"SDF MISSES FAIL {args.sdf} holds {paths} IOPATH and {wires} INTERCONNECT entries")
    sys.exit(1)


def scope(pin):
    parts = re.split(r"(?<!\\)\.", pin)
    return parts[0] if len(parts) > 2 else ""


# Icarus prints one SDF ERROR line for each entry it cannot annotate, with the line of the
# entry, and a wire that passes a module port is one it cannot hold.
missed = {"wire from a block port": 0, "wire across a partition pin": 0}
other = []
with open(args.log) as log:
    for line in log:
        match = re.match(r"SDF ERROR: \S+?:(\d+): (.*)", line)
        if not match:
            if line.startswith("SDF ERROR"):
                other.append(line.strip())
            continue
        number, text = int(match.group(1)), match.group(2)
        entry = lines[number - 1] if number <= len(lines) else ""
        ends = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", entry)
        if text.startswith("Could not find intermodpath") and ends:
            source, load = ends.groups()
            if "." not in source.replace("\\.", "") or "." not in load.replace("\\.", ""):
                missed["wire from a block port"] += 1
                continue
            if scope(source) != scope(load):
                missed["wire across a partition pin"] += 1
                continue
        other.append(line.strip())

taken = wires - sum(missed.values())
print(f"IOPATH {paths - len(other)} of {paths} annotated, INTERCONNECT {taken} of {wires};",
      ", ".join(f"{count} {name}" for name, count in missed.items()), "not taken")
if other:
    print(f"SDF MISSES FAIL {len(other)} other SDF errors, the first: {other[0]}")
    sys.exit(1)
