#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output port to turn into a wire")
    parser.add_argument("--drop-cell", action="append", default=[], help="a cell without pins to leave out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_netlist: module {args.top} not found in {args.netlist}")

    # Drop the ports from the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"eqcheck_netlist: {args.netlist} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    start, end = header.span(1)
    body = text[end:]

    # Turn their declarations into wires
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"eqcheck_netlist: no output declaration of {port} in {args.netlist}")

    # Leave out the instances of cells without pins, such as tap cells
    dropped = 0
    for cell in args.drop_cell:
        instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
        body, count = instance.subn("", body)
        dropped += count
    if re.search(r"^\s*(?:" + "|".join(map(re.escape, args.drop_cell or ["(?!)"])) + r")\s", body, re.M):
        sys.exit(f"eqcheck_netlist: an instance of {' '.join(args.drop_cell)} has connections in {args.netlist}")

    with open(args.copy, "w") as out:
        out.write(text[:start] + ",\n    ".join(kept) + body)
    print(f"eqcheck_netlist: {args.copy} without {' '.join(args.port) or 'any port'} and {dropped} cells without pins")


if __name__ == "__main__":
    main()
