#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_models
from netlist import CheckError, read_libraries, read_verilog, run

# a window may be off by the rounding of the bench's printed times
WINDOW_SLACK_NS = 1.0


def write_sources(arguments, work):
    library = read_libraries(arguments.liberty)
    cells = set()
    blocks = set()
    for path in arguments.netlist:
        design = read_verilog(path)
        blocks.add(design.name)
        cells.update(design.cells.values())
    for path in arguments.models:
        blocks.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    models = os.path.join(work, "cells.sv")
    count = write_models(library, cells - blocks, models, blocks)

    # the generated models carry no time unit of their own
    text = open(models).read()
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)

    files = os.path.join(work, "files.f")
    sources = [models, *arguments.models, *arguments.netlist, *arguments.bench]
    with open(files, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    print(f"power_activity: {count} cell models, {len(arguments.netlist)} netlists, files in {files}")
    return files


def simulate(command, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, open(log_path, errors="replace").read()


def figure(text, name, log_path):
    found = re.findall(rf"^FIGURE {name} (\d+)\s*$", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{log_path}: {len(found)} lines FIGURE {name}, one expected")
    return int(found[0])


def saif_duration_ns(path):
    try:
        with open(path) as handle:
            head = handle.read(4096)
    except OSError as error:
        raise CheckError(f"no activity: {error}")
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", head)
    if not duration or not scale:
        raise CheckError(f"{path}: no DURATION or TIMESCALE in the SAIF header")
    unit_ns = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit_ns


def unknown_share(path):
    # share of the window in which nets were X, whose toggles the power count then misses
    nets = 0
    unknown = 0
    duration = 0
    with open(path) as handle:
        for line in handle:
            found = re.search(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)", line)
            if found:
                low, high, unknown_time = (int(value) for value in found.groups())
                nets += 1
                unknown += unknown_time
                duration += low + high + unknown_time
    if nets == 0 or duration == 0:
        raise CheckError(f"{path}: no net activity")
    return nets, 100.0 * unknown / duration


# The run records from the start and ends by itself, well inside the stop time given, so it must pass and
# its SAIF then covers all of it.
WHOLE_RUN_STOP_PS = 10 ** 12


def record_whole(arguments, base, name, plusargs, work):
    saif = os.path.join(work, f"{name}.saif")
    if os.path.exists(saif):
        os.remove(saif)
    options = arguments.activity.format(saif=saif, scope=arguments.scope, from_ps=0, to_ps=WHOLE_RUN_STOP_PS)
    log_path = os.path.join(work, f"{name}_activity.log")
    status, text = simulate(base + shlex.split(options), log_path)
    if status != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise CheckError(f"run {name} ({plusargs}) did not pass at gate level (exit {status}), see {log_path}")
    duration = saif_duration_ns(saif)
    if duration <= 0:
        raise CheckError(f"{saif} covers no time (see {log_path})")
    nets, unknown = unknown_share(saif)
    print(f"power_activity: run {name} ({plusargs.strip()}) passed, whole run of {duration:.0f} ns, {nets} nets in "
          f"{os.path.relpath(saif)}, unknown for {unknown:.2f}% of their time")


def main():
    parser = argparse.ArgumentParser(description="gate-level runs of a bench with the activity over its load window")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the blocks before the top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="the bench's top module")
    parser.add_argument("--scope", required=True, help="the design instance, a dotted path")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=PLUSARGS")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True, help="simulator command line")
    parser.add_argument("--activity", required=True,
                        help="simulator options that write {saif} for {scope} from {from_ps} and stop at {to_ps}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--whole", action="store_true",
                        help="the activity over the whole run, for a bench that prints no load window")
    arguments = parser.parse_args()

    simulator = shlex.split(arguments.simulate)
    if not simulator or not arguments.activity.strip():
        raise CheckError("no simulator command or activity options are set")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    files = write_sources(arguments, work)

    # each run twice: once whole, which must pass and gives the window, then again with the activity recorded over
    # the window and stopped at its end
    for entry in arguments.run:
        name, _, plusargs = entry.partition("=")
        base = [*simulator, "-f", files, "--top", arguments.top, "--seed", str(arguments.seed), *plusargs.split()]

        if arguments.whole:
            record_whole(arguments, base, name, plusargs, work)
            continue

        log_path = os.path.join(work, f"{name}.log")
        status, text = simulate(base, log_path)
        if status != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.M):
            raise CheckError(f"run {name} ({plusargs}) did not pass at gate level (exit {status}), see {log_path}")
        start = figure(text, "load_from_ns", log_path)
        end = figure(text, "load_to_ns", log_path)
        if end <= start:
            raise CheckError(f"{log_path}: load window {start} to {end} ns")

        saif = os.path.join(work, f"{name}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        options = arguments.activity.format(saif=saif, scope=arguments.scope, from_ps=start * 1000, to_ps=end * 1000)
        log_path = os.path.join(work, f"{name}_activity.log")

        # The second run is stopped at the end of the window, so its exit status tells nothing. The SAIF's duration
        # shows whether it got there.
        status, text = simulate(base + shlex.split(options), log_path)
        if "BENCH FAIL" in text:
            raise CheckError(f"run {name} failed while its activity was recorded, see {log_path}")
        duration = saif_duration_ns(saif)
        if abs(duration - (end - start)) > WINDOW_SLACK_NS:
            raise CheckError(f"{saif} covers {duration:.1f} ns, the window {start} to {end} ns is "
                             f"{end - start} ns (exit {status}, see {log_path})")
        nets, unknown = unknown_share(saif)
        label = plusargs.strip() or "no plusargs"
        print(f"power_activity: run {name} ({label}) passed, window {start} to {end} ns, {nets} nets in "
              f"{os.path.relpath(saif)}, unknown for {unknown:.2f}% of their time")
    names = ", ".join(entry.partition("=")[0] for entry in arguments.run)
    span = "the whole run" if arguments.whole else "the load window"
    print(f"PASS power_activity: {names} recorded over {span}")
    return True


if __name__ == "__main__":
    run("power_activity", main)
