#!/usr/bin/env python3
"""Write a copy of a DEF with one pin moved from its edge to the opposite one.

The floorplan check must fail on the copy. Usage: move_pin.py IN.def OUT.def PIN
"""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
bottom, top = int(die[2]), int(die[4])
pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
found = pattern.search(text)
if not found:
    sys.exit(f"no placed pin {pin} in {source}")
y = int(found[3])
moved = bottom if abs(y - top) < abs(y - bottom) else top
orientation = "N" if moved == bottom else "S"
text = text[:found.start()] + f"{found[1]}{found[2]} {moved}{found[4]}{orientation}" + text[found.end():]
open(target, "w").write(text)
print(f"moved {pin} from y {y} to y {moved}")
