#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import PHYSICAL_ONLY, CheckError, run

KIT = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
CELL_LEFS = [KIT / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]

# the library cells that may stand for each kind, in any flavour
FAMILIES = {
    "inv": r"(INV|CKINVDC)x[0-9p]+",
    "nand2": r"NAND2x[0-9p]+",
    "nor2": r"NOR2x[0-9p]+",
    "and2": r"AND2x[0-9p]+",
    "or2": r"OR2x[0-9p]+",
    "ao21": r"AO21x[0-9p]+",
    "aoi21": r"AOI21x[0-9p]+",
    "oai21": r"OAI21x[0-9p]+",
    "aoi22": r"AOI22x[0-9p]+",
    "oai22": r"OAI22x[0-9p]+",
    "xor2": r"XOR2x[0-9p]+",
    "buf": r"BUFx[0-9p]+f?",
    "delay": r"HB[1-4]xp67",
    "tiehi": r"TIEHIx1",
    "tielo": r"TIELOx1",
}
KINDS = [kind for kind in FAMILIES if not kind.startswith("tie")]
TIE_NETS = {"tiehi": "hi", "tielo": "lo"}

STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)")
SPARE = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)")
TIE = re.compile(r"spare_(\d{2})_(tiehi|tielo)")
TIE_NET = re.compile(r"spare_(\d{2})_(hi|lo)")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
            "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES")
SHOWN = 6


class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.inputs = []
        self.outputs = []
        self.others = []


class Component:
    def __init__(self, name, master, at, orientation):
        self.name = name
        self.master = master
        self.at = at
        self.orientation = orientation
        self.island = None
        self.kind = None

    def centre(self, masters):
        width, height = masters[self.master].size
        if self.orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return self.at[0] + width / 2, self.at[1] + height / 2


class Design:
    def __init__(self):
        self.name = None
        self.components = {}
        self.nets = {}
        self.pin_nets = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        master = pin = None
        direction = use = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif pin is None and words[0] == "SIZE":
                master.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin is not None and words[0] == "DIRECTION":
                direction = words[1]
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    {"INPUT": master.inputs, "OUTPUT": master.outputs}.get(direction, master.others).append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    if not masters:
        raise CheckError("the LEFs describe no cell")
    return masters


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    design = Design()
    units = None
    section = None
    expected = {}
    counts = Counter()
    words = []
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.split()
            if not stripped or stripped[0].startswith("#"):
                continue
            head = stripped[0]
            if section is None:
                if head == "DESIGN":
                    design.name = stripped[1]
                elif head == "UNITS":
                    units = int(stripped[3])
                elif head in ("COMPONENTS", "NETS"):
                    section = head
                    expected[head] = int(stripped[1])
                elif head in SECTIONS:
                    section = "skip"
                    skipped = head
                elif head == "END" and stripped[1:2] == ["DESIGN"]:
                    ended = True
                continue
            if section == "skip":
                if head == "END" and stripped[1:2] == [skipped]:
                    section = None
                continue
            if head == "END" and not words:
                if stripped[1:2] != [section]:
                    raise CheckError(f"{path}:{number}: END {' '.join(stripped[1:2])} inside {section}")
                section = None
                continue
            if not words and head != "-":
                raise CheckError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
            words += stripped
            if words[-1] != ";":
                continue
            if units is None:
                raise CheckError(f"{path}: no UNITS line before {section}")
            counts[section] += 1
            if section == "COMPONENTS":
                read_component(design, words, units, f"{path}:{number}")
            else:
                read_net(design, words, f"{path}:{number}")
            words = []
    if not ended:
        raise CheckError(f"{path}: no END DESIGN")
    for name in ("COMPONENTS", "NETS"):
        if name not in expected:
            raise CheckError(f"{path}: no {name} section")
        if counts[name] != expected[name]:
            raise CheckError(f"{path}: {name} says {expected[name]} and holds {counts[name]}")
    return design


def read_component(design, words, units, where):
    if len(words) < 4:
        raise CheckError(f"{where}: cannot read component {' '.join(words)[:80]}")
    at = orientation = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"{where}: cannot read the placement of {words[1]}")
            at = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            orientation = words[index + 5]
    name = unescape(words[1])
    design.components[name] = Component(name, words[2], at, orientation)


def read_net(design, words, where):
    name = unescape(words[1])
    pins = design.nets.setdefault(name, [])
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise CheckError(f"{where}: cannot read net {name}")
        instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
        if instance != "PIN":
            if instance not in design.components:
                raise CheckError(f"{where}: net {name} names no component {instance}")
            if (instance, pin) in design.pin_nets:
                raise CheckError(f"{where}: {instance} {pin} is on nets {design.pin_nets[instance, pin]} and {name}")
            design.pin_nets[instance, pin] = name
        pins.append((instance, pin))
        index += 4
    if index < len(words) and words[index] not in ("+", ";"):
        raise CheckError(f"{where}: cannot read net {name}")


def listed(problems):
    text = "; ".join(problems[:SHOWN])
    if len(problems) > SHOWN:
        text += f"; and {len(problems) - SHOWN} more"
    return text


class Report:
    def __init__(self):
        self.names = []
        self.failed = []

    def check(self, name, problems, passing):
        self.names.append(name)
        if problems:
            self.failed.append(name)
            print(f"FAIL spares {name}: {listed(problems)}")
        else:
            print(f"PASS spares {name}: {passing}")


def read_kit(path):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#")[0].split()
        if not fields or fields == ["island", "kind", "count"]:
            continue
        if len(fields) != 3 or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: island, kind and count expected: {line.strip()}")
        island, kind, count = fields
        legal = (island == "all" and kind in KINDS + ["islands"]) or \
                (re.fullmatch(r"\d{2}|\*", island) and kind in KINDS)
        if not legal:
            raise CheckError(f"{path}:{number}: no such island and kind: {line.strip()}")
        if (island, kind) in rows:
            raise CheckError(f"{path}:{number}: island {island} kind {kind} given twice")
        rows[island, kind] = int(count)
    if not rows:
        raise CheckError(f"{path}: no kit row")
    return rows


def kit_problems(kit, found, islands):
    problems = []
    if ("all", "islands") in kit and kit["all", "islands"] != len(islands):
        problems.append(f"{len(islands)} islands, kit {kit['all', 'islands']}")
    for kind in KINDS:
        if ("all", kind) in kit:
            total = sum(found[island][kind] for island in islands)
            if total != kit["all", kind]:
                problems.append(f"{total} {kind} in all islands, kit {kit['all', kind]}")
    named = sorted({island for island, _ in kit if island not in ("all", "*")})
    general = any(island == "*" for island, _ in kit)
    for island in named:
        if island not in islands:
            problems.append(f"island {island} of the kit is not in the design")
    for island in islands:
        if island not in named and not general:
            problems.append(f"island {island} is not in the kit")
            continue
        for kind in KINDS:
            wanted = kit.get((island, kind), kit.get(("*", kind), 0))
            if found[island][kind] != wanted:
                problems.append(f"island {island} has {found[island][kind]} {kind}, kit {wanted}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="map and checks of the spare-cell islands in a DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="a cell LEF; the kit's R, L and SL LEFs when none is given")
    parser.add_argument("--max-distance", type=float, metavar="UM",
                        help="farthest a logic cell's centre may lie from the centre of its nearest island")
    parser.add_argument("--after-eco", action="store_true",
                        help="spares whose inputs left the tie-low net are listed as used, not failed")
    parser.add_argument("--map", metavar="OUT.tsv", help="where to write the map of the spare and tie cells")
    parser.add_argument("--kit", metavar="KIT.tsv",
                        help="rows of island, kind and count; island is a two-digit index, * for every island, or "
                             "all for the sum over the islands (with kind islands for their number)")
    parser.add_argument("--budget", nargs=2, type=float, metavar=("CELLS", "UM2"),
                        help="most spare and tie cells, and their most area, that the level may carry")
    parser.add_argument("--release-bits", metavar="PATTERN",
                        help="instances of the release-bit wrappers (u_ahb.id_bit[*].u_id_bit): each must hold an AO21 "
                             "u_gate with a TIEHI u_tiehi and a TIELO u_tielo beside it, A2 on one of the ties")
    parser.add_argument("--beside", type=float, default=5.0, metavar="UM",
                        help="farthest a release bit's tie may lie from its gate")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef or CELL_LEFS)
    design = read_def(arguments.def_file)
    kit = read_kit(arguments.kit) if arguments.kit else None
    report = Report()

    # spare and tie cells by island
    spares = {}
    ties = defaultdict(lambda: {"tiehi": [], "tielo": []})
    problems = []
    for name, component in design.components.items():
        if STANDARD_CELL.fullmatch(component.master) and component.master not in masters:
            raise CheckError(f"no LEF describes {component.master} (of {name})")
        if not name.startswith("spare_"):
            continue
        tie = TIE.fullmatch(name)
        spare = SPARE.fullmatch(name)
        if tie:
            component.island, component.kind = tie.groups()
            ties[component.island][component.kind].append(component)
        elif spare and spare.group(2) in KINDS:
            component.island, component.kind = spare.group(1), spare.group(2)
            spares[name] = component
        else:
            problems.append(f"{name} is named neither spare_II_KIND_K nor spare_II_tiehi or _tielo")
            continue
        if component.master not in masters:
            raise CheckError(f"no LEF describes {component.master} (of {name})")
        if not re.fullmatch(rf"{FAMILIES[component.kind]}_ASAP7_75t_(R|L|SL)", component.master):
            problems.append(f"{name} is a {component.master}, not of kind {component.kind}")
        if component.at is None:
            problems.append(f"{name} is not placed")
    members = defaultdict(list)
    for component in design.components.values():
        if component.island is not None:
            members[component.island].append(component)
    islands = sorted(members)
    if not spares:
        problems.insert(0, f"no spare cell in {arguments.def_file}")
    found = {island: Counter(cell.kind for cell in members[island]) for island in islands}
    tie_cells = [cell for island in ties.values() for cells in island.values() for cell in cells]
    report.check("names", problems, f"{len(spares)} spares and {len(tie_cells)} tie cells in {len(islands)} islands, "
                 "named and placed, each master of its kind")

    # tie cells and their nets
    problems = []
    for island in islands:
        for kind, suffix in TIE_NETS.items():
            cells = ties[island][kind]
            if len(cells) != 1:
                problems.append(f"island {island} has {'no' if not cells else len(cells)} {kind}")
                continue
            tie = cells[0]
            for pin in masters[tie.master].outputs:
                net = design.pin_nets.get((tie.name, pin))
                if net != f"spare_{island}_{suffix}":
                    problems.append(f"{tie.name} {pin} is on {net or 'no net'}, not spare_{island}_{suffix}")
    for net, pins in design.nets.items():
        match = TIE_NET.fullmatch(net)
        if not match:
            continue
        island, suffix = match.groups()
        strangers = []
        for instance, pin in pins:
            component = design.components.get(instance)
            if instance == "PIN":
                strangers.append(f"port {pin}")
            elif component.island != island:
                strangers.append(f"{instance} {pin}")
            elif component.kind in TIE_NETS:
                if TIE_NETS[component.kind] != suffix or pin not in masters[component.master].outputs:
                    strangers.append(f"{instance} {pin}")
            elif pin not in masters[component.master].inputs:
                strangers.append(f"{instance} {pin}")
        if strangers:
            problems.append(f"{net} reaches {', '.join(strangers[:3])}" +
                            (f" and {len(strangers) - 3} more" if len(strangers) > 3 else ""))
    report.check("ties", problems, f"{len(islands)} islands, each with one tiehi and one tielo on its own nets, "
                 "which reach only its own spares")

    # inputs and outputs of the spares
    def tied(net):
        match = TIE_NET.fullmatch(net or "")
        return f"tie{match.group(2)}:{match.group(1)}" if match else None

    def loads(name, net):
        return [f"{instance} {pin}" if instance != "PIN" else f"port {pin}"
                for instance, pin in design.nets.get(net, []) if instance != name]

    def strays(component):
        master = masters[component.master]
        own_low = f"spare_{component.island}_lo"
        inputs = [(pin, design.pin_nets.get((component.name, pin))) for pin in master.inputs
                  if design.pin_nets.get((component.name, pin)) != own_low]
        outputs = [(pin, design.pin_nets[component.name, pin]) for pin in master.outputs + master.others
                   if loads(component.name, design.pin_nets.get((component.name, pin)))]
        return inputs, outputs

    problems = []
    for (instance, pin), net in design.pin_nets.items():
        if instance in spares:
            master = masters[spares[instance].master]
            if pin not in master.inputs + master.outputs + master.others:
                problems.append(f"{instance} is on {net} by pin {pin}, which {master.name} does not have")

    used = {}
    for name, component in sorted(spares.items()):
        inputs, outputs = strays(component)
        if arguments.after_eco and inputs:
            used[name] = component
            continue
        for pin, net in inputs:
            problems.append(f"{name} input {pin} is on {net}" if net else f"{name} input {pin} is open")
        for pin, net in outputs:
            others = loads(name, net)
            problems.append(f"{name} output {pin} drives {net} ({', '.join(others[:2])}" +
                            (f" and {len(others) - 2} more)" if len(others) > 2 else ")"))
    if not arguments.after_eco:
        report.check("tie-offs", problems, f"every input of the {len(spares)} spares on its own island's tie-low net, "
                     "every output open")
    else:
        report.check("unused", problems, f"{len(spares) - len(used)} spares unused, each with every input on its own "
                     "island's tie-low net and its output open")
        problems = []
        for name, component in sorted(used.items()):
            master = masters[component.master]
            joins = []
            for pin in master.inputs:
                net = design.pin_nets.get((name, pin))
                if net is None:
                    problems.append(f"{name} input {pin} is open")
                elif tied(net) and TIE_NET.fullmatch(net).group(1) != component.island:
                    problems.append(f"{name} input {pin} is on {net}, a tie net of another island")
                joins.append(f"{pin}={tied(net) or net or 'open'}")
            for pin in master.outputs:
                net = design.pin_nets.get((name, pin))
                if net and loads(name, net):
                    joins.append(f"{pin}={net}")
                else:
                    joins.append(f"{pin}=open")
                    problems.append(f"{name} is used and its output {pin} drives nothing")
            print(f"spares: used {name} ({component.master}): {' '.join(joins)}")
        report.check("used", problems, f"{len(used)} spares used, each tie input on its own island's hi or lo net "
                     "and each output on a net")

    # kit
    if kit is not None:
        counts = ", ".join(f"{kind} {sum(found[island][kind] for island in islands)}" for kind in KINDS)
        report.check("kit", kit_problems(kit, found, islands),
                     f"{len(islands)} islands as in {arguments.kit} ({counts})")

    # distance from each logic cell to the nearest island
    centres = {}
    for island in islands:
        placed = [cell.centre(masters) for cell in members[island] if cell.at is not None]
        if placed:
            centres[island] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
    logic = [component for component in design.components.values()
             if component.island is None and STANDARD_CELL.fullmatch(component.master)
             and not PHYSICAL_ONLY.match(component.master)]
    unplaced = [component.name for component in logic if component.at is None]
    worst = None
    beyond = 0
    for component in logic:
        if component.at is None or not centres:
            continue
        x, y = component.centre(masters)
        distance, island = min((math.hypot(x - cx, y - cy), island) for island, (cx, cy) in centres.items())
        if worst is None or distance > worst[0]:
            worst = (distance, component, island, (x, y))
        if arguments.max_distance is not None and distance > arguments.max_distance:
            beyond += 1
    if arguments.max_distance is not None:
        problems = []
        if not centres:
            problems.append("no placed island to measure from")
        if not logic:
            problems.append("no logic cell to measure")
        if unplaced:
            problems.append(f"{len(unplaced)} logic cells are not placed ({', '.join(unplaced[:3])})")
        if worst and worst[0] > arguments.max_distance:
            distance, component, island, (x, y) = worst
            problems.insert(0, f"farthest cell {component.name} ({component.master}) at ({x:.3f}, {y:.3f}) is "
                               f"{distance:.2f} um from island {island}, above {arguments.max_distance:g} um; "
                               f"{beyond} of {len(logic)} logic cells are beyond")
        passing = (f"{len(logic)} logic cells within {arguments.max_distance:g} um of an island, the farthest "
                   f"{worst[1].name} at {worst[0]:.2f} um from island {worst[2]}") if worst else ""
        report.check("distance", problems, passing)

    # release bits: a gate and two ties of their own in each wrapper
    bits = []
    if arguments.release_bits:
        problems = []
        wrapper = re.compile(fnmatch.translate(arguments.release_bits + ".u_gate"))
        gates = sorted(name for name in design.components if wrapper.match(name))
        if not gates:
            problems.append(f"no instance matches {arguments.release_bits}.u_gate")
        for gate_name in gates:
            prefix = gate_name[:-len("u_gate")]
            cells = {role: design.components.get(prefix + role) for role in ("u_gate", "u_tiehi", "u_tielo")}
            missing = [role for role, cell in cells.items() if cell is None]
            if missing:
                problems.append(f"{prefix[:-1]} lacks {', '.join(missing)}")
                continue
            gate, high, low = cells["u_gate"], cells["u_tiehi"], cells["u_tielo"]
            for cell, family in ((gate, "ao21"), (high, "tiehi"), (low, "tielo")):
                if not re.fullmatch(rf"{FAMILIES[family]}_ASAP7_75t_(R|L|SL)", cell.master):
                    problems.append(f"{cell.name} is a {cell.master}, not of kind {family}")
            if any(cell.at is None for cell in cells.values()):
                problems.append(f"{prefix[:-1]} is not placed")
                continue
            if any(cell.master not in masters for cell in cells.values()):
                raise CheckError(f"no LEF describes the cells of {prefix[:-1]}")
            nets = {role: design.pin_nets.get((cell.name, masters[cell.master].outputs[0]))
                    for role, cell in (("high", high), ("low", low))}
            a2 = design.pin_nets.get((gate.name, "A2"))
            value = {nets["high"]: 1, nets["low"]: 0}.get(a2) if a2 else None
            if value is None:
                problems.append(f"{gate.name} A2 is on {a2 or 'no net'}, neither tie's net")
            for role, net in nets.items():
                strangers = [f"{instance} {pin}" for instance, pin in design.nets.get(net, [])
                             if instance not in (gate.name, high.name, low.name) or
                             (instance == gate.name and pin != "A2")] if net else []
                if strangers:
                    problems.append(f"{prefix[:-1]} tie {role} reaches {', '.join(strangers[:3])}")
            gx, gy = gate.centre(masters)
            far = max(math.hypot(gx - x, gy - y) for x, y in (high.centre(masters), low.centre(masters)))
            if far > arguments.beside:
                problems.append(f"a tie of {prefix[:-1]} is {far:.2f} um from its gate, above {arguments.beside:g} um")
            bits.append((prefix[:-1], value, cells, far))
        values = "".join("?" if value is None else str(value) for _, value, _, _ in reversed(bits))
        report.check("release bits", problems, f"{len(bits)} release bits, each an AO21 with a TIEHI and a TIELO "
                     f"within {arguments.beside:g} um, A2 on a tie; bits {len(bits) - 1} to 0 read {values}")
        for name, value, cells, far in bits:
            print(f"spares: release bit {name}: {value} ({cells['u_gate'].master} A2 on "
                  f"{'tiehi' if value else 'tielo'}), ties within {far:.2f} um")

    # map
    if arguments.map:
        with open(arguments.map, "w") as out:
            out.write(f"# generated by checks/spares.py from {arguments.def_file}\n")
            out.write("\t".join(("name", "island", "kind", "master", "x_um", "y_um", "centre_x_um", "centre_y_um",
                                 "orientation", "inputs", "output")) + "\n")
            for island in islands:
                for cell in sorted(members[island], key=lambda cell: cell.name):
                    master = masters.get(cell.master)
                    if cell.at is not None and master is not None:
                        place = [f"{cell.at[0]:.3f}", f"{cell.at[1]:.3f}"] + \
                                [f"{value:.3f}" for value in cell.centre(masters)]
                    else:
                        place = ["-"] * 4
                    inputs, outputs = [], []
                    for pin in master.inputs if master else []:
                        net = design.pin_nets.get((cell.name, pin))
                        inputs.append(f"{pin}={tied(net) or net or 'open'}")
                    for pin in master.outputs if master else []:
                        net = design.pin_nets.get((cell.name, pin))
                        if cell.kind in TIE_NETS:
                            outputs.append(f"{pin}={net or 'open'}")
                        else:
                            outputs.append(f"{pin}={net if net and loads(cell.name, net) else 'open'}")
                    out.write("\t".join([cell.name, island, cell.kind, cell.master] + place +
                                        [cell.orientation or "-", " ".join(inputs) or "-",
                                         " ".join(outputs) or "-"]) + "\n")
            for name, value, cells, _ in bits:
                for role, cell in cells.items():
                    master = masters[cell.master]
                    place = [f"{cell.at[0]:.3f}", f"{cell.at[1]:.3f}"] + [f"{v:.3f}" for v in cell.centre(masters)]
                    inputs = [f"{pin}={design.pin_nets.get((cell.name, pin)) or 'open'}" for pin in master.inputs]
                    outputs = [f"{pin}={design.pin_nets.get((cell.name, pin)) or 'open'}" for pin in master.outputs]
                    kind = {"u_gate": f"release bit {value}", "u_tiehi": "tiehi", "u_tielo": "tielo"}[role]
                    out.write("\t".join([cell.name, "id", kind, cell.master] + place +
                                        [cell.orientation or "-", " ".join(inputs) or "-",
                                         " ".join(outputs) or "-"]) + "\n")
        print(f"spares: map of {sum(len(members[island]) for island in islands) + 3 * len(bits)} cells written to "
              f"{arguments.map}")

    # summary
    by_kind = Counter(component.kind for component in spares.values())
    area = sum(masters[cell.master].size[0] * masters[cell.master].size[1]
               for cell in list(spares.values()) + tie_cells if cell.master in masters)
    print(f"spares: {len(islands)} islands ({', '.join(islands) or 'none'})")
    print(f"spares: by kind: {', '.join(f'{kind} {by_kind[kind]}' for kind in KINDS)}")
    print(f"spares: {len(spares)} spare cells and {len(tie_cells)} tie cells, {area:.3f} um2")
    if worst:
        print(f"spares: worst distance {worst[0]:.2f} um, {worst[1].name} ({worst[1].master}) from island {worst[2]}")
    else:
        print("spares: worst distance not measured (no placed island or no placed logic cell)")
    if arguments.budget:
        cells, most = len(spares) + len(tie_cells), arguments.budget
        problems = []
        if cells > most[0]:
            problems.append(f"{cells} spare and tie cells, above the budget of {most[0]:g}")
        if area > most[1]:
            problems.append(f"{area:.3f} um2 of spare and tie cells, above the budget of {most[1]:g} um2")
        report.check("budget", problems, f"{cells} cells and {area:.3f} um2, within {most[0]:g} cells and "
                                         f"{most[1]:g} um2")
    print(f"FIGURE spare_islands {len(islands)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_tie_cells {len(tie_cells)}")
    print(f"FIGURE spare_area_um2 {area:.3f}")
    if worst:
        print(f"FIGURE spare_worst_distance_um {worst[0]:.2f}")

    if report.failed:
        print(f"FAIL spares: {len(report.failed)} of {len(report.names)} checks failed ({', '.join(report.failed)})")
        return False
    print(f"PASS spares: all {len(report.names)} checks passed on {arguments.def_file}")
    return True


if __name__ == "__main__":
    run("spares", main)
