#!/usr/bin/env python3
"""Block picture of a placed or routed layout"""

import argparse
import collections
import hashlib
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

# Drawing order, colour and legend of each class
CLASSES = [
    ("rest", "#c43c8c", "Shared logic, clock tree, hold buffers"),
    ("shadow", "#3c9a4a", "Shadow copy"),
    ("main", "#3a6fc4", "Main copy"),
    ("port", "#f0a020", "Port band (port and lag stages)"),
    ("macro", "#505050", "Macros"),
]

# Cells the flow adds for the clock trees and hold repair are drawn with the rest wherever their region put them
FLOW_REST_CELLS = re.compile(r"^(hold|clkbuf|clkload|shift_delay|shift_root)")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}
OUTLINE_LAYER = 100
LEGEND_LAYER = 101


def log(message):
    print(f"picture_blocks: {message}", flush=True)


def tcl_list(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    try:
        return {
            "port_band_cells": tcl_list(settings["port_band_cells"][1:-1]),
            "main_copy": settings["main_copy"],
            "spread_fanout": int(settings["spread_fanout"]),
        }
    except KeyError as missing:
        sys.exit(f"picture_blocks: {path} sets no {missing}")


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                masters[master] = {"class": []}
            elif words[:1] == ["CLASS"] and master:
                masters[master]["class"] = words[1:]
            elif words[:1] == ["SIZE"] and master:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:] == [master]:
                master = None
    return masters


def read_def(path):
    layout = {"components": {}, "groups": {}, "nets": []}
    section = None
    net = None
    group = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] == section:
            if net:
                layout["nets"].append(net)
            section = None
            net = None
            continue
        if section is None:
            if head == "UNITS":
                layout["dbu"] = int(words[3])
            elif head == "DIEAREA":
                layout["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif head in ("COMPONENTS", "NETS", "GROUPS"):
                section = head
        elif section == "COMPONENTS":
            if head == "-" and ("PLACED" in words or "FIXED" in words):
                status = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                name = words[1].replace("\\", "")
                layout["components"][name] = (words[2], int(words[status + 2]), int(words[status + 3]),
                                              words[status + 5])
        elif section == "NETS":
            if head == "-":
                if net:
                    layout["nets"].append(net)
                net = {"cells": [], "special": False, "open": True}
                words = words[2:]
            if net is None:
                continue
            if "USE" in words and words[words.index("USE") + 1] in ("CLOCK", "POWER", "GROUND"):
                net["special"] = True
            if net["open"]:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net["open"] = False
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        net["cells"].append(words[index + 1].replace("\\", ""))
        elif section == "GROUPS":
            if head == "-":
                group = words[1]
                words = words[2:]
            for word in words:
                if word in ("+", ";"):
                    group = None
                    break
                if group:
                    layout["groups"][word.replace("\\", "")] = group
    return layout


def sort_main_region(layout, settings, members):
    # Split the main copy's region into the port band and the rest of the copy by name, and give each unnamed
    # or added cell the class of its named neighbours, by majority at each step out, as the floorplan does
    port_patterns = [re.compile(pattern) for pattern in settings["port_band_cells"]]
    main_pattern = re.compile(re.escape(settings["main_copy"]) + r"[./]")
    label = {}
    members = dict.fromkeys(members)
    for name in members:
        if any(pattern.match(name) for pattern in port_patterns):
            label[name] = "port"
        elif main_pattern.match(name):
            label[name] = "main"
    neighbours = collections.defaultdict(list)
    for net in layout["nets"]:
        cells = [cell for cell in net["cells"] if cell in members]
        if net["special"] or len(net["cells"]) > settings["spread_fanout"]:
            continue
        for cell in cells:
            neighbours[cell].append(cells)
    frontier = list(label)
    while frontier:
        votes = collections.Counter()
        for name in frontier:
            for cells in neighbours[name]:
                for other in cells:
                    if other not in label:
                        votes[(other, label[name])] += 1
        best = {}
        for (other, choice), count in votes.items():
            if other not in best or count > best[other][1]:
                best[other] = (choice, count)
        for other, (choice, count) in best.items():
            label[other] = choice
        frontier = list(best)
    return {name: label.get(name, "main") for name in members}


def classify(layout, settings, masters):
    classes = {}
    main_members = [name for name in layout["components"] if layout["groups"].get(name) == "main_copy"]
    main_labels = sort_main_region(layout, settings, main_members)
    for name, (master, *_) in layout["components"].items():
        if master not in masters or "size" not in masters[master]:
            sys.exit(f"picture_blocks: no LEF gives the size of {master}")
        lef_class = masters[master]["class"]
        if PHYSICAL_CLASSES & set(lef_class):
            continue
        group = layout["groups"].get(name)
        if lef_class[:1] == ["BLOCK"]:
            classes[name] = "macro"
        elif FLOW_REST_CELLS.match(name):
            classes[name] = "rest"
        elif group == "main_copy":
            classes[name] = main_labels[name]
        elif group == "shadow_copy":
            classes[name] = "shadow"
        else:
            classes[name] = "rest"
    return classes


def cell_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def draw(layout, classes, masters, out, width):
    dbu = layout["dbu"]
    drawing = db.Layout()
    drawing.dbu = 1.0 / dbu
    top = drawing.create_cell("BLOCKS")
    layers = {name: drawing.layer(index, 0) for index, (name, *_) in enumerate(CLASSES)}
    outline = drawing.layer(OUTLINE_LAYER, 0)
    legend_text = drawing.layer(LEGEND_LAYER, 0)

    # Draw each cell's box on its class's layer
    for name, cell_class in classes.items():
        master, x, y, orient = layout["components"][name]
        cell_width, cell_height = masters[master]["size"]
        top.shapes(layers[cell_class]).insert(
            cell_box(x, y, orient, round(cell_width * dbu), round(cell_height * dbu)))

    # Outline the die
    x0, y0, x1, y1 = layout["die"]
    die_width = x1 - x0
    line = max(1, die_width // 400)
    top.shapes(outline).insert(db.Region(db.Box(x0, y0, x1, y1)) - db.Region(db.Box(x0 + line, y0 + line,
                                                                                         x1 - line, y1 - line)))

    # Add a legend below the die, packed into rows at the view's scale. The legend font is drawn at a fixed size
    # of about 8 pixels a character whatever the zoom, so its widths are reckoned in pixels.
    margin = die_width // 100
    scale = (die_width + 2 * margin) / width
    swatch = round(14 * scale)
    gap = round(30 * scale)
    row_pitch = round(24 * scale)
    left = x0
    bottom = y0 - margin - row_pitch
    for name, _, text in CLASSES[::-1]:
        entry = swatch + round((6 + 8 * len(text)) * scale)
        if left > x0 and left + entry > x1:
            left = x0
            bottom -= row_pitch
        top.shapes(layers[name]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        label = db.Text(text, db.Trans(left + swatch + round(6 * scale), bottom + swatch // 2), swatch, 0)
        label.halign = db.Text.HAlignLeft
        label.valign = db.Text.VAlignCenter
        top.shapes(legend_text).insert(label)
        left += entry + gap
    legend_bottom = bottom - round(6 * scale)

    # Render the die and the legend with each class in one solid colour
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.show_layout(drawing, False)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current().dup()
        index = node.source_layer
        if index < len(CLASSES):
            colour = int(CLASSES[index][1][1:], 16)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.width = 0
        elif index == OUTLINE_LAYER:
            node.fill_color = 0x000000
            node.frame_color = 0x000000
            node.dither_pattern = 0
        else:
            node.frame_color = 0x000000
        view.set_layer_properties(iterator, node)
        iterator.next()
    target = db.DBox(x0 - margin, legend_bottom - margin, x1 + margin, y1 + margin) * (1.0 / dbu)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(out, width, height, 0, 1, 0, target, False)
    return width, height


def label_png(path, notes):
    # Put the notes in text chunks right after the header, where a reader of the file finds them first
    data = open(path, "rb").read()
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    chunks = b""
    for keyword, text in notes:
        body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    open(path, "wb").write(data[:header_end] + chunks + data[header_end:])


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="LEF file that gives cell sizes")
    parser.add_argument("--settings", required=True, help="layout settings with the port band patterns")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    start = time.time()

    # Read the settings, the cell views and the layout
    if not os.path.isfile(args.def_file):
        sys.exit(f"picture_blocks: no layout at {args.def_file}")
    settings = read_settings(args.settings)
    masters = read_masters(args.lef)
    layout = read_def(args.def_file)
    if not layout["components"] or "die" not in layout:
        sys.exit(f"picture_blocks: {args.def_file} has no placed components or no die area")
    for group in ("main_copy", "shadow_copy"):
        if group not in layout["groups"].values():
            sys.exit(f"picture_blocks: {args.def_file} has no group {group}")
    log(f"read {args.def_file}: {len(layout['components'])} components, {len(layout['nets'])} nets "
        f"in {time.time() - start:.0f} s")

    # Sort the cells into classes
    classes = classify(layout, settings, masters)
    counts = collections.Counter(classes.values())
    area = collections.Counter()
    for name, cell_class in classes.items():
        cell_width, cell_height = masters[layout["components"][name][0]]["size"]
        area[cell_class] += cell_width * cell_height
    log("cells by class: " + ", ".join(f"{name} {counts[name]} ({area[name]:.0f} um2)" for name, *_ in CLASSES))
    if any(counts[name] == 0 for name, *_ in CLASSES):
        sys.exit("picture_blocks: a class has no cells")

    # Draw the classes
    width, height = draw(layout, classes, masters, args.out, args.width)
    label_png(args.out, [
        ("Software", "Generated by flow/scripts/picture_blocks.py (make picture-blocks)"),
        ("Source", f"{os.path.basename(args.def_file)}, SHA-256 {file_sha256(args.def_file)}"),
    ])
    log(f"wrote {args.out}, {width} x {height} pixels, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
