#!/usr/bin/env python3
"""Check of the scaled extraction rules and estimates"""

import argparse
import re
import sys

TOLERANCE = 0.002
NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
LAYER_RC = re.compile(rf"^\s*set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+({NUMBER})\s+-capacitance\s+({NUMBER})\s*$")
WIRE_RC = re.compile(rf"^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+({NUMBER})\s+-capacitance\s+({NUMBER})\s*$")
VIA_RC = re.compile(rf"^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+({NUMBER})\s*$")
C_UNITS = {"FF": 1e-15, "PF": 1e-12}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def spef_totals(path):
    """Return total capacitance in fF, total resistance in ohms and the count of each."""
    c_unit = r_unit = None
    capacitance = resistance = 0.0
    nets = resistors = 0
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                c_unit = float(fields[1]) * C_UNITS[fields[2].upper()] / 1e-15
            elif fields[0] == "*R_UNIT":
                r_unit = float(fields[1]) * R_UNITS[fields[2].upper()]
            elif fields[0] == "*D_NET":
                if c_unit is None or r_unit is None:
                    raise ValueError(f"{path}:{number}: a net before the units")
                capacitance += float(fields[2]) * c_unit
                nets += 1
            elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section == "*RES" and not fields[0].startswith("*"):
                if len(fields) != 4:
                    raise ValueError(f"{path}:{number}: unparsed resistor line")
                resistance += float(fields[3]) * r_unit
                resistors += 1
    if nets == 0 or resistors == 0:
        raise ValueError(f"{path}: no net or no resistor")
    return capacitance, resistance, nets, resistors


def estimate_figures(path):
    """Return the figures of a setRC script by layer, wire kind and via."""
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            for pattern in (LAYER_RC, WIRE_RC):
                match = pattern.match(line)
                if match:
                    figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                    break
            else:
                match = VIA_RC.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed line")
                figures[match.group(1)] = (float(match.group(2)), None)
    return figures


def near(value, target):
    return abs(value - target) <= TOLERANCE * abs(target)


def check_extraction(base_path, scaled_path, factor):
    base_c, base_r, base_nets, base_resistors = spef_totals(base_path)
    scaled_c, scaled_r, scaled_nets, scaled_resistors = spef_totals(scaled_path)
    print(f"kit rules:    {base_nets} nets, {base_c:.3f} fF, {base_resistors} resistors, {base_r:.3f} ohm")
    print(f"scaled rules: {scaled_nets} nets, {scaled_c:.3f} fF, {scaled_resistors} resistors, {scaled_r:.3f} ohm")
    print(f"capacitance ratio {scaled_c / base_c:.5f}, resistance ratio {scaled_r / base_r:.7f}")
    if base_nets != scaled_nets or base_resistors != scaled_resistors:
        fail("the two extractions differ in nets or resistors")
    if not near(scaled_c / base_c, factor):
        fail(f"total capacitance rose by {scaled_c / base_c:.5f}, not {factor}")
    if abs(scaled_r - base_r) > 1e-6 * base_r:
        fail("total resistance changed")


def check_estimates(base_path, scaled_path, layers, factor):
    base = estimate_figures(base_path)
    scaled = estimate_figures(scaled_path)
    if set(base) != set(scaled):
        fail("the estimates name other layers than the kit's")
        return
    for name in sorted(base):
        (base_r, base_c), (scaled_r, scaled_c) = base[name], scaled[name]
        expected = factor if name in layers or name.startswith("-") else 1.0
        if base_r != scaled_r:
            fail(f"estimate resistance of {name} changed")
        if base_c is not None and not near(scaled_c / base_c, expected):
            fail(f"estimate capacitance of {name} scaled by {scaled_c / base_c:.5f}, not {expected}")
    print(f"estimates: {len(base)} figures compared, capacitance x{factor} on {len(layers)} layers and both wire kinds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-spef", required=True)
    parser.add_argument("--scaled-spef", required=True)
    parser.add_argument("--base-estimates", required=True)
    parser.add_argument("--scaled-estimates", required=True)
    parser.add_argument("--layers", default="1-7")
    parser.add_argument("--factor", type=float, default=1.08)
    args = parser.parse_args()
    low, high = (int(value) for value in args.layers.split("-"))
    layers = {f"M{index}" for index in range(low, high + 1)}

    try:
        print("Comparing the extractions")
        check_extraction(args.base_spef, args.scaled_spef, args.factor)
        print("Comparing the estimates")
        check_estimates(args.base_estimates, args.scaled_estimates, layers, args.factor)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot check: {error}")

    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
