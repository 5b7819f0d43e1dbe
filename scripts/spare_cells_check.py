#!/usr/bin/env python3
# Spare cells of a layout

import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, help="design name of the layout")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
parser.add_argument("--config", required=True, help="flow settings that hold the spare masters")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs of the kit")
parser.add_argument("--banned", required=True, help="banned masters, one with its class a line")
parser.add_argument("--groups", type=int, required=True, help="expected groups")
parser.add_argument("--gates", type=int, required=True, help="expected spare gates")
parser.add_argument("--flops", type=int, required=True, help="expected spare flip-flops")
parser.add_argument("--short", type=int, required=True, help="expected groups without flip-flops")
parser.add_argument("--reach", type=float, default=12.0, help="largest distance from the tie cell, um")
args = parser.parse_args()

SPARE = re.compile(r"^spare_(\d+)_(\d+)_\S+$")
SETTING = re.compile(r"^\s*set\s+(spare_\w+)\s+(?:\{([^}]*)\}|(\S+))", re.MULTILINE)
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
STATUS = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\))?")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")
PROPERTY = re.compile(r"(?:^|\s)\+(?=\s)")

# The late kit update bans every drive-1 SLVT cell, but the list holds only cells with a
# Liberty view, so cells of that drive are caught by name as well.
SLVT_X1 = re.compile(r"x1_ASAP7_75t_SL$")

# Print at most this many lines of one kind of problem, then their count
SHOWN = 10


def fail(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"unreadable input {path} ({getattr(error, 'strerror', None) or error})")


print(f"Checking the spare cells of {args.level} in {args.def_file}")

# Read the spare masters from the flow settings
settings = {}
for match in SETTING.finditer(read_text(args.config)):
    settings[match.group(1)] = (match.group(2) if match.group(2) is not None else match.group(3)).split()
for name in ("spare_tie", "spare_group", "spare_flops", "spare_flop_clock_pin"):
    if not settings.get(name):
        fail(f"no {name} in {args.config}")
tie_master = settings["spare_tie"][0]
gate_list = collections.Counter(settings["spare_group"])
flop_list = collections.Counter(settings["spare_flops"])
clock_pin = settings["spare_flop_clock_pin"][0]
print(f"{args.config}: tie {tie_master}, {sum(gate_list.values())} gates and "
      f"{sum(flop_list.values())} flip-flops a group, clock pin {clock_pin}")

# Read the pin directions of every master in the kit
pins_of = {}
for path in args.lef:
    macro = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            pins_of[macro] = {}
        elif macro and words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            pins_of[macro][pin] = {"direction": None, "use": "SIGNAL"}
        elif macro and pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
            pins_of[macro][pin][words[0].lower()] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = pin = None
print(f"{len(pins_of)} masters in {len(args.lef)} LEFs")
for master in [tie_master, *gate_list, *flop_list]:
    if master not in pins_of:
        fail(f"spare master {master} is in no LEF")

# Read the banned list
banned = {}
for line in read_text(args.banned).splitlines():
    words = line.split()
    if len(words) == 2:
        banned[words[0]] = words[1]
    elif words:
        fail(f"unparsed line in {args.banned}: {line.strip()}")
if not banned:
    fail(f"no banned master in {args.banned}")
print(f"{len(banned)} banned masters in {args.banned}")

# Read the components and nets in one pass
# A section counts only when its END line is read and its count matches the header, so
# that a truncated or oddly written DEF fails rather than passing short.
design = None
dbu = None
sections = {}
masters = {}
unplaced = []
spares = {}
net_of = {}
spare_nets = {}
try:
    stream = open(args.def_file)
except OSError as error:
    fail(f"missing input {args.def_file} ({error.strerror})")
try:
    with stream:
        section = None
        statement = ""
        net = None
        for line in stream:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    section = words[0]
                    sections[section] = {"declared": int(words[1]), "read": 0, "ended": False}
                continue

            if stripped == f"END {section}":
                if statement or net:
                    fail(f"unfinished statement at the end of {section} in {args.def_file}")
                sections[section]["ended"] = True
                section = None
                continue

            # Components, one statement to a semicolon
            if section == "COMPONENTS":
                if not statement and not stripped.startswith("-"):
                    if stripped:
                        fail(f"unparsed component line in {args.def_file}: {stripped}")
                    continue
                statement = f"{statement} {stripped}" if statement else stripped
                if not statement.endswith(";"):
                    continue
                component = COMPONENT.match(statement)
                if not component:
                    fail(f"unparsed component in {args.def_file}: {statement}")
                name, master = component.groups()
                status = STATUS.search(statement)
                masters[name] = master
                sections[section]["read"] += 1
                if not status or status.group(1) not in ("PLACED", "FIXED") or status.group(2) is None:
                    unplaced.append(name)
                spare = SPARE.match(name)
                if spare:
                    location = (int(status.group(2)), int(status.group(3))) if status and status.group(2) else None
                    spares[name] = {"group": f"spare_{spare.group(1)}_{spare.group(2)}", "master": master,
                                    "location": location}
                statement = ""
                continue

            # Nets, whose pins come before the first property
            if net is None:
                if not stripped:
                    continue
                if not stripped.startswith("-"):
                    fail(f"unparsed net line in {args.def_file}: {stripped}")
                words = stripped[1:].split(None, 1)
                if not words:
                    fail(f"unparsed net line in {args.def_file}: {stripped}")
                net = {"name": words[0], "pins": [], "use": "SIGNAL", "open": True}
                body = words[1] if len(words) > 1 else ""
            else:
                body = stripped
            properties = body
            if net["open"]:
                parts = PROPERTY.split(body, 1)
                net["pins"].extend(NET_PIN.findall(parts[0]))
                if len(parts) > 1:
                    net["open"] = False
                properties = "+" + parts[1] if len(parts) > 1 else ""
            if "USE" in properties:
                use = NET_USE.search(properties)
                if use:
                    net["use"] = use.group(1)
            if body.endswith(";"):
                sections[section]["read"] += 1
                touched = False
                for instance, pin in net["pins"]:
                    if instance in spares:
                        net_of.setdefault((instance, pin), []).append(net["name"])
                        touched = True
                if touched:
                    spare_nets[net["name"]] = net
                net = None
except UnicodeDecodeError as error:
    fail(f"unreadable input {args.def_file} ({error})")

if design != args.level:
    fail(f"{args.def_file} holds design {design}, not {args.level}")
if not dbu:
    fail(f"{args.def_file} has no distance units")
for section in ("COMPONENTS", "NETS"):
    if section not in sections:
        fail(f"{args.def_file} has no {section} section")
    counts = sections[section]
    if not counts["ended"]:
        fail(f"{section} of {args.def_file} has no END line")
    if counts["read"] != counts["declared"]:
        fail(f"{args.def_file} declares {counts['declared']} {section.lower()}, {counts['read']} read")
print(f"{sections['COMPONENTS']['read']} components and {sections['NETS']['read']} nets read, "
      f"{len(spares)} spare cells on {len(spare_nets)} nets")
if not spares:
    fail(f"no spare cell in {args.level}")

# Collect the problems of each kind
problems = collections.defaultdict(list)


def problem(kind, message):
    problems[kind].append(message)


# Sort the spare cells into their groups by master
groups = collections.defaultdict(lambda: {"ties": [], "gates": [], "flops": []})
for name, cell in sorted(spares.items()):
    group = groups[cell["group"]]
    if cell["master"] == tie_master:
        group["ties"].append(name)
    elif cell["master"] in gate_list:
        group["gates"].append(name)
    elif cell["master"] in flop_list:
        group["flops"].append(name)
    else:
        problem("master", f"{name} has master {cell['master']}, which is not a spare master")
    if cell["master"] in banned:
        problem("banned", f"{name} has the banned master {cell['master']} (class {banned[cell['master']]})")
    elif SLVT_X1.search(cell["master"]):
        problem("banned", f"{name} has the banned master {cell['master']} (drive-1 SLVT)")

gate_count = sum(len(group["gates"]) for group in groups.values())
flop_count = sum(len(group["flops"]) for group in groups.values())
short_count = sum(1 for group in groups.values() if not group["flops"])
print(f"{len(groups)} groups, {gate_count} gates, {flop_count} flip-flops, {short_count} groups without flip-flops")

# Compare the counts with the expected ones
for kind, found, expected in (("groups", len(groups), args.groups), ("gates", gate_count, args.gates),
                              ("flip-flops", flop_count, args.flops),
                              ("groups without flip-flops", short_count, args.short)):
    if found != expected:
        problem("count", f"{found} {kind} in {args.level}, {expected} expected")

# Check each group's make-up
for prefix, group in sorted(groups.items()):
    if len(group["ties"]) != 1:
        problem("group", f"{prefix} has a tie cell count of {len(group['ties'])}, not 1")
    gates = collections.Counter(spares[name]["master"] for name in group["gates"])
    if gates != gate_list:
        missing = sorted((gate_list - gates).elements())
        extra = sorted((gates - gate_list).elements())
        problem("group", f"{prefix} gates differ from the list, missing {missing or 'none'}, extra {extra or 'none'}")
    flops = collections.Counter(spares[name]["master"] for name in group["flops"])
    if flops and flops != flop_list:
        problem("group", f"{prefix} has a flip-flop count of {len(group['flops'])}, not {sum(flop_list.values())} or 0")


def pins(name, direction):
    master = pins_of.get(spares[name]["master"], {})
    return [pin for pin, view in master.items()
            if view["direction"] == direction and view["use"] not in ("POWER", "GROUND")]


def drivers(net):
    found = []
    for instance, pin in net["pins"]:
        if instance == "PIN":
            found.append((instance, pin))
        elif pins_of.get(masters.get(instance), {}).get(pin, {}).get("direction") == "OUTPUT":
            found.append((instance, pin))
    return found


# Check the ties, inputs and outputs of each group
clocked = 0
clock_nets = set()
largest_distance = 0.0
for prefix, group in sorted(groups.items()):
    if len(group["ties"]) != 1:
        continue
    tie = group["ties"][0]
    members = set(group["gates"] + group["flops"])

    # Find the tie net
    tie_nets = {net for pin in pins(tie, "OUTPUT") for net in net_of.get((tie, pin), [])}
    if len(tie_nets) != 1:
        problem("tie", f"{tie} drives {len(tie_nets)} nets, not 1")
        continue
    tie_net = tie_nets.pop()
    for instance, pin in spare_nets[tie_net]["pins"]:
        if instance == tie:
            continue
        if instance not in members or pin not in pins(instance, "INPUT"):
            problem("tie", f"tie net {tie_net} of {prefix} also reaches {instance} {pin}")

    # Check each input and output pin
    for name in sorted(members):
        for pin in pins(name, "INPUT"):
            nets = net_of.get((name, pin), [])
            if name in group["flops"] and pin == clock_pin:
                if not nets:
                    problem("clock", f"{name} {pin} is on no net")
                elif nets == [tie_net]:
                    problem("clock", f"{name} {pin} is on tie net {tie_net}")
                else:
                    net = spare_nets[nets[0]]
                    sources = drivers(net)
                    tree = any(instance.startswith(("clkbuf_", "clkinv_")) for instance, _ in sources)
                    if len(nets) > 1 or len(sources) != 1 or not (net["use"] == "CLOCK" or tree):
                        problem("clock", f"{name} {pin} is on {net['name']} (USE {net['use']}, "
                                f"{len(sources)} drivers), not on the clock tree")
                    else:
                        clocked += 1
                        clock_nets.add(net["name"])
            elif nets != [tie_net]:
                problem("input", f"{name} {pin} is not on tie net {tie_net} but on {', '.join(nets) or 'no net'}")
        for pin in pins(name, "OUTPUT"):
            for net in net_of.get((name, pin), []):
                if len(spare_nets[net]["pins"]) > 1:
                    problem("output", f"{name} {pin} drives {net}, which has {len(spare_nets[net]['pins']) - 1} other pins")

    # Check the distance from the tie cell
    origin = spares[tie]["location"]
    for name in sorted(members):
        location = spares[name]["location"]
        if origin is None or location is None:
            continue
        distance = math.dist(origin, location) / dbu
        largest_distance = max(largest_distance, distance)
        if distance > args.reach:
            problem("distance", f"{name} lies {distance:.1f} um from {tie}, over {args.reach:g} um")
print(f"{clocked} flip-flops on {len(clock_nets)} clock nets, farthest cell {largest_distance:.1f} um from its tie cell")

# Every component placed
for name in unplaced[:SHOWN]:
    problem("placement", f"{name} is not placed")
if len(unplaced) > SHOWN:
    problem("placement", f"{len(unplaced) - SHOWN} more components are not placed")

# Report
for kind, messages in problems.items():
    for message in messages[:SHOWN]:
        print(f"FAIL {message}")
    if len(messages) > SHOWN:
        print(f"FAIL {len(messages) - SHOWN} more problems of kind {kind}")
if problems:
    print("FAIL")
    sys.exit(1)
print(f"spare cells of {args.level}: {len(groups)} groups, {gate_count} gates, {flop_count} flip-flops, "
      f"{short_count} groups without; every input tied, every flip-flop clocked")
print("PASS")
