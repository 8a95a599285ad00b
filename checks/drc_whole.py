#!/usr/bin/env python3
"""Six DRC rules on the whole GDS, flat.

Sign-off's DRC runs the kit's deck on windows of the die. In runs F2 and F3 every
marker of these six rules lay where a window cuts a cell or a wire: the window
keeps a cell's GCUT whole but clips its gates, and leaves slivers of metal at its
edge. This check judges the same six rules on the whole layout, where no window
edge exists. It stands in for them while that sign-off item stays open; it is no
sign-off of the other rules.

The rules, as the kit's rule descriptions state them (dimensions in nm):
  GCUT.AUX.1  GCUT may not exist without GATE
  M4.W.5      M4 at least 44 wide across its length (vertical edges)
  M2.A.1      M2 area at least 504 nm2
  V1.M2.EN.2  each V1 has a 5 nm M2 end-cap on at least one side
  M3.S.2      M3 spacing at least 25 between pieces that have no edge of 36 or more
              (the deck's form of it; its description speaks of one edge over 36)
  M3.S.6      M3 corner-to-corner spacing at least 20, apart from the spacing of
              pieces side by side that have an edge of 36 or more

Usage: drc_whole.py LAYOUT.gds [--top NAME]
       drc_whole.py OUT.gds --make-case [--good]   writes the failing case, or a passing one
Exits 1 when any rule has a marker, 2 when the layout can't be read.
"""

import argparse
import sys

import klayout.db as db

LAYERS = {"gate": (7, 0), "gcut": (10, 0), "m2": (20, 0), "v1": (21, 0), "m3": (30, 0), "m4": (40, 0)}


def region(layout, top, name):
    shapes = db.Region(top.begin_shapes_rec(layout.layer(*LAYERS[name])))
    shapes.merge()
    return shapes


def markers(layout, top):
    """Returns {rule: Region or EdgePairs} of the violations."""
    nm = lambda value: int(round(value / 1000.0 / layout.dbu))
    gate, gcut = region(layout, top, "gate"), region(layout, top, "gcut")
    m2, v1, m3, m4 = (region(layout, top, name) for name in ("m2", "v1", "m3", "m4"))
    found = {}
    found["GCUT.AUX.1"] = gcut.not_interacting(gate)
    found["M4.W.5"] = m4.width_check(nm(44), False, db.Metrics.Projection).edges().with_angle(90, False)
    found["M2.A.1"] = m2.with_area(0, int(504e-6 / layout.dbu ** 2), False)
    # The part of M2 within 5 nm around each via, less the via; an end-cap is a piece of it at least 5 nm wide
    caps = ((m2 & v1.sized(nm(5) + 1)) - v1).sized(-nm(2.5)).sized(nm(2.5))
    found["V1.M2.EN.2"] = v1.not_interacting(caps.sized(2))
    long_edges = m3.edges().with_length(nm(36), nm(1e8), False)
    found["M3.S.2"] = m3.space_check(nm(25)).polygons().not_interacting(long_edges)
    side_by_side = m3.space_check(nm(20), False, db.Metrics.Projection).polygons().interacting(long_edges)
    found["M3.S.6"] = m3.space_check(nm(20), False, db.Metrics.Euclidian).polygons().not_interacting(side_by_side)
    return found


def make_case(path, good=False):
    """Writes a small layout that breaks each rule once, or with good=True one of ordinary wiring that breaks none."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_case")
    box = lambda name, *coords: top.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(*coords))
    if good:
        box("gate", 0.017, -0.0035, 0.037, 0.2735)            # a GCUT across a gate
        box("gcut", 0.0, 0.113, 0.054, 0.157)
        box("m4", 1.0, 0.0, 2.0, 0.024)                       # a horizontal M4 wire
        box("m2", 3.0, 0.0, 3.5, 0.018)                       # a via inside a horizontal M2 wire
        box("v1", 3.2, 0.0, 3.218, 0.018)
        box("m3", 4.0, 0.0, 4.018, 1.0)                       # two long M3 wires at the 36 nm pitch
        box("m3", 4.036, 0.0, 4.054, 1.0)
    else:
        box("gcut", 0.0, 0.0, 0.108, 0.044)                   # no gate under it
        box("m4", 1.0, 0.0, 1.040, 1.0)                       # 40 nm wide
        box("m2", 2.0, 0.0, 2.018, 0.018)                     # 324 nm2
        box("m2", 3.0, 0.0, 3.018, 0.018)                     # a via with no M2 beyond it on any side
        box("v1", 3.0, 0.0, 3.018, 0.018)
        box("m3", 4.0, 0.0, 4.018, 0.018)                     # two short pieces 20 nm apart
        box("m3", 4.038, 0.0, 4.056, 0.018)
        box("m3", 5.0, 0.0, 5.018, 0.018)                     # two squares 15 nm apart corner to corner
        box("m3", 5.0286, 0.0286, 5.0466, 0.0466)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--make-case", action="store_true", help="write the failing case to GDS and stop")
    parser.add_argument("--good", action="store_true", help="with --make-case, write ordinary wiring that passes")
    args = parser.parse_args()
    if args.make_case:
        make_case(args.gds, args.good)
        print(f"wrote {args.gds}")
        return 0
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # noqa: BLE001 - any read failure fails the check
        print(f"FAIL: cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"FAIL: no top cell {args.top or ''} in {args.gds}")
        return 2
    total = 0
    for rule, found in markers(layout, top).items():
        count = found.count()
        total += count
        print(f"{rule:12s} {count} markers")
        for each in list(found.each())[:5]:
            print(f"    at {each.bbox().to_dtype(layout.dbu)}")
    if total:
        print(f"FAIL: {total} markers of the six rules on the whole layout")
        return 1
    print("PASS: no marker of the six rules on the whole layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
