#!/usr/bin/env python3
# Banned instances of a layout

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
parser.add_argument("--banned", required=True, help="banned masters, one with its class a line")
args = parser.parse_args()

# The late kit update bans every drive-1 SLVT cell, but the list holds only cells with a
# Liberty view, so decaps of that drive are caught by name, as the ECO's compare does.
SLVT_X1 = re.compile(r"x1_ASAP7_75t_SL$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


# Read the banned list
banned = {}
try:
    stream = open(args.banned)
except OSError as error:
    fail(f"missing input {args.banned} ({error.strerror})")
with stream:
    for line in stream:
        words = line.split()
        if len(words) == 2:
            banned[words[0]] = words[1]
        elif words:
            fail(f"unparsed line in {args.banned}: {line.strip()}")
if not banned:
    fail(f"no banned master in {args.banned}")
print(f"Counting the banned instances of {args.level} in {args.def_file}")
print(f"{len(banned)} banned masters in {args.banned}")


def banned_class(master):
    if master in banned:
        return banned[master]
    if SLVT_X1.search(master):
        return "slvt_x1_physical"
    return None


# Read every component of the layout
# The header's count must match the components read, so that a truncated or
# oddly written DEF fails rather than counting short.
declared = None
masters = {}
try:
    stream = open(args.def_file)
except OSError as error:
    fail(f"missing input {args.def_file} ({error.strerror})")
with stream:
    inside = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            fail(f"unparsed component line in {args.def_file}: {line.strip()}")
        masters[match.group(1)] = match.group(2)
if declared is None:
    fail(f"{args.def_file} has no COMPONENTS section")
if len(masters) != declared:
    fail(f"{args.def_file} declares {declared} components, {len(masters)} read")
print(f"{len(masters)} components read")

# Count the banned instances by class and master
counts = collections.Counter()
by_master = collections.defaultdict(collections.Counter)
examples = {}
for name, master in masters.items():
    kind = banned_class(master)
    if kind:
        counts[kind] += 1
        by_master[kind][master] += 1
        examples.setdefault(kind, name)

# Report every class, the empty ones too
failed = False
for kind in sorted(set(banned.values()) | {"slvt_x1_physical"} | set(counts)):
    print(f"banned {kind}: {counts[kind]} instances")
    if counts[kind]:
        failed = True
        print(f"FAIL {counts[kind]} banned instances of class {kind} in {args.level}")
        for master, count in by_master[kind].most_common(5):
            print(f"  {master}: {count}")
        print(f"  such as {examples[kind]}")
print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
