#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout against the flow's settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    return settings


def read_lefs(folder):
    masters = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "symmetry": []}
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["SYMMETRY"]:
                    masters[name]["symmetry"] = [word for word in words[1:] if word != ";"]
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [part.strip() for part in match.group(3).split(";") if part.strip()]
    return found


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y = int(match.group(1)), int(match.group(2))
            count, step = int(match.group(4)), int(match.group(6))
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        parts = sections(text)
        self.components = {}
        for entry in parts.get("COMPONENTS", []):
            words = entry.split()
            record = {"master": words[2], "source": None, "place": None, "orient": None, "halo": None}
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if placed:
                record["place"] = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units)
                record["orient"] = placed.group(4)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
            if halo:
                record["halo"] = [int(value) / self.units for value in halo.groups()]
            source = re.search(r"\+ SOURCE (\w+)", entry)
            if source:
                record["source"] = source.group(1)
            self.components[words[1]] = record
        self.pins = {}
        for entry in parts.get("PINS", []):
            words = entry.split()
            layer = re.search(r"\+ LAYER (\S+)", entry)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[words[1]] = {
                "special": "+ SPECIAL" in entry,
                "layer": layer.group(1) if layer else None,
                "place": (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units) if placed else None,
            }
        self.regions = {}
        for entry in parts.get("REGIONS", []):
            match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                self.regions[match.group(1)] = [int(value) / self.units for value in match.groups()[1:]]
        self.nets = []
        for entry in parts.get("NETS", []):
            self.nets.append(re.findall(r"\( (\S+) (\S+) \)", entry))


def rectangle_area(master, masters):
    width, height = masters[master]["size"]
    return width * height


def edge_of(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def legal_orientations(symmetry):
    legal = {"N"}
    if "X" in symmetry:
        legal.add("FS")
    if "Y" in symmetry:
        legal.add("FN")
    if "X" in symmetry and "Y" in symmetry:
        legal.add("S")
    if "R90" in symmetry:
        legal.update({"W", "E", "FW", "FE"})
    return legal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan as placement starts, for its utilization")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--pin-order", help="the committed north pin order")
    parser.add_argument("--only", action="append", help="run only this check; may be repeated")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef_dir)
    if not masters:
        sys.exit(f"FAIL: no LEF found in {args.lef_dir}")
    print(f"Reading {args.placed}")
    layout = Layout(args.placed)
    failures = []
    checks = ["utilization", "aspect", "halos", "pins", "pin-order", "macros", "layers", "chains"]
    chosen = args.only or checks
    for name in chosen:
        if name not in checks:
            sys.exit(f"FAIL: unknown check {name}")

    def report(name, problems, summary):
        status = "FAIL" if problems else "pass"
        print(f"{status}: {name}: {summary}")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    and {len(problems) - 20} more")
        failures.extend(problems)

    die = layout.die
    core = None
    if layout.rows:
        core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
                max(row[2] for row in layout.rows),
                max(row[1] for row in layout.rows) + float(settings["row_height"]))

    # Utilization of the cells as placement starts
    if "utilization" in chosen:
        problems = []
        if not args.floorplan:
            problems.append("no floorplan DEF given")
            report("utilization", problems, "not measured")
        else:
            start = Layout(args.floorplan)
            start_core = (min(row[0] for row in start.rows), min(row[1] for row in start.rows),
                          max(row[2] for row in start.rows),
                          max(row[1] for row in start.rows) + float(settings["row_height"]))
            core_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
            missing = sorted({record["master"] for record in start.components.values() if record["master"] not in masters})
            if missing:
                problems.append(f"no LEF size for {', '.join(missing[:5])}")
            used = sum(rectangle_area(record["master"], masters) for record in start.components.values()
                       if record["master"] in masters)
            percent = 100.0 * used / core_area
            target = 100.0 * float(settings["utilization"])
            if abs(percent - target) > 1.0:
                problems.append(f"utilization {percent:.2f}% is not within 1 point of {target:.0f}%")
            placed_used = sum(rectangle_area(record["master"], masters) for record in layout.components.values()
                              if record["master"] in masters)
            report("utilization", problems, f"{percent:.2f}% as placement starts, {100.0 * placed_used / core_area:.2f}% placed")

    # Aspect ratio, long edge north
    if "aspect" in chosen:
        problems = []
        width, height = die[2] - die[0], die[3] - die[1]
        wanted = float(settings["aspect_ratio"])
        if abs(width / height - wanted) > 0.01 * wanted:
            problems.append(f"die {width:.3f} x {height:.3f} um is {width / height:.3f}:1, not {wanted}:1 with the long edge north")
        report("aspect", problems, f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1")

    macros = {name: record for name, record in layout.components.items()
              if record["master"] in masters and record["master"] in settings["macro_masters"]}

    # Keep-outs around every macro
    if "halos" in chosen:
        problems = []
        halo = float(settings["macro_halo"])
        if not macros:
            problems.append("no macro found")
        for name, record in sorted(macros.items()):
            if not record["halo"] or min(record["halo"]) < halo - 1e-6:
                problems.append(f"{name} has no halo of {halo} um on every side")
                continue
            x0, y0, x1, y1 = outline(record, masters)
            for row_x0, row_y, row_x1 in layout.rows:
                row_y1 = row_y + float(settings["row_height"])
                if row_x0 < x1 + halo - 1e-6 and x0 - halo + 1e-6 < row_x1 and row_y < y1 + halo - 1e-6 and y0 - halo + 1e-6 < row_y1:
                    problems.append(f"a row at y {row_y:.3f} um enters the keep-out of {name}")
                    break
        report("halos", problems, f"{len(macros)} macros")

    # Pin sides and the order of the AXI ports
    if "pins" in chosen:
        problems = []
        signal_pins = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
        unplaced = [name for name, pin in signal_pins.items() if pin["place"] is None]
        problems.extend(f"{name} is not placed" for name in unplaced)
        ports = settings["port_order"]
        channels = settings["channel_order"]
        spans = []
        for port in ports:
            members = {name: pin for name, pin in signal_pins.items() if name.startswith(port + "_") and pin["place"]}
            if not members:
                problems.append(f"no pins of {port}")
                continue
            for name, pin in members.items():
                if edge_of(pin["place"], die) != "north":
                    problems.append(f"{name} is on the {edge_of(pin['place'], die)} edge, not north")
                if pin["layer"] not in settings["north_layers"]:
                    problems.append(f"{name} is on {pin['layer']}, not {' or '.join(settings['north_layers'])}")
            xs = [pin["place"][0] for pin in members.values()]
            spans.append((port, min(xs), max(xs)))
            previous = None
            for channel in channels:
                group = [pin["place"][0] for name, pin in members.items() if name.startswith(f"{port}_{channel}")]
                if not group:
                    problems.append(f"no pins of channel {channel} of {port}")
                    continue
                if previous is not None and min(group) < previous:
                    problems.append(f"channel {channel} of {port} is not east of the channel before it")
                previous = max(group)
        for (port, _, right), (next_port, left, _) in zip(spans, spans[1:]):
            if right >= left:
                problems.append(f"{port} and {next_port} are not in order west to east")
        for side, patterns in (("west", settings["west_ports"]), ("south", settings["south_ports"])):
            members = [name for name in signal_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            if not members:
                problems.append(f"no pins for the {side} edge")
            for name in members:
                pin = signal_pins[name]
                if pin["place"] and edge_of(pin["place"], die) != side:
                    problems.append(f"{name} is on the {edge_of(pin['place'], die)} edge, not {side}")
        report("pins", problems, f"{len(signal_pins)} signal pins, ports west to east: {' '.join(port for port, _, _ in spans)}")

    # Every north pin exactly where the pin order puts it
    if "pin-order" in chosen:
        problems = []
        listed = []
        if not args.pin_order:
            problems.append("no pin order given")
        else:
            with open(args.pin_order) as handle:
                lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
            if not lines or lines[0] != "port,channel,signal,bit,direction,layer,x_um":
                problems.append(f"{args.pin_order} has no header line")
                lines = lines[:1]
            for line in lines[1:]:
                fields = line.split(",")
                if len(fields) != 7:
                    problems.append(f"unreadable line in the pin order: {line}")
                    continue
                port, _, signal, bit, _, layer, x = fields
                name = f"{port}_{signal}[{bit}]" if bit else f"{port}_{signal}"
                listed.append(name)
                pin = layout.pins.get(name)
                if pin is None or pin["place"] is None:
                    problems.append(f"{name} is not placed")
                    continue
                if pin["layer"] != layer:
                    problems.append(f"{name} is on {pin['layer']}, not {layer}")
                if abs(pin["place"][0] - float(x)) > 0.0005 or abs(pin["place"][1] - die[3]) > 0.1:
                    problems.append(f"{name} is at ({pin['place'][0]:.3f} {pin['place'][1]:.3f}), not at x {x} on the north edge")
            north = [name for name, pin in layout.pins.items()
                     if not pin["special"] and pin["place"] and edge_of(pin["place"], die) == "north"]
            problems.extend(f"{name} is on the north edge but not in the pin order" for name in sorted(set(north) - set(listed)))
            if not listed:
                problems.append("the pin order lists no pins")
        report("pin-order", problems, f"{len(listed)} north pins at their places in the pin order")

    # Macro orientation and the macro band
    if "macros" in chosen:
        problems = []
        band = None
        if "main_copy" in layout.regions and "shadow_copy" in layout.regions:
            band = (layout.regions["shadow_copy"][3], layout.regions["main_copy"][1])
        else:
            problems.append("no copy regions, so no macro band")
        halo = float(settings["macro_halo"])
        for name, record in sorted(macros.items()):
            if record["orient"] not in legal_orientations(masters[record["master"]]["symmetry"]):
                problems.append(f"{name} has an orientation {record['orient']} that its LEF does not allow")
            x0, y0, x1, y1 = outline(record, masters)
            if band and (y0 - halo < band[0] - 1e-6 or y1 + halo > band[1] + 1e-6):
                problems.append(f"{name} with its halo leaves the macro band {band[0]:.3f} to {band[1]:.3f} um")
            if core and (x0 < core[0] - 1e-6 or x1 > core[2] + 1e-6):
                problems.append(f"{name} leaves the core")
        if not macros:
            problems.append("no macro found")
        summary = f"{len(macros)} macros" + (f" in the band {band[0]:.3f} to {band[1]:.3f} um" if band else "")
        report("macros", problems, summary)

    # Signal layers in the settings and on the pins
    if "layers" in chosen:
        problems = []
        order = [f"M{index}" for index in range(1, 10)]
        for key in ("signal_layers", "clock_layers", "north_layers", "side_layers"):
            for layer in settings.get(key, []):
                if layer not in order[:7]:
                    problems.append(f"{key} names {layer}, outside M1 to M7")
        if settings.get("signal_layers", [None])[-1] != "M7":
            problems.append("the top signal layer is not M7")
        for name, pin in layout.pins.items():
            if not pin["special"] and pin["layer"] and pin["layer"] not in order[:7]:
                problems.append(f"pin {name} is on {pin['layer']}")
        report("layers", problems, f"signals on {'-'.join(settings.get('signal_layers', []))}")

    # Scan chains
    if "chains" in chosen:
        problems = []
        pins_of = {}
        port_nets = {}
        for net in layout.nets:
            for owner, pin in net:
                if owner == "PIN":
                    port_nets[pin] = net
                else:
                    pins_of.setdefault(owner, {})[pin] = net

        # Repair may put buffers or inverters into a chain, clock inverters among them, so look through them
        def next_registers(net, depth=0):
            found = [owner for owner, pin in net if pin == "SI" and owner != "PIN"]
            if found or depth > 8:
                return found
            for owner, pin in net:
                master = layout.components.get(owner, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and "Y" in pins_of.get(owner, {}):
                    found += next_registers(pins_of[owner]["Y"], depth + 1)
            return found

        def reaches_port(net, port, depth=0):
            if ("PIN", port) in net:
                return True
            for owner, pin in net:
                master = layout.components.get(owner, {}).get("master", "")
                if depth < 8 and pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and "Y" in pins_of.get(owner, {}):
                    if reaches_port(pins_of[owner]["Y"], port, depth + 1):
                        return True
            return False

        count = int(settings["scan_chains"])
        groups = int(settings["scan_groups"])
        chains = []
        for index in range(count):
            start = port_nets.get(f"scan_in[{index}]")
            if start is None:
                problems.append(f"scan_in[{index}] drives nothing")
                chains.append([])
                continue
            chain = []
            net = start
            seen = set()
            while True:
                if reaches_port(net, f"scan_out[{index}]"):
                    break
                followers = next_registers(net)
                if len(followers) != 1:
                    problems.append(f"chain {index} breaks after {len(chain)} registers")
                    break
                register = followers[0]
                if register in seen:
                    problems.append(f"chain {index} loops")
                    break
                seen.add(register)
                chain.append(register)
                net = pins_of.get(register, {}).get("QN", [])
            chains.append(chain)
        sizes = [len(chain) for chain in chains]
        if sizes and min(sizes) and max(sizes) > 1.05 * min(sizes):
            problems.append(f"chains of {min(sizes)} to {max(sizes)} registers differ by more than 5%")
        per_group = count // groups
        spans = []
        for group in range(groups):
            xs = [layout.components[name]["place"][0] for chain in chains[group * per_group:(group + 1) * per_group]
                  for name in chain if layout.components.get(name, {}).get("place")]
            if xs:
                spans.append((group, min(xs), max(xs), len(xs)))
        for (group, _, right, _), (next_group, left, _, _) in zip(spans, spans[1:]):
            if right > left:
                problems.append(f"groups {group} and {next_group} overlap in x")
        totals = [span[3] for span in spans]
        if totals and max(totals) - min(totals) > max(1, 0.01 * max(totals)):
            problems.append(f"groups hold {min(totals)} to {max(totals)} registers, not equal counts")
        report("chains", problems, f"{len([size for size in sizes if size])} chains of {min(sizes, default=0)} to {max(sizes, default=0)} registers")

    if failures:
        print(f"Floorplan check FAILED: {len(failures)} faults")
        sys.exit(1)
    print("Floorplan check passed")


def outline(record, masters):
    width, height = masters[record["master"]]["size"]
    if record["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = record["place"]
    return x, y, x + width, y + height


if __name__ == "__main__":
    main()
