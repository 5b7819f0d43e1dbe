#!/usr/bin/env python3
# Netlist port stripping

import re
import sys


def strip(text, ports):
    # turn each port into a wire, so that what drove it stays
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r"(\(|,)\s*\\?%s\s*(?=,|\))" % re.escape(port), r"\1", header)
        if count != 1:
            sys.exit("strip_ports: port %s is not in the module header" % port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[0-9:]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit("strip_ports: port %s has no output declaration" % port)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*\)", ")", header)
    return header + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST OUTPUT PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(strip(text, sys.argv[3:]))
    print("Removed %s from %s" % (", ".join(sys.argv[3:]), sys.argv[1]))


if __name__ == "__main__":
    main()
