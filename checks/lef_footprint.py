#!/usr/bin/env python3
"""Compares the footprint of two LEF abstracts of one macro: its class, size, symmetry and every pin with its
direction, use, layers and shapes. Obstructions are not compared. Exit 0 if they are equal, 1 with each
difference printed, 2 if a file cannot be read."""

import argparse
import sys


class LefError(Exception):
    pass


def read_macro(path, name):
    """Returns the footprint of macro NAME in the LEF at PATH as a dict."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    footprint = None
    pins = {}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if footprint is None:
            if keyword == "MACRO" and len(words) > 1 and words[1] == name:
                footprint = {"CLASS": None, "SIZE": None, "SYMMETRY": None}
            continue
        if keyword == "END" and len(words) > 1 and words[1] == name:
            break
        if pin is not None:
            if keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][keyword] = " ".join(words[1:])
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{path}:{number}: RECT of pin {pin} before any LAYER")
                pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif keyword in ("PORT", "END"):
                pass
            else:
                raise LefError(f"{path}:{number}: unread line in pin {pin}: {line.strip()}")
        elif section == "OBS":
            if keyword == "END" and len(words) == 1:
                section = None
        elif keyword == "PIN":
            pin = words[1]
            layer = None
            pins[pin] = {"shapes": []}
        elif keyword == "OBS":
            section = "OBS"
        elif keyword in ("CLASS", "SYMMETRY"):
            footprint[keyword] = " ".join(words[1:])
        elif keyword == "SIZE":
            footprint["SIZE"] = (round(float(words[1]), 4), round(float(words[3]), 4))
        elif keyword in ("FOREIGN", "ORIGIN", "SITE", "PROPERTY"):
            footprint[keyword] = " ".join(words[1:])
        else:
            raise LefError(f"{path}:{number}: unread line in macro {name}: {line.strip()}")
    else:
        if footprint is None:
            raise LefError(f"{path}: no macro {name}")
        raise LefError(f"{path}: macro {name} has no END")
    for entry in pins.values():
        entry["shapes"].sort()
    footprint["pins"] = pins
    return footprint


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="the released abstract")
    parser.add_argument("other", help="the abstract that must have the same footprint")
    parser.add_argument("--macro", required=True, help="the macro's name")
    parser.add_argument("--supply-subset", action="store_true",
                        help="supply pins (USE POWER or GROUND) may lose shapes but gain none, for a top whose "
                             "macros cover rows whose rails the other abstract shows at its edge")
    arguments = parser.parse_args()
    try:
        released = read_macro(arguments.released, arguments.macro)
        other = read_macro(arguments.other, arguments.macro)
    except LefError as error:
        print(f"FAIL lef_footprint: {error}")
        return 2

    differences = []
    for key in sorted(set(released) | set(other)):
        if key != "pins" and released.get(key) != other.get(key):
            differences.append(f"{key} {released.get(key)} against {other.get(key)}")
    for pin in sorted(set(released["pins"]) - set(other["pins"])):
        differences.append(f"pin {pin} missing")
    for pin in sorted(set(other["pins"]) - set(released["pins"])):
        differences.append(f"pin {pin} added")
    notes = []
    for pin in sorted(set(released["pins"]) & set(other["pins"])):
        old = released["pins"][pin]
        new = other["pins"][pin]
        supply = old.get("USE") in ("POWER", "GROUND") and new.get("USE") == old.get("USE")
        if arguments.supply_subset and supply:
            same_kind = {key: value for key, value in old.items() if key != "shapes"} == \
                {key: value for key, value in new.items() if key != "shapes"}
            added = sorted(set(new["shapes"]) - set(old["shapes"]))
            lost = sorted(set(old["shapes"]) - set(new["shapes"]))
            if not same_kind or added:
                differences.append(f"supply pin {pin}: {len(added)} shapes added, first {added[:3]}")
            elif lost:
                low = min(shape[1][1] for shape in lost)
                high = max(shape[1][3] for shape in lost)
                notes.append(f"supply pin {pin}: {len(lost)} of {len(old['shapes'])} shapes lost, "
                             f"layers {sorted({shape[0] for shape in lost})}, y {low} to {high} um")
        elif old != new:
            differences.append(f"pin {pin} {old} against {new}")

    pins = len(released["pins"])
    shapes = sum(len(entry["shapes"]) for entry in released["pins"].values())
    print(f"lef_footprint: {arguments.macro} {released['SIZE'][0]} x {released['SIZE'][1]} um, {pins} pins with "
          f"{shapes} shapes in {arguments.released}")
    for line in notes:
        print(f"  {line}")
    if differences:
        for line in differences[:20]:
            print(f"  {line}")
        print(f"FAIL lef_footprint: {arguments.other} differs from {arguments.released} in {len(differences)} places")
        return 1
    print(f"PASS lef_footprint: {arguments.other} has the footprint and pins of {arguments.released}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
