#!/usr/bin/env python3
# Crossing load between the levels

import argparse
import bisect
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="command", required=True)

measure = sub.add_parser("measure", help="find the top's wires over the slices and the load they add")
measure.add_argument("--top-def", required=True)
measure.add_argument("--slice-def", required=True)
measure.add_argument("--tech-lef", required=True)
measure.add_argument("--rules", required=True)
measure.add_argument("--slice-master", default="cce_slice")
measure.add_argument("--top-level", default="cce_top", help="the top's name in the loads")
measure.add_argument("--out", required=True, help="CSV of added load by net")
measure.add_argument("--summary", required=True)

annotate = sub.add_parser("annotate", help="add the measured load to one level's SPEF")
annotate.add_argument("--loads", required=True)
annotate.add_argument("--level", required=True, help="the top's name, or a slice instance")
annotate.add_argument("--spef", required=True)
annotate.add_argument("--out", required=True)

args = parser.parse_args()

TOP_LAYERS = ["M6", "M7"]
SLICE_LAYERS = ["M4", "M5", "M6"]


def fail(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


# Read the technology's layers
def read_layers(path):
    layers = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] in ("DIRECTION", "PITCH", "WIDTH") and words[-1] == ";" and words[0] not in layers[name]:
                value = words[1]
                layers[name][words[0]] = value if words[0] == "DIRECTION" else float(value)
    for layer in set(TOP_LAYERS + SLICE_LAYERS):
        if not {"DIRECTION", "PITCH", "WIDTH"} <= set(layers.get(layer, {})):
            fail(f"the technology LEF gives no direction, pitch and width for {layer}")
    return layers


# Read the extraction rules' tables of one wire over a full plane
# Each row holds spacing, coupling, fringe and resistance per micron. The fringe of a row
# without coupling is one edge's capacitance to the plane, so both edges count.
def read_rules(path):
    tables = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            match = re.fullmatch(r"Metal (\d+) OVER (\d+)", " ".join(words))
            if match:
                current = (int(match.group(1)), int(match.group(2)))
                tables[current] = []
                continue
            if words[:2] == ["END", "DIST"] or (words and words[0] == "Metal"):
                current = None
                continue
            if current and len(words) == 4 and not words[0].isalpha():
                tables[current].append([float(word) for word in words])
    return tables


def plane_capacitance(tables, upper, lower):
    rows = tables.get((upper, lower))
    if not rows:
        fail(f"the extraction rules hold no table of M{upper} over M{lower}")
    isolated = [row[2] for row in rows if row[1] == 0.0]
    if not isolated:
        fail(f"the table of M{upper} over M{lower} has no row without coupling")
    return 2 * max(isolated) * 1000.0


def lateral_coupling(tables, layer, below, spacing):
    rows = sorted(tables[(layer, below)])
    if spacing >= rows[-1][0]:
        return 0.0
    distances = [row[0] for row in rows]
    index = bisect.bisect_left(distances, spacing)
    if index == 0:
        return rows[0][1] * 1000.0
    low, high = rows[index - 1], rows[index]
    share = (spacing - low[0]) / (high[0] - low[0])
    return (low[1] + share * (high[1] - low[1])) * 1000.0


# Read a DEF's die, components and wires
# Coordinates stay in database units. Regular wires extend half their width past each
# end, as DEF defines them.
def read_def(path, layers, wanted_layers, want_special):
    die = None
    units = None
    components = {}
    wires = collections.defaultdict(list)
    section = None
    net = None
    layer = None
    width = None
    last = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = int(words[3])
                continue
            if head == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
                continue
            if head in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = head
                continue
            if head == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
                continue
            if section not in ("NETS", "SPECIALNETS"):
                continue
            if section == "SPECIALNETS" and not want_special:
                continue
            if head == "-":
                net = words[1].replace("\\", "")
                layer = None
                continue
            if net is None:
                continue
            routing = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+(.*)", line)
            if routing:
                layer = routing.group(1)
                rest = routing.group(2)
                last = None
                if layer not in wanted_layers:
                    continue
                if section == "SPECIALNETS":
                    special = re.match(r"(\d+)\s+(.*)", rest)
                    if not special:
                        continue
                    width = int(special.group(1))
                    rest = special.group(2)
                else:
                    width = int(round(layers[layer]["WIDTH"] * units))
                if width == 0:
                    continue
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
                patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                if patch and points:
                    x, y = int(points[0][0]), int(points[0][1])
                    x1, y1, x2, y2 = [int(value) for value in patch.groups()]
                    wires[layer].append((x + x1, y + y1, x + x2, y + y2, net))
                    continue
                previous = None
                for x_text, y_text in points:
                    x = previous[0] if x_text == "*" else int(x_text)
                    y = previous[1] if y_text == "*" else int(y_text)
                    if previous is not None and (x, y) != previous:
                        extension = 0 if section == "SPECIALNETS" else width // 2
                        half = width // 2
                        x_low, x_high = sorted((previous[0], x))
                        y_low, y_high = sorted((previous[1], y))
                        if y_low == y_high:
                            box = (x_low - extension, y_low - half, x_high + extension, y_low + half)
                        else:
                            box = (x_low - half, y_low - extension, x_low + half, y_high + extension)
                        wires[layer].append(box + (net,))
                    previous = (x, y)
            if line.rstrip().endswith(";"):
                if section == "NETS":
                    net = None
    if die is None or units is None:
        fail(f"{path} has no DIEAREA or UNITS line")
    return units, die, components, wires


# Map a rectangle of the top into a slice's own coordinates
def to_slice(box, origin, orient, width, height):
    x1, y1, x2, y2 = box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1]
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"slice orientation {orient} is not handled")
    return x1, y1, x2, y2


# Index rectangles in square bins
class Bins:
    def __init__(self, size):
        self.size = size
        self.bins = collections.defaultdict(list)
        self.items = []

    def add(self, box, value):
        index = len(self.items)
        self.items.append((box, value))
        for i in range(box[0] // self.size, box[2] // self.size + 1):
            for j in range(box[1] // self.size, box[3] // self.size + 1):
                self.bins[(i, j)].append(index)

    def query(self, box):
        seen = set()
        for i in range(box[0] // self.size, box[2] // self.size + 1):
            for j in range(box[1] // self.size, box[3] // self.size + 1):
                for index in self.bins.get((i, j), ()):
                    if index not in seen:
                        seen.add(index)
                        yield self.items[index]


def measure_loads():
    layers = read_layers(args.tech_lef)
    print(f"Reading {args.rules}")
    tables = read_rules(args.rules)
    print(f"Reading {args.slice_def}")
    units, slice_die, _, slice_wires = read_def(args.slice_def, layers, SLICE_LAYERS, True)
    print(f"Reading {args.top_def}")
    top_units, _, components, top_wires = read_def(args.top_def, layers, TOP_LAYERS, False)
    if top_units != units:
        fail(f"the DEFs differ in units ({top_units} and {units})")
    slices = {name: place for name, place in components.items() if place[0] == args.slice_master}
    if not slices:
        fail(f"no instance of {args.slice_master} in {args.top_def}")
    width = slice_die[2] - slice_die[0]
    height = slice_die[3] - slice_die[1]
    for layer in SLICE_LAYERS:
        print(f"slice {layer}: {len(slice_wires[layer])} shapes")
    for layer in TOP_LAYERS:
        print(f"top {layer}: {len(top_wires[layer])} shapes")

    # Widen each slice shape to its track, so that a full layer tiles the plane
    index = {}
    for layer in SLICE_LAYERS:
        bins = Bins(2 * units)
        pad = int(round((layers[layer]["PITCH"] - layers[layer]["WIDTH"]) * units / 2))
        for box in slice_wires[layer]:
            x1, y1, x2, y2, net = box
            if layers[layer]["DIRECTION"] == "VERTICAL":
                bins.add((x1 - pad, y1, x2 + pad, y2), (net, (x1, y1, x2, y2)))
            else:
                bins.add((x1, y1 - pad, x2, y2 + pad), (net, (x1, y1, x2, y2)))
        index[layer] = bins

    supplies = {"VDD", "VSS"}
    top_loads = collections.defaultdict(float)
    slice_loads = collections.defaultdict(float)
    top_length = collections.defaultdict(float)
    crossings = collections.defaultdict(int)
    for top_layer in TOP_LAYERS:
        upper = int(top_layer[1:])
        top_width = layers[top_layer]["WIDTH"]

        # Widen the top wire by half a track each side, the band that its fringe reaches
        reach = int(round(layers[top_layer]["PITCH"] * units / 2))
        band = (top_width + layers[top_layer]["PITCH"]) * units
        for box in top_wires[top_layer]:
            *rectangle, top_net = box
            for name, (_, x, y, orient) in slices.items():
                local = to_slice(rectangle, (x, y), orient, width, height)
                if local[2] <= 0 or local[0] >= width or local[3] <= 0 or local[1] >= height:
                    continue
                clipped = (max(local[0], 0), max(local[1], 0), min(local[2], width), min(local[3], height))
                if layers[top_layer]["DIRECTION"] == "HORIZONTAL":
                    top_length[top_layer] += (clipped[2] - clipped[0]) / units
                    wide = (clipped[0], clipped[1] - reach, clipped[2], clipped[3] + reach)
                else:
                    top_length[top_layer] += (clipped[3] - clipped[1]) / units
                    wide = (clipped[0] - reach, clipped[1], clipped[2] + reach, clipped[3])
                for lower in SLICE_LAYERS:
                    below = int(lower[1:])
                    if below > upper:
                        continue
                    for (slice_net, shape), in_bins in ((item[1], item) for item in index[lower].query(wide)):
                        tiled = in_bins[0]
                        if below == upper:

                            # Same layer: a strap beside the top wire, coupled across the gap
                            if layers[top_layer]["DIRECTION"] == "HORIZONTAL":
                                overlap = min(clipped[2], shape[2]) - max(clipped[0], shape[0])
                                gap = max(shape[1] - clipped[3], clipped[1] - shape[3])
                            else:
                                overlap = min(clipped[3], shape[3]) - max(clipped[1], shape[1])
                                gap = max(shape[0] - clipped[2], clipped[0] - shape[2])
                            if overlap <= 0 or gap < 0:
                                continue
                            load = lateral_coupling(tables, upper, upper - 1, gap / units) * overlap / units
                        else:

                            # Lower layer: the share of the plane that this track stands for
                            dx = min(wide[2], tiled[2]) - max(wide[0], tiled[0])
                            dy = min(wide[3], tiled[3]) - max(wide[1], tiled[1])
                            if dx <= 0 or dy <= 0:
                                continue
                            load = plane_capacitance(tables, upper, below) * dx * dy / units / band
                        if load <= 0:
                            continue
                        top_loads[top_net] += load
                        crossings[top_layer, lower] += 1
                        if slice_net not in supplies:
                            slice_loads[name, slice_net] += load

    # Write the loads and the summary
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "net", "added_ff"])
        for net, load in sorted(top_loads.items()):
            writer.writerow([args.top_level, net, f"{load:.4f}"])
        for (name, net), load in sorted(slice_loads.items()):
            writer.writerow([name, net, f"{load:.4f}"])
    lines = [
        f"top wires over the slices: {top_length['M6']:.0f} um of M6, {top_length['M7']:.0f} um of M7",
        f"top nets loaded: {len(top_loads)}, total {sum(top_loads.values()):.1f} fF",
        f"slice nets loaded: {len(slice_loads)} over {len(slices)} instances, total {sum(slice_loads.values()):.1f} fF",
    ]
    for (top_layer, lower), count in sorted(crossings.items()):
        lines.append(f"pairs {top_layer} over slice {lower}: {count}")
    lines.append("largest top loads:")
    for net, load in sorted(top_loads.items(), key=lambda item: -item[1])[:10]:
        lines.append(f"  {net} {load:.2f} fF")
    lines.append("largest slice loads:")
    for (name, net), load in sorted(slice_loads.items(), key=lambda item: -item[1])[:10]:
        lines.append(f"  {name}/{net} {load:.2f} fF")
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not top_loads:
        fail("no top wire crosses a slice, so nothing was measured")
    print("PASS")


# Spread each net's added load over its load pins in the SPEF
# At the far ends the load also slows the wire, which is the safe side for setup.
def annotate_spef():
    loads = {}
    with open(args.loads) as stream:
        for row in csv.DictReader(stream):
            if row["level"] == args.level:
                loads[row["net"]] = float(row["added_ff"]) / 1000.0
    if not loads:
        fail(f"no load of {args.level} in {args.loads}")
    names = {}
    unit = None
    annotated = 0
    added = 0.0
    with open(args.spef) as source, open(args.out, "w") as sink:
        lines = iter(source)
        for line in lines:
            if line.startswith("*C_UNIT"):
                unit = line.split()[2]
                if line.split()[1:3] != ["1", "PF"]:
                    fail(f"capacitance unit {line.strip()} is not 1 PF")
            if line.startswith("*") and len(line.split()) == 2 and line[1].isdigit() and not line.startswith("*D_NET"):
                key, name = line.split()
                names[key] = name.replace("\\", "")
            if not line.startswith("*D_NET"):
                sink.write(line)
                continue
            _, key, total = line.split()
            name = names.get(key, key).replace("\\", "")
            block = [line]
            for inner in lines:
                block.append(inner)
                if inner.startswith("*END"):
                    break
            load = loads.pop(name, None)
            if load is None:
                sink.writelines(block)
                continue
            sinks = [inner.split()[1] for inner in block if inner.startswith("*I ") and inner.split()[2] == "I"]
            sinks += [inner.split()[1] for inner in block if inner.startswith("*P ") and inner.split()[2] == "O"]
            if not sinks:
                sinks = [inner.split()[1] for inner in block if inner.startswith(("*I ", "*P "))]
            start = block.index(next(inner for inner in block if inner.startswith("*CAP")))
            end = block.index(next(inner for inner in block if inner.startswith("*RES")))
            count = end - start - 1
            extra = [f"{count + i + 1} {pin} {load / len(sinks):.6g}\n" for i, pin in enumerate(sinks)]
            block[end:end] = extra
            block[0] = f"*D_NET {key} {float(total) + load:.6g}\n"
            sink.writelines(block)
            annotated += 1
            added += load
    if unit is None:
        fail(f"{args.spef} has no *C_UNIT line")
    if loads:
        missing = ", ".join(sorted(loads)[:5])
        fail(f"{len(loads)} loaded nets of {args.level} are not in {args.spef} ({missing})")
    print(f"{args.level}: {annotated} nets loaded with {added * 1000.0:.1f} fF in {args.out}")
    print("PASS")


if args.command == "measure":
    measure_loads()
else:
    annotate_spef()
