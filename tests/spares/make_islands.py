#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# one island's spares, with input pins as the kit's LEFs give them; every island holds the same set
ISLAND = [
    ("inv", "INVx1_ASAP7_75t_R", ["A"]),
    ("inv", "INVx2_ASAP7_75t_SL", ["A"]),
    ("nand2", "NAND2xp5_ASAP7_75t_L", ["A", "B"]),
    ("nor2", "NOR2xp33_ASAP7_75t_SL", ["A", "B"]),
    ("and2", "AND2x2_ASAP7_75t_R", ["A", "B"]),
    ("or2", "OR2x2_ASAP7_75t_R", ["A", "B"]),
    ("ao21", "AO21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    ("aoi21", "AOI21xp5_ASAP7_75t_R", ["A1", "A2", "B"]),
    ("oai21", "OAI21xp5_ASAP7_75t_R", ["A1", "A2", "B"]),
    ("aoi22", "AOI22xp5_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("oai22", "OAI22xp5_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("xor2", "XOR2xp5_ASAP7_75t_R", ["A", "B"]),
    ("buf", "BUFx2_ASAP7_75t_R", ["A"]),
    ("delay", "HB1xp67_ASAP7_75t_R", ["A"]),
]
# island centres as fractions of the die
PLACES = [(0.25, 0.25), (0.75, 0.75)]
# ten sites a slot, wider than any cell above
SLOT = 10
PER_ROW = 8


class Def:
    def __init__(self, path):
        self.lines = Path(path).read_text().split("\n")
        self.sections = {}
        for name in ("COMPONENTS", "NETS"):
            start = next(i for i, line in enumerate(self.lines) if line.startswith(f"{name} "))
            end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith(f"END {name}"))
            statements, current = [], []
            for line in self.lines[start + 1:end]:
                current.append(line)
                if line.rstrip().endswith(";"):
                    statements.append("\n".join(current))
                    current = []
            self.sections[name] = (start, end, statements)
        self.components = self.sections["COMPONENTS"][2]
        self.nets = {}
        for statement in self.sections["NETS"][2]:
            name = statement.split()[1]
            pins, rest = split_net(statement)
            self.nets[name] = [pins, rest]
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(self.lines), re.M)
        self.die = tuple(map(int, die.groups()))
        self.rows = [(int(x), int(y), orientation, int(count), int(step)) for x, y, orientation, count, step in
                     re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", "\n".join(self.lines),
                                re.M)]

    def strip_spares(self):
        self.components = [s for s in self.components if not s.split()[1].startswith("spare_")]
        for name in list(self.nets):
            if re.fullmatch(r"spare_\d\d_(hi|lo)", name):
                del self.nets[name]
            else:
                self.nets[name][0] = [(i, p) for i, p in self.nets[name][0] if not i.startswith("spare_")]

    def add_island(self, island, fraction):
        x0, y0, x1, y1 = self.die
        want_x, want_y = x0 + fraction[0] * (x1 - x0), y0 + fraction[1] * (y1 - y0)
        rows = sorted(self.rows, key=lambda row: abs(row[1] - want_y))[:2]
        rows.sort(key=lambda row: row[1])
        cells = [(f"spare_{island}_tiehi", "TIEHIx1_ASAP7_75t_R", []),
                 (f"spare_{island}_tielo", "TIELOx1_ASAP7_75t_R", [])]
        index = {}
        for kind, master, inputs in ISLAND:
            index[kind] = index.get(kind, -1) + 1
            cells.append((f"spare_{island}_{kind}_{index[kind]}", master, inputs))
        low = [(f"spare_{island}_tielo", "L")]
        for number, (name, master, inputs) in enumerate(cells):
            row_x, row_y, orientation, _, step = rows[number // PER_ROW]
            first = row_x + round((want_x - row_x) / step) * step - (PER_ROW // 2) * SLOT * step
            x = first + (number % PER_ROW) * SLOT * step
            self.components.append(f"    - {name} {master} + SOURCE DIST + PLACED ( {x} {row_y} ) {orientation} ;")
            low += [(name, pin) for pin in inputs]
        self.nets[f"spare_{island}_hi"] = [[(f"spare_{island}_tiehi", "H")], " + USE SIGNAL ;"]
        self.nets[f"spare_{island}_lo"] = [low, " + USE SIGNAL ;"]

    def move(self, instance, pin, net):
        for pins, _ in self.nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))
        if net not in self.nets:
            self.nets[net] = [[], " + USE SIGNAL ;"]
        self.nets[net][0].append((instance, pin))

    def drop(self, instance):
        self.components = [s for s in self.components if s.split()[1] != instance]
        for pins, _ in self.nets.values():
            pins[:] = [(i, p) for i, p in pins if i != instance]

    def write(self, path):
        start, end, _ = self.sections["COMPONENTS"]
        net_start, net_end, _ = self.sections["NETS"]
        nets = [f"    - {name}" + "".join(f" ( {i} {p} )" for i, p in pins) + rest
                for name, (pins, rest) in self.nets.items()]
        lines = (self.lines[:start] + [f"COMPONENTS {len(self.components)} ;"] + self.components +
                 self.lines[end:net_start] + [f"NETS {len(nets)} ;"] + nets + self.lines[net_end:])
        Path(path).write_text("\n".join(lines))

    def copy(self):
        other = Def.__new__(Def)
        other.__dict__.update(self.__dict__)
        other.components = list(self.components)
        other.nets = {name: [list(pins), rest] for name, (pins, rest) in self.nets.items()}
        return other


def split_net(statement):
    # pins come before the first + (or the closing ;), the rest is kept as it stands
    cut = statement.find(" +")
    if cut < 0:
        cut = statement.rindex(";")
    return re.findall(r"\( (\S+) (\S+) \)", statement[:cut]), " " + statement[cut:].lstrip()


def main():
    parser = argparse.ArgumentParser(description="copies of a placed DEF with two spare islands, good and bad")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out", help="folder for the copies")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    design = Def(arguments.def_file)
    design.strip_spares()
    design.write(out / "bare.def")
    for number, fraction in enumerate(PLACES):
        design.add_island(f"{number:02d}", fraction)
    design.write(out / "good.def")

    # a signal net with a driver and loads, and an inverter whose input the spares can take over
    signal = next(name for name, (pins, rest) in design.nets.items()
                  if len(pins) >= 3 and not name.startswith("spare_") and "CLOCK" not in rest
                  and all(i != "PIN" for i, _ in pins))
    load = next(s.split()[1] for s in design.components if re.match(r"INVx\d+_ASAP7_75t_", s.split()[2])
                and not s.split()[1].startswith("spare_"))

    bad = design.copy()
    bad.move("spare_00_nand2_0", "A", signal)
    bad.write(out / "signal_input.def")

    bad = design.copy()
    bad.move(load, "A", "spare_test_out")
    bad.move("spare_01_inv_0", "Y", "spare_test_out")
    bad.write(out / "output_driven.def")

    bad = design.copy()
    bad.drop("spare_01_tielo")
    bad.write(out / "no_tielo.def")

    # an ECO on island 00: the nand2 gates the signal net into the inverter's input
    eco = design.copy()
    eco.move("spare_00_nand2_0", "A", signal)
    eco.move("spare_00_nand2_0", "B", "spare_00_hi")
    eco.move(load, "A", "eco_spare_out")
    eco.move("spare_00_nand2_0", "Y", "eco_spare_out")
    eco.write(out / "eco.def")

    cross = eco.copy()
    cross.move("spare_00_nand2_0", "B", "spare_01_hi")
    cross.write(out / "eco_cross.def")

    (out / "fixture.txt").write_text(f"signal net {signal}\ninverter {load}\n")
    print(f"make_islands: two islands of {len(ISLAND)} spares added to {arguments.def_file}; signal net {signal}, "
          f"inverter {load}; copies in {out}")


if __name__ == "__main__":
    sys.exit(main())
