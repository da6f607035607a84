#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="instances of a master and widths of ports in a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instances", nargs=2, action="append", default=[], metavar=("MASTER", "COUNT"))
    parser.add_argument("--port", nargs=2, action="append", default=[], metavar=("NAME", "WIDTH"))
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(arguments.top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        print(f"FAIL netlist shape: no module {arguments.top} in {arguments.netlist}")
        return 1
    body = module.group(1)
    failed = []
    for master, count in arguments.instances:
        found = len(re.findall(rf"^\s*{re.escape(master)}\s+\S+\s*\(", body, re.M))
        ok = found == int(count)
        print(f"{'PASS' if ok else 'FAIL'} netlist shape: {found} instances of {master}, {count} expected")
        failed += [] if ok else [master]
    for name, width in arguments.port:
        match = re.search(rf"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*{re.escape(name)}\s*;", body, re.M)
        found = 0 if not match else (abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1)
        ok = found == int(width)
        print(f"{'PASS' if ok else 'FAIL'} netlist shape: port {name} {found} bits wide, {width} expected")
        failed += [] if ok else [name]
    print(f"{'FAIL' if failed else 'PASS'}: netlist shape of {arguments.top} in {arguments.netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
