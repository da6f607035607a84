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
    for pin in sorted(set(released["pins"]) & set(other["pins"])):
        if released["pins"][pin] != other["pins"][pin]:
            differences.append(f"pin {pin} {released['pins'][pin]} against {other['pins'][pin]}")

    pins = len(released["pins"])
    shapes = sum(len(entry["shapes"]) for entry in released["pins"].values())
    print(f"lef_footprint: {arguments.macro} {released['SIZE'][0]} x {released['SIZE'][1]} um, {pins} pins with "
          f"{shapes} shapes in {arguments.released}")
    if differences:
        for line in differences[:20]:
            print(f"  {line}")
        print(f"FAIL lef_footprint: {arguments.other} differs from {arguments.released} in {len(differences)} places")
        return 1
    print(f"PASS lef_footprint: {arguments.other} has the footprint and pins of {arguments.released}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
