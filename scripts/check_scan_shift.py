#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import sys

from check_netlist import read_cell_pins, read_netlist
from check_session import CannotRun, run

PATTERN_BITS = 64
SPARE_SHIFTS = 64
PERIOD = 50.0                    # ns, the scan_clk period


class ChainFault(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlists, models):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_netlist(path))
        self.outputs = {}
        for path in models:
            self.outputs.update(read_cell_pins(path))
        self.drivers = {}
        self.traced = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.port_order if module.directions[port] == "output"}
        if cell not in self.outputs:
            raise CannotRun(f"no netlist or model of cell {cell}")
        return self.outputs[cell]

    def driver_map(self, module):
        """What drives each net of a module: (instance, cell, pin, connections) or ('assign', source bit)."""
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            outputs = self.outputs_of(cell)
            for pin, bits in pins.items():
                if pin in outputs:
                    if cell in self.modules:
                        pin_bits = self.modules[cell].bits(pin)
                    else:
                        pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
                    if len(pin_bits) != len(bits):
                        raise CannotRun(f"{module.name}: {name}.{pin} takes {len(bits)} bits of {len(pin_bits)}")
                    for pin_bit, net in zip(pin_bits, bits):
                        drivers[net] = (name, cell, pin_bit, pins)
        for left, right in module.assigns:
            for net, source in zip(left, right):
                drivers[net] = ("assign", source)
        self.drivers[module.name] = drivers
        return drivers

    def connection(self, module_name, pins, pin_bit):
        """The net on one bit of an instance pin."""
        match = re.match(r"(.+)\[(\d+)\]$", pin_bit)
        if match and match.group(1) in pins:
            pin, index = match.group(1), int(match.group(2))
            bits = pins[pin]
            sub = self.modules[module_name].bits(pin) if module_name in self.modules else None
            position = sub.index(pin_bit) if sub else len(bits) - 1 - index
            return bits[position]
        if pin_bit not in pins or len(pins[pin_bit]) != 1:
            return None
        return pins[pin_bit][0]

    def from_port(self, drivers, net, port):
        """Whether a net comes from the input port, straight or through buffers."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net == port:
                return True
            source = drivers.get(net)
            if source is None:
                return False
            if source[0] == "assign":
                net = source[1]
                continue
            name, cell, pin, pins = source
            if not re.match(r"sg13g2_buf", cell):
                return False
            net = self.connection(cell, pins, "A")
        return False

    def trace(self, module_name, out_bit):
        """Follows a chain back from an output port bit to an input port bit,
        through buffers, inverters, the AND with scan_mode and scan flops.
        Returns the flops on it, the input port bit and whether it inverts."""
        key = (module_name, out_bit)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        inputs = set(module.port_bits("input"))
        drivers = self.driver_map(module)
        flops, inverted, net, seen = 0, False, out_bit, set()
        while net not in inputs:
            if net in seen:
                raise ChainFault(f"{module_name}: the chain to {out_bit} loops at {plain(net)}")
            seen.add(net)
            if net.startswith("'"):
                raise ChainFault(f"{module_name}: the chain to {out_bit} is tied to {net[1:]}")
            source = drivers.get(net)
            if source is None:
                raise ChainFault(f"{module_name}: nothing drives {plain(net)} on the chain to {out_bit}")
            if source[0] == "assign":
                net = source[1]
                continue
            name, cell, pin, pins = source
            if cell in self.modules:
                count, in_bit, flip = self.trace(cell, pin)
                if not in_bit.startswith("scan_in["):
                    raise ChainFault(f"{cell}: {pin} traces back to {plain(in_bit)}")
                flops += count
                inverted ^= flip
                net = self.connection(cell, pins, in_bit)
            elif "SCD" in pins and pin in ("Q", "Q_N"):
                flops += 1
                inverted ^= pin == "Q_N"
                net = self.connection(cell, pins, "SCD")
            elif re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", cell) and "A" in pins:
                inverted ^= "inv" in cell
                net = self.connection(cell, pins, "A")
            elif re.match(r"sg13g2_and2_", cell) and self.from_port(drivers, self.connection(cell, pins, "B"), "scan_mode"):
                net = self.connection(cell, pins, "A")
            elif cell.startswith("sg13g2_tie"):
                level = "high" if "hi" in cell else "low"
                raise ChainFault(f"{module_name}: the chain to {out_bit} is tied {level} by {plain(name)}")
            else:
                raise ChainFault(f"{module_name}: {plain(name)} ({cell}) drives {plain(net)} on the chain to {out_bit}")
            if net is None:
                raise ChainFault(f"{module_name}: {plain(name)} has no scan input connection")
        self.traced[key] = (flops, net, inverted)
        return self.traced[key]

    def flop_count(self, module_name):
        count = 0
        for cell, _, pins in self.modules[module_name].instances:
            count += self.flop_count(cell) if cell in self.modules else "SCD" in pins
        return count


def read_chain_file(path):
    lengths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as fault:
        raise CannotRun(f"cannot read {path}: {fault.strerror}")
    for line in lines:
        match = re.match(r"chain (\d+) (?:[A-Za-z_]\w* )?(\d+)( |$)", line)
        if match is None:
            raise CannotRun(f"{path}: cannot read the line '{line[:40]}'")
        lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CannotRun(f"{path} lists no chain")
    return lengths


def bench(module, clock, high, patterns, cycles):
    """A bench that shifts each chain's pattern in on the clock and prints
    what each scan output shows before every rising edge."""
    chains = len(patterns)
    lines = ["`timescale 1ns/1ps", "module check_tb;", "  reg clock = 1'b0;",
             f"  reg [{chains - 1}:0] scan_in = '0;", f"  wire [{chains - 1}:0] scan_out;",
             f"  reg [{PATTERN_BITS - 1}:0] pattern [0:{chains - 1}];",
             f"  string seen [0:{chains - 1}];", "  integer cycle, chain;", ""]
    connections = []
    for port in module.port_order:
        direction = module.directions[port]
        width = len(module.bits(port))
        if port == clock:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif any(fnmatch.fnmatch(port, p) for p in high):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{{{width}{{1'b0}}}}"
        connections.append(f"    .{port}({value})")
    lines += [f"  {module.name} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  initial begin"]
    lines += [f"    pattern[{k}] = {PATTERN_BITS}'h{p:0{PATTERN_BITS // 4}x};" for k, p in enumerate(patterns)]
    lines += [f"    for (chain = 0; chain < {chains}; chain = chain + 1) seen[chain] = \"\";",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      for (chain = 0; chain < {chains}; chain = chain + 1)",
              f"        scan_in[chain] = cycle < {PATTERN_BITS} ? pattern[chain][cycle] : 1'b0;",
              f"      #{PERIOD * 0.4};",
              f"      for (chain = 0; chain < {chains}; chain = chain + 1)",
              "        seen[chain] = {seen[chain], scan_out[chain] === 1'b0 ? \"0\" : scan_out[chain] === 1'b1 ? \"1\" :",
              "                       scan_out[chain] === 1'bz ? \"z\" : \"x\"};",
              f"      #{PERIOD * 0.1} clock = 1'b1;",
              f"      #{PERIOD * 0.5} clock = 1'b0;",
              "    end",
              f"    for (chain = 0; chain < {chains}; chain = chain + 1)",
              "      $display(\"shifted %0d %s\", chain, seen[chain]);",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def find_delay(seen, bits):
    for delay in range(len(seen) - len(bits) + 1):
        if seen[delay:delay + len(bits)] == bits:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist in simulation.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the level's and its partitions'")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--clock", required=True, help="port that takes scan_clk")
    parser.add_argument("--high", default="scan_mode,scan_en,*rst_n", help="inputs held at 1, as globs")
    parser.add_argument("--chains", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--chain-file", action="append", default=[], help="MODULE=FILE, the chains as stitched")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--simulator", required=True, help="simulator command with {top}, {files} and {work}")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    print(f"scan shift of {args.top}: {' '.join(args.netlist)}")
    misses = 0
    try:
        design = Design(args.netlist, args.models)
        if args.top not in design.modules:
            raise CannotRun(f"no module {args.top} in the netlists")
        top = design.modules[args.top]
        chains = len(top.bits("scan_in")) if "scan_in" in top.directions else 0
        if chains != args.chains or len(top.bits("scan_out")) != chains:
            raise CannotRun(f"{args.top} has {chains} scan inputs, and {args.chains} chains are planned")
        if args.clock not in top.directions:
            raise CannotRun(f"{args.top} has no port {args.clock}")

        # TRACE
        expected = {}
        for k in range(chains):
            try:
                count, in_bit, inverted = design.trace(args.top, f"scan_out[{k}]")
                if in_bit != f"scan_in[{k}]":
                    raise ChainFault(f"{args.top}: scan_out[{k}] traces back to {plain(in_bit)}")
                expected[k] = (count, inverted, None)
            except ChainFault as fault:
                expected[k] = (None, False, str(fault))
        stitched = {}
        for item in args.chain_file:
            module_name, _, path = item.partition("=")
            if module_name not in design.modules:
                raise CannotRun(f"no module {module_name} for the chain file {path}")
            stitched[module_name] = read_chain_file(path)
        # Chains of a partition are held to its chain file here, and to the
        # simulation through the top's chains.
        items = chains
        for module_name, lengths in stitched.items():
            for k, length in sorted(lengths.items()):
                try:
                    count = design.trace(module_name, f"scan_out[{k}]")[0]
                except ChainFault as fault:
                    count, problem = None, str(fault)
                else:
                    problem = None if count == length else f"{count} flops in the netlist, {length} as stitched"
                if module_name == args.top:
                    if problem and expected[k][2] is None:
                        expected[k] = (expected[k][0], expected[k][1], problem)
                    continue
                items += 1
                if problem:
                    misses += 1
                    print(f"{module_name} chain {k:<3} MISS  {problem}")
                else:
                    print(f"{module_name} chain {k:<3} ok    {count} flops, as stitched")

        lengths = [c for c, _, _ in expected.values() if c is not None] + list(stitched.get(args.top, {}).values())
        cycles = (max(lengths) if lengths else design.flop_count(args.top)) + PATTERN_BITS + SPARE_SHIFTS

        # SIMULATION
        os.makedirs(args.work, exist_ok=True)
        patterns = [random.Random(f"{args.top} chain {k}").getrandbits(PATTERN_BITS) | 1 for k in range(chains)]
        bench_file = os.path.join(args.work, "check_tb.sv")
        with open(bench_file, "w") as out:
            out.write(bench(top, args.clock, args.high.split(","), patterns, cycles))
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as out:
            out.write("\n".join([os.path.abspath(p) for p in args.models + args.netlist] + [os.path.abspath(bench_file)]) + "\n")
        log = os.path.join(args.work, "sim.log")
        status = run(args.simulator, log, args.timeout, top="check_tb", files=files, work=args.work)
        text = open(log, errors="replace").read()
        if status != 0 or "shift done" not in text:
            raise CannotRun(f"the simulation ended with status {status} before its end, see {log}")
        seen = {}
        for line in text.splitlines():
            match = re.match(r"shifted (\d+) ([01xz]*)$", line)
            if match:
                seen[int(match.group(1))] = match.group(2)
        if sorted(seen) != list(range(chains)) or any(len(s) != cycles for s in seen.values()):
            raise CannotRun(f"the simulation log does not hold every chain's {cycles} samples, see {log}")

        # JUDGEMENT
        for k in range(chains):
            count, inverted, problem = expected[k]
            bits = "".join(str((patterns[k] >> i) & 1) for i in range(PATTERN_BITS))
            if inverted:
                bits = bits.translate(str.maketrans("01", "10"))
            delay = find_delay(seen[k], bits)
            where = f"pattern out after {delay} shifts" if delay is not None else "pattern never out"
            if problem is None and delay == count:
                print(f"chain {k:<3} ok    {count} flops, {where}")
            else:
                misses += 1
                print(f"chain {k:<3} MISS  " + (f"{problem}; " if problem else f"{count} flops, ") + where)
    except CannotRun as fault:
        print(f"cannot run: {fault}")
        sys.exit(2)
    print(f"{items} chains, {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
