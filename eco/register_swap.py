#!/usr/bin/env python3
# Register swap for a functional ECO

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from functional_patch import Model, Netlist, base_pin, read_liberty  # noqa: E402


def direction(cells, master, pin):
    return cells[master]["pins"].get(base_pin(pin), {}).get("direction")


def tie_value(model, net):
    driver = model.driver.get(net)
    if driver is None or driver[0] == "port":
        return None
    master = model.netlist.instances[driver[0]][0]
    function = model.cells[master]["pins"][driver[1]]["function"]
    return function if function in ("0", "1") else None


def serves_only_scan(model, name):
    master, pins = model.netlist.instances[name]
    if not re.match(r"BUFx", master):
        return False
    outputs = [net for pin, net in pins.items() if direction(model.cells, master, pin) == "output"]
    loads = [load for net in outputs for load in model.loads.get(net, [])]
    return bool(loads) and all(base_pin(pin) == "SI" or serves_only_scan(model, load) for load, pin in loads)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def instance_text(master, name, pins):
    connections = ",\n".join("    .%s(%s)" % (pin, escaped(net)) for pin, net in sorted(pins.items()))
    return "  %s %s (\n%s\n  );\n" % (master, escaped(name), connections)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--old", required=True, help="routed netlist that the ECO starts from")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--swaps", required=True,
                        help="file of OLD=NEW register pairs, with :NEWPIN=OLDPIN for an input taken from an old pin")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out-netlist", required=True, help="old netlist with the registers swapped")
    parser.add_argument("--out-patch", required=True, help="patch lines that swap the registers")
    arguments = parser.parse_args()

    print("Reading Liberty", flush=True)
    cells = read_liberty(arguments.lib)
    print("Reading %s and %s" % (arguments.new, arguments.old), flush=True)
    new = Model(Netlist(arguments.new), cells)
    old = Model(Netlist(arguments.old), cells)

    patch_nets = []
    patch_cells = []
    rewires = []
    removed = []
    renamed = []
    netlist_cells = {}
    netlist_rewires = {}
    ties = {}

    # Give each tie value one new tie cell
    def tie_net(value):
        if value not in ties:
            net = "%s_net_%d" % (arguments.prefix, len(patch_nets))
            name = "%s_%d" % (arguments.prefix, len(patch_cells))
            master = "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"
            pin = "H" if value == "1" else "L"
            patch_nets.append(net)
            patch_cells.append((name, master, {pin: net}))
            netlist_cells[name] = (master, {pin: net})
            ties[value] = net
        return ties[value]

    with open(arguments.swaps) as stream:
        entries = [line.split("#")[0].strip() for line in stream]
    for entry in [entry for entry in entries if entry]:
        pair, *links = entry.split(":")
        old_name, new_name = pair.split("=")
        taken = dict(link.split("=") for link in links)
        if old_name not in old.netlist.instances:
            raise SystemExit("FAIL no register %s in %s" % (old_name, arguments.old))
        if new_name not in new.netlist.instances:
            raise SystemExit("FAIL no register %s in %s" % (new_name, arguments.new))
        old_master, old_pins = old.netlist.instances[old_name]
        new_master, new_pins = new.netlist.instances[new_name]
        if not cells[old_master]["sequential"] or not cells[new_master]["sequential"]:
            raise SystemExit("FAIL %s or %s is no register" % (old_name, new_name))

        # Connect each pin of the new register to the old layout's net
        pins = {}
        for pin, net in new_pins.items():
            if base_pin(pin) == "CLK" or direction(cells, new_master, pin) == "output":
                if pin not in old_pins:
                    raise SystemExit("FAIL %s has no pin %s for %s's" % (old_name, pin, new_name))
                pins[pin] = old_pins[pin]
            elif pin in taken:
                pins[pin] = old_pins[taken[pin]]
            elif new.driver.get(net, (None,))[0] == "port":
                pins[pin] = net
            elif tie_value(new, net) is not None:
                pins[pin] = tie_net(tie_value(new, net))
            else:
                raise SystemExit("FAIL %s/%s is on %s, which is no port, tie or listed old pin" % (new_name, pin, net))
            print("  %s/%s on %s" % (new_name, pin, pins[pin]))
        patch_cells.append((new_name, new_master, pins))
        netlist_cells[new_name] = (new_master, pins)
        removed.append(old_name)
        renamed.append((new_name, old_name))

        # Close the scan chain over the old register
        # A scan input is reached directly or through buffers that serve only scan inputs,
        # such as hold buffers, which stay in the chain.
        if "SI" in old_pins:
            output = old_pins.get("QN", old_pins.get("Q"))
            moved = 0
            for load, load_pin in old.loads.get(output, []):
                if base_pin(load_pin) == "SI" or serves_only_scan(old, load):
                    rewires.append((load, load_pin, output, old_pins["SI"]))
                    netlist_rewires[(load, load_pin)] = old_pins["SI"]
                    print("  scan: %s/%s moves from %s to %s" % (load, load_pin, output, old_pins["SI"]))
                    moved += 1
            if moved != 1:
                raise SystemExit("FAIL %s's output reaches %d scan inputs, expected 1" % (old_name, moved))

    # Write the old netlist with the registers swapped, for the functional patch
    with open(arguments.old) as stream:
        text = stream.read()
    for old_name in removed:
        pattern = re.compile(r"^\s*\S+\s+%s\s*\(.*?\);\s*$" % re.escape(escaped(old_name).strip()), re.M | re.S)
        text, count = pattern.subn("", text, count=1)
        if count != 1:
            raise SystemExit("FAIL could not find %s's text in %s" % (old_name, arguments.old))
    for (load, load_pin), net in netlist_rewires.items():
        pattern = re.compile(r"(^\s*\S+\s+%s\s*\(.*?\.%s\()([^)]*)(\))" % (re.escape(escaped(load).strip()),
                                                                           re.escape(load_pin)), re.M | re.S)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(net).strip() + match.group(3), text, count=1)
        if count != 1:
            raise SystemExit("FAIL could not rewire %s/%s in the netlist text" % (load, load_pin))
    added = "".join("  wire %s;\n" % net for net in patch_nets)
    added += "".join(instance_text(master, name, pins) for name, (master, pins) in netlist_cells.items())
    text = text.replace("endmodule", added + "endmodule", 1)
    with open(arguments.out_netlist, "w") as stream:
        stream.write(text)

    # Write the patch lines, which add to a functional patch read before them
    def braced(words):
        return " ".join("{%s}" % word for word in words)

    with open(arguments.out_patch, "w") as stream:
        stream.write("# Written by eco/register_swap.py from %s and %s\n" % (arguments.new, arguments.old))
        for net in patch_nets:
            stream.write("lappend patch_nets {%s}\n" % net)
        for name, master, pins in patch_cells:
            flat = [word for pin in sorted(pins) for word in (pin, pins[pin])]
            stream.write("lappend patch_cells {{%s} %s {%s}}\n" % (name, master, braced(flat)))
        for entry in rewires:
            stream.write("lappend patch_rewires {%s}\n" % braced(entry))
        for name in removed:
            stream.write("lappend patch_removed {%s}\n" % name)

        # The clock tree is compared with each new register under its old name, since the
        # swap keeps its clock pin on the same net
        stream.write("set register_names {%s}\n" % braced(word for pair in renamed for word in pair))
        stream.write("rename clock_tree clock_tree_as_built\n")
        stream.write("proc clock_tree {} {\n")
        stream.write("  set tree {}\n")
        stream.write("  foreach {net pins} [clock_tree_as_built] {\n")
        stream.write("    lappend tree $net [lsort [string map $::register_names $pins]]\n")
        stream.write("  }\n")
        stream.write("  return $tree\n")
        stream.write("}\n")
    print("Swapped %d registers, %d tie cells, %d scan inputs moved" % (len(removed), len(ties), len(rewires)))


if __name__ == "__main__":
    main()
