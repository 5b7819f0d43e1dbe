#!/usr/bin/env python3
# Faults planted in the spare cells of a DEF

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["input", "output", "flop", "clock", "banned", "distance"])
parser.add_argument("source", help="DEF to copy")
parser.add_argument("target", help="DEF to write")
args = parser.parse_args()

# Cell that each fault is planted in, the first of its kind in the DEF
KIND = {"input": "nand2x1", "output": "invx1", "flop": "dffhqnx1", "clock": "dffhqnx1",
        "banned": "invx1", "distance": "bufx2"}
SPARE = re.compile(rf"^\s*-\s+(spare_(\d+)_(\d+)_{KIND[args.fault]}_\d+)\s+(\S+)")
NET = re.compile(r"^(\s*-\s+(\S+))")
PLACEMENT = re.compile(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)")

cell = None
tie_net = None
planted = False
section = None


def pin_pattern(pin):
    return re.compile(rf"\(\s*{re.escape(cell)}\s+{pin}\s*\)\s?")


def add_pin(line, pin):
    return NET.sub(lambda match: f"{match.group(1)} ( {cell} {pin} )", line, count=1)


with open(args.source) as source, open(args.target, "w") as target:
    net = None
    for line in source:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            if section == "COMPONENTS" and args.fault == "flop":
                line = f"COMPONENTS {int(words[1]) - 1} ;\n"
        elif words and words[0] == "END" and words[1:2] == [section]:
            section = None

        # Pick the cell and change its component
        elif section == "COMPONENTS" and cell is None:
            spare = SPARE.match(line)
            if spare:
                cell = spare.group(1)
                tie_net = f"spare_{spare.group(2)}_{spare.group(3)}_low"
                print(f"planting a {args.fault} fault in {cell}")
                if args.fault == "flop":
                    planted = True
                    continue
                if args.fault == "banned":
                    line = line.replace(f" {spare.group(4)} ", f" {spare.group(4)[:-1]}SL ", 1)
                    planted = True
                if args.fault == "distance":
                    x = int(PLACEMENT.search(line).group(2))
                    moved = x - 30000 if x > 30000 else x + 30000
                    line = PLACEMENT.sub(lambda match: f"{match.group(1)}{moved}", line, count=1)
                    planted = True

        # Move its pins among the nets
        elif section == "NETS" and cell is not None:
            start = NET.match(line)
            if start:
                net = start.group(2)
            if args.fault == "input":
                line = pin_pattern("B").sub("", line)
                if start and not net.startswith("spare_") and not planted:
                    line = add_pin(line, "B")
                    print(f"moved {cell} B to {net}")
                    planted = True
            elif args.fault == "output":
                if start and not net.startswith("spare_") and not planted:
                    line = add_pin(line, "Y")
                    print(f"put {cell} Y on {net}")
                    planted = True
            elif args.fault == "flop":
                line = pin_pattern(r"\S+").sub("", line)
            elif args.fault == "clock":
                line = pin_pattern("CLK").sub("", line)
                if start and net == tie_net:
                    line = add_pin(line, "CLK")
                    print(f"moved {cell} CLK to {net}")
                    planted = True
        target.write(line)

if not planted:
    sys.exit(f"no place for a {args.fault} fault in {args.source}")
print(f"wrote {args.target}")
