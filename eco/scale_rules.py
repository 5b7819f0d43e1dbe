#!/usr/bin/env python3
"""Wire capacitance of the late kit update"""

import argparse
import re
import sys

METAL_HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
TABLE_ROW = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")
LAYER_RC = re.compile(rf"^(\s*set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)({NUMBER})(.*)$")
WIRE_RC = re.compile(rf"^(\s*set_wire_rc\b.*-capacitance\s+)({NUMBER})(.*)$")


def layer_range(text):
    low, high = (int(value) for value in text.split("-"))
    return range(low, high + 1)


def scale_rules(lines, layers, factor):
    """Scale the coupling and fringe columns of every capacitance table of the given metals.

    A row of an OVER, UNDER, OVERUNDER or DIAGUNDER table holds spacing, coupling, fringe and
    resistance; a RESOVER table holds geometry and resistance alone and is left as it is.
    """
    metal = kind = None
    rows = 0
    out = []
    for line in lines:
        header = METAL_HEADER.match(line)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        row = TABLE_ROW.match(line)
        if row and metal in layers and kind != "RESOVER":
            spacing, coupling, fringe, resistance = row.groups()
            line = f"{spacing} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}\n"
            rows += 1
        out.append(line)
    return out, rows


def scale_estimates(lines, layers, factor):
    """Scale the capacitance of set_layer_rc on the given metals and of set_wire_rc."""
    count = 0
    out = []
    for line in lines:
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer and int(layer.group(2)) in layers:
            line = f"{layer.group(1)}{float(layer.group(3)) * factor:.6E}{layer.group(4)}\n"
            count += 1
        elif wire:
            line = f"{wire.group(1)}{float(wire.group(2)) * factor:.6E}{wire.group(3)}\n"
            count += 1
        out.append(line)
    return out, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="kit's extraction rules")
    parser.add_argument("--estimates", required=True, help="kit's setRC.tcl")
    parser.add_argument("--out-rules", required=True)
    parser.add_argument("--out-estimates", required=True)
    parser.add_argument("--layers", default="1-7", help="metals to scale, as LOW-HIGH")
    parser.add_argument("--factor", type=float, default=1.08)
    args = parser.parse_args()
    layers = layer_range(args.layers)

    print(f"Scaling the capacitance of M{layers[0]} to M{layers[-1]} by {args.factor}")
    with open(args.rules) as stream:
        rules, rows = scale_rules(stream.readlines(), layers, args.factor)
    if rows == 0:
        sys.exit(f"FAIL no capacitance table of M{args.layers} in {args.rules}")
    with open(args.out_rules, "w") as stream:
        stream.writelines(rules)
    print(f"{rows} table rows scaled into {args.out_rules}")

    with open(args.estimates) as stream:
        estimates, count = scale_estimates(stream.readlines(), layers, args.factor)
    expected = len(layers) + 2
    if count != expected:
        sys.exit(f"FAIL {count} capacitance figures in {args.estimates}, expected {expected}")
    with open(args.out_estimates, "w") as stream:
        stream.writelines(estimates)
    print(f"{count} estimate figures scaled into {args.out_estimates}")


if __name__ == "__main__":
    main()
