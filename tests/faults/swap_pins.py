#!/usr/bin/env python3
"""usage: swap_pins.py DEF OUT FIRST SECOND, a copy of DEF with the places of two pins swapped"""
import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()
places = {}
for name in (first, second):
    match = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?\+ (PLACED|FIXED) (\( -?\d+ -?\d+ \))", text, re.M | re.S)
    if match is None:
        sys.exit(f"swap_pins: no pin {name} in {source}")
    places[name] = match
if places[first].start() > places[second].start():
    first, second = second, first
a, b = places[first], places[second]
text = text[:a.start(2)] + b.group(2) + text[a.end(2):b.start(2)] + a.group(2) + text[b.end(2):]
open(target, "w").write(text)
print(f"swap_pins: {first} and {second} swapped")
