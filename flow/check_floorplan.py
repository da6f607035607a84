#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "top"))
import memory

KIT = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
CELL_LEFS = [KIT / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]

# targets
TILE_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 3.0
GROWTH_ALLOWANCE = 3.0
MAX_GAP = 12.0
CHAIN_SPREAD = 0.05
TOP_LAYER = {"tile": "M6", "top": "M7"}
SUPPLY_NETS = {"VDD", "VSS"}
EPSILON = 1e-6
ROW_HEIGHT = 0.27
AHB_PORTS = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp")
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")

# DEF orientations: which way the macro's own south and west edges face once placed
SOUTH_FACES = {"N": "south", "FS": "north", "S": "north", "FN": "south"}
WEST_FACES = {"N": "west", "FS": "west", "S": "east", "FN": "east"}

failures = []


def read_placement(path):
    places = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        tile, row, column = line.split("\t")
        if row not in ("upper", "lower"):
            raise SystemExit(f"{path}: bad row in '{line}'")
        places[int(tile)] = (row, int(column))
    return places


def report(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures.append(name)


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise ValueError(f"not a metal layer: {layer}")
    return int(match.group(1))


def read_lef(paths):
    """Size, signal pin shapes and obstructed layers of each macro, in um."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins, directions = {}, {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                shapes = []
                direction = re.search(r"DIRECTION (\S+)", pin_body)
                for port in re.finditer(r"PORT(.*?)END", pin_body, re.S):
                    layer = None
                    for line in port.group(1).splitlines():
                        if found := re.search(r"LAYER (\S+)", line):
                            layer = found.group(1)
                        if found := re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line):
                            shapes.append((layer, *map(float, found.groups())))
                pins[pin_name] = shapes
                directions[pin_name] = direction.group(1) if direction else None
            obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
            layers = set(re.findall(r"LAYER (M\d+)", obstruction.group(1))) if obstruction else set()
            macros[name] = {"size": tuple(map(float, size.groups())), "pins": pins, "directions": directions,
                            "obstructions": layers}
    return macros


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for entry in statements(text, "COMPONENTS"):
        fields = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[fields[1].replace("\\", "")] = {
            "master": fields[2],
            "at": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        at = box = None
        if layer and placed:
            x, y = int(placed.group(1)), int(placed.group(2))
            left, bottom, right, top = map(int, layer.groups()[1:])
            at = (x / units, y / units)
            box = ((x + left) / units, (y + bottom) / units, (x + right) / units, (y + top) / units)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins[name] = {"layer": layer.group(1) if layer else None, "at": at, "box": box,
                      "direction": direction.group(1) if direction else None}
    blockages = []
    for match in re.finditer(r"- PLACEMENT(?: \+ COMPONENT (\S+))?.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        blockages.append((match.group(1), *(int(value) / units for value in match.groups()[1:])))
    nets = {}
    routed = []
    for entry in statements(text, "NETS"):
        name = entry.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), term) for inst, term in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", entry):
            routed.append((name, layer))
    special = []
    if re.search(r"^SPECIALNETS", text, re.M):
        for entry in statements(text, "SPECIALNETS"):
            name = entry.split()[1]
            for layer in set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry)):
                special.append((name, layer))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "routed": routed, "special": special}


def box(component, macros):
    x, y = component["at"]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def covers(outer, inner):
    return all(outer[i] <= inner[i] + EPSILON for i in (0, 1)) and all(outer[i] >= inner[i] - EPSILON for i in (2, 3))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def routing_setting(path):
    """The highest signal and clock layers that a flow script gives set_routing_layers."""
    text = Path(path).read_text()
    settings = re.findall(r"set_routing_layers\s+-signal\s+M\d+-(M\d+)(?:\s+-clock\s+M\d+-(M\d+))?", text)
    if not settings:
        raise ValueError(f"{path} has no set_routing_layers")
    return [layer for pair in settings for layer in pair if layer]


def connections(design, macros):
    """The loads of each net, the net on each instance pin, and the instance pin or input port that drives each net."""
    sinks, nets, drivers = {}, {}, {}
    for net, terms in design["nets"].items():
        for inst, term in terms:
            sinks.setdefault(net, []).append((inst, term))
            nets[(inst, term)] = net
            if inst == "PIN":
                drives = design["pins"].get(term, {}).get("direction") == "INPUT"
            else:
                master = design["components"].get(inst, {}).get("master", "")
                drives = macros.get(master, {}).get("directions", {}).get(term) == "OUTPUT"
            if drives:
                drivers.setdefault(net, []).append((inst, term))
    return {"sinks": sinks, "nets": nets, "drivers": drivers}


def clock_roots(design, links):
    """The clock of each scan flop and latch: the port behind its CLK pin, back through buffers, inverters and clock
    gates, marked when an odd number of inverters lies on the way."""
    roots = {}
    for name, component in design["components"].items():
        if not component["master"].startswith(("SDFH", "DLL")):
            continue
        net, inverted, root = links["nets"].get((name, "CLK")), False, None
        for _ in range(1000):
            if len(links["drivers"].get(net, [])) != 1:
                break
            inst, term = links["drivers"][net][0]
            if inst == "PIN":
                root = term
                break
            master = design["components"][inst]["master"]
            if master.startswith(("BUF", "HB", "INV")):
                inverted ^= master.startswith("INV")
                net = links["nets"].get((inst, "A"))
            elif master.startswith("ICG"):
                net = links["nets"].get((inst, "CLK"))
            else:
                root = f"{inst}/{term}"
                break
        roots[name] = f"{root} inverted" if root and inverted else root
    return roots


def chain(design, start, links, clocks):
    """Flops from a port along SI and QN, through lockups, buffers, delay cells and inverter pairs, to the first block
    pin or scan output port, which a lockup must drive. Nets from a port or a lockup may load nothing but the chain,
    and the clock may change only across a lockup on the clock that launches into it. Returns the flops, lockups,
    buffers and inverters on the way, the end and the first error."""
    sinks, drivers = links["sinks"], links["drivers"]
    counts = {"flops": 0, "lockups": 0, "buffers": 0, "inverters": 0}

    def onward(net, strict):
        """The chain's stops beyond a net, each with the buffers and inverters passed to reach it, and the loads that
        are neither, which count only where strict."""
        stops, stray = [], []
        passed = {net: (0, 0)}
        queue = [net]
        while queue:
            here = queue.pop(0)
            buffers, inverters = passed[here]
            for inst, term in sinks.get(here, []):
                if (inst, term) in drivers.get(here, []):
                    continue
                if inst == "PIN":
                    if term.startswith("scan_out"):
                        stops.append(("port", term, None, buffers, inverters))
                    elif strict:
                        stray.append(term)
                    continue
                master = design["components"].get(inst, {}).get("master", "")
                if master.startswith("SDFH") and term == "SI":
                    stops.append(("flop", inst, links["nets"].get((inst, "QN")), buffers, inverters))
                elif master.startswith("DLL") and term == "D":
                    stops.append(("lockup", inst, links["nets"].get((inst, "Q")), buffers, inverters))
                elif master == "dm_tile" and term.startswith("scan_in"):
                    stops.append(("block", f"{inst}/{term}", None, buffers, inverters))
                elif master.startswith(("BUF", "HB", "INV")) and term == "A" and (inst, "Y") in links["nets"]:
                    following = links["nets"][(inst, "Y")]
                    if following not in passed:
                        inverter = master.startswith("INV")
                        passed[following] = (buffers + (not inverter), inverters + inverter)
                        queue.append(following)
                elif strict:
                    stray.append(f"{inst}/{term}")
        return stops, stray

    def result(end, error):
        return counts, end, error

    net = next((net for net, terms in design["nets"].items() if ("PIN", start) in terms), None)
    if net is None:
        return result(None, f"no net at {start}")
    strict, previous, launch, seen = True, None, None, set()
    while True:
        stops, stray = onward(net, strict)
        if stray:
            return result(None, f"net {net} also loads {stray[:3]}")
        if len(stops) != 1:
            return result(None, f"{len(stops)} chain sinks beyond net {net}" +
                          (f" {[stop[1] for stop in stops[:3]]}" if stops else ""))
        kind, name, following, buffers, inverters = stops[0]
        if inverters % 2:
            return result(None, f"odd count of {inverters} inverters from net {net} to {name}, which inverts the "
                          "shift data")
        counts["buffers"] += buffers
        counts["inverters"] += inverters
        if kind in ("port", "block"):
            if previous is None or previous[0] != "lockup":
                return result(name, f"{name} is reached from {previous[1] if previous else start}, not from a lockup")
            return result(name, None)
        if name in seen:
            return result(None, f"the chain meets {name} twice")
        seen.add(name)
        clock = clocks.get(name)
        if clock is None:
            return result(None, f"{name} has no clock port behind it")
        if kind == "flop":
            if launch is not None and clock != launch and previous[0] != "lockup":
                return result(None, f"no lockup before {name}, where {launch} hands over to {clock}")
            launch = clock
        elif launch is not None and clock != launch:
            return result(None, f"lockup {name} is on {clock}, the flops before it on {launch}")
        counts[f"{kind}s"] += 1
        strict = kind == "lockup"
        previous = (kind, name)
        if following is None:
            return result(None, f"{name} drives nothing")
        net = following


def main():
    parser = argparse.ArgumentParser(description="Holds the top and tile to the floorplan and scan targets.")
    parser.add_argument("--top", required=True, help="placed, stitched or routed DEF of gokarna_dm")
    parser.add_argument("--tile", required=True, help="placed or routed DEF of dm_tile")
    parser.add_argument("--tile-lef", default="build/tile/views/dm_tile.lef")
    parser.add_argument("--top-flow", default="flow/top/load.tcl")
    parser.add_argument("--tile-flow", default="flow/common/session.tcl")
    parser.add_argument("--placement", default="flow/top/tiles.tsv", help="placement table: tile, row, column")
    parser.add_argument("--memory", help="row of flow/top/memories.tsv, else MEMORY or the table's first row")
    parser.add_argument("--before-tree", action="store_true",
                        help="the DEFs are from before the clock tree and the top's stitch, as in CI")
    args = parser.parse_args()

    sram = memory.selected(args.memory)
    macros = read_lef(CELL_LEFS + [KIT / sram.lef, args.tile_lef])
    top = read_def(args.top)
    tile = read_def(args.tile)

    # tile utilization: cells and taps over the rows, fill left out
    rows = sum((right - left) * ROW_HEIGHT for left, _, right in tile["rows"])
    cells = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in tile["components"].values()
                if not c["master"].startswith(("FILLER", "DECAP")))
    utilization = 100 * cells / rows
    # before the tree the tile still lacks its clock buffers and hold repair, which added 2.8 points to the
    # routed tile, so a placed tile may lie up to GROWTH_ALLOWANCE points below the target
    low = TILE_UTILIZATION - UTILIZATION_TOLERANCE - (GROWTH_ALLOWANCE if args.before_tree else 0)
    high = TILE_UTILIZATION + UTILIZATION_TOLERANCE
    report(low <= utilization <= high, "tile utilization",
           f"{utilization:.1f}% of {rows:.0f} um2 of rows, target {TILE_UTILIZATION}%, allowed {low:.1f} to {high:.1f}")

    # macros of the top
    tiles = {int(re.search(r"u_tile_(\d+)$", name).group(1)): c for name, c in top["components"].items()
             if c["master"] == "dm_tile"}
    srams = {name: c for name, c in top["components"].items() if c["master"] == sram.master}
    report(len(tiles) >= 6 and len(srams) == 2, "macros", f"{len(tiles)} tiles, {len(srams)} SRAMs")
    unplaced = [name for name, c in top["components"].items() if c["at"] is None]
    report(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    boxes = {number: box(c, macros) for number, c in tiles.items()}

    # rows and orientation from the placement table: upper row in N, lower row in FS, each in its column
    places = read_placement(args.placement)
    report(sorted(places) == sorted(tiles), "placement table", f"{args.placement} places tiles {sorted(places)}, "
           f"the DEF has {sorted(tiles)}")
    upper = sorted((n for n in tiles if places.get(n, ("", 0))[0] == "upper"), key=lambda n: boxes[n][0])
    lower = sorted((n for n in tiles if places.get(n, ("", 0))[0] == "lower"), key=lambda n: boxes[n][0])
    wanted = {row: sorted((n for n in tiles if places.get(n, ("", 0))[0] == row), key=lambda n: places[n][1])
              for row in ("upper", "lower")}
    report(upper == wanted["upper"] and lower == wanted["lower"], "tile order",
           f"upper {upper}, lower {lower} west to east, table upper {wanted['upper']}, lower {wanted['lower']}")
    wrong = [f"u_tile_{n} {tiles[n]['orient']}" for n in tiles
             if tiles[n]["orient"] != ("N" if places.get(n, ("", 0))[0] == "upper" else "FS")]
    report(not wrong, "tile orientation", "upper N (R0), lower FS (MX)" + (f"; wrong: {wrong}" if wrong else ""))
    report(bool(upper) and bool(lower) and min(boxes[n][1] for n in upper) >= max(boxes[n][3] for n in lower),
           "tile rows", "upper row above the lower row")
    columns = {}
    for n in tiles:
        if n in places:
            columns.setdefault(places[n][1], []).append(n)
    misaligned = [f"column {c}: {members}" for c, members in sorted(columns.items())
                  if len({round(boxes[n][0], 3) for n in members}) != 1]
    report(not misaligned, "tile columns", f"{len(columns)} columns, each tile at its column's x" +
           (f"; not aligned: {misaligned}" if misaligned else ""))

    # gaps between neighbouring tiles in a row and across the spine
    gaps = []
    for row in (upper, lower):
        for west, east in zip(row, row[1:]):
            gaps.append((f"u_tile_{west}-u_tile_{east}", boxes[east][0] - boxes[west][2]))
    for members in columns.values():
        for n in members:
            for m in members:
                if places[n][0] == "upper" and places[m][0] == "lower":
                    gaps.append((f"spine u_tile_{n}-u_tile_{m}", boxes[n][1] - boxes[m][3]))
    bad = [f"{name} {gap:.3f}" for name, gap in gaps if not 0 < gap <= MAX_GAP]
    report(not bad, "gaps", f"{len(gaps)} gaps, {min(g for _, g in gaps):.3f} to {max(g for _, g in gaps):.3f} um, "
           f"limit {MAX_GAP}" + (f"; outside: {bad}" if bad else ""))

    # tile pins: all on the south edge of the abstract, which faces the spine in both rows
    off_edge = [name for name, shapes in macros["dm_tile"]["pins"].items() if any(shape[2] > 1e-6 for shape in shapes)]
    report(not off_edge, "tile pins on one edge", f"{len(macros['dm_tile']['pins'])} pins on the south edge of the abstract"
           + (f"; elsewhere: {off_edge[:4]}" if off_edge else ""))
    facing = [f"u_tile_{n}" for n in tiles if SOUTH_FACES.get(tiles[n]["orient"]) != ("south" if places.get(n, ("", 0))[0] == "upper" else "north")]
    report(not facing, "tile pins face the spine", "pin edge faces the spine in every tile" +
           (f"; not in {facing}" if facing else ""))

    # SRAMs: pins on the west edge of the abstract, mirrored to face east into the feeder strip
    sram_pins = macros[sram.master]["pins"]
    west_edge = all(shape[1] < 1e-6 for shapes in sram_pins.values() for shape in shapes)
    east = [name for name, c in srams.items() if WEST_FACES.get(c["orient"]) == "east"]
    report(west_edge and len(east) == len(srams), "SRAM orientation",
           ", ".join(f"{name} {c['orient']}" for name, c in srams.items()) + ", pins east")
    sram_boxes = {name: box(c, macros) for name, c in srams.items()}
    bay = min(b[0] for b in boxes.values())
    spine_low, spine_high = max(boxes[n][3] for n in lower), min(boxes[n][1] for n in upper)
    placed_right = all(b[2] <= bay and (b[3] <= spine_low or b[1] >= spine_high) for b in sram_boxes.values())
    report(placed_right, "SRAM bay", f"SRAMs west of the tiles (bay {bay:.2f} um wide), one either side of the spine")

    # top pins by side
    die = top["die"]

    def side(pin):
        left, bottom, right, top = pin["box"]
        for name, on in (("west", left <= die[0] + EPSILON), ("east", right >= die[2] - EPSILON),
                         ("south", bottom <= die[1] + EPSILON), ("north", top >= die[3] - EPSILON)):
            if on:
                return name
        return "inside"

    placed_pins = {name: pin for name, pin in top["pins"].items() if pin["at"]}
    report(len(placed_pins) == len(top["pins"]), "top pins placed", f"{len(placed_pins)} of {len(top['pins'])}")
    wanted = []
    for name, pin in placed_pins.items():
        base = name.split("[")[0]
        x, y = pin["at"]
        if base.startswith("in_"):
            wanted.append((name, side(pin) == "west" and spine_low <= y <= spine_high, "west edge at the spine"))
        elif base.startswith("out_"):
            wanted.append((name, side(pin) == "east" and spine_low <= y <= spine_high, "east edge at the spine"))
        elif base in AHB_PORTS:
            wanted.append((name, side(pin) == "north" and x <= bay, "north edge above the bay"))
        elif base in SCAN_PORTS:
            wanted.append((name, side(pin) == "north", "north edge"))
    bad = [f"{name} ({where})" for name, ok, where in wanted if not ok]
    report(not bad, "top pin sides", f"{len(wanted)} pins: in_* west and out_* east at the spine, AHB north above "
           f"the bay, scan north" + (f"; wrong: {bad[:6]}" if bad else ""))

    # keep-outs: no cell of the top inside a macro, and a placement blockage over each macro
    macro_boxes = list(boxes.values()) + list(sram_boxes.values())
    inside = [name for name, c in top["components"].items()
              if c["master"] not in ("dm_tile", sram.master) and c["at"]
              and any(overlap(box(c, macros), b) for b in macro_boxes)]
    report(not inside, "keep-outs: cells", f"no cell of the top overlaps a tile or SRAM" +
           (f"; {len(inside)} do, {inside[:3]}" if inside else ""))
    blocked = {name for name, *_ in top["blockages"] if name}
    missing = [name for name, c in top["components"].items() if c["master"] in ("dm_tile", sram.master)
               and not any(b[0] == name and covers(b[1:], box(c, macros)) for b in top["blockages"])]
    report(not missing, "keep-outs: blockages", f"{len(blocked)} macros under a placement blockage" +
           (f"; without: {missing}" if missing else ""))

    # routing layers: the flow settings, the abstract, pins, and any wires
    for name, path, design, own_top in (("tile", args.tile_flow, tile, TOP_LAYER["tile"]),
                                        ("top", args.top_flow, top, TOP_LAYER["top"])):
        limit = level(own_top)
        settings = routing_setting(path)
        high = [layer for layer in settings if level(layer) > limit]
        pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
        high += [f"pin on {layer}" for layer in pin_layers if level(layer) > limit]
        high += [f"{net} on {layer}" for net, layer in design["routed"] if level(layer) > limit]
        high += [f"{net} on {layer}" for net, layer in design["special"]
                 if level(layer) > limit and (name == "tile" or net not in SUPPLY_NETS)]
        report(not high, f"{name} layers", f"signals up to {own_top} ({path}: {', '.join(settings)})" +
               (f"; above: {high[:4]}" if high else ""))
    high = sorted(layer for layer in macros["dm_tile"]["obstructions"] |
                  {shape[0] for shapes in macros["dm_tile"]["pins"].values() for shape in shapes}
                  if level(layer) > level(TOP_LAYER["tile"]))
    report(not high, "tile abstract layers", f"pins and obstructions up to {TOP_LAYER['tile']}" +
           (f"; above: {high}" if high else ""))

    # scan chains: two in each tile, two for each tile at the top as the scan_out ports count them, each
    # through its tile, balanced
    def described(counts, end):
        def many(count, noun):
            return f"{count} {noun}{'s' * (count != 1)}"
        return (f"{many(counts['flops'], 'flop')}, {many(counts['lockups'], 'lockup')}, "
                f"{many(counts['buffers'], 'buffer')} and {many(counts['inverters'], 'inverter')} on the path, "
                f"ends at {end}")

    links = connections(tile, macros)
    clocks = clock_roots(tile, links)
    tile_chains = {}
    for k in (0, 1):
        counts, end, error = chain(tile, f"scan_in[{k}]", links, clocks)
        ok = error is None and end == f"scan_out[{k}]" and counts["lockups"] == 1
        report(ok, f"tile chain {k}", described(counts, end) + (f"; {error}" if error else ""))
        tile_chains[k] = counts["flops"]
    tile_flops = sum(c["master"].startswith("SDFH") for c in tile["components"].values())
    report(sum(tile_chains.values()) == tile_flops, "tile flops on chains", f"{sum(tile_chains.values())} of {tile_flops}")

    links = connections(top, macros)
    clocks = clock_roots(top, links)
    lengths = {}
    chained = 0
    top_chains = len([name for name in top["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)])
    report(top_chains == 2 * len(tiles), "top chains", f"{top_chains} scan_out ports for {len(tiles)} tiles")
    for k in range(top_chains):
        counts, end, error = chain(top, f"scan_in[{k}]", links, clocks)
        expected = f"u_tile_{k // 2}/scan_in[{k % 2}]"
        through = (error is None and re.fullmatch(rf"(\S*\.)?{re.escape(expected)}", end) is not None
                   and counts["lockups"] >= 1)
        report(through, f"top chain {k}", described(counts, end) + (f"; {error}" if error else "") +
               ("" if through else f"; expected {expected}"))
        if through:
            chained += counts["flops"]
            lengths[k] = counts["flops"] + tile_chains[k % 2]
    if args.before_tree:
        print("NOT JUDGED chain balance and top flops on chains: the top is not stitched before its tree stage")
        lengths = {}
    if lengths:
        spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
        report(spread <= CHAIN_SPREAD, "chain balance", f"{min(lengths.values())} to {max(lengths.values())} flops "
               f"({100 * spread:.1f}%, limit {100 * CHAIN_SPREAD:.0f}%)")
    top_flops = sum(c["master"].startswith("SDFH") for c in top["components"].values())
    if not args.before_tree:
        report(chained == top_flops, "top flops on chains", f"{chained} of {top_flops}")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the checks failed" +
          (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
