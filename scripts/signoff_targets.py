#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TABLES = 4

parser = argparse.ArgumentParser()
parser.add_argument("--table-run", default="build/signoff/adf_table", help="whole sign-off run of the partition")
parser.add_argument("--top-run", default="build/signoff/percheron_adf", help="whole sign-off run of the top")
parser.add_argument("--checks", default="build/signoff_checks", help="reports and logs of scripts/check_targets.tcl")
parser.add_argument("--scan", default="build/scan/report.txt", help="report of scripts/scan_chains.py")
arguments = parser.parse_args()
runs = {"adf_table": Path(arguments.table_run), "percheron_adf": Path(arguments.top_run)}
rows = []


class Missing(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise Missing(f"{path} is missing")
    return Path(path).read_text()


def figures(path):
    """The lines 'name value' of a report of check_targets.tcl or scan_chains.py."""
    return {name: float(value) for name, value in re.findall(r"^(\w+) ([-+\d.eE]+)$", read(path), re.M)}


def figure(found, name, where):
    if name not in found:
        raise Missing(f"{where} gives no {name}")
    return found[name]


def run_report(level):
    return json.loads(read(runs[level] / "report.json"))


def cells(level):
    """Standard cells of a final netlist, and how many of them are SLVT."""
    names = re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL|SRAM)\s", read(runs[level] / "layout/final.v"), re.M)
    return len(names), names.count("SL")


def drops(level):
    """Static drop of each rail in one level, in % of the supply."""
    report = run_report(level)
    if "ir_drop_pct" not in report["figures"]:
        raise Missing(f"{runs[level]}/report.json gives no ir_drop_pct")
    found = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        share = re.match(r"([-+\d.eE]+) %", item["text"])
        if item["name"].startswith("drop/") and share:
            found[item["name"][5:]] = float(share[1])
    if not found:
        raise Missing(f"{runs[level]}/report.json gives the drop of no rail")
    return found


def target(name, limit, measure, unit=""):
    """One row: the value that measure gives, against the largest value allowed."""
    try:
        value = measure()
        rows.append((name, f"{value:.4g}{unit}", f"{limit:g}{unit}", "pass" if value <= limit else "FAIL"))
    except Missing as missing:
        rows.append((name, "-", f"{limit:g}{unit}", f"FAIL, {missing}"))


def verdict(name, judge):
    """One row for a check of check_targets.tcl that passes or fails as a whole."""
    try:
        text = judge()
        rows.append((name, text, "pass", "pass" if text == "pass" else "FAIL"))
    except Missing as missing:
        rows.append((name, "-", "pass", f"FAIL, {missing}"))


def logged(level, passed, failed):
    """pass when the log of check_targets.tcl holds the passed line and no failed one."""
    log = read(Path(arguments.checks) / f"{level}_targets.log")
    if re.search(rf"^FAIL .*({failed})", log, re.M) or not re.search(rf"^pass {passed}", log, re.M):
        return "fail"
    return "pass"


# floorplan, from the top's report at placement
top_checks = Path(arguments.checks) / "percheron_adf_targets.txt"
target("flat utilization", 56.0, lambda: figure(figures(top_checks), "utilization_flat_pct", top_checks), " %")
for channel in (1, 2, 3):
    target(f"channel {channel} width", 10.0,
           lambda: figure(figures(top_checks), f"channel_{channel}_um", top_checks), " um")
for level in runs:
    checks = Path(arguments.checks) / f"{level}_targets.txt"
    target(f"check_targets.tcl faults, {level}", 0, lambda: figure(figures(checks), "faults", checks))
    verdict(f"pin sides and pin layers, {level}",
            lambda: logged(level, "every pin on its edge", "is not placed|edge, not|is above"))
    verdict(f"routing layers, {level}", lambda: logged(level, r"\S+ routes signals to M\d", "routes signals to"))


# SLVT, counting each partition four times
def slvt_share():
    table, table_slvt = cells("adf_table")
    top, top_slvt = cells("percheron_adf")
    if not table or not top:
        raise Missing("a final netlist holds no kit cell")
    return 100.0 * (top_slvt + TABLES * table_slvt) / (top + TABLES * table)


target("SLVT share of the cells", 25.0, slvt_share, " %")


# static drop, which adds over the two levels
def rail_drop(rail):
    table, top = drops("adf_table"), drops("percheron_adf")
    for level, found in (("adf_table", table), ("percheron_adf", top)):
        if rail not in found:
            raise Missing(f"{level} gives no drop on {rail}")
    return table[rail] + top[rail]


try:
    rails = sorted(set(drops("adf_table")) | set(drops("percheron_adf")))
except Missing as missing:
    rails = []
    rows.append(("static drop", "-", "2.5 %", f"FAIL, {missing}"))
for rail in rails:
    target(f"static drop on {rail}, both levels", 2.5, lambda: rail_drop(rail), " %")


# bench figures of the top
def bench(name):
    found = run_report("percheron_adf")["figures"]
    if name not in found:
        raise Missing(f"{runs['percheron_adf']}/report.json gives no {name}")
    return found[name]


target("hit to operand latency", 8, lambda: bench("bench_max_hit_latency_cycles"), " cycles")
target("BIST run", 12000, lambda: bench("bench_max_bist_cycles"), " cycles")


# scan chains, as traced by scan_chains.py
target("longest scan chain", 250, lambda: figure(figures(arguments.scan), "scan_chain_length", arguments.scan), " flops")

width = max(len(row[0]) for row in rows)
print(f"{'target':<{width}}  {'value':>12}  {'limit':>12}  result")
for name, value, limit, result in rows:
    print(f"{name:<{width}}  {value:>12}  {limit:>12}  {result}")
misses = [row for row in rows if row[3] != "pass"]
if misses:
    print(f"TARGETS FAIL {len(misses)} of {len(rows)} missed")
    sys.exit(1)
print(f"TARGETS PASS {len(rows)} targets")
