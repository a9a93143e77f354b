#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

TITLE = "Views against flat timing"
GROUPS = ["hit inputs", "hit_error", "op", "cfg inputs", "cfg outputs", "scan inputs",
          "scan outputs", "rst_n", "clk"]
CHECKS = ["setup", "hold", "max", "min"]


def fail(text):
    print(f"VIEWS FAIL {text}")
    sys.exit(1)


def liberty_ports(text):
    widths = {}
    for name, body in re.findall(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        start = re.search(r"bit_from : (\d+);", body)
        end = re.search(r"bit_to : (\d+);", body)
        if not start or not end:
            fail(f"bus type {name} has no bit range")
        widths[name] = (int(start.group(1)), int(end.group(1)))
    ports = []
    for kind, name, direction in re.findall(
            r'\n    (bus|pin)\("?([\w\[\]]+)"?\) \{\s*(?:bus_type : \w+;\s*)?direction : (\w+);', text):
        if kind == "pin" and "[" in name:
            continue
        if kind == "bus" and name not in widths:
            fail(f"bus {name} has no type")
        ports.append((name, direction, widths.get(name) if kind == "bus" else None))
    return ports


def clock_tree(text):
    found = {}
    for kind, value in re.findall(
            r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\);", text):
        found[kind] = float(value)
    if set(found) != {"min", "max"}:
        fail("the view has no min_clock_tree_path and max_clock_tree_path of clk")
    return found


def write_wrapper(ports, path):
    lines = ["module views_wrapper (" + ", ".join(name for name, _, _ in ports) + ");"]
    for name, direction, width in ports:
        span = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {span}{name};")
    lines.append("  percheron_adf u_block (" +
                 ", ".join(f".{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def session(side, corner, args):
    log = os.path.join(args.work, f"{side}_{corner}.log")
    env = dict(os.environ, VIEWS_SIDE=side, VIEWS_CORNER=corner, VIEWS_DIR=args.views,
               VIEWS_WORK=args.work, VIEWS_WRAPPER=os.path.join(args.work, f"wrapper_{corner}.v"))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_views.tcl")]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{corner} {side}: sta ran past {args.timeout} s, see {log}")
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("VIEWS FAIL"):
            fail(line[len("VIEWS FAIL "):])
    if status != 0 or f"VIEWS DONE {corner} {side}" not in text:
        fail(f"{corner} {side}: sta stopped with status {status}, see {log}")
    figures = {}
    trees = {}
    pin = None
    for line in text.splitlines():
        if line.startswith("VIEWS FIGURE "):
            words = line[len("VIEWS FIGURE "):].split("|")
            if len(words) != 7:
                fail(f"{corner} {side}: unparsed line {line[:60]}")
            label, group, check, value, count, worst, timed = words
            figures[(label, group, check)] = (None if value == "none" else float(value),
                                              int(count), worst, timed.split())
        elif line.startswith("VIEWS TREE "):
            words = line[len("VIEWS TREE "):].split("|")
            if len(words) != 5:
                fail(f"{corner} {side}: unparsed line {line[:60]}")
            label, kind, check, value, pin = words
            trees[(label, kind, check)] = (float(value), pin)
        elif line.startswith("VIEWS PIN "):
            early, late = line.split()[2:4]
            trees[("view", "pin", "min")] = (float(early), "")
            trees[("view", "pin", "max")] = (float(late), "")
    return figures, trees


def causes(path):
    lines = open(path).read().split("\n")
    underline = re.compile(r"([-=~^])\1{2,}$")
    heads = [index for index in range(len(lines) - 1)
             if lines[index].strip() and underline.match(lines[index + 1])]
    found = [index for index in heads if lines[index] == TITLE]
    if len(found) != 1:
        fail(f"{path} has {len(found)} sections {TITLE}, not one")
    later = [index for index in heads if index > found[0]]
    section = "\n".join(lines[found[0]:later[0] if later else len(lines)])
    tables = re.split(r"\n\.\. list-table::", section)
    rows = None
    for table in tables[1:]:
        items = re.findall(r"\n   \* - (.*?)(?=\n   \* - |\n\n\S|\Z)", table, re.S)
        parsed = [[" ".join(cell.split()) for cell in re.split(r"\n     - ", item)] for item in items]
        if parsed and parsed[0][0] == "Cause":
            rows = parsed[1:]
    if rows is None:
        fail(f"{TITLE} in {path} has no table of causes")
    found = []
    for row in rows:
        if len(row) != 5:
            fail(f"cause row of {len(row)} cells, not 5: {row[0][:40]}")
        name, groups, corners, checks, span = row
        groups = [group.strip().strip("`") for group in groups.split(",")]
        corners = [corner.strip() for corner in corners.split(",")]
        checks = [check.strip() for check in checks.split(",")]
        match = re.fullmatch(r"([-+]?[\d.]+) to ([-+]?[\d.]+)", span.replace("\u2212", "-"))
        bad = [group for group in groups if group not in GROUPS] + \
            [corner for corner in corners if corner not in ("SS", "TT", "FF")] + \
            [check for check in checks if check not in CHECKS]
        if bad or not match:
            fail(f"cause '{name[:40]}' is not parsed ({', '.join(bad) or span})")
        low, high = sorted(float(value) for value in match.groups())
        found.append((name, groups, corners, checks, low, high))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    named = causes(args.doc)

    rows = []
    for corner in args.corners:
        view_path = os.path.join(args.views, f"percheron_adf_{corner}.lib")
        if not os.path.isfile(view_path):
            fail(f"{view_path} is missing")
        text = open(view_path).read()
        write_wrapper(liberty_ports(text), os.path.join(args.work, f"wrapper_{corner}.v"))
        tree = clock_tree(text)
        view, pin = session("view", corner, args)
        if ("view", "pin", "min") not in pin:
            fail(f"{corner} view: no clock arrival at the view's clk pin")
        flat, trees = session("flat", corner, args)
        for group in GROUPS[:-1]:
            for check in CHECKS:
                if (("view", group, check)) not in view:
                    continue
                value, count, worst, timed = view[("view", group, check)]
                flat_value, flat_count, flat_worst, flat_timed = flat[("flat", group, check)]
                plain = flat[("underated", group, check)][0]
                if timed != flat_timed:
                    fail(f"{corner} {group} {check}: the view times {count} bits and flat timing {flat_count}")
                if value is None:
                    rows.append((group, corner, check, None, None, None, f"none of {count} bits"))
                    continue
                rows.append((group, corner, check, value, flat_value, plain, f"{flat_worst}, {count} bits"))
        for check in ("min", "max"):
            kinds = [trees[("flat", kind, check)] for kind in ("flop", "sram")]
            pick = min(kinds) if check == "min" else max(kinds)
            plain = [trees[("underated", kind, check)][0] for kind in ("flop", "sram")]
            rows.append(("clk", corner, check, pin[("view", "pin", check)][0] + tree[check], pick[0],
                         min(plain) if check == "min" else max(plain), pick[1]))

    print(f"{'group':13} {'corner':6} {'check':5} {'view':>8} {'flat':>8} {'diff':>7} "
          f"{'no derate':>9}  worst")
    failures = []
    for group, corner, check, value, flat_value, plain, note in rows:
        if value is None:
            print(f"{group:13} {corner:6} {check:5} {'-':>8} {'-':>8} {'-':>7} {'-':>9}  {note}")
            continue
        difference = value - flat_value
        low = high = 0.0
        for name, groups, corners, checks, start, end in named:
            if group in groups and corner in corners and check in checks:
                low += start
                high += end
        tolerance = max(5.0, 0.02 * abs(flat_value))
        print(f"{group:13} {corner:6} {check:5} {value:8.1f} {flat_value:8.1f} {difference:+7.1f} "
              f"{plain:9.1f}  {note}")
        if not low - tolerance <= difference <= high + tolerance:
            failures.append(f"{corner} {group} {check}: view minus flat {difference:+.1f} ps lies outside "
                            f"{low:+.1f} to {high:+.1f} ps (named causes) by more than {tolerance:.1f} ps")
    for text in failures:
        print(f"VIEWS FAIL {text}")
    if failures:
        sys.exit(1)
    print(f"VIEWS PASS {len(rows)} figures at {' '.join(args.corners)}")


if __name__ == "__main__":
    main()
