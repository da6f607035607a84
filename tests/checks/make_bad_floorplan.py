#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_floorplan import read_def

# the top pin that goes to the opposite edge
MOVED_PIN = "in_valid"


def unescape(name):
    return name.replace("\\", "")


class DefText:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.nets, self.pins = {}, {}
        section = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if words[:1] in (["NETS"], ["PINS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "NETS" and words[:1] == ["-"]:
                self.nets[unescape(words[1])] = number
            elif section == "PINS" and words[:1] == ["-"]:
                self.pins[unescape(words[1])] = number

    def statement(self, start):
        end = start
        while not self.lines[end].rstrip().endswith(";"):
            end += 1
        return range(start, end + 1)

    def disconnect(self, instance, term, net):
        for number in self.statement(self.nets[net]):
            terms = self.lines[number].split(" + ")[0]
            for match in re.finditer(r" \( (\S+) (\S+) \)", terms):
                if unescape(match.group(1)) == instance and match.group(2) == term:
                    self.lines[number] = self.lines[number].replace(match.group(0), "", 1)
                    return match.group(0)
            if terms != self.lines[number]:
                break
        raise SystemExit(f"make_bad_floorplan: {instance} {term} is not on net {net}")

    def connect(self, connection, net):
        start = self.nets[net]
        name = self.lines[start].split()[1]
        self.lines[start] = self.lines[start].replace(f"- {name} ", f"- {name}{connection} ", 1)

    def mirror_pin(self, pin):
        die = next(line for line in self.lines if line.startswith("DIEAREA"))
        west, _, east, _ = map(int, re.search(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", die).groups())
        for number in self.statement(self.pins[pin]):
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", self.lines[number])
            if match:
                x = west + east - int(match.group(2))
                self.lines[number] = self.lines[number].replace(
                    match.group(0), f"+ {match.group(1)} ( {x} {match.group(3)} )", 1)
                return int(match.group(2)), x
        raise SystemExit(f"make_bad_floorplan: pin {pin} is not placed")

    def write(self, path):
        open(path, "w").write("\n".join(self.lines))


def main():
    parser = argparse.ArgumentParser(description="copies of the routed top DEF with a bypassed lockup and a pin on "
                                                 "the wrong edge")
    parser.add_argument("design", help="routed DEF of gokarna_dm")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    design = read_def(arguments.design)
    components = design["components"]
    sinks, nets = {}, {}
    for net, terms in design["nets"].items():
        for inst, term in terms:
            sinks.setdefault(net, []).append((inst, term))
            nets[(inst, term)] = net
    os.makedirs(arguments.out_dir, exist_ok=True)

    # the first lockup that hands the chain over to a flop of the top, found through the buffers after its Q
    bypassed = None
    for lockup in sorted(name for name, component in components.items() if component["master"].startswith("DLL")):
        queue = [nets[(lockup, "Q")]]
        while queue and bypassed is None:
            for inst, term in sinks.get(queue.pop(0), []):
                master = components.get(inst, {}).get("master", "")
                if master.startswith("SDFH") and term == "SI":
                    bypassed = (lockup, inst)
                elif master.startswith(("BUF", "HB", "INV")) and term == "A" and (inst, "Y") in nets:
                    queue.append(nets[(inst, "Y")])
        if bypassed:
            break
    if bypassed is None:
        raise SystemExit(f"make_bad_floorplan: no lockup of {arguments.design} drives a flop")

    # that flop's SI moves to the net at the lockup's D, and the lockup's D is left open
    lockup, flop = bypassed
    text = DefText(arguments.design)
    data = nets[(lockup, "D")]
    text.disconnect(lockup, "D", data)
    text.connect(text.disconnect(flop, "SI", nets[(flop, "SI")]), data)
    text.write(os.path.join(arguments.out_dir, "top_lockup_bypass.def"))

    # one pin mirrored to the opposite edge of the die
    text = DefText(arguments.design)
    was, now = text.mirror_pin(MOVED_PIN)
    text.write(os.path.join(arguments.out_dir, "top_pin_side.def"))
    print(f"make_bad_floorplan: top_lockup_bypass.def ({flop}/SI moved to net {data} ahead of {lockup}) and "
          f"top_pin_side.def ({MOVED_PIN} moved from x {was} to {now}) in {arguments.out_dir}")


if __name__ == "__main__":
    main()
