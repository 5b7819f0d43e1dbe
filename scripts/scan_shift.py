#!/usr/bin/env python3
"""Scan chain trace and shift bench"""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+)$", re.S)


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_module(path, top):
    """Ports and cell instances of one module of a flat netlist."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"FAIL {path} has no module {top}\nFAIL")
    end = text.index("endmodule", start.start())
    ports, instances = [], {}
    for statement in text[start.end():end].split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if statement.startswith("("):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, names = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high else 0
            ports += [(direction, plain(name), width) for name in names.split(",")]
            continue
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in ("wire", "module", "input", "output", "assign"):
            cell, name, body = instance.groups()
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            instances[plain(name)] = (cell, pins)
    return ports, instances


def drivers_of(instances):
    """The instance, cell and pin that drive each net."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)
    return drivers


def trace(instances, drivers, chain):
    """Walk back from scan_out to scan_in: the flops in shift order and the parity of inversions."""
    net, start = f"scan_out[{chain}]", f"scan_in[{chain}]"
    flops, inversions, seen = [], 0, set()
    while net != start:
        if net in seen or net not in drivers:
            return None, f"chain {chain} breaks at net {net}, which {'loops' if net in seen else 'has no driver'}"
        seen.add(net)
        name, cell, pin = drivers[net]
        pins = instances[name][1]
        if cell.startswith("SDF") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif cell.startswith("INV"):
            inversions += 1
            net = pins.get("A", "")
        else:
            return None, f"chain {chain} meets {cell} {name} at net {net}"
    return (flops[::-1], inversions % 2), ""


def stub(path, module):
    """A black box with the module's ports, its outputs held low."""
    ports, _ = read_module(path, module)
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"  {direction} logic {f'[{width - 1}:0] ' if width else ''}{name}"
                            for direction, name, width in ports))
    lines.append(");")
    lines += [f"  assign {name} = '0;" for direction, name, width in ports if direction == "output"]
    lines.append("endmodule\n")
    return "\n".join(lines)


BENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int FIRST = {first};
  localparam int CYCLES = {cycles};
  localparam int LENGTHS [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};

  logic clock = 0;
  logic [{scan_high}:0] scan_in = '0;
  wire [{scan_high}:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  logic [31:0] state = 32'h1234_5678;
  int errors = 0;

{instance}

  // Shift at 100 MHz
  always #5 clock = ~clock;

  initial begin
    // Draw the pattern from a fixed xorshift sequence
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end

    // Compare each output with the bit shifted in LENGTHS cycles before
    @(negedge clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTHS[chain] && scan_out[FIRST + chain] !== (pattern[chain][cycle - LENGTHS[chain]] ^ INVERTS[chain])) begin
          if (mismatches[chain] < 5) $display("chain %0d cycle %0d: scan_out %b, expected %b", FIRST + chain, cycle,
                                             scan_out[FIRST + chain], pattern[chain][cycle - LENGTHS[chain]] ^ INVERTS[chain]);
          mismatches[chain]++;
          errors++;
        end
        scan_in[FIRST + chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 0) $display("shift cycle %0d of %0d", cycle, CYCLES);
      @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", FIRST + chain, LENGTHS[chain],
               CYCLES - LENGTHS[chain], mismatches[chain]);
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="first and last chain, as 32:34")
    parser.add_argument("--blackbox", nargs=2, metavar=("MODULE", "NETLIST"), help="a block left empty")
    parser.add_argument("--bench", required=True)
    options = parser.parse_args()

    # Read the netlist
    if not Path(options.netlist).exists():
        sys.exit(f"FAIL missing input {options.netlist}\nFAIL")
    print(f"Tracing the scan chains of {options.top} in {options.netlist}")
    ports, instances = read_module(options.netlist, options.top)
    first, last = (int(number) for number in options.chains.split(":"))

    # Trace each chain
    drivers = drivers_of(instances)
    lengths, inverts, problems, owner = [], [], [], {}
    for chain in range(first, last + 1):
        found, problem = trace(instances, drivers, chain)
        if not found:
            problems.append(problem)
            continue
        flops, parity = found
        for flop in flops:
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        lengths.append(len(flops))
        inverts.append(parity)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}")

    # Every scan flop must be on a chain
    scan_flops = [name for name, (cell, _) in instances.items() if cell.startswith("SDF")]
    missing = [name for name in scan_flops if name not in owner]
    if missing and not problems:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    print(f"{len(owner)} of {len(scan_flops)} scan flops on chains {first} to {last}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("FAIL")
        return 1

    # Tie every other input low and clock both clocks together
    clocks = {"clk", "apb_clk"}
    connections = []
    for direction, name, width in ports:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
    scan_high = max(width for _, name, width in ports if name == "scan_in") - 1
    instance = f"  {options.top} dut (\n    " + ",\n    ".join(connections) + "\n  );"

    # Write the bench
    bench = BENCH.format(chains=len(lengths), first=first, cycles=max(lengths) + 200,
                         lengths=", ".join(map(str, lengths)), inverts=", ".join(map(str, inverts)),
                         scan_high=scan_high, instance=instance)
    if options.blackbox:
        bench += "\n" + stub(options.blackbox[1], options.blackbox[0])
    Path(options.bench).parent.mkdir(parents=True, exist_ok=True)
    Path(options.bench).write_text(bench)
    print(f"Wrote {options.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
