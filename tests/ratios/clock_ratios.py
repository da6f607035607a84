#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "top"))
from netlist import CheckError, run
import memory

HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = "sim/asap7_cells.sv"
MACRO_MODELS = {master: row.model for master, row in memory.read_table().items()}
RUN_LINE = re.compile(r"^run \S+, clk period ([\d.]+) ns, hclk period ([\d.]+) ns", re.M)
PROBE_LINE = re.compile(r"^CLOCKS \S+: clk period ([\d.]+) ns, hclk period ([\d.]+) ns", re.M)
LATENCY_LINE = re.compile(r"^FIGURE latency_cycles (\d+)\s*$", re.M)

# each half period is rounded to 1 ps, so a clk of 0.833 ns runs at 0.834 ns
PERIOD_TOLERANCE = 0.01


class SourceSet:
    def __init__(self, name, design_path, sources, clocks, fault, more_runs):
        self.name = name
        self.fault = fault
        try:
            with open(design_path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {design_path}: {error}")
        bench = design["bench"]
        self.top = bench["top"]
        self.seconds = bench["seconds"]
        self.runs = bench["plusargs"] + more_runs

        # cell models, macro models, then the design and its bench from the source folder
        macros = [MACRO_MODELS[macro] for macro in design.get("macros", []) if macro in MACRO_MODELS]
        self.files = [CELL_MODELS] + macros
        self.files += [os.path.normpath(os.path.join(sources, path)) for path in design["files"] + bench["files"]]
        self.files += [os.path.join(HERE, "clock_probe.sv"), os.path.join(HERE, f"bind_{design['top']}.sv")]
        missing = [path for path in self.files if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"set {name}: no file {', '.join(missing)}")

        self.clocks = []
        for pair in clocks.split(","):
            parts = pair.split("/")
            try:
                values = [float(part) for part in parts]
            except ValueError:
                raise CheckError(f"set {name}: cannot read the clock pair '{pair}'")
            if len(parts) > 2 or min(values) <= 0:
                raise CheckError(f"set {name}: cannot read the clock pair '{pair}'")
            self.clocks.append(parts)


class Run:
    def __init__(self, source_set, clock, plusarg, out):
        self.set = source_set
        self.clock = clock
        self.plusarg = plusarg
        self.test = plusarg.split("=", 1)[1] if plusarg.startswith("+test=") else re.sub(r"\W+", "_", plusarg)
        folder = f"{source_set.name}_clk{clock[0]}" + (f"_hclk{clock[1]}" if len(clock) > 1 else "")
        self.folder = os.path.join(out, folder)
        self.log = os.path.join(self.folder, f"{self.test}.log")
        self.plusargs = [plusarg, f"+period_ns={clock[0]}"]
        if len(clock) > 1:
            self.plusargs.append(f"+hclk_period_ns={clock[1]}")
        self.status = None
        self.seconds = 0.0
        self.latency = None
        self.problems = []
        self.first_failure = ""

    def label(self):
        hclk = f" hclk {self.clock[1]}" if len(self.clock) > 1 else ""
        return f"{self.set.name} clk {self.clock[0]}{hclk} {self.test}"


def simulate(simulator, files, item):
    command = simulator + ["-f", files, "--top", item.set.top, "--seed", "1"] + item.plusargs
    start = time.monotonic()
    with open(item.log, "w") as log:
        try:
            item.status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                         timeout=item.set.seconds).returncode
        except subprocess.TimeoutExpired:
            item.status = None
        except OSError as error:
            log.write(f"cannot start {command[0]}: {error}\n")
            item.status = 127
    item.seconds = time.monotonic() - start
    return item


def judge(item, latencies):
    try:
        text = open(item.log, errors="replace").read()
    except OSError:
        item.problems = ["no log"]
        item.first_failure = f"no log {item.log}"
        return
    lines = text.splitlines()

    if item.status is None:
        item.problems.append(f"no end after {item.set.seconds} s")
    elif item.status != 0:
        item.problems.append(f"simulator exit {item.status}")

    bench = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not bench:
        item.problems.append("no BENCH line")
    elif bench[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
        item.problems.append("BENCH FAIL")

    found = LATENCY_LINE.findall(text)
    item.latency = int(found[-1]) if found else None
    wanted = latencies.get(item.set.top)
    if wanted is not None and found != [str(wanted)]:
        item.problems.append(f"latency lines {found or 'none'}, one line of {wanted} expected")

    # a bench that ignores the asked periods would pass at the wrong ratio, so the clocks are also measured at
    # the design's pins
    probes = PROBE_LINE.findall(text)
    if len(probes) != 1:
        item.problems.append(f"{len(probes)} lines of the clock probe, one expected")
    else:
        for clock, asked, measured in zip(("clk", "hclk"), item.clock, probes[0]):
            if abs(float(measured) - float(asked)) > PERIOD_TOLERANCE * float(asked):
                item.problems.append(f"{clock} period {measured} ns at the design's pins, asked {asked} ns")
    if len(item.clock) > 1:
        periods = RUN_LINE.findall(text)
        if len(periods) != 1:
            item.problems.append(f"{len(periods)} start-up lines with both clock periods, one expected")
        else:
            asked = [float(value) for value in item.clock]
            shown = [float(value) for value in periods[0]]
            if any(abs(a - s) > 0.0005 for a, s in zip(asked, shown)):
                item.problems.append(f"start-up line says clk {periods[0][0]} ns, hclk {periods[0][1]} ns, "
                                     f"asked clk {item.clock[0]} ns, hclk {item.clock[1]} ns")

    if item.problems:
        first = [line for line in lines if "check failed" in line or line.startswith("BENCH FAIL ")]
        if not first and item.status != 0:
            first = [line for line in lines if re.search(r"\berror\b", line, re.I)]
        item.first_failure = first[0].strip() if first else item.problems[0]


def caught(item):
    # a fault counts as caught only by the bench's own failure, never by a crash or a time-out
    return item.status is not None and "BENCH FAIL" in item.problems


def write_summary(path, runs):
    with open(path, "w") as handle:
        handle.write(f"{'set':<14}{'clk_ns':>8}{'hclk_ns':>9}  {'run':<14}{'verdict':<8}{'latency':>8}{'seconds':>9}"
                     "  first failing line\n")
        for item in runs:
            hclk = item.clock[1] if len(item.clock) > 1 else "-"
            latency = "-" if item.latency is None else str(item.latency)
            verdict = "FAIL" if item.problems else "PASS"
            handle.write(f"{item.set.name:<14}{item.clock[0]:>8}{hclk:>9}  {item.test:<14}{verdict:<8}{latency:>8}"
                         f"{item.seconds:>9.2f}  {item.first_failure}\n")


def describe(item):
    extra = [problem for problem in item.problems if problem != item.first_failure]
    return f"{item.label()}: {item.first_failure}" + (f" ({'; '.join(extra)})" if extra else "") + f", see {item.log}"


def names(items, runs):
    # a clock pair whose runs all failed is named once
    found = []
    for folder in dict.fromkeys(item.folder for item in items):
        mine = [item.test for item in items if item.folder == folder]
        total = sum(1 for item in runs if item.folder == folder)
        found.append(f"{os.path.basename(folder)} ({'all ' + str(total) if len(mine) == total else ', '.join(mine)})")
    return ", ".join(found)


def main():
    parser = argparse.ArgumentParser(description="bench runs of several source sets at several clock pairs")
    fields = ("NAME", "DESIGN", "SOURCES", "CLOCKS")
    parser.add_argument("--set", nargs=4, action="append", default=[], metavar=fields,
                        help="a design description, the folder its rtl/ and tb/ paths start from, and clock pairs "
                             "such as 0.833/2.0,1.0/3.1 (clk alone for a bench with one clock)")
    parser.add_argument("--fault", nargs=4, action="append", default=[], metavar=fields,
                        help="a faulty copy: its runs are reported as catching it or not")
    parser.add_argument("--more-runs", nargs="*", default=[], help="plusargs of runs beyond the description's")
    parser.add_argument("--latency", action="append", default=[], metavar="TOP=CYCLES",
                        help="the latency that the bench of this top must report")
    parser.add_argument("--simulate", required=True, help="simulator command line")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="clock-ratios")
    arguments = parser.parse_args()

    simulator = shlex.split(arguments.simulate)
    if not simulator:
        raise CheckError("no simulator command is set")
    latencies = {}
    for entry in arguments.latency:
        top, _, cycles = entry.partition("=")
        if not cycles.isdigit():
            raise CheckError(f"cannot read --latency {entry}")
        latencies[top] = int(cycles)
    sets = [SourceSet(*entry, False, arguments.more_runs) for entry in arguments.set]
    sets += [SourceSet(*entry, True, arguments.more_runs) for entry in arguments.fault]
    if not sets:
        raise CheckError("no source set is given")

    # fresh folders, so that no log of an earlier run is read
    os.makedirs(arguments.out, exist_ok=True)
    runs = []
    for source_set in sets:
        source_set.list = os.path.join(arguments.out, f"{source_set.name}.f")
        with open(source_set.list, "w") as handle:
            handle.write("\n".join(source_set.files) + "\n")
        for clock in source_set.clocks:
            for plusarg in source_set.runs:
                runs.append(Run(source_set, clock, plusarg, arguments.out))
    for folder in sorted({item.folder for item in runs}):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

    # The first run of each set builds the design into the cache alone, and the others start only after it,
    # so that every set is built once.
    start = time.monotonic()
    firsts = {}
    for item in runs:
        firsts.setdefault(item.set.name, item)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        list(pool.map(lambda item: simulate(simulator, item.set.list, item), firsts.values()))
        rest = [item for item in runs if item not in firsts.values()]
        list(pool.map(lambda item: simulate(simulator, item.set.list, item), rest))
    wall = time.monotonic() - start

    for item in runs:
        judge(item, latencies)
    summary = os.path.join(arguments.out, "summary.txt")
    write_summary(summary, runs)

    good = [item for item in runs if not item.set.fault]
    failed = [item for item in good if item.problems]
    for item in failed:
        print(describe(item))

    # each faulty copy: the runs that catch it, and any run that ended without the bench's verdict
    broken = []
    for source_set in sets:
        if not source_set.fault:
            continue
        mine = [item for item in runs if item.set is source_set]
        catching = [item for item in mine if caught(item)]
        broken += [item for item in mine if item.problems and not caught(item)]
        if catching:
            print(f"fault {source_set.name}: caught by {len(catching)} of {len(mine)} runs, {names(catching, mine)}")
            for item in catching:
                print(f"fault {source_set.name}, {item.label()}: {item.first_failure}")
        else:
            print(f"fault {source_set.name}: not caught by any of the {len(mine)} runs")
    for item in broken:
        print(f"no verdict of the bench: {describe(item)}")

    timing = f"{wall:.0f} s at {arguments.jobs} processes, see {summary}"
    if failed or broken:
        print(f"FAIL {arguments.name}: {len(failed) + len(broken)} of {len(runs)} runs failed, "
              f"{names(failed + broken, runs)}, {timing}")
        return False
    if len(good) < len(runs):
        print(f"PASS {arguments.name}: {len(good)} runs passed, {len(runs) - len(good)} runs of faulty copies "
              f"judged, {timing}")
    else:
        print(f"PASS {arguments.name}: {len(runs)} runs, {timing}")
    return True


if __name__ == "__main__":
    run("clock-ratios", main)
