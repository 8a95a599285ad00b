#!/usr/bin/env python3
"""Hand-off views against the layout they were written from."""

import argparse
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")
OBSTRUCTION_LAYERS = tuple(f"M{number}" for number in range(1, 8))
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


class ViewError(Exception):
    pass


def statements(lines):
    """DEF statements of a section, each ending at its semicolon."""
    text = ""
    for line in lines:
        text += " " + line.strip()
        while ";" in text:
            entry, text = text.split(";", 1)
            if entry.strip():
                yield entry.split()
    if text.strip():
        raise ViewError(f"unfinished statement: {text.strip()[:80]}")


def def_sections(path, names):
    """Lines of the named DEF sections, and the die area and units."""
    sections = {name: [] for name in names}
    header = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current:
                if words[:2] == ["END", current]:
                    current = None
                else:
                    sections[current].append(line)
                continue
            if words[0] in sections:
                current = words[0]
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ViewError(f"DIEAREA is not a rectangle: {line.strip()}")
                header["die"] = tuple(numbers)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["units"] = int(words[3])
    for name, lines in sections.items():
        if not lines:
            raise ViewError(f"{path} has no {name} section")
    for key in ("die", "units"):
        if key not in header:
            raise ViewError(f"{path} has no {'DIEAREA' if key == 'die' else 'UNITS'}")
    return header, sections


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turn(x, y) for x, y in corners]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def_pins(lines):
    """{pin: {"net", "direction", "use", "shapes": set of (layer, rect)}} from the PINS section."""
    pins = {}
    for words in statements(lines):
        if words[0] != "-":
            raise ViewError(f"unreadable pin: {' '.join(words[:8])}")
        name = words[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": set()}
        ports = [{"shapes": [], "at": None}]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ViewError(f"pin {name}: unexpected {words[index]}")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["at"]:
                    ports.append({"shapes": [], "at": None})
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                numbers = words[index + 3:index + 11]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    raise ViewError(f"pin {name}: unreadable shape on {layer}")
                rect = (int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6]))
                ports[-1]["shapes"].append((layer, rect))
                index += 11
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                ports[-1]["at"] = (x, y, orientation)
                index += 7
            else:
                raise ViewError(f"pin {name}: unexpected + {keyword}")
        for port in ports:
            if port["at"] is None:
                raise ViewError(f"pin {name} is not placed")
            x, y, orientation = port["at"]
            for layer, rect in port["shapes"]:
                x1, y1, x2, y2 = orient(rect, orientation)
                pin["shapes"].add((layer, (x + x1, y + y1, x + x2, y + y2)))
        pins[name] = pin
    return pins


def read_def_straps(lines, layers):
    """{net: set of (layer, rect)} of the special wiring on the given layers, vias left out."""
    straps = {}
    for words in statements(lines):
        if words[0] != "-":
            raise ViewError(f"unreadable special net: {' '.join(words[:8])}")
        net = words[1]
        shapes = straps.setdefault(net, set())
        index = 2
        while index < len(words) and words[index] == "(":
            index += 4
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "USE":
                index += 3
                continue
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER") or words[index] == "NEW":
                index += 2 if words[index] == "+" else 1
                layer, width = words[index], int(words[index + 1])
                index += 2
                while words[index] == "+":
                    if words[index + 1] not in ("SHAPE", "MASK"):
                        raise ViewError(f"{net}: unexpected + {words[index + 1]} on {layer}")
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) != 2:
                        raise ViewError(f"{net}: point with an extension on {layer}")
                    last = points[-1] if points else (None, None)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = end + 1
                if index < len(words) and words[index] not in ("NEW", "+"):
                    if len(points) != 1:
                        raise ViewError(f"{net}: via {words[index]} after a path on {layer}")
                    index += 1
                    continue
                if layer not in layers:
                    continue
                half = width // 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if y1 == y2:
                        shapes.add((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                    elif x1 == x2:
                        shapes.add((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                    else:
                        raise ViewError(f"{net}: diagonal wire on {layer}")
                continue
            raise ViewError(f"{net}: unexpected {words[index]} in the special wiring")
    return straps


def read_lef(path, units):
    """Size, pins and obstruction layers of the one macro of an abstract."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstruction = False
    scale = lambda value: int(round(float(value) * units))
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro["name"]:
                    raise ViewError(f"{path} holds more than one macro")
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (scale(words[1]), scale(words[3]))
            elif keyword == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
            elif keyword == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "LAYER":
                layer = words[1]
                if in_obstruction:
                    macro["obstructions"].add(layer)
            elif keyword == "RECT":
                rect = tuple(scale(word) for word in words[1:5])
                if pin is not None:
                    pin["shapes"].add((layer, rect))
                elif not in_obstruction:
                    raise ViewError(f"{path}:{number}: a shape outside any pin or obstruction")
            elif keyword in ("POLYGON", "VIA"):
                raise ViewError(f"{path}:{number}: {keyword} is not read by this check")
    if not macro["name"] or macro["size"] is None:
        raise ViewError(f"{path} has no macro with a size")
    return macro


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def check_lef(args):
    failures = []
    print(f"check_views lef: reading {args.def_file}")
    header, sections = def_sections(args.def_file, ("PINS", "SPECIALNETS"))
    units = header["units"]
    pins = read_def_pins(sections["PINS"])
    straps = read_def_straps(sections["SPECIALNETS"], SUPPLY_LAYERS)
    print(f"check_views lef: reading {args.lef}")
    macro = read_lef(args.lef, units)

    # Size
    x1, y1, x2, y2 = header["die"]
    die = (x2 - x1, y2 - y1)
    print(f"  size: LEF {macro['size'][0] / units} by {macro['size'][1] / units} um, DEF {die[0] / units} by {die[1] / units} um")
    if (x1, y1) != (0, 0):
        failures.append(f"the DEF's die starts at ({x1}, {y1}), not at the origin")
    if macro["size"] != die:
        failures.append("the LEF's size differs from the DEF's die")
    if macro["name"] != args.top:
        failures.append(f"the LEF's macro is {macro['name']}, not {args.top}")

    # Signal pins
    def_signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    print(f"  signal pins: LEF {len(lef_signals)}, DEF {len(def_signals)}")
    for name in sorted(def_signals - lef_signals)[:10]:
        failures.append(f"pin {name} is in the DEF only")
    for name in sorted(lef_signals - def_signals)[:10]:
        failures.append(f"pin {name} is in the LEF only")
    differing = 0
    for name in sorted(def_signals & lef_signals):
        lef_pin, def_pin = macro["pins"][name], pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            differing += 1
            if differing <= 10:
                failures.append(f"pin {name}: LEF shapes {sorted(lef_pin['shapes'])}, DEF shapes {sorted(def_pin['shapes'])}")
    if differing > 10:
        failures.append(f"{differing} pins differ in their shapes, the first ten listed")
    layers = sorted({layer for name in lef_signals for layer, _ in macro["pins"][name]["shapes"]})
    print(f"  signal pin layers: {', '.join(layers)}")

    # Supply pins: the M8 and M9 straps
    for net in SUPPLY_NETS:
        lef_pin = macro["pins"].get(net)
        if lef_pin is None:
            failures.append(f"the LEF has no supply pin {net}")
            continue
        expected_use = "GROUND" if net == "VSS" else "POWER"
        if lef_pin["use"] != expected_use:
            failures.append(f"pin {net} has USE {lef_pin['use']}, not {expected_use}")
        def_straps = straps.get(net, set())
        counts = ", ".join(f"{sum(1 for shape in lef_pin['shapes'] if shape[0] == layer)} on {layer}" for layer in SUPPLY_LAYERS)
        print(f"  supply pin {net}: LEF {counts}; DEF {len(def_straps)} straps on {' and '.join(SUPPLY_LAYERS)}")
        if not def_straps:
            failures.append(f"the DEF has no {net} straps on {' or '.join(SUPPLY_LAYERS)}")
        if lef_pin["shapes"] != def_straps:
            failures.append(f"pin {net}: {len(lef_pin['shapes'] - def_straps)} LEF shapes are no DEF strap and "
                            f"{len(def_straps - lef_pin['shapes'])} DEF straps are missing from the LEF")
        pads = pins.get(net, {"shapes": set()})["shapes"]
        for layer, rect in sorted(pads):
            if not any(layer == strap_layer and inside(rect, strap) for strap_layer, strap in lef_pin["shapes"]):
                failures.append(f"the DEF's {net} pin shape on {layer} at {rect} lies on no strap of the LEF")

    # Obstructions
    print(f"  obstructions: {', '.join(sorted(macro['obstructions']))}")
    if macro["obstructions"] != set(OBSTRUCTION_LAYERS):
        failures.append(f"the LEF obstructs {', '.join(sorted(macro['obstructions']))}, not M1 to M7")
    return failures


class LibertyGroup:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    root = LibertyGroup("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: a closing brace too many")
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = LibertyGroup(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            raise ViewError(f"{path}: unreadable near {' '.join(tokens[index:index + 6])}")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_pins(path, cell_name):
    """{bit: direction} of the cell's signal pins, with buses expanded by their types."""
    root = parse_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    types = {}
    for group in library.groups:
        if group.kind == "type":
            start, stop = int(group.attributes["bit_from"]), int(group.attributes["bit_to"])
            types[group.arguments[0]] = range(min(start, stop), max(start, stop) + 1)
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{path} has no cell {cell_name}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group.attributes.get("direction")
        elif group.kind == "bus":
            name = group.arguments[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {name} has no type")
            for bit in types[bus_type]:
                pins[f"{name}[{bit}]"] = group.attributes.get("direction")
            for member in group.groups:
                if member.kind == "pin":
                    pins[member.arguments[0]] = member.attributes.get("direction", group.attributes.get("direction"))
    return pins


def netlist_ports(path, top):
    """[(bit, direction)] of the top module's ports, in their order of declaration."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ViewError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        direction, rest = match.group(1), match.group(2).strip()
        bounds = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", rest)
        names = (bounds.group(3) if bounds else rest).split(",")
        for name in (name.strip() for name in names):
            if not re.fullmatch(r"\w+", name):
                raise ViewError(f"{path}: unreadable port declaration: {match.group(0).strip()}")
            if bounds:
                high, low = int(bounds.group(1)), int(bounds.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((f"{name}[{bit}]", direction))
            else:
                ports.append((name, direction))
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


def check_pins(args):
    failures = []
    print(f"check_views pins: reading {args.netlist}")
    ports = dict(netlist_ports(args.netlist, args.top))
    for path in args.liberty:
        print(f"check_views pins: reading {path}")
        pins = liberty_pins(path, args.top)
        print(f"  {path}: {len(pins)} pins, netlist {len(ports)} ports")
        for name in sorted(set(ports) - set(pins))[:10]:
            failures.append(f"{path}: port {name} of the netlist is no pin of the model")
        for name in sorted(set(pins) - set(ports))[:10]:
            failures.append(f"{path}: pin {name} of the model is no port of the netlist")
        wrong = [name for name in sorted(set(ports) & set(pins)) if pins[name] != ports[name]]
        for name in wrong[:10]:
            failures.append(f"{path}: pin {name} is {pins[name]} in the model, {ports[name]} in the netlist")
    return failures


def write_wrapper(args):
    ports = netlist_ports(args.netlist, args.top)
    buses = {}
    for bit, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = buses.setdefault(name, [direction, []])
        if index is not None:
            entry[1].append(index)
    with open(args.out, "w") as handle:
        handle.write(f"// Written by checks/check_views.py from {args.netlist}\n")
        handle.write(f"module {args.top}_top ({', '.join(buses)});\n")
        for name, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            handle.write(f"  {direction} {width}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in buses)
        handle.write(f"  {args.top} u_block ({connections});\nendmodule\n")
    print(f"check_views wrapper: {args.out}, {len(buses)} ports")
    return []


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                raise ViewError(f"{path}: unreadable line: {line.strip()}")
            figures[words[0]] = {"clock": words[1], "direction": words[2], "late": float(words[3]),
                                 "early": float(words[4])}
    if not figures:
        raise ViewError(f"{path} holds no figures")
    return figures


def check_timing(args):
    failures = []
    names = {"input": ("setup", "hold"), "output": ("max delay", "min delay")}
    for corner, flat_path, model_path in args.corner:
        flat, model = read_figures(flat_path), read_figures(model_path)
        if set(flat) != set(model):
            failures.append(f"{corner}: the flat and model figures name different ports")
            continue
        print(f"check_views timing at {corner}: Liberty model against flat timing, ps (allowed: {args.abs_ps} ps or "
              f"{args.rel_pct}%)")
        print(f"  {'port':<20} {'clock':<5} {'figure':<10} {'model':>9} {'flat':>9} {'diff':>7}")
        for port in flat:
            for key, label in zip(("late", "early"), names[flat[port]["direction"]]):
                model_value, flat_value = model[port][key], flat[port][key]
                difference = model_value - flat_value
                allowed = max(args.abs_ps, abs(flat_value) * args.rel_pct / 100.0)
                verdict = "" if abs(difference) <= allowed else "  over"
                print(f"  {port:<20} {flat[port]['clock']:<5} {label:<10} {model_value:9.2f} {flat_value:9.2f} "
                      f"{difference:7.2f}{verdict}")
                if verdict:
                    failures.append(f"{corner}: {port} {label} is {model_value:.2f} ps in the model and "
                                    f"{flat_value:.2f} ps flat, {abs(difference):.2f} ps apart, over {allowed:.2f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="LEF abstract against the routed DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--top", required=True)
    lef.add_argument("def_file")
    pins = commands.add_parser("pins", help="Liberty models' pins against the netlist's ports")
    pins.add_argument("--liberty", action="append", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("netlist")
    wrapper = commands.add_parser("wrapper", help="top netlist that passes every port to the block")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.add_argument("netlist")
    timing = commands.add_parser("timing", help="model figures against flat figures")
    timing.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    timing.add_argument("--abs-ps", type=float, default=2.0)
    timing.add_argument("--rel-pct", type=float, default=1.0)
    args = parser.parse_args()

    command = {"lef": check_lef, "pins": check_pins, "wrapper": write_wrapper, "timing": check_timing}[args.command]
    try:
        failures = command(args)
    except (OSError, ValueError, KeyError, IndexError, ViewError) as error:
        print(f"FAIL: check_views {args.command}: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    if args.command != "wrapper":
        print(f"PASS: check_views {args.command}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
