#!/usr/bin/env python3
"""Lists the GDS layers that differ between a base and an ECO layout, named by the kit's layer map. The hierarchy
is compared, not the flat chip: each cell's own shapes layer by layer and each cell's instances. An instance
that is added, removed or moved counts against every layer that its cell holds, flattened.

With --metal-only the change must stay on the routing layers (M1 to M9, V0 to V8, with their pins and labels) and
add, remove or move no instance other than a via. M1 and V0 count as routing: the standard cells hold their own
M1 and V0 in their definitions, and a changed definition or placement fails by itself, so what is left on those
layers is wiring of the top or of a block."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, run

try:
    import klayout.db as db
except ImportError as error:
    db = None
    missing_module = str(error)

# layer names of the routing, as the kit's layer properties and layer map spell them
ROUTING = re.compile(r"(M[1-9]|V[0-8])([ .](drawing|pin|label))?", re.IGNORECASE)

# lines of instances printed at most; the counts stay exact
LISTED_INSTANCES = 100


def kit_layer_maps():
    kit = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    return [os.path.join(kit, "KLayout", "asap7.lyp"), os.path.join(kit, "KLayout", "asap7.lyt")]


def read_layer_map(paths):
    names = {}

    def add(key, name):
        if not names.get(key):
            names[key] = name

    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CheckError(f"cannot read the layer map {path}: {error}")

        # layer properties, named like "19 / 0 M1 drawing"
        for entry in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if source:
                name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
                add((int(source[1]), int(source[2])), name)

        # layer map of a technology, like 'M1 : 19/0'
        for entry in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", entry.text or ""):
                add((int(layer), int(datatype)), name.strip())

    if not names:
        raise CheckError(f"no layer in {' '.join(paths)}")
    return names


class Side:
    def __init__(self, path, top_name):
        self.path = path
        self.layout = read_layout(path)
        if top_name:
            if not self.layout.has_cell(top_name):
                raise CheckError(f"{path} has no cell {top_name}")
            self.top = self.layout.cell(top_name)
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise CheckError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)}), "
                                 f"name one with --top")
            self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cells = {}
        for index in list(self.top.called_cells()) + [self.top.cell_index()]:
            cell = self.layout.cell(index)
            self.cells[cell.name] = cell
        self.names = {cell.cell_index(): name for name, cell in self.cells.items()}
        self.held = {}

    def held_layers(self, name):
        if name not in self.held:
            cell = self.cells[name]
            self.held[name] = {key for key, index in self.layers.items() if not cell.bbox(index).empty()}
        return self.held[name]

    def shape_keys(self, name, key):
        keys = Counter()
        if key not in self.layers:
            return keys
        for shape in self.cells[name].shapes(self.layers[key]).each():
            if shape.is_text():
                text = shape.text
                keys[f"text {text.string!r} {text.trans} {text.size}"] += 1
            elif shape.polygon is not None:
                keys[str(shape.polygon)] += 1
            else:
                keys[str(shape)] += 1
        return keys

    def region(self, name, key):
        if key not in self.layers:
            return db.Region()
        return db.Region(self.cells[name].shapes(self.layers[key]))

    def instance_keys(self, name):
        keys = Counter()
        for instance in self.cells[name].each_inst():
            keys[instance_key(instance, self.names)] += 1
        return keys

    def instances_with(self, name, keys):
        found = []
        left = Counter(keys)
        for instance in self.cells[name].each_inst():
            key = instance_key(instance, self.names)
            if left[key] > 0:
                left[key] -= 1
                found.append((key, instance.property(1), str(instance.dcplx_trans if instance.is_complex()
                                                                 else instance.dtrans)))
        return found


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    return layout


def instance_key(instance, names):
    array = instance.cell_inst
    key = (names[instance.cell_index], str(array.cplx_trans if array.is_complex() else array.trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


class Layer:
    def __init__(self):
        self.only_base = 0
        self.only_eco = 0
        self.xor = 0
        self.placed_base = 0
        self.placed_eco = 0
        self.cells = set()


def compare(base, eco):
    layers = defaultdict(Layer)
    instances = []
    changed_cells = []

    for name in sorted(set(base.cells) & set(eco.cells)):
        # own shapes, layer by layer
        for key in sorted(set(base.layers) | set(eco.layers)):
            keys_base = base.shape_keys(name, key)
            keys_eco = eco.shape_keys(name, key)
            if keys_base == keys_eco:
                continue
            layer = layers[key]
            layer.only_base += sum((keys_base - keys_eco).values())
            layer.only_eco += sum((keys_eco - keys_base).values())
            layer.xor += (base.region(name, key) ^ eco.region(name, key)).area()
            layer.cells.add(name)
            if name not in changed_cells:
                changed_cells.append(name)

        # placements, each against the layers that its cell holds
        keys_base = base.instance_keys(name)
        keys_eco = eco.instance_keys(name)
        if keys_base == keys_eco:
            continue
        only_base = keys_base - keys_eco
        only_eco = keys_eco - keys_base
        for side, only, tag in ((base, only_base, "base"), (eco, only_eco, "eco")):
            for key, number, position in side.instances_with(name, only):
                instances.append((name, tag, key[0], number, position))
                for layer_key in side.held_layers(key[0]):
                    if tag == "base":
                        layers[layer_key].placed_base += 1
                    else:
                        layers[layer_key].placed_eco += 1

    return layers, instances, changed_cells


def is_via_cell(name, sides, classes):
    # a leaf that holds routing layers alone, in every file that defines it
    for side in sides:
        if name not in side.cells:
            continue
        cell = side.cells[name]
        held = side.held_layers(name)
        if cell.child_cells() or not held or any(classes.get(key) != "back-end" for key in held):
            return False
    return True


def plural(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def describe_instances(instances, sides, classes):
    cells = []
    vias = Counter()
    named = {}
    for parent, side, cell, number, position in instances:
        if is_via_cell(cell, sides, classes):
            vias[(parent, cell, side)] += 1
        elif number is None:
            cells.append(f"unnamed ({cell}) {'removed' if side == 'base' else 'added'} in {parent} at {position}")
        else:
            named.setdefault((parent, str(number)), {})[side] = (cell, position)

    # an instance only in the base and one of the same name only in the ECO make one change
    for (parent, number), ends in named.items():
        if len(ends) == 2:
            (cell_base, at_base), (cell_eco, at_eco) = ends["base"], ends["eco"]
            if cell_base == cell_eco:
                cells.append(f"{number} ({cell_base}) moved in {parent} from {at_base} to {at_eco}")
            else:
                cells.append(f"{number} ({cell_base} to {cell_eco}) replaced in {parent} at {at_base}, {at_eco}")
        else:
            side, (cell, position) = next(iter(ends.items()))
            cells.append(f"{number} ({cell}) {'removed' if side == 'base' else 'added'} in {parent} at {position}")
    return sorted(cells), vias


def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between a base and an ECO layout")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", help="top cell (default: the base's only top cell)")
    parser.add_argument("--metal-only", action="store_true",
                        help="pass only if the routing alone changed and no cell but a via was placed anew")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--layer-map", action="append",
                        help="layer properties (.lyp) or technology (.lyt) to name the layers; "
                             "default: the kit's asap7.lyp and asap7.lyt")
    arguments = parser.parse_args()

    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)
    if db is None:
        raise CheckError(f"the klayout module cannot be imported: {missing_module}")
    names = read_layer_map(arguments.layer_map or kit_layer_maps())

    base = Side(arguments.base, arguments.top)
    eco = Side(arguments.eco, arguments.top or base.top.name)
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.layout.dbu} in {base.path}, {eco.layout.dbu} in {eco.path}")
    dbu = base.layout.dbu

    classes = {}
    for key, name in names.items():
        classes[key] = "back-end" if ROUTING.fullmatch(name) else "front-end"

    def label(key):
        name = names.get(key) or "unnamed"
        return f"{name} {key[0]}/{key[1]}" if key in names else f"{key[0]}/{key[1]}"

    layers, instances, changed_cells = compare(base, eco)
    cells, vias = describe_instances(instances, (base, eco), classes)
    report = []

    def say(line):
        print(line)
        report.append(line)

    # differing layers
    differing = sorted(layers)
    for key in differing:
        layer = layers[key]
        own = f", own shapes of {' '.join(sorted(layer.cells))}" if layer.cells else ""
        say(f"layer {label(key)}: {classes.get(key, 'unmapped')}, shapes only in base {layer.only_base}, "
            f"only in ECO {layer.only_eco}, xor {layer.xor * dbu * dbu:.4f} um2, "
            f"placements only in base {layer.placed_base}, only in ECO {layer.placed_eco}{own}")

    # layers outside the map that do not differ are named, so that none passes unseen
    present = set(base.layers) | set(eco.layers)
    for key in sorted(present - set(names) - set(layers)):
        say(f"note: layer {label(key)} is not in the kit's layer map and is equal in both files")

    # verdict
    listed = ", ".join(label(key) for key in differing)
    front = [label(key) for key in differing if classes.get(key) == "front-end"]
    unmapped = [label(key) for key in differing if key not in classes]
    leaves = [name for name in changed_cells
              if not base.cells[name].child_cells() and not is_via_cell(name, (base, eco), classes)]
    shown = ", ".join(cells[:3]) + (f" and {len(cells) - 3} more" if len(cells) > 3 else "")
    problems = []
    if unmapped:
        problems.append(f"layers outside the kit's layer map differ ({', '.join(unmapped)})")
    if arguments.metal_only:
        if cells:
            problems.append(f"{plural(len(cells), 'instance')} of cells differ ({shown})")
        if leaves:
            problems.append(f"cell definitions differ ({', '.join(leaves)})")
        if front:
            problems.append(f"front-end layers differ ({', '.join(front)})")
        if problems:
            verdict = f"FAIL gds_layers: not a metal-only change: {'; '.join(problems)}"
        elif differing:
            verdict = (f"PASS gds_layers: {plural(len(differing), 'layer')} differ, all back-end: {listed}; "
                       f"{plural(sum(vias.values()), 'via placement')} and no other instance differ")
        else:
            verdict = f"PASS gds_layers: no layer differs in {base.top.name} ({len(base.cells)} cells compared)"
    elif differing or instances:
        verdict = (f"FAIL gds_layers: {plural(len(differing), 'layer')} ({listed or 'none'}), "
                   f"{plural(len(cells), 'instance')} of cells and {plural(sum(vias.values()), 'via placement')} "
                   f"differ" + "".join(f"; {problem}" for problem in problems))
    else:
        verdict = f"PASS gds_layers: no layer differs in {base.top.name} ({len(base.cells)} cells compared)"
    say(verdict)

    # differing instances
    for line in cells[:LISTED_INSTANCES]:
        say(f"instance {line}")
    if len(cells) > LISTED_INSTANCES:
        say(f"instance list cut at {LISTED_INSTANCES} of {len(cells)}")
    for (parent, cell, side), number in sorted(vias.items()):
        say(f"via placements: {number} of {cell} in {parent} only in {'base' if side == 'base' else 'ECO'}")

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return verdict.startswith("PASS")


if __name__ == "__main__":
    run("gds_layers", main)
