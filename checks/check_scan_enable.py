#!/usr/bin/env python3
"""Scan-enable check of a flat gate netlist."""

import argparse
import gzip
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = {"TIEHI": 1, "TIELO": 0}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DEPTH = 64


class Library:
    """Output pins and their functions, from Liberty."""

    def __init__(self, paths, macro_paths):
        self.outputs = {}
        self.functions = {}
        self.macros = set()
        for path in paths:
            self.read(path, macro=False)
        for path in macro_paths:
            self.read(path, macro=True)

    def read(self, path, macro):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            pin = None
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    self.outputs.setdefault(cell, set())
                    if macro:
                        self.macros.add(cell)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    self.outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and match:
                    self.functions[(cell, pin)] = match.group(1)


def evaluate(function, value):
    """Three-valued value (0, 1 or None) of a Liberty function, given the value of each input pin."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def both(first, second, operator):
        if operator == "and":
            if first == 0 or second == 0:
                return 0
            return 1 if first == 1 and second == 1 else None
        if operator == "or":
            if first == 1 or second == 1:
                return 1
            return 0 if first == 0 and second == 0 else None
        return None if first is None or second is None else first ^ second

    def factor():
        word = take()
        if word == "!":
            result = factor()
            result = None if result is None else 1 - result
        elif word == "(":
            result = expression()
            take()
        elif word in ("0", "1"):
            result = int(word)
        else:
            result = value(word)
        while peek() == "'":
            take()
            result = None if result is None else 1 - result
        return result

    def term():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            operator = take()
            if operator == "^":
                result = both(result, factor(), "xor")
            elif operator in ("*", "&"):
                result = both(result, factor(), "and")
            else:
                nonlocal position
                position -= 1
                result = both(result, factor(), "and")
        return result

    def expression():
        result = term()
        while peek() in ("+", "|"):
            take()
            result = both(result, term(), "or")
        return result

    return expression()


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(words):
    """One net from the words of an expression: a name, a bit of a bus or a constant."""
    if not words:
        return None
    name = words[0]
    if name.startswith("\\"):
        name = name[1:]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{name}[{words[2]}]"
    if len(words) == 1:
        return name
    return " ".join(words)


def constant(net):
    match = re.fullmatch(r"\d*'[bB]([01])", net or "")
    return int(match.group(1)) if match else None


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = []
        self.alias = {}
        self.parse(tokens(open(path).read()), top)

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def parse(self, words, top):
        position = 0
        found = False
        while position < len(words):
            if words[position] == "module":
                name = words[position + 1].lstrip("\\")
                end = words.index("endmodule", position)
                if name == top:
                    self.parse_module(words[position:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise SystemExit(f"check_scan_enable: FAIL, no module {top}")

    def parse_module(self, words):
        statements = []
        current = []
        depth = 0
        for word in words:
            current.append(word)
            if word in "({":
                depth += 1
            elif word in ")}":
                depth -= 1
            elif word == ";" and depth == 0:
                statements.append(current)
                current = []
        for statement in statements[1:]:
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                self.parse_ports(keyword, statement[1:-1])
            elif keyword == "assign":
                equal = statement.index("=")
                self.join(net_name(statement[1:equal]), net_name(statement[equal + 1:-1]))
            elif keyword not in ("wire", "reg", "supply0", "supply1", "tri"):
                self.parse_instance(statement)

    def parse_ports(self, direction, words):
        names = [word for word in words if word not in (",", "wire", "reg")]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            for name in names[5:]:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name.lstrip(chr(92))}[{bit}]"] = direction
        else:
            for name in names:
                self.ports[name.lstrip("\\")] = direction

    def parse_instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                word = statement[position]
                position += 1
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = statement[position].lstrip("\\")
        pins = {}
        position += 2
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    word = statement[end]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = net_name(statement[start + 1:end])
                position = end + 1
            else:
                position += 1
        self.instances.append((cell, name, pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the standard cells")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of the macros")
    parser.add_argument("--enable", default="scan_en", help="the scan enable port")
    args = parser.parse_args()

    print(f"check_scan_enable: reading {args.netlist}")
    library = Library(args.lib, args.macro_lib)
    netlist = Netlist(args.netlist, args.top)
    if args.enable not in netlist.ports:
        raise SystemExit(f"check_scan_enable: FAIL, the netlist has no port {args.enable}")

    # Find the driver and the loads of every net
    instance_pins = {name: pins for _, name, pins in netlist.instances}
    drivers = {}
    loads = {}
    for cell, name, pins in netlist.instances:
        if cell not in library.outputs and not any(pins.values()):
            continue
        if cell not in library.outputs:
            raise SystemExit(f"check_scan_enable: FAIL, no Liberty cell {cell} (instance {name})")
        for pin, net in pins.items():
            if not net:
                continue
            if pin in library.outputs[cell]:
                drivers[netlist.find(net)] = (cell, name, pins, pin)
            else:
                loads.setdefault(netlist.find(net), []).append((cell, name, pin))

    def trace(net):
        """Where a pin's value comes from, through buffers and inverters: (source, inversions)."""
        inversions = 0
        for _ in range(1000):
            if net is None:
                return "unconnected", 0
            if constant(net) is not None:
                return f"tied to {net}", inversions
            root = netlist.find(net)
            for name in (net, root):
                if netlist.ports.get(name) == "input":
                    return f"port {name}", inversions
            if root not in drivers:
                return f"net {net} with no driver", inversions
            cell, name, pins, _ = drivers[root]
            tie = next((TIE[prefix] for prefix in TIE if cell.startswith(prefix)), None)
            if tie is not None:
                return f"tied to {tie} by {name}", inversions
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return f"{name} ({cell})", inversions
            inversions += 1 if INVERTER.match(cell) else 0
            net = pins.get("A")
        return "a loop of buffers", inversions

    def sinks(net):
        """The pins that a clock net reaches through buffers and inverters."""
        found = []
        pending = [netlist.find(net)] if net else []
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, name, pin in loads.get(current, []):
                if BUFFER.match(cell) or INVERTER.match(cell):
                    output = instance_pins[name].get("Y")
                    if output:
                        pending.append(netlist.find(output))
                else:
                    found.append((cell, name, pin))
        return found

    values = {}

    def value_of(net, depth=0):
        """Value of a net with scan_en at 1 and every other input unknown."""
        if net is None:
            return None
        if constant(net) is not None:
            return constant(net)
        root = netlist.find(net)
        if root in values:
            return values[root]
        result = None
        if args.enable in (net, root):
            result = 1
        elif root in drivers and depth < DEPTH:
            cell, name, pins, output = drivers[root]
            tie = next((TIE[prefix] for prefix in TIE if cell.startswith(prefix)), None)
            function = library.functions.get((cell, output))
            if tie is not None:
                result = tie
            elif function and not re.search(r"\bI?QN?\b", function):
                result = evaluate(function, lambda pin: value_of(pins.get(pin), depth + 1))
        values[root] = result
        return result

    # Scan flip-flops: SE from scan_en
    faults = []
    flops = 0
    for cell, name, pins in netlist.instances:
        if not SCAN_FLOP.match(cell):
            continue
        flops += 1
        source, inversions = trace(pins.get("SE"))
        if source != f"port {args.enable}" or inversions % 2:
            faults.append(f"{name} ({cell}) SE: {'inverted scan_en' if source == f'port {args.enable}' else source}")

    # Clock gates: SE from scan_en before registers, or held low before macros whose clock scan_en stops
    register_gates = 0
    macro_gates = 0
    for cell, name, pins in netlist.instances:
        if not CLOCK_GATE.match(cell):
            continue
        reached = sinks(pins.get("GCLK"))
        source, inversions = trace(pins.get("SE"))
        if not reached:
            faults.append(f"{name} ({cell}) GCLK: reaches no clock pin")
        elif all(sink_cell in library.macros for sink_cell, _, _ in reached):
            macro_gates += 1
            if value_of(pins.get("SE")) != 0:
                faults.append(f"{name} ({cell}) SE: not held low before macros, from {source}")
            if value_of(pins.get("ENA")) != 0:
                faults.append(f"{name} ({cell}) ENA: the macro clock does not stop while {args.enable} is 1")
        else:
            register_gates += 1
            if source != f"port {args.enable}" or inversions % 2:
                faults.append(f"{name} ({cell}) SE: {'inverted scan_en' if source == f'port {args.enable}' else source}")

    print(f"check_scan_enable: {flops} scan flip-flops, {register_gates} clock gates before registers, "
          f"{macro_gates} clock gates before macros only")
    for fault in faults[:50]:
        print(f"  {fault}")
    if len(faults) > 50:
        print(f"  and {len(faults) - 50} more")
    if not flops:
        print("check_scan_enable: FAIL, the netlist has no scan flip-flop")
        return 1
    if faults:
        print(f"check_scan_enable: FAIL, {len(faults)} pins break the rule")
        return 1
    print(f"check_scan_enable: PASS, every scan flip-flop and register clock gate takes SE from {args.enable}, "
          f"and every macro clock stops while it is 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
