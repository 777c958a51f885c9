#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dll|slgcp|lgcp|dlh|dfrbp|sdfbbp)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[{}(),.;:\[\]]|\S")


def fail(message):
    print(f"eco patch: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def flop_net(prefix, register, pin):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_") + "_" + pin


def expand(pattern):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
    if not match:
        return [pattern]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def register_name(name):
    """Instance name without the synthesized cell-type suffix."""
    return name.split("$", 1)[0]


# LEF PIN DIRECTIONS
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}          # name -> INPUT / OUTPUT, per bit
        self.cells = {}          # name -> (master, {pin: net})
        self.driver = {}         # net -> (cell, pin) or ("", port)
        self.loads = defaultdict(list)
        self.directions = directions
        self.read()

    def read(self):
        text = open(self.path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.read_port(tokens)
            elif tokens[0] in ("wire", "reg"):
                continue
            elif tokens[0] == "assign":
                fail(f"{self.path}: assign statements are not handled: {statement.strip()[:80]}")
            else:
                self.read_cell(tokens, statement)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        for port, direction in self.ports.items():
            if direction == "INPUT":
                self.driver[port] = ("", port)

    def read_port(self, tokens):
        direction = tokens[0].upper()
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            for name in tokens[6:]:
                if name in (",",):
                    continue
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{clean(name)}[{bit}]"] = direction
        else:
            for name in tokens[1:]:
                if name != ",":
                    self.ports[clean(name)] = direction

    def read_cell(self, tokens, statement):
        master, name = tokens[0], clean(tokens[1])
        if tokens[2] != "(":
            fail(f"{self.path}: cannot read '{statement.strip()[:80]}'")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{self.path}: cannot read pin {pin} of {name}")
            depth, end = 0, position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = tokens[position + 3:end]
            bits = [clean(token) for token in expression if token not in ("{", "}", ",")]
            if len(bits) == 1 and "{" not in expression:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            position = end + 1
            if tokens[position] == ",":
                position += 1
        self.cells[name] = (master, pins)

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            fail(f"{self.path}: no LEF view of {master}")
        base = pin.split("[", 1)[0]
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        fail(f"{self.path}: {master} has no pin {pin} in its LEF view")

    def is_sequential(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")

    # A net's signature is its driver's structure down to registers, macros
    # and ports, which keep their names between the two netlists. Buffers are
    # looked through, since synthesis buffers fanout differently each time.
    def signatures(self):
        memo = {}

        def signature(net):
            if net in memo:
                return memo[net]
            if re.match(r"^\d+'[bh]", net):
                result = ("literal", net)
            elif net not in self.driver:
                result = ("undriven", net)
            else:
                cell, pin = self.driver[net]
                if cell == "":
                    result = ("port", pin)
                elif self.is_sequential(cell):
                    result = ("register", register_name(cell), pin)
                elif BUFFER.match(self.cells[cell][0]):
                    result = signature(self.cells[cell][1]["A"])
                else:
                    master, pins = self.cells[cell]
                    inputs = tuple(sorted((name, signature(other)) for name, other in pins.items()
                                          if self.direction(master, name) != "OUTPUT"))
                    result = ("gate", master, pin, hashlib.sha1(repr(inputs).encode()).hexdigest())
            memo[net] = result
            return result

        for net in list(self.driver) + [net for net in self.loads]:
            signature(net)
        return memo


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--register", action="append", default=[],
                        help="register that the patch changes, NAME or NAME[HIGH:LOW]")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    if old.ports != new.ports:
        fail("the two netlists have different ports")
    old_signatures = old.signatures()
    new_signatures = new.signatures()

    # Cells of the start layout, which may have lost a gate to repair.
    placed = set()
    with open(arguments.layout) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                placed.add(line.split()[1].replace("\\", ""))

    # Old nets by signature, driven by a cell that the layout still holds.
    old_by_signature = {}
    for net, signature in old_signatures.items():
        if net not in old.driver:
            continue
        cell, pin = old.driver[net]
        if cell and cell not in placed:
            continue
        old_by_signature.setdefault(signature, (cell, pin))

    old_registers = {register_name(cell): cell for cell in old.cells if old.is_sequential(cell)}
    new_registers = {register_name(cell): cell for cell in new.cells if new.is_sequential(cell)}
    removed_registers = sorted(set(old_registers) - set(new_registers))
    added_registers = sorted(set(new_registers) - set(old_registers))
    for name in added_registers:
        if not new.cells[new_registers[name]][0].startswith("sg13g2_dfr"):
            fail(f"new register {name} is a {new.cells[new_registers[name]][0]}, which the ECO does not place")

    # CHANGED SINKS
    # The registers that the RTL patch changes are named; new registers join
    # them. Their inputs whose cone differs are reconnected, the clock aside,
    # which the layout has already built.
    changed = set(added_registers)
    for pattern in arguments.register:
        names = expand(pattern)
        for name in names:
            if name not in new_registers or name not in old_registers:
                fail(f"changed register {name} is not in both netlists")
        changed.update(names)

    sinks = []
    for name in sorted(changed):
        cell = new_registers[name]
        master, pins = new.cells[cell]
        old_cell = old_registers.get(name)
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                continue
            if old_cell is None:
                sinks.append((cell, pin, net, True))
                continue
            if pin == "CLK":
                continue
            old_net = old.cells[old_cell][1].get(pin)
            if old_net is None:
                fail(f"{old_cell} has no pin {pin} in the old netlist")
            if old_signatures.get(old_net) != new_signatures[net]:
                sinks.append((old_cell, pin, net, False))
        if old_cell is not None and not any(sink[0] == old_cell for sink in sinks):
            fail(f"register {name} is named as changed, but its cone is the same")

    # CONES
    # A net that the old netlist has by signature is taken from the layout;
    # otherwise its gate is copied and its inputs followed.
    copied = {}
    nets = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        signature = new_signatures[net]
        if signature[0] == "literal":
            fail(f"literal {net} in a changed cone")
        driver_cell, driver_pin = new.driver[net]
        if driver_cell and new.is_sequential(driver_cell) and register_name(driver_cell) in added_registers:
            result = ("new", flop_net(arguments.prefix, register_name(driver_cell), driver_pin))
            nets[result[1]] = None
        elif signature in old_by_signature:
            cell, pin = old_by_signature[signature]
            result = ("port", pin) if cell == "" else ("pin", cell, pin)
        elif driver_cell == "" or new.is_sequential(driver_cell):
            fail(f"{net} comes from {driver_cell or 'port'} {driver_pin}, which the old netlist lacks")
        elif BUFFER.match(new.cells[driver_cell][0]):
            # Buffers are left to the layout's repair, which sees the loads.
            result = reference(new.cells[driver_cell][1]["A"])
        else:
            name = f"{arguments.prefix}_net_{len(nets)}"
            nets[name] = None
            result = ("new", name)
            references[net] = result
            master, pins = new.cells[driver_cell]
            connections = []
            for pin, other in sorted(pins.items()):
                if pin == driver_pin:
                    connections.append((pin, result))
                elif new.direction(master, pin) == "OUTPUT":
                    continue
                else:
                    connections.append((pin, reference(other)))
            copied[driver_cell] = (f"{arguments.prefix}_gate_{len(copied)}", master, connections)
        references[net] = result
        return result

    reconnect = []
    flops = {}
    for cell, pin, net, added in sinks:
        target = reference(net)
        if added:
            flops.setdefault(cell, []).append((pin, target))
        else:
            reconnect.append((cell, pin, target))

    # DEAD LOGIC
    # Gates of the old netlist that lose every load once the sinks are
    # reconnected, unless the patch reads them, for the ECO's removal goal.
    kept = {target[1] for cell, (name, master, connections) in copied.items()
            for pin, target in connections if target[0] == "pin"}
    kept.update(target[1] for cell, pin, target in reconnect if target[0] == "pin")
    for connections in flops.values():
        kept.update(target[1] for pin, target in connections if target[0] == "pin")
    freed = {(cell, pin) for cell, pin, target in reconnect}
    dead = set()
    growing = True
    while growing:
        growing = False
        for cell, (master, pins) in old.cells.items():
            if cell in dead or cell in kept or old.is_sequential(cell):
                continue
            outputs = [net for pin, net in pins.items() if old.direction(master, pin) == "OUTPUT"]
            if any(net in old.ports for net in outputs):
                continue
            if all(load in freed or load[0] in dead for net in outputs for load in old.loads[net]):
                if any(load in freed or load[0] in dead for net in outputs for load in old.loads[net]):
                    dead.add(cell)
                    growing = True

    # SIBLINGS
    # A new flop's clock and reset come from a placed flop that shares them
    # in the new netlist, since the layout has buffered both. Every flop of
    # the clock is offered, so that the layout can pick a leaf net nearby.
    def siblings(cell, pin, local):
        net = new.cells[cell][1][pin]
        found = []
        for other, other_pin in new.loads[net]:
            if other_pin != pin or not new.is_sequential(other):
                continue
            name = old_registers.get(register_name(other))
            if name:
                found.append(name)
        if not found:
            fail(f"{cell} {pin}: no placed flop shares its net")
        module = cell.split(".", 1)[0] + "."
        same_module = [name for name in found if name.startswith(module)]
        return sorted(same_module if local and same_module else found)

    # TCL DATA
    def tcl(item):
        if item[0] == "new":
            return f"{{new {item[1]}}}"
        if item[0] == "port":
            return f"{{port {item[1]}}}"
        return f"{{pin {{{item[1]}}} {item[2]}}}"

    with open(arguments.out, "w") as out:
        print("# Generated by flow/xcor/eco1_patch.py from the two synthesized netlists; do not edit.", file=out)
        print(f"set eco_nets {{{' '.join(sorted(nets))}}}", file=out)
        print("set eco_gates {", file=out)
        for source, (name, master, connections) in sorted(copied.items(), key=lambda item: item[1][0]):
            pins = " ".join(f"{pin} {tcl(target)}" for pin, target in connections)
            print(f"    {{{name} {master} {{{pins}}}}}", file=out)
        print("}", file=out)
        print("set eco_flops {", file=out)
        for cell, connections in sorted(flops.items()):
            master = new.cells[cell][0]
            pins = " ".join(f"{pin} {tcl(target)}" for pin, target in connections if pin not in ("CLK", "RESET_B"))
            output = "{new " + flop_net(arguments.prefix, register_name(cell), "Q") + "}"
            # The layout escapes the brackets of a register's name.
            layout_name = cell.replace("[", "\\[").replace("]", "\\]")
            print(f"    {{{{{layout_name}}} {master} {{{pins} Q {output}}} {{{' '.join('{' + name + '}' for name in siblings(cell, 'CLK', False))}}} "
                  f"{{{' '.join('{' + name + '}' for name in siblings(cell, 'RESET_B', True))}}}}}", file=out)
        print("}", file=out)
        print("set eco_sinks {", file=out)
        for cell, pin, target in reconnect:
            print(f"    {{{{{cell}}} {pin} {tcl(target)}}}", file=out)
        print("}", file=out)

    print(f"eco patch: {len(sinks)} changed sinks ({len(reconnect)} on placed cells, {len(flops)} new flops), "
          f"{len(copied)} gates copied, {len(removed_registers)} registers removed")
    print(f"eco patch: {len(dead)} gates of the old netlist lose every load, "
          f"{sum(1 for cell in dead if BUFFER.match(old.cells[cell][0]))} of them buffers")
    print(f"eco patch: {len(nets)} new nets, {len(set(references.values()) - {item for item in references.values() if item[0] == 'new'})} "
          f"nets of the start layout read")
    for cell, pin, target in reconnect:
        print(f"eco patch: sink {cell}/{pin}")
    for cell in sorted(flops):
        print(f"eco patch: new flop {cell}")
    for name in removed_registers:
        print(f"eco patch: register {name} is gone from the new netlist")
    if removed_registers:
        fail("registers that the patch removes are not handled")


if __name__ == "__main__":
    main()
