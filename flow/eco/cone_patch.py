#!/usr/bin/env python3
"""Functional patch for a routed netlist.

The fan-in cones of the new registers and of the changed outputs are taken from the resynthesized netlist and
cut wherever a net of the routed netlist is proved to carry the same function, so that only the logic that the
routed design lacks is copied. The patch is written as Tcl lists for the layout's ECO stage.
"""
import argparse
import hashlib
import re
import subprocess
import sys
import tempfile
from fnmatch import fnmatchcase
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import netlist  # noqa: E402

WORDS = 64
BIASES = (0.5, 0.9, 0.1, 0.75, 0.25, 0.97, 0.03)


# liberty functions as trees: ("var", name), ("const", 0 or 1), ("not", a), (op, a, b) with op in and, or, xor
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise netlist.CheckError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise netlist.CheckError(f"cannot parse function {text}")
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else numpy.zeros_like(ones)
    if kind == "not":
        return ~evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


class Logic:
    """The combinational logic of one netlist, with registers, macros, latches and ports as its inputs."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.trees = {}

    def driver(self, net):
        return self.design.drivers.get(net)

    def leaf(self, net):
        # the name under which a net is an input of the logic, or None where a gate drives it
        driver = self.driver(net)
        if driver is None:
            return f"undriven {net}"
        instance, pin = driver
        if instance is None:
            return f"port {pin}"
        cell = self.design.cells[instance]
        if netlist.PHYSICAL_ONLY.match(cell) or cell not in self.library.cells:
            return f"pin {instance}/{pin}"
        entry = self.library.cell(cell)
        if entry.kind not in ("logic", "buffer", "inverter") or pin not in entry.functions:
            return f"pin {instance}/{pin}"
        return None

    def tree(self, instance, pin):
        cell = self.design.cells[instance]
        key = (cell, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.library.cell(cell).functions[pin])
        return self.trees[key]

    def inputs(self, instance):
        entry = self.library.cell(self.design.cells[instance])
        return {pin: self.design.pins[instance].get(pin) for pin in entry.inputs()}


def leaf_values(key, count):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    batches = []
    for bias in BIASES:
        chosen = bias if generator.random() < 0.5 else 0.5
        bits = generator.random((count, 64)) < chosen
        batches.append(numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(count))
    return numpy.concatenate(batches)


class Simulation:
    def __init__(self, logic):
        self.logic = logic
        self.values = {}
        self.ones = numpy.full(WORDS * len(BIASES), numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.logic.leaf(current)
            if key is not None:
                self.values[current] = leaf_values(key, WORDS)
                stack.pop()
                continue
            instance, pin = self.logic.driver(current)
            inputs = self.logic.inputs(instance)
            waiting = [name for name in inputs.values() if name is not None and name not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            values = {}
            for name, value in inputs.items():
                if value is None:
                    raise netlist.CheckError(f"{instance}/{name} is not connected")
                values[name] = self.values[value]
            self.values[current] = evaluate(self.logic.tree(instance, pin), values, self.ones)
            stack.pop()
        return self.values[net]


def smt_cone(logic, net, prefix, lines, leaves, done):
    # define-fun for every net of the cone, named prefix + index; returns the name of the net's definition
    stack = [net]
    while stack:
        current = stack[-1]
        if current in done:
            stack.pop()
            continue
        key = logic.leaf(current)
        if key is not None:
            symbol = leaves.setdefault(key, f"leaf{len(leaves)}")
            done[current] = symbol
            stack.pop()
            continue
        instance, pin = logic.driver(current)
        inputs = logic.inputs(instance)
        waiting = [name for name in inputs.values() if name not in done]
        if waiting:
            stack.extend(waiting)
            continue
        symbol = f"{prefix}{len(done)}"
        names = {name: done[value] for name, value in inputs.items()}
        lines.append(f"(define-fun {symbol} () Bool {smt(logic.tree(instance, pin), names)})")
        done[current] = symbol
        stack.pop()
    return done[net]


def prove_equal(new_logic, new_net, old_logic, old_net):
    lines = []
    leaves = {}
    new_symbol = smt_cone(new_logic, new_net, "n", lines, leaves, {})
    old_symbol = smt_cone(old_logic, old_net, "o", lines, leaves, {})
    declarations = [f"(declare-const {symbol} Bool)" for symbol in leaves.values()]
    query = "\n".join(declarations + lines + [f"(assert (distinct {new_symbol} {old_symbol}))", "(check-sat)", ""])
    with tempfile.NamedTemporaryFile("w", suffix=".smt2") as handle:
        handle.write(query)
        handle.flush()
        answer = subprocess.run(["z3", "-T:60", handle.name], capture_output=True, text=True).stdout.strip()
    if answer not in ("sat", "unsat"):
        raise netlist.CheckError(f"the solver gave no answer for {new_net} against {old_net}: {answer}")
    return answer == "unsat"


def behind_input_buffers(design, library, net):
    # an input port's net as its buffers pass it on, so that the port keeps its single load
    while True:
        loads = [(instance, pin) for instance, pin in design.net_pins[net] if design.drivers.get(net) != (instance, pin)]
        if len(loads) != 1:
            return net
        instance, _ = loads[0]
        if library.cell(design.cells[instance]).kind != "buffer":
            return net
        net = design.pins[instance][library.cell(design.cells[instance]).outputs()[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", default=[], help="pattern of a new register")
    parser.add_argument("--output", action="append", default=[], help="an output port whose function changed")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = netlist.read_libraries(arguments.liberty)
    new = netlist.read_verilog(arguments.new).resolve(library)
    old = netlist.read_verilog(arguments.old).resolve(library)
    new_logic = Logic(new, library)
    old_logic = Logic(old, library)

    registers = sorted(name for name in new.cells
                       if any(fnmatchcase(name, pattern) for pattern in arguments.register))
    if not registers:
        raise netlist.CheckError(f"no register matches {arguments.register}")
    for name in registers:
        if name in old.cells:
            raise netlist.CheckError(f"{name} is in the routed netlist already")
        if library.cell(new.cells[name]).kind != "flop":
            raise netlist.CheckError(f"{name} is not a flip-flop")
    for port in arguments.output:
        if new.ports.get(port) != "output" or old.ports.get(port) != "output":
            raise netlist.CheckError(f"{port} is not an output of both netlists")

    # the roots: each new register's D, and each changed output, whose routed net is the one that its old
    # logic drives behind the output buffers
    roots = {new.pins[name]["D"]: None for name in registers}
    replaced = {}
    for port in arguments.output:
        net = old.port_nets[port]
        while True:
            instance, pin = old.drivers[net]
            if old_logic.leaf(net) is not None or library.cell(old.cells[instance]).kind != "buffer":
                break
            net = old_logic.inputs(instance)["A"]
        roots[new.port_nets[port]] = net
        replaced[port] = net

    # routed nets by signature, gates only; registers and ports are matched by name
    old_simulation = Simulation(old_logic)
    new_simulation = Simulation(new_logic)
    signatures = {}
    for net in old.net_pins:
        if old_logic.leaf(net) is None and old.drivers.get(net):
            signature = old_simulation.net(net).tobytes()
            signatures.setdefault(signature, []).append(net)

    def preference(net):
        instance, _ = old.drivers[net]
        kind = library.cell(old.cells[instance]).kind
        return (kind == "buffer", len(old.net_pins[net]), net)

    # a cut wherever a proved routed net exists, from the roots down
    new_cells = []
    cuts = {}
    names = {}
    proofs = 0
    stack = list(roots)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        key = new_logic.leaf(net)
        if key is not None:
            if key.startswith("port "):
                cuts[net] = behind_input_buffers(old, library, old.port_nets[key[5:]])
            elif key.startswith("pin "):
                instance, pin = key[4:].rsplit("/", 1)
                if instance in registers:
                    continue
                if instance not in old.pins or pin not in old.pins[instance]:
                    raise netlist.CheckError(f"{instance}/{pin} of the new netlist is not in the routed one")
                cuts[net] = old.pins[instance][pin]
            else:
                raise netlist.CheckError(f"{key} feeds the patch")
            continue
        if net not in roots:
            signature = new_simulation.net(net).tobytes()
            found = None
            for candidate in sorted(signatures.get(signature, []), key=preference)[:6]:
                proofs += 1
                if prove_equal(new_logic, net, old_logic, candidate):
                    found = candidate
                    break
            if found is not None:
                cuts[net] = found
                continue
        instance, _ = new.drivers[net]
        new_cells.append(instance)
        stack.extend(new_logic.inputs(instance).values())

    # the copied gates and the nets between them, under new names
    for net in visited:
        if net in cuts:
            names[net] = cuts[net]
        elif roots.get(net):
            names[net] = roots[net]
    count = 0
    for instance in new_cells:
        for pin, net in new.pins[instance].items():
            if net not in names:
                names[net] = f"{arguments.prefix}_net_{count}"
                count += 1
    for name in registers:
        qn = new.pins[name]["QN"]
        if qn not in names:
            names[qn] = f"{arguments.prefix}_net_{count}"
            count += 1

    lines = [f"# generated by flow/eco/cone_patch.py from {arguments.new} and {arguments.old}",
             f"# {len(new_cells)} gates copied, {len(cuts)} cuts on routed nets, {proofs} proofs", "set eco_gates {"]
    for index, instance in enumerate(sorted(new_cells, key=lambda name: new.cells[name])):
        pins = " ".join(f"{pin} {{{names[net]}}}" for pin, net in sorted(new.pins[instance].items()))
        lines.append(f"  {{{arguments.prefix}_{index} {new.cells[instance]} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in registers:
        pins = " ".join(f"{pin} {{{names[net]}}}" for pin, net in sorted(new.pins[name].items())
                        if pin in ("D", "QN"))
        lines.append(f"  {{{{{name}}} {new.cells[name]} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_replaced {")
    for port, net in replaced.items():
        lines.append(f"  {{{port}}} {{{net}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"cone_patch: {len(new_cells)} gates copied, {len(registers)} registers added, {len(cuts)} cuts, "
          f"{proofs} proofs, outputs replaced: {' '.join(replaced) or 'none'}")
    return True


if __name__ == "__main__":
    netlist.run("cone_patch", main)
