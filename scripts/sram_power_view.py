#!/usr/bin/env python3
# SRAM Liberty view without internal power

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the SRAM's Liberty view")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        lines = stream.read().split("\n")

    # Drop every internal_power group, braces counted
    kept = []
    depth = 0
    groups = 0
    for line in lines:
        if depth == 0 and re.match(r"^\s*internal_power\s*\(\s*\)\s*\{", line):
            depth = line.count("{") - line.count("}")
            groups += 1
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    if depth != 0 or groups == 0:
        raise SystemExit("FAIL %s: %d internal_power groups, braces left open %d" % (arguments.source, groups, depth))
    text = "\n".join(kept)
    if re.search(r"^\s*leakage_power\s*\(", text, re.M):
        raise SystemExit("FAIL %s: leakage_power groups are not handled" % arguments.source)

    # Zero the cell's leakage
    text, cells = re.subn(r"(^\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text, flags=re.M)
    if cells == 0:
        raise SystemExit("FAIL %s: no cell_leakage_power" % arguments.source)

    # Say where the view comes from
    header = ("/* Written by scripts/sram_power_view.py from %s, without its %d internal_power groups"
              " and with its leakage zero */\n" % (arguments.source, groups))
    with open(arguments.output, "w") as stream:
        stream.write(header + text)
    print("Wrote %s without %d internal_power groups, leakage zero" % (arguments.output, groups))


if __name__ == "__main__":
    main()
