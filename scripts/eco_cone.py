#!/usr/bin/env python3
"""Fan-in cone of one net, as Tcl data for the layout ECO"""

import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Cells of the netlist's module as {instance: (master, {pin: net})}."""
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read(), flags=re.S)
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(wire|input|output|assign|inout)\b", statement):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, instance, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins, re.S):
            connections[pin] = plain(net)
        cells[plain(instance)] = (master, connections)
    return cells


def is_new(instance, registers):
    return any(instance == name or instance.startswith(name + "$") for name in registers)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eco_cone.py NETLIST NET OUT.tcl [NEW_REGISTER ...]")
    netlist, root, out = sys.argv[1:4]
    registers = sys.argv[4:]
    cells = read_netlist(netlist)
    print(f"eco_cone: {len(cells)} cells in {netlist}")

    # index the drivers
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    if root not in drivers:
        sys.exit(f"eco_cone: no driver of {root} in {netlist}")

    # Walk back to the registers of the base and to ports. A new register is
    # copied with its fan-in, and its clock pin is left to the layout script.
    cone, inputs, clocked, pending = {}, {}, [], [root]
    while pending:
        net = pending.pop()
        if net in inputs or re.fullmatch(r"1'b[01]", net):
            continue
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"eco_cone: net {net} has no driver; a port in the cone is not handled")
        instance, pin = driver
        master, pins = cells[instance]
        if instance in cone:
            continue
        if REGISTER.match(master) and not is_new(instance, registers):
            inputs[net] = (instance, pin)
            continue
        if REGISTER.match(master):
            if not master.startswith("DFF"):
                sys.exit(f"eco_cone: new register {instance} is a {master}, not a plain flop")
            pins = {name: net for name, net in pins.items() if name != "CLK"}
            clocked.append((instance, "CLK"))
        cone[instance] = (master, pins)
        pending += [net for name, net in pins.items() if name not in OUTPUT_PINS]
    missing = [name for name in registers if not any(is_new(instance, [name]) for instance in cone)]
    if missing:
        sys.exit(f"eco_cone: new register {' '.join(missing)} is not in the cone of {root}")

    # write the Tcl data
    def word(text):
        return "{" + text + "}"

    with open(out, "w") as file:
        file.write(f"set eco_root {word(root)}\n")
        file.write("set eco_cells {\n")
        for instance, (master, pins) in sorted(cone.items()):
            pairs = " ".join(f"{pin} {word(net)}" for pin, net in sorted(pins.items()))
            file.write(f"  {{{word(instance)} {master} {{{pairs}}}}}\n")
        file.write("}\nset eco_inputs {\n")
        for net, (instance, pin) in sorted(inputs.items()):
            file.write(f"  {{{word(net)} {word(instance)} {pin}}}\n")
        file.write("}\nset eco_clocked {\n")
        for instance, pin in sorted(clocked):
            file.write(f"  {{{word(instance)} {pin}}}\n")
        file.write("}\n")
    masters = {}
    for master, _ in cone.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"eco_cone: {len(cone)} cells from {root} back to {len(inputs)} register outputs, "
          f"{len(clocked)} new registers")
    print("eco_cone: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
