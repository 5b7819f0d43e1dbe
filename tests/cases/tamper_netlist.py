#!/usr/bin/env python3
"""Netlist faults for the checks' self-test"""

import argparse
import re
import sys
from pathlib import Path


def find_pin(text, instance, pin):
    """The span of the net on one pin of one instance."""
    start = re.search(rf"\s{re.escape(instance)}\s*\(", text)
    if not start:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start.end())
    connection = re.compile(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)").search(text, start.end(), end)
    if not connection:
        sys.exit(f"{instance} has no pin {pin}")
    return connection.span(1)


def scan_flop(text, index):
    """The name of a scan flop some way down the netlist."""
    flops = re.findall(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", text, re.M)
    return flops[min(index, len(flops) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["scan-link", "scan-enable", "delay"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="the instance whose pin is delayed")
    parser.add_argument("--pin", help="the delayed pin")
    parser.add_argument("--buffers", type=int, default=40)
    options = parser.parse_args()
    if not Path(options.netlist).exists():
        sys.exit(f"missing input {options.netlist}")
    text = Path(options.netlist).read_text()

    # Cut one link of a chain, or hold one flop out of shift
    if options.fault in ("scan-link", "scan-enable"):
        flop = scan_flop(text, 1000)
        pin = "SI" if options.fault == "scan-link" else "SE"
        begin, end = find_pin(text, flop, pin)
        text = text[:begin] + "1'b0" + text[end:]
        print(f"tied {flop.strip()} pin {pin} low")

    # Put a chain of buffers in front of one pin
    else:
        begin, end = find_pin(text, options.instance, options.pin)
        net = text[begin:end]
        text = text[:begin] + f"tamper_{options.buffers}" + text[end:]
        chain = [f" wire tamper_{index};" for index in range(1, options.buffers + 1)]
        source = net
        for index in range(1, options.buffers + 1):
            chain.append(f" BUFx2_ASAP7_75t_R tamper_buffer_{index} (.A({source}), .Y(tamper_{index}));")
            source = f"tamper_{index}"
        at = text.index("endmodule", begin)
        text = text[:at] + "\n".join(chain) + "\n" + text[at:]
        print(f"put {options.buffers} buffers in front of {options.instance}/{options.pin}")

    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
