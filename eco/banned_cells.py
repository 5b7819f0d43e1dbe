#!/usr/bin/env python3
"""Banned masters of the late kit update"""

import argparse
import gzip
import re
import sys

SLVT_X1 = "slvt_x1"
AOI_OAI = "aoi_oai_4"
SLVT_X1_NAME = re.compile(r"^[A-Za-z0-9]+?x1_ASAP7_75t_SL$")
AOI_OAI_NAME = re.compile(r"^(AOI|OAI)\d")
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
PIN_START = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def cells_with_inputs(path):
    """Yield each cell of a Liberty file with its count of input pins."""
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = 0
    inputs = 0
    for line in read_text(path).splitlines():
        if cell is None:
            match = CELL_START.match(line)
            if match:
                cell, cell_depth, inputs = match.group(1), depth + 1, 0
        elif pin is None and depth == cell_depth:
            match = PIN_START.match(line)
            if match:
                pin, pin_depth = match.group(1), depth + 1
        elif pin is not None and depth == pin_depth:
            match = DIRECTION.match(line)
            if match and match.group(1) == "input":
                inputs += 1
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if cell is not None and depth < cell_depth:
            yield cell, inputs
            cell = None
    if depth != 0 or cell is not None:
        raise ValueError(f"{path}: unbalanced braces at the end of the file")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="banned master list to write")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the design")
    args = parser.parse_args()

    banned = {}
    cells = 0
    for path in args.liberty:
        print(f"Reading {path}")
        for cell, inputs in cells_with_inputs(path):
            cells += 1
            # List a master of both classes once, as AOI/OAI, because no flavour swap cures it
            if AOI_OAI_NAME.match(cell) and inputs >= 4:
                banned[cell] = AOI_OAI
            elif SLVT_X1_NAME.match(cell):
                banned[cell] = SLVT_X1
    if cells == 0:
        sys.exit("FAIL no cell found in the Liberty files")

    with open(args.out, "w") as stream:
        for cell in sorted(banned):
            stream.write(f"{cell} {banned[cell]}\n")

    both = sum(1 for cell, kind in banned.items() if kind == AOI_OAI and SLVT_X1_NAME.match(cell))
    print(f"{cells} cells read, {len(banned)} banned, list in {args.out}")
    for kind in (SLVT_X1, AOI_OAI):
        print(f"{kind} {sum(1 for value in banned.values() if value == kind)}")
    print(f"{AOI_OAI} of drive x1 in SLVT, counted once {both}")


if __name__ == "__main__":
    main()
