#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "top"))
import memory

MEMORIES = set(memory.read_table())
CLASSES = [
    ("filler", lambda name, cell: cell.startswith(("FILLER", "TAPCELL", "DECAP"))),
    ("memory", lambda name, cell: cell in MEMORIES),
    ("tile", lambda name, cell: cell == "dm_tile"),
    ("clock gate", lambda name, cell: cell.startswith("ICG")),
    ("clock tree", lambda name, cell: name.startswith("clkbuf")),
    ("scan flop", lambda name, cell: cell.startswith("SDF")),
    ("latch", lambda name, cell: cell.startswith(("DLL", "DHL"))),
    ("hold buffer", lambda name, cell: name.startswith("hold")),
    ("setup repair", lambda name, cell: name.startswith(("rebuffer", "split", "gate_sizing", "sizeup"))),
    ("port and slew repair", lambda name, cell: re.match(r"(input|output|load_slew|max_|wire)\d", name)),
    ("logic", lambda name, cell: True),
]


def cell_class(name, cell):
    for label, test in CLASSES:
        if test(name, cell):
            return label
    return "logic"


def flop_group(name):
    # g_step[3].u_step.tag_s1[5]$_DFF_P_ -> stage s1, register tag
    match = re.match(r"g_step\[\d+\]\.u_step\.(?:g_\w+\.)?(\w+?)(?:\[\d+\])*\$", name)
    if match:
        return "step " + match.group(1)
    return "input and control " + re.sub(r"[\[$].*", "", name)


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(match.group(1), match.group(1)) if match else "-"


def drive_of(cell):
    match = re.match(r"[A-Za-z0-9]+?x(\d+(?:p\d+)?)", cell)
    return "x" + match.group(1) if match else "-"


def table(title, rows, total):
    print(f"\n{title}")
    print(f"  {'group':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for key, (count, internal, switching, leakage) in sorted(rows.items(), key=lambda item: -sum(item[1][1:])):
        power = internal + switching + leakage
        print(f"  {key:34s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {power:8.3f} "
              f"{100 * power / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run's instances, in mW, by kind of cell")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--flops", action="store_true", help="also split the scan flops by register")
    arguments = parser.parse_args()

    groups = {name: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0]) for name in ("class", "vt", "drive", "flop")}
    total = 0.0
    rows = 0
    with open(arguments.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL power_breakdown: {arguments.instances} has the header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL power_breakdown: unread line in {arguments.instances}: {line.strip()}")
            name, cell = fields[:2]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            rows += 1
            label = cell_class(name, cell)
            if label == "filler":
                continue
            keys = {"class": label}
            if label not in ("memory", "tile"):
                keys["vt"] = vt_of(cell)
                keys["drive"] = f"{label}, {drive_of(cell)}"
            if label == "scan flop":
                keys["flop"] = flop_group(name)
            for group, key in keys.items():
                entry = groups[group][key]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += leakage
            total += internal + switching + leakage
    if rows == 0 or total <= 0:
        sys.exit(f"FAIL power_breakdown: no power in {arguments.instances}")

    print(f"power_breakdown: {arguments.instances}, {rows} instances, {total:.3f} mW")
    table("by kind of cell (mW)", groups["class"], total)
    table("by flavour (mW)", groups["vt"], total)
    table("by kind and drive (mW)", groups["drive"], total)
    if arguments.flops:
        table("scan flops by register (mW)", groups["flop"], total)
    print(f"\nPASS power_breakdown: {total:.3f} mW in {rows} instances")


if __name__ == "__main__":
    main()
