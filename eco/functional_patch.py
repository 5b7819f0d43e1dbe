#!/usr/bin/env python3
# Functional patch from a resynthesized netlist

import argparse
import os
import fnmatch
import gzip
import random
import re
import subprocess
import sys

import numpy as np

WORDS = 32


# Liberty: pin directions and functions of every cell

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open_text(path) as stream:
            for line in stream:
                match = cell_pattern.match(line)
                if match:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                if cell is not None:
                    match = pin_pattern.match(line)
                    if match and depth == cell_depth + 1:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(1)] = pin
                        pin_depth = depth
                    stripped = line.strip()
                    if re.match(r"^(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(", stripped) or \
                            "clock_gating_integrated_cell" in stripped:
                        cell["sequential"] = True
                    if pin is not None and depth == pin_depth + 1:
                        match = re.match(r"^direction\s*:\s*\"?(\w+)", stripped)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"^function\s*:\s*\"([^\"]*)\"", stripped)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells


def parse_function(text, inputs):
    """Turns a Liberty function into a tree of ("not", x), ("and", a, b), ("or", a, b),
    ("xor", a, b), ("pin", name) and ("const", value)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = ("not", primary())
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            if token not in inputs:
                raise ValueError("function %r names %s" % (text, token))
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def product():
        result = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, primary())
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = ("xor", result, product())
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    tree = expression()
    if position != len(tokens):
        raise ValueError("trailing tokens in %r" % text)
    return tree


def numpy_code(tree):
    kind = tree[0]
    if kind == "pin":
        return "v[%r]" % tree[1]
    if kind == "const":
        return "ONES" if tree[1] else "ZERO"
    if kind == "not":
        return "(~%s)" % numpy_code(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (numpy_code(tree[1]), operator, numpy_code(tree[2]))


def compile_function(text, inputs):
    """Turns a Liberty function into a Python function over numpy words."""
    code = numpy_code(parse_function(text, inputs))
    return eval("lambda v: " + code, {"ZERO": np.zeros(WORDS, np.uint64), "ONES": ~np.zeros(WORDS, np.uint64)})


def smt_code(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_code(tree[1], pins)
    return "(%s %s %s)" % (kind, smt_code(tree[1], pins), smt_code(tree[2], pins))


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:]")


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.parse()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            token = token[1:]
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take()
            index = self.take()
            self.take()
            token = "%s[%s]" % (token, index)
        return token

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take()
            low = int(self.take())
            self.take()
            width = (high, low)
        names = []
        while True:
            names.append(self.name())
            if self.take() == ";":
                break
        bits = []
        for name in names:
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
        if kind == "input":
            self.inputs.extend(bits)
        elif kind == "output":
            self.outputs.extend(bits)

    def connection(self):
        token = self.peek()
        if token == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.connection())
                if self.take() == "}":
                    return nets
        if re.match(r"\d+'", token):
            self.take()
            base = token[token.index("'") + 1]
            digits = token[token.index("'") + 2:].replace("_", "")
            width = int(token[:token.index("'")])
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base.lower()])
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return [self.name()]

    def parse(self):
        while self.take() != "module":
            pass
        self.module = self.name()
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                self.take()
                self.declaration(token)
                continue
            if token == "assign":
                raise ValueError("assign statements are not supported")
            master = self.take()
            name = self.name()
            self.take()
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take()
                pin = self.take()
                self.take()
                nets = [] if self.peek() == ")" else self.connection()
                self.take()
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, index)] = net
            self.take()
            self.take()
            self.instances[name] = (master, pins)


def base_pin(pin):
    return pin.split("[")[0]


class Model:
    """Directions, drivers and loads of a netlist, with its cells' functions."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError("no Liberty cell %s for %s" % (master, name))
            for pin, net in pins.items():
                direction = cell["pins"].get(base_pin(pin), cell["pins"].get(pin, {})).get("direction")
                if direction == "output":
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        master = self.netlist.instances[name][0]
        cell = self.cells[master]
        if cell["sequential"] or any(pin["direction"] == "output" and pin["function"] is None
                                     for pin in cell["pins"].values()):
            return "source"
        return "logic"


def source_key(model, net):
    """Names a net that starts logic, alike in both netlists."""
    if re.match(r"1'b[01]$", net):
        return ("constant", net)
    driver = model.driver.get(net)
    if driver is None:
        return ("undriven", net)
    if driver[0] == "port":
        return ("port", driver[1])
    name, pin = driver
    if model.kind(name) == "source":
        return ("cell", name, pin)
    return None


def simulate(model, values_of_source):
    """Gives every net its words, registers and inputs taking their random values."""
    values = {}
    functions = {}
    order = []
    state = {}
    for net in list(model.driver):
        stack = [net]
        while stack:
            current = stack[-1]
            if state.get(current) == 2:
                stack.pop()
                continue
            key = source_key(model, current)
            if key is not None:
                values[current] = values_of_source(key)
                state[current] = 2
                stack.pop()
                continue
            name, pin = model.driver[current]
            master, pins = model.netlist.instances[name]
            inputs = [pins[p] for p in pins
                      if model.cells[master]["pins"].get(base_pin(p), {}).get("direction") == "input"]
            if state.get(current) == 1:
                order.append(current)
                state[current] = 2
                stack.pop()
                continue
            state[current] = 1
            for net_in in inputs:
                if state.get(net_in) == 1:
                    raise ValueError("combinational loop through %s" % net_in)
                if state.get(net_in) != 2:
                    stack.append(net_in)
    for net in order:
        name, pin = model.driver[net]
        master, pins = model.netlist.instances[name]
        cell = model.cells[master]
        key = (master, pin)
        if key not in functions:
            inputs = [p for p, data in cell["pins"].items() if data["direction"] == "input"]
            functions[key] = compile_function(cell["pins"][pin]["function"], inputs)
        arguments = {}
        for p, data in cell["pins"].items():
            if data["direction"] == "input":
                connected = pins.get(p)
                arguments[p] = values[connected] if connected is not None else np.zeros(WORDS, np.uint64)
        values[net] = functions[key](arguments)
    return values


def endpoints(model):
    """Input pins of registers and macros, and output ports, each with its net."""
    result = {}
    for name, (master, pins) in model.netlist.instances.items():
        if model.kind(name) != "source":
            continue
        for pin, net in pins.items():
            direction = model.cells[master]["pins"].get(base_pin(pin), {}).get("direction")
            if direction == "input" and base_pin(pin) not in ("CLK", "SE", "SI", "rclk", "wclk"):
                result[(name, pin)] = net
    for port in model.netlist.outputs:
        result[("port", port)] = port
    return result


class Prover:
    """Proves two nets equal with an SMT solver, their cones cut at registers, macros and inputs."""

    def __init__(self, new, old, cells, seconds):
        self.models = {"a": new, "b": old}
        self.cells = cells
        self.seconds = seconds
        self.trees = {}
        self.results = {}
        self.proofs = 0
        self.undecided = 0

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            cell = self.cells[master]
            inputs = [p for p, data in cell["pins"].items() if data["direction"] == "input"]
            self.trees[key] = parse_function(cell["pins"][pin]["function"], inputs)
        return self.trees[key]

    def cone(self, side, net, lines, names, sources):
        model = self.models[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in names:
                stack.pop()
                continue
            key = source_key(model, current)
            if key is not None:
                if key[0] == "constant":
                    names[(side, current)] = "true" if current == "1'b1" else "false"
                elif key[0] == "undriven":
                    names[(side, current)] = "false"
                else:
                    if key not in sources:
                        sources[key] = "s%d" % len(sources)
                        lines.append("(declare-const %s Bool)" % sources[key])
                    names[(side, current)] = sources[key]
                stack.pop()
                continue
            name, pin = model.driver[current]
            master, pins = model.netlist.instances[name]
            cell = self.cells[master]
            inputs = [p for p, data in cell["pins"].items() if data["direction"] == "input"]
            waiting = [pins[p] for p in inputs if p in pins and (side, pins[p]) not in names]
            if waiting:
                stack.extend(waiting)
                continue
            terms = {p: (names[(side, pins[p])] if p in pins else "false") for p in inputs}
            label = "%s%d" % (side, len(names))
            lines.append("(define-fun %s () Bool %s)" % (label, smt_code(self.tree(master, pin), terms)))
            names[(side, current)] = label
            stack.pop()

    def equal(self, new_net, old_net):
        key = (new_net, old_net)
        if key in self.results:
            return self.results[key]
        lines = []
        names = {}
        sources = {}
        self.cone("a", new_net, lines, names, sources)
        self.cone("b", old_net, lines, names, sources)
        lines.append("(assert (not (= %s %s)))" % (names[("a", new_net)], names[("b", old_net)]))
        lines.append("(check-sat)")
        self.proofs += 1
        try:
            answer = subprocess.run(["z3", "-T:%d" % self.seconds, "-smt2", "-in"], input="\n".join(lines),
                                    capture_output=True, text=True, timeout=self.seconds + 30).stdout.strip()
        except subprocess.TimeoutExpired:
            answer = "timeout"
        result = {"unsat": True, "sat": False}.get(answer)
        if result is None:
            self.undecided += 1
        self.results[key] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_stride")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--endpoints", help="file of INSTANCE/PIN endpoints that the change reaches")
    parser.add_argument("--candidates", type=int, default=4, help="old nets tried for each new net")
    parser.add_argument("--proof-seconds", type=int, default=60)
    parser.add_argument("--ignore-port", nargs="*", default=[],
                        help="output ports that layout rewires, such as scan outputs (patterns)")
    arguments = parser.parse_args()

    print("Reading Liberty", flush=True)
    cells = read_liberty(arguments.lib)
    print("Reading %s and %s" % (arguments.new, arguments.old), flush=True)
    new = Model(Netlist(arguments.new), cells)
    old = Model(Netlist(arguments.old), cells)

    # Give each register, macro output and input the same random words in both
    generator = random.Random(arguments.seed)
    words = {}

    def values_of_source(key):
        if key[0] == "constant":
            return np.zeros(WORDS, np.uint64) if key[1] == "1'b0" else ~np.zeros(WORDS, np.uint64)
        if key[0] == "undriven":
            return np.zeros(WORDS, np.uint64)
        if key not in words:
            words[key] = np.array([generator.getrandbits(64) for _ in range(WORDS)], dtype=np.uint64)
        return words[key]

    print("Simulating both netlists on %d random patterns" % (64 * WORDS), flush=True)
    new_values = simulate(new, values_of_source)
    old_values = simulate(old, values_of_source)

    # Find the endpoints whose function changed
    new_endpoints = endpoints(new)
    old_endpoints = endpoints(old)
    missing = [key for key in new_endpoints if key not in old_endpoints]
    if missing:
        raise SystemExit("FAIL endpoints of the new netlist that the old one lacks: %s" % missing[:10])
    for key in [key for key in new_endpoints if key[0] == "port"]:
        if any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore_port):
            del new_endpoints[key]
    differing = set(key for key, net in new_endpoints.items()
                    if new_values[net].tobytes() != old_values[old_endpoints[key]].tobytes())
    print("Endpoints: %d, differing on the random patterns: %d" % (len(new_endpoints), len(differing)), flush=True)
    prover = Prover(new, old, cells, arguments.proof_seconds)
    listed = []
    if arguments.endpoints:
        with open(arguments.endpoints) as stream:
            for line in stream:
                line = line.split("#")[0].strip()
                if line:
                    instance, pin = line.rsplit("/", 1)
                    if (instance, pin) not in new_endpoints:
                        raise SystemExit("FAIL listed endpoint %s is no endpoint of the new netlist" % line)
                    listed.append((instance, pin))
    for key in listed:
        if key in differing:
            continue
        result = prover.equal(new_endpoints[key], old_endpoints[key])
        print("  listed %s/%s: %s" % (key[0], key[1], {True: "proved unchanged", False: "changed",
                                                       None: "undecided, taken as changed"}[result]), flush=True)
        if result is not True:
            differing.add(key)
    changed = sorted(differing)
    for key in changed:
        print("  changed %s/%s" % key)
    if not changed:
        raise SystemExit("FAIL no endpoint changed")

    # Index the old nets by function, those that fed the changed endpoints first
    # Logic that only rare values exercise (a range check, say) looks constant on random
    # patterns, so its candidates are taken from the old cones, where it is most likely.
    old_cone = set()
    stack = [old_endpoints[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in old_cone or source_key(old, net) is not None:
            continue
        old_cone.add(net)
        name, _ = old.driver[net]
        master, pins = old.netlist.instances[name]
        stack.extend(connected for p, connected in pins.items()
                     if cells[master]["pins"].get(base_pin(p), {}).get("direction") == "input")
    print("Old cones of the changed endpoints: %d nets" % len(old_cone), flush=True)
    by_function = {}
    for net in sorted(old_values, key=lambda net: (net not in old_cone, source_key(old, net) is None, len(net), net)):
        if net in old.driver:
            by_function.setdefault(old_values[net].tobytes(), []).append(net)

    # Copy the new cells that the changed endpoints need, down to nets the old netlist has
    patch_cells = {}
    patch_nets = []
    net_map = {}
    sys.setrecursionlimit(100000)

    old_source_nets = {}
    for net in old.driver:
        key = source_key(old, net)
        if key is not None:
            old_source_nets[key] = net
    copied = {}

    # Take a net from in front of the buffers that repair put on it, so that the new
    # logic does not wait for them; repair buffers the new load again where it needs to.
    def unbuffered(net):
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] == "port" or old.kind(driver[0]) == "source":
                return net
            master, pins = old.netlist.instances[driver[0]]
            cell = cells[master]
            inputs = [p for p, data in cell["pins"].items() if data["direction"] == "input"]
            if len(inputs) != 1 or cell["pins"][driver[1]]["function"].strip("() ") != inputs[0]:
                return net
            if inputs[0] not in pins:
                return net
            net = pins[inputs[0]]

    def map_net(net):
        if net in net_map:
            return net_map[net]
        key = source_key(new, net)
        if key is not None:
            if key[0] == "constant":
                net_map[net] = net
                return net
            if key not in old_source_nets:
                raise SystemExit("FAIL source %s of the new netlist has no equal in the old one" % (key,))
            net_map[net] = old_source_nets[key]
            return net_map[net]
        same = by_function.get(new_values[net].tobytes(), [])
        tried = [candidate for candidate in same if candidate in old_cone][:4 * arguments.candidates]
        tried += [candidate for candidate in same if candidate not in old_cone][:arguments.candidates]
        for candidate in tried:
            if prover.equal(net, candidate):
                candidate = unbuffered(candidate)
                net_map[net] = candidate
                return candidate

        # Copy the driving cell, every output on a net of its own
        name, pin = new.driver[net]
        master, pins = new.netlist.instances[name]
        cell_name = "%s_%d" % (arguments.prefix, len(patch_cells))
        copied[name] = cell_name
        connections = {}
        patch_cells[cell_name] = (master, connections, name)
        for p, connected in pins.items():
            if cells[master]["pins"].get(base_pin(p), {}).get("direction") == "output":
                patch_net = "%s_net_%d" % (arguments.prefix, len(patch_nets))
                patch_nets.append(patch_net)
                connections[p] = patch_net
                if connected not in net_map:
                    net_map[connected] = patch_net
        for p, connected in pins.items():
            if cells[master]["pins"].get(base_pin(p), {}).get("direction") == "input":
                connections[p] = map_net(connected)
        return net_map[net]

    rewires = []
    for key in changed:
        patch_net = map_net(new_endpoints[key])
        rewires.append((key[0], key[1], old_endpoints[key], patch_net))

    # Apply the patch to the old netlist and sweep the cells left without loads
    instances = dict(old.netlist.instances)
    for name, (master, connections, _) in patch_cells.items():
        instances[name] = (master, connections)
    for instance, pin, _, patch_net in rewires:
        if instance == "port":
            raise SystemExit("FAIL output port %s changed; the patch rewires only cell pins" % pin)
        master, pins = instances[instance]
        pins = dict(pins)
        pins[pin] = patch_net
        instances[instance] = (master, pins)
    removed = []
    while True:
        loaded = set(old.netlist.outputs)
        for master, pins in instances.values():
            for pin, net in pins.items():
                if cells[master]["pins"].get(base_pin(pin), {}).get("direction") == "input":
                    loaded.add(net)
        dead = []
        for name, (master, pins) in instances.items():
            cell = cells[master]
            if cell["sequential"] or name in patch_cells:
                continue
            outputs = [net for pin, net in pins.items()
                       if cell["pins"].get(base_pin(pin), {}).get("direction") == "output"]
            if outputs and not any(net in loaded for net in outputs):
                if any(cell["pins"][p]["function"] is None for p in cell["pins"]
                       if cell["pins"][p]["direction"] == "output"):
                    continue
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.append(name)
            del instances[name]

    # Simulate the patched netlist and check every endpoint against the new one
    patched = Netlist.__new__(Netlist)
    patched.inputs = old.netlist.inputs
    patched.outputs = old.netlist.outputs
    patched.instances = instances
    patched_model = Model(patched, cells)
    patched_values = simulate(patched_model, values_of_source)
    patched_endpoints = endpoints(patched_model)
    mismatches = [key for key, net in new_endpoints.items()
                  if new_values[net].tobytes() != patched_values[patched_endpoints[key]].tobytes()]
    print("Patched netlist: %d endpoints differ from the new netlist" % len(mismatches), flush=True)

    # Write the patch for the layout script
    for path in (arguments.out, arguments.report):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("# Written by eco/functional_patch.py from %s and %s\n" % (arguments.new, arguments.old))
        stream.write("set patch_nets {\n")
        for net in patch_nets:
            stream.write("  %s\n" % net)
        stream.write("}\n")
        stream.write("set patch_cells {\n")
        for name, (master, connections, source) in patch_cells.items():
            pins = " ".join("{%s} {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            stream.write("  {%s %s {%s}}\n" % (name, master, pins))
        stream.write("}\n")
        stream.write("set patch_rewires {\n")
        for instance, pin, old_net, patch_net in rewires:
            stream.write("  {{%s} {%s} {%s} {%s}}\n" % (instance, pin, old_net, patch_net))
        stream.write("}\n")
        stream.write("set patch_removed {\n")
        for name in sorted(removed):
            stream.write("  {%s}\n" % name)
        stream.write("}\n")

    with open(arguments.report, "w") as stream:
        stream.write("changed endpoints %d\n" % len(changed))
        for instance, pin, old_net, patch_net in rewires:
            stream.write("  %s/%s: %s -> %s\n" % (instance, pin, old_net, patch_net))
        stream.write("cells added %d\n" % len(patch_cells))
        for name, (master, _, source) in patch_cells.items():
            stream.write("  %s %s (from %s)\n" % (name, master, source))
        stream.write("cells removed %d\n" % len(removed))
        for name in sorted(removed):
            stream.write("  %s %s\n" % (name, old.netlist.instances[name][0]))
        reused = sorted(set(net for net in net_map.values() if not net.startswith(arguments.prefix + "_net_")))
        stream.write("old nets reused %d\n" % len(reused))
        stream.write("endpoints differing after the patch %d\n" % len(mismatches))
        stream.write("%s\n" % ("PASS" if not mismatches else "FAIL"))
    print("Cells added %d, removed %d; endpoints differing after the patch %d; %d proofs, %d undecided"
          % (len(patch_cells), len(removed), len(mismatches), prover.proofs, prover.undecided))
    if mismatches:
        for key in mismatches[:10]:
            print("  differs %s/%s" % key)
        sys.exit(1)


if __name__ == "__main__":
    main()
