#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_session import CannotRun, last_error, run

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_tree.tcl")
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
LEAF_LIMIT = 32                  # registers on one net beyond which no tree is built
HOLD_SHARE = 10.0                # percent of standard-cell area

# LIMITS
# Insertion and skew in ns by level and clock, with the source of each. The
# partition's figures are its share of the flat core_clk limits, from the
# built trees (plan, Clocking): its flops sit about 1.2 ns behind its early
# SRAM clocks, which sets a floor under its latency.
LIMITS = {
    "xcor": {
        "core_clk": (5.1, 0.7, "flat, partitions' flops included"),
        "sa_clk": (2.7, 0.5, ""),
        "sb_clk": (2.7, 0.5, ""),
        "ring_clk": (None, 0.8, ""),
    },
    "corr_part": {
        "core_clk": (2.5, 0.25, "partition share"),
    },
}


class Figures:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CannotRun(f"no figures {path}")
        self.path = path
        self.flops = []          # (clock, pin, arrival)
        self.srams = []
        self.parts = []
        self.fields = {}
        lines = open(path).read().splitlines()
        if not lines or lines[-1] != "end":
            raise CannotRun(f"{path} is cut short")
        for line in lines[:-1]:
            words = line.split()
            try:
                if words[0] in ("flop", "sram", "part"):
                    getattr(self, words[0] + "s").append((words[1], words[2], float(words[3])))
                elif words[0] == "widest_leaf":
                    self.widest = (int(words[1]), words[2])
                elif words[0] == "cells":
                    self.cells = (float(words[1]), float(words[2]), int(words[3]), int(words[4]))
                elif words[0] in ("layout", "mode", "corner", "parasitics"):
                    self.fields[words[0]] = " ".join(words[1:])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CannotRun(f"{path}: cannot read the line '{line[:60]}'")
        if not hasattr(self, "widest") or not hasattr(self, "cells"):
            raise CannotRun(f"{path} has no tree or cell figures")
        unclocked = [pin for clock, pin, _ in self.flops + self.srams if clock == "none" or "," in clock]
        if unclocked:
            raise CannotRun(f"{path}: {len(unclocked)} clock pins have no single clock, first {unclocked[0]}")
        if self.widest[0] > LEAF_LIMIT:
            raise CannotRun(f"no clock tree in {self.fields.get('layout')}: "
                             f"net {self.widest[1]} drives {self.widest[0]} registers")


def read_level(folder):
    return {(mode, corner): Figures(os.path.join(folder, f"{mode}-{corner}.txt"))
            for mode in MODES for corner in CORNERS}


def spread(arrivals):
    return min(arrivals), max(arrivals), sum(arrivals) / len(arrivals)


class Report:
    def __init__(self):
        self.count = 0
        self.misses = 0

    def line(self, name, ok, detail):
        self.count += 1
        verdict = "--" if ok is None else "ok" if ok else "MISS"
        self.misses += ok is False
        print(f"{name:<28} {verdict:<5} {detail}")


def routing_layers(flow):
    """The level's signal and clock layers, as its flow settings give them.
    Wire estimates differ by some 15% without them on a DEF."""
    path = os.path.join(flow, "setup.tcl")
    if not os.path.isfile(path):
        raise CannotRun(f"no flow settings {path}")
    text = open(path).read()
    layers = [re.search(rf"^set {kind}_layers (\S+)", text, re.MULTILINE) for kind in ("signal", "clock")]
    if None in layers:
        raise CannotRun(f"{path} sets no signal_layers or clock_layers")
    return [match.group(1) for match in layers]


def measure(args):
    """One session of the layout tool for each mode and corner, each writing
    its figures into the work folder."""
    os.makedirs(args.work, exist_ok=True)
    for mode in MODES:
        for corner in CORNERS:
            stale = os.path.join(args.work, f"{mode}-{corner}.txt")
            if os.path.exists(stale):
                os.remove(stale)
    if not os.path.isfile(args.layout):
        raise CannotRun(f"no layout {args.layout}")
    signal_layers, clock_layers = routing_layers(args.flow or os.path.join("flow", args.level))
    for mode in MODES:
        for corner in CORNERS:
            stem = os.path.join(args.work, f"{mode}-{corner}")
            env = {"CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_LAYOUT": args.layout,
                   "CHECK_FIGURES": stem + ".txt", "CHECK_SRAMS": " ".join(args.srams.split(",")),
                   "CHECK_SDC": args.sdc.replace("MODE", mode), "CHECK_SPEF": args.spef or "",
                   "CHECK_PART_LIB": args.part_lib or "", "CHECK_LEFS": " ".join(args.lef),
                   "CHECK_SIGNAL_LAYERS": signal_layers, "CHECK_CLOCK_LAYERS": clock_layers}
            status = run(args.tool, stem + ".log", args.timeout, env=env, script=SCRIPT)
            if status != 0 or not os.path.isfile(stem + ".txt"):
                raise CannotRun(f"the {mode} {corner} session failed: {last_error(stem + '.log')}")


def main():
    parser = argparse.ArgumentParser(description="Insertion and skew of each clock tree, SRAM clock offsets and the hold-cell share.")
    parser.add_argument("level", choices=sorted(LIMITS))
    parser.add_argument("layout", help="database or DEF with a built clock tree")
    parser.add_argument("--srams", required=True, help="SRAM cells of the level, by commas")
    parser.add_argument("--sdc", required=True, help="constraints, with MODE for the mode's name")
    parser.add_argument("--spef", help="extracted wires, with CORNER for the corner; estimated from placement without")
    parser.add_argument("--part-lib", help="the partition's Liberty, with CORNER for the corner (top level)")
    parser.add_argument("--part-figures", help="the partition's work folder, for the top's flat core_clk")
    parser.add_argument("--flow", help="the level's flow folder; flow/LEVEL by default")
    parser.add_argument("--lef", action="append", default=[], help="LEF view, for a DEF")
    parser.add_argument("--work", required=True, help="folder for the figures and logs")
    parser.add_argument("--tool", required=True, help="layout tool command with {script}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    report = Report()
    try:
        measure(args)
        figures = read_level(args.work)
        part = read_level(args.part_figures) if args.part_figures else None
        first = figures[("func", "slow")]
        print(f"clock trees of {args.level}: {first.fields.get('layout')}, wires {first.fields.get('parasitics')}, "
              "late arrivals with derates")
        if any(f.parts for f in figures.values()) and part is None:
            raise CannotRun("the level holds partitions, and no partition figures were given")

        for mode in MODES:
            for corner in CORNERS:
                # A partition's flops count from its clock port, behind the
                # driving cell of its constraints, so the flat figures carry
                # that cell's few tens of ps twice.
                own = figures[(mode, corner)]
                flat = list(own.flops)
                for clock, pin, arrival in own.parts:
                    inner = part[(mode, corner)].flops
                    if not inner:
                        raise CannotRun(f"the partition's {mode}-{corner} figures hold no flops")
                    instance = pin.rsplit("/", 1)[0]
                    flat += [(clock, f"{instance}/{p}", arrival + a) for _, p, a in inner]
                domains = {}
                if mode == "shift" and args.level == "xcor":
                    domains = {pin: clock for clock, pin, _ in figures[("func", corner)].flops}

                for clock in sorted({c for c, _, _ in flat}):
                    arrivals = [a for c, _, a in flat if c == clock]
                    low, high, mean = spread(arrivals)
                    skew = high - low
                    detail = f"insertion {low:.2f} to {high:.2f} ns, mean {mean:.2f}, skew {skew:.2f} ns over {len(arrivals)} flops"
                    limit = LIMITS[args.level].get(clock) if mode == "func" else None
                    if limit is None:
                        report.line(f"{clock} {mode} {corner}", None, detail + " (no limit)")
                    else:
                        insertion, skew_limit, note = limit
                        ok = skew <= skew_limit and (insertion is None or high <= insertion)
                        bounds = (f"insertion {insertion:g}, " if insertion is not None else "") + f"skew {skew_limit:g} ns"
                        report.line(f"{clock} {mode} {corner}", ok, detail + f" (limit {bounds}" + (f", {note})" if note else ")"))

                    for domain in sorted(set(domains.values())):
                        inner = [a for c, p, a in own.flops if c == clock and domains.get(p) == domain]
                        if inner:
                            low, high, mean = spread(inner)
                            report.line(f"{clock} {mode} {corner} {domain}", None,
                                        f"insertion {low:.2f} to {high:.2f} ns, mean {mean:.2f} over the top's {len(inner)} {domain} flops")

                    # SRAM offsets count from the mean of the level's own flops.
                    own_mean = spread([a for c, _, a in own.flops if c == clock] or arrivals)[2]
                    for sram_clock, pin, arrival in own.srams:
                        if sram_clock == clock:
                            offset = arrival - own_mean
                            side = "before" if offset < 0 else "after"
                            report.line(f"sram {mode} {corner}", None,
                                        f"{pin} on {clock} at {arrival:.2f} ns, {abs(offset):.2f} ns {side} "
                                        f"the mean of the level's own {clock} flops")

        cell_area, hold_area, hold_cells, delay_cells = first.cells
        if cell_area <= 0:
            raise CannotRun("the layout holds no standard cells")
        share = 100 * hold_area / cell_area
        report.line("hold cells", share <= HOLD_SHARE,
                    f"{hold_cells} cells named hold<N> by hold repair, {hold_area:.0f} um2, {share:.1f}% of "
                    f"{cell_area:.0f} um2 of standard cells (limit {HOLD_SHARE:g}%), {delay_cells} delay cells in all")
    except CannotRun as fault:
        print(f"cannot run: {fault}")
        sys.exit(2)
    print(f"{report.count} items, {report.misses} missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
