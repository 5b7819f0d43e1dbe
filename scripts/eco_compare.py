#!/usr/bin/env python3
# Frozen and ECO layouts compared

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
parser.add_argument("--banned", required=True, help="banned masters, one with its class a line")
parser.add_argument("--touched-limit", type=float, default=5.0, help="percent of the other cells")
args = parser.parse_args()

# Physical cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Drive-1 SLVT cells that have no Liberty view count as banned too
SLVT_X1 = re.compile(r"x1_ASAP7_75t_SL$")


def fail(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


# Read the placed instances of a DEF
def read_components(path):
    components = {}
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"missing input {path} ({error.strerror})")
    with stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match:
                fail(f"unparsed component line in {path}: {line.strip()}")
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient, status)
    if not components:
        fail(f"no placed component in {path}")
    return components


banned = {}
with open(args.banned) as stream:
    for line in stream:
        words = line.split()
        if len(words) == 2:
            banned[words[0]] = words[1]
if not banned:
    fail(f"no banned master in {args.banned}")


def banned_class(master):
    if master in banned:
        return banned[master]
    if SLVT_X1.search(master):
        return "slvt_x1_physical"
    return None


print(f"Comparing the ECO layout of {args.level} with its frozen layout")
frozen = read_components(args.frozen)
eco = read_components(args.eco)
failed = False

# Count the banned instances by class, before and after
before = collections.Counter(banned_class(master) for master, *_ in frozen.values())
after = collections.Counter(banned_class(master) for master, *_ in eco.values())
classes = sorted({key for key in list(before) + list(after) if key} | set(banned.values()))
for name in classes:
    print(f"banned {name}: {before[name]} in the frozen layout, {after[name]} in the ECO layout")
    if after[name]:
        failed = True
        print(f"FAIL {after[name]} banned instances of class {name} remain")

# Hold macros and hardened blocks to their places and orientations
macros = [name for name, (master, *_) in frozen.items() if not re.search(r"_ASAP7_75t_(R|L|SL)$", master)]
moved = [name for name in macros if eco.get(name) is None or eco[name][:4] != frozen[name][:4]]
print(f"macros and blocks: {len(macros)}, moved or changed {len(moved)}")
for name in moved[:10]:
    failed = True
    print(f"FAIL {name} moved or changed: {frozen[name][:4]} -> {eco.get(name, ('removed',))[:4]}")
if not macros:
    failed = True
    print("FAIL no macro or block found in the frozen layout")

# Sort the other standard cells by what the ECO did to them
others = [name for name, (master, *_) in frozen.items()
          if name not in macros and not PHYSICAL.match(master) and not banned_class(master)]
resized = [name for name in others if name in eco and eco[name][0] != frozen[name][0]]
moved_cells = [name for name in others if name in eco and eco[name][1:4] != frozen[name][1:4]]
removed = [name for name in others if name not in eco]
touched = set(resized) | set(moved_cells) | set(removed)
added = [name for name, (master, *_) in eco.items() if name not in frozen and not PHYSICAL.match(master)]
share = 100.0 * len(touched) / max(1, len(others))
print(f"other standard cells: {len(others)}, resized {len(resized)}, moved {len(moved_cells)}, removed {len(removed)}")
print(f"touched {len(touched)} ({share:.2f}% against the limit of {args.touched_limit:.0f}%), cells added {len(added)}")
if share > args.touched_limit:
    failed = True
    print(f"FAIL {share:.2f}% of the other standard cells touched, over {args.touched_limit:.0f}%")
print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
