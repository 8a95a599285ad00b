#!/usr/bin/env python3
"""Swap two pins of a DEF"""

import re
import sys

source, first, second, out = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()
places = {}
for name in (first, second):
    match = re.search(rf"^    - {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S | re.M)
    if not match:
        sys.exit(f"swap: no placed pin {name} in {source}")
    places[name] = match
a, b = places[first], places[second]
if a.start() > b.start():
    a, b = b, a
text = (text[:a.start(1)] + b.group(1) + " " + b.group(2) + text[a.end(2):b.start(1)]
        + a.group(1) + " " + a.group(2) + text[b.end(2):])
with open(out, "w") as handle:
    handle.write(text)
print(f"swap: {first} and {second} exchanged in {out}")
