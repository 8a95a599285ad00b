#!/usr/bin/env python3
"""Bad copies of the hand-off views: a LEF with one pin moved, or a Liberty model with one check changed."""

import argparse
import re
import sys


def move_pin(lines, pin, dx):
    inside = False
    moved = 0
    for line in lines:
        if line.strip() == f"PIN {pin}":
            inside = True
        elif line.strip() == f"END {pin}":
            inside = False
        match = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
        if inside and match:
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            line = f"{match.group(1)}{x1 + dx:.3f} {y1:.3f} {x2 + dx:.3f} {y2:.3f}{match.group(6)}\n"
            moved += 1
        yield line
    if not moved:
        raise SystemExit(f"no shape of pin {pin}")
    print(f"moved {moved} shapes of pin {pin} by {dx} um")


def change_check(lines, pin, timing_type, add):
    depth = 0
    pin_depth = None
    timing_depth = None
    timing_lines = []
    changed = 0
    for line in lines:
        if pin_depth is None and re.match(rf'^\s*pin\("?{re.escape(pin)}"?\)\s*{{', line):
            pin_depth = depth
        if pin_depth is not None and timing_depth is None and re.match(r"^\s*timing\(\)\s*{", line):
            timing_depth = depth
            timing_lines = []
        depth += line.count("{") - line.count("}")
        if timing_depth is not None:
            timing_lines.append(line)
            if depth == timing_depth:
                text = "".join(timing_lines)
                if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text):
                    text = re.sub(r'values\((.*?)\);', lambda match: shift_values(match.group(1), add), text, flags=re.S)
                    changed += 1
                yield text
                timing_depth = None
            continue
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
        yield line
    if not changed:
        raise SystemExit(f"no {timing_type} check at pin {pin}")
    print(f"added {add} ps to the {timing_type} check of pin {pin}")


def shift_values(text, add):
    return "values(" + re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda match: f"{float(match.group(0)) + add:.2f}", text) + ");"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--pin", required=True)
    lef.add_argument("--dx", type=float, required=True)
    lef.add_argument("source")
    lef.add_argument("target")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--timing-type", required=True)
    liberty.add_argument("--add", type=float, required=True)
    liberty.add_argument("source")
    liberty.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    if args.command == "lef":
        output = list(move_pin(lines, args.pin, args.dx))
    else:
        output = list(change_check(lines, args.pin, args.timing_type, args.add))
    with open(args.target, "w") as handle:
        handle.writelines(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
