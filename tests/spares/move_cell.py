#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy of a DEF with one component placed elsewhere")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--cell", required=True, help="component name as the DEF writes it")
    parser.add_argument("--at", nargs=2, type=int, required=True, metavar=("X", "Y"), help="DEF units")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    pattern = re.compile(rf"^(\s*-\s+{re.escape(arguments.cell)}\s+\S+\s+\+\s+PLACED\s+\()\s*-?\d+\s+-?\d+\s*\)", re.M)
    text, count = pattern.subn(rf"\g<1> {arguments.at[0]} {arguments.at[1]} )", text)
    if count != 1:
        sys.exit(f"move_cell: {arguments.cell} is placed {count} times in {arguments.def_file}")
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
