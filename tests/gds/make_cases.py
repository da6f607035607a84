#!/usr/bin/env python3
"""Writes the cases of checks/gds_layers.py, each a routed top GDS with one change."""

import os
import re
import sys

import klayout.db as db

SITE_UM = 0.054

# a buffer or inverter of the top, so that the case shows a plain logic cell
LOGIC_CELL = re.compile(r"(INV|BUF)x\d+\w*_ASAP7_75t_[A-Z]+")
PLAIN_NAME = re.compile(r"[A-Za-z0-9_.]+")


def read(path):
    layout = db.Layout()
    layout.read(path)
    (top,) = layout.top_cells()
    return layout, top


def um(layout, value):
    return round(value / layout.dbu)


def main():
    base, out = sys.argv[1:3]
    os.makedirs(out, exist_ok=True)

    # equal content, written anew
    layout, top = read(base)
    layout.write(os.path.join(out, "same.gds"))

    # one buffer or inverter one site to the right
    candidates = []
    for instance in top.each_inst():
        name = instance.property(1)
        if LOGIC_CELL.fullmatch(instance.cell.name) and name and PLAIN_NAME.fullmatch(str(name)):
            candidates.append((str(name), instance))
    if not candidates:
        sys.exit(f"no buffer or inverter with a plain name in {base}")
    name, instance = min(candidates, key=lambda entry: entry[0])
    moved_cell = instance.cell.name
    instance.transform(db.Trans(um(layout, SITE_UM), 0))
    layout.write(os.path.join(out, "moved.gds"))
    with open(os.path.join(out, "moved.name"), "w") as handle:
        handle.write(name + "\n")
    print(f"moved {name} ({moved_cell}) by {SITE_UM} um")

    # an M3 wire that ends on a V2 cut, both drawn in the top
    layout, top = read(base)
    x = um(layout, 12.0)
    width = um(layout, 0.072)
    top.shapes(layout.layer(30, 0)).insert(db.Box(x, um(layout, 60.0), x + width, um(layout, 64.0)))
    top.shapes(layout.layer(25, 0)).insert(db.Box(x, um(layout, 64.0) - width, x + width, um(layout, 64.0)))
    layout.write(os.path.join(out, "routed.gds"))

    # a via as the router writes it, an instance of a via cell
    layout, top = read(base)
    via = layout.cell("VIA_VIA23")
    if via is None:
        sys.exit(f"no cell VIA_VIA23 in {base}")
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(um(layout, 12.0), um(layout, 62.0))))
    layout.write(os.path.join(out, "via.gds"))

    # the inverter's own M1 redrawn, which no metal-only change may do
    layout, top = read(base)
    cell = layout.cell(moved_cell)
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, width, width))
    layout.write(os.path.join(out, "redrawn.gds"))

    # a shape on a layer that the kit's map does not name
    layout, top = read(base)
    top.shapes(layout.layer(63, 0)).insert(db.Box(x, um(layout, 60.0), x + width, um(layout, 64.0)))
    layout.write(os.path.join(out, "unmapped.gds"))

    # the first half of the file
    with open(base, "rb") as handle:
        data = handle.read()
    with open(os.path.join(out, "truncated.gds"), "wb") as handle:
        handle.write(data[: len(data) // 2])


if __name__ == "__main__":
    main()
