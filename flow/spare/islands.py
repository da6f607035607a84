#!/usr/bin/env python3
"""Spare-cell island sites from a globally placed DEF: k-means centres of the logic cells, each moved onto the
nearest logic cell so that it lies in placeable area. Writes index, kit, x and y (DEF units) per island."""
import argparse
import fnmatch
import random
import re
import sys

SKIP_MASTERS = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"islands: no COMPONENTS in {path}")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            cells[name.replace("\\", "")] = (master, int(place.group(1)), int(place.group(2)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    port_cells = {}
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets.group(1) if nets else "", re.S | re.M):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2))
        ports = [pin for inst, pin in pins if inst == "PIN"]
        for port in ports:
            port_cells.setdefault(port.replace("\\", ""), []).extend(
                inst.replace("\\", "") for inst, pin in pins if inst != "PIN")
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) for value in die.groups()) if die else None
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    port_places = {}
    for pin in re.finditer(r"^\s*-\s+(\S+)(.*?);", pins.group(1) if pins else "", re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin.group(2))
        if place and "USE SIGNAL" in pin.group(2):
            port_places[pin.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    return units, cells, port_cells, port_places, die


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                               re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def kmeans(points, count, seed=1, rounds=40):
    rng = random.Random(seed)
    centres = [rng.choice(points)]
    while len(centres) < count:
        weights = [min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres) for x, y in points]
        total = sum(weights)
        pick = rng.random() * total
        for point, weight in zip(points, weights):
            pick -= weight
            if pick <= 0:
                centres.append(point)
                break
    for _ in range(rounds):
        groups = [[] for _ in centres]
        for x, y in points:
            nearest = min(range(len(centres)), key=lambda k: (x - centres[k][0]) ** 2 + (y - centres[k][1]) ** 2)
            groups[nearest].append((x, y))
        centres = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
                   if group else centres[k] for k, group in enumerate(groups)]
    return centres, groups


def cover(points, centres, rounds=60):
    """Moves each centre to the middle of its group's bounding box, which shortens the longest reach."""
    for _ in range(rounds):
        groups = [[] for _ in centres]
        for x, y in points:
            nearest = min(range(len(centres)), key=lambda k: (x - centres[k][0]) ** 2 + (y - centres[k][1]) ** 2)
            groups[nearest].append((x, y))
        centres = [((min(p[0] for p in group) + max(p[0] for p in group)) / 2,
                    (min(p[1] for p in group) + max(p[1] for p in group)) / 2) if group else centres[k]
                   for k, group in enumerate(groups)]
    return centres, groups


def quiet_site(group, points, cx, cy, reach, window):
    """The group's cell within reach of the centre that has the fewest cells around it, so that an island
    stays out of the hot spots of pins and routes; ties go to the cell nearest the centre."""
    near = [p for p in group if (p[0] - cx) ** 2 + (p[1] - cy) ** 2 <= reach ** 2]
    if not near:
        return min(group, key=lambda p: (p[0] - cx) ** 2 + (p[1] - cy) ** 2)
    def crowd(p):
        return sum(1 for q in points if abs(q[0] - p[0]) <= window and abs(q[1] - p[1]) <= window)
    return min(near, key=lambda p: (crowd(p), (p[0] - cx) ** 2 + (p[1] - cy) ** 2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--islands", action="append", required=True, help="KIT=COUNT over every logic cell")
    parser.add_argument("--region", action="append", default=[],
                        help="KIT=COUNT:PATTERN,... over the cells named by PATTERN or on ports named by port:PATTERN")
    parser.add_argument("--reach", type=float, default=6.0, help="um from the centre that a site may move")
    parser.add_argument("--window", type=float, default=3.0, help="half side of the square counted around a site, um")
    parser.add_argument("--port-points", action="append", default=[], metavar="PATTERN",
                        help="ports whose pins count as logic points of the islands over every logic cell, for the "
                             "port buffers that come after global placement")
    parser.add_argument("--port-inset", type=float, default=3.0, help="um from the die edge of a port's point")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, cells, port_cells, port_places, die = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    logic = {}
    for name, (master, x, y) in cells.items():
        if master not in sizes or master.startswith(SKIP_MASTERS) or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        logic[name] = (x + width * units / 2, y + height * units / 2)
    if not logic:
        sys.exit("islands: no logic cell with a known size")

    # a port's point lies where its buffer will go, inset from the die edge that the pin is on
    inset = args.port_inset * units
    ports = []
    for port, (x, y) in sorted(port_places.items()):
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.port_points):
            continue
        left, bottom, right, top = die
        x = min(max(x, left + inset), right - inset)
        y = min(max(y, bottom + inset), top - inset)
        ports.append((x, y))
    if args.port_points and not ports:
        sys.exit(f"islands: no placed port matches {' '.join(args.port_points)}")
    sites = []
    for spec in args.islands:
        kit, count = spec.split("=")
        sites.append((kit, int(count), list(logic.values()) + ports))
    for spec in args.region:
        head, patterns = spec.split(":", 1)
        kit, count = head.split("=")
        members = set()
        for pattern in patterns.split(","):
            if pattern.startswith("port:"):
                for port, insts in port_cells.items():
                    if fnmatch.fnmatchcase(port, pattern[5:]):
                        members.update(inst for inst in insts if inst in logic)
            else:
                members.update(name for name in logic if fnmatch.fnmatchcase(name, pattern))
        if len(members) < int(count):
            sys.exit(f"islands: region {spec} holds {len(members)} logic cells")
        sites.append((kit, int(count), [logic[name] for name in sorted(members)]))

    index = 0
    with open(args.out, "w") as out:
        out.write("# island\tkit\tx\ty\n")
        for kit, count, points in sites:
            centres, groups = cover(points, kmeans(sorted(points), count)[0])
            snapped = []
            placeable = set(logic.values()) | set(ports)
            for (cx, cy), group in zip(centres, groups):
                group = [p for p in group if p in placeable] or [p for p in points if p in placeable]
                x, y = quiet_site(group, points, cx, cy, args.reach * units, args.window * units)
                snapped.append((x, y))
                out.write(f"{index:02d}\t{kit}\t{int(x)}\t{int(y)}\n")
                print(f"island {index:02d} {kit}: {x / units:.1f} {y / units:.1f} um, {len(group)} cells nearest")
                index += 1
            reach = max(min(((px - x) ** 2 + (py - y) ** 2) ** 0.5 for x, y in snapped) for px, py in points)
            print(f"islands {kit}: {count}, farthest of {len(points)} cells {reach / units:.1f} um from one")


if __name__ == "__main__":
    main()
