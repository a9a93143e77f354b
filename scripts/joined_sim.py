#!/usr/bin/env python3
import argparse
import json
import os
import re
import resource
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TABLES = [f"u_table{index}" for index in range(4)]
BUILD_SECONDS = 3600
RUN_SECONDS = 300
SHOWN_FIGURES = {"+test=workload": ["lookup_rate", "hit_latency_cycles"], "+test=bist": ["bist_cycles"]}
MACRO_MODELS = [Path("tb/models") / name for name in
                ("fakeram_256x128.sv", "fakeregfile_128x64.sv", "ICGx1_ASAP7_75t_R.sv")]

# register starts of sign-off's gate-level runs
STARTS = {
    "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
    "ones": ["+verilator+rand+reset+1", "+verilator+seed+1"],
}


class Fault(Exception):
    pass


def largest_process_mb():
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss // 1024


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def simulation_copy(netlist, copy):
    # the kit models exist in RVT only, and the other flavours have the same function
    # fill, tap and decap cells have no pins and not every one has a model, so they are dropped
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", Path(netlist).read_text())
    text = re.sub(r"^[ \t]*(?!module\b)\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)

    # The bench places its SRAM faults by the scope u_table<t>.u_bank<b>., so the partition's
    # macro names u_bank<b>/u_macro take a dot.
    text = re.sub(r"\\(u_bank\d)/(u_macro)(?=\s)", r"\\\1.\2", text)
    copy.write_text(text)
    return text


def joined_netlists(top_netlist, table_netlist, out):
    for netlist in (top_netlist, table_netlist):
        if not netlist.is_file():
            raise Fault(f"{netlist} is missing")
    top = simulation_copy(top_netlist, out / "top.v")
    table = simulation_copy(table_netlist, out / "table.v")
    if not re.search(r"^module percheron_adf\b", top, re.M):
        raise Fault(f"{top_netlist} holds no module percheron_adf")
    if re.search(r"^module adf_table\b", top, re.M):
        raise Fault(f"{top_netlist} holds a module adf_table of its own")
    if not re.search(r"^module adf_table\b", table, re.M):
        raise Fault(f"{table_netlist} holds no module adf_table")
    placed = re.findall(r"^\s*adf_table\s+(\S+)\s*\(", top, re.M)
    if sorted(placed) != TABLES:
        raise Fault(f"{top_netlist} places adf_table as {', '.join(placed) or 'nothing'}, not {', '.join(TABLES)}")
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s+\S+\s*\(", top + table, re.M))


def cell_models(used, out):
    if "FLOW_HOME" not in os.environ:
        raise Fault("FLOW_HOME is not set")
    cells = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    out.mkdir(exist_ok=True)
    copies = []
    bodies = {}
    primitives = set()
    for path in sorted(cells.glob("asap7sc7p5t_*.v")):
        # tb/models holds the clock gate
        text = re.sub(r"^module ICGx1_ASAP7_75t_R\b.*?^endmodule\n", "", path.read_text(), flags=re.S | re.M)

        # In Verilator a flop built on the table altos_dff takes the new value of the flop ahead
        # of it on the same edge, so the table becomes an edge-triggered register and its X
        # check goes.
        text = re.sub(r"^[ \t]*altos_dff_err\b.*\n", "", text, flags=re.M)
        text = re.sub(r"^([ \t]*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);",
                      r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;",
                      text, flags=re.M)

        primitives.update(re.findall(r"^primitive (\w+)", text, re.M))
        bodies.update(re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M))
        copies.append(out / path.name)
        copies[-1].write_text(text)
    for cell in sorted(used - {"ICGx1_ASAP7_75t_R"}):
        if cell not in bodies:
            raise Fault(f"the kit has no model of {cell}")
        tables = [name for name in sorted(primitives) if re.search(rf"^\s*{name}\s*\(", bodies[cell], re.M)]
        if tables:
            raise Fault(f"{cell} is modelled by the table {tables[0]}, which is not turned into a register")
    return copies


def build(sources, obj, log, options, jobs):
    for path in sources:
        if not Path(path).is_file():
            raise Fault(f"{path} is missing")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "percheron_adf_tb",
               "-Mdir", str(obj), "-o", "bench", *options, *map(str, sources)]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=BUILD_SECONDS)
    except FileNotFoundError:
        raise Fault("verilator is not on the PATH")
    except subprocess.TimeoutExpired:
        raise Fault(f"the bench in {obj} did not build within {BUILD_SECONDS} s")
    log.write_text(" ".join(command) + "\n" + result.stdout)
    if result.returncode or not (obj / "bench").is_file():
        raise Fault(f"the bench does not build, see {log}")
    return time.time() - start


def simulate(binary, plusargs, start, period, log):
    command = [str(binary), "+verilator+quiet", *STARTS.get(start, []), *plusargs.split(), f"+period_ns={period}"]
    began = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=RUN_SECONDS)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = (expired.stdout or b"").decode(errors="replace"), None
    log.write_text(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M))

    # verdict of a bench run
    problems = [line for line in lines if line.startswith("BENCH FAIL")]
    problems += [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if status is None:
        problems.append(f"no verdict within {RUN_SECONDS} s")
    elif status:
        problems.append(f"exit status {status}")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append("last line is not BENCH PASS")
    return problems, figures, time.time() - began


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed netlist of percheron_adf")
    parser.add_argument("--table", required=True, help="routed netlist of adf_table, for all four instances")
    parser.add_argument("--out", default="build/joined_sim")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs, every run of design.json's bench by default")
    parser.add_argument("--starts", nargs="*", choices=list(STARTS), default=list(STARTS))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    top_netlist, table_netlist = Path(arguments.top).resolve(), Path(arguments.table).resolve()
    out = Path(arguments.out).resolve()
    os.chdir(Path(__file__).resolve().parents[1])
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()

    try:
        design = json.loads(Path("design.json").read_text())
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        testbench = [Path(name) for name in bench["files"]]
        runs = arguments.runs or bench["plusargs"]
        for plusargs in runs:
            if plusargs not in bench["plusargs"]:
                raise Fault(f"design.json's bench has no run {plusargs}")

        used = joined_netlists(top_netlist, table_netlist, out)
        kit = cell_models(used, out / "cells")

        # RTL bench, from reset alone
        (out / "rtl").mkdir(exist_ok=True)
        rtl = [Path(name) for name in design["files"]]
        seconds = build(rtl + MACRO_MODELS + testbench, out / "rtl/obj", out / "rtl/build.log", [], arguments.jobs)
        print(f"RTL bench built in {seconds:.0f} s")
        with ThreadPoolExecutor(arguments.jobs) as pool:
            reference = dict(zip(runs, pool.map(lambda plusargs: simulate(
                out / "rtl/obj/bench", plusargs, None, period, out / "rtl" / f"{run_name(plusargs)}.log"), runs)))
        for plusargs, (problems, figures, _) in reference.items():
            if problems:
                raise Fault(f"the RTL bench fails {run_name(plusargs)}: {problems[0]}")
            for figure in SHOWN_FIGURES.get(plusargs, []):
                if figure not in figures:
                    raise Fault(f"the RTL bench's {run_name(plusargs)} prints no FIGURE {figure}")

        # joined netlist bench
        # The kit's files set a timescale of 1ns/10ps, which would carry into any file after
        # them and round the bench's clock, so they come last.
        sources = [Path("rtl/adf_pkg.sv"), *testbench, *MACRO_MODELS, out / "top.v", out / "table.v", *kit]
        options = ["--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
        seconds = build(sources, out / "obj", out / "build.log", options, arguments.jobs)
        print(f"joined netlist bench built in {seconds:.0f} s, largest process {largest_process_mb()} MB")

        # every run from every start
        (out / "runs").mkdir(exist_ok=True)
        jobs = [(plusargs, start) for plusargs in runs for start in arguments.starts]
        failures = 0
        longest = 0.0
        runs_began = time.time()
        with ThreadPoolExecutor(arguments.jobs) as pool:
            results = pool.map(lambda job: simulate(out / "obj/bench", job[0], job[1], period,
                                                    out / "runs" / f"{run_name(job[0])}.{job[1]}.log"), jobs)
            for (plusargs, start), (problems, figures, seconds) in zip(jobs, results):
                if not problems:
                    for figure, value in reference[plusargs][1].items():
                        if figures.get(figure) != value:
                            problems.append(f"FIGURE {figure} {figures.get(figure, 'missing')}, RTL bench {value}")
                shown = " ".join(f"{figure} {figures[figure]}" for figure in SHOWN_FIGURES.get(plusargs, [])
                                 if figure in figures)
                failures += bool(problems)
                longest = max(longest, seconds)
                print(f"{run_name(plusargs):<22} {start:<6} {'FAIL' if problems else 'pass':<4} {seconds:6.1f} s  "
                      f"{'; '.join(problems) or shown}", flush=True)
        print(f"{len(jobs)} runs in {time.time() - runs_began:.0f} s, longest {longest:.1f} s, "
              f"largest process {largest_process_mb()} MB")
        if failures:
            raise Fault(f"{failures} of {len(jobs)} runs")
    except Fault as fault:
        print(f"JOINED FAIL {fault}")
        sys.exit(1)
    print(f"JOINED PASS {len(jobs)} runs, {len(runs)} tests from {len(arguments.starts)} starts, "
          f"figures equal to the RTL bench's, {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
