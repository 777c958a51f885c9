#!/usr/bin/env python3
import argparse
import os
import sys

from check_session import CannotRun, last_error, run

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_flat_timing.tcl")
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def read_figures(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no figures {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is cut short")
    figures = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] in ("setup", "hold"):
            try:
                figures[words[0]] = (float(words[1]), float(words[2]))
            except (ValueError, IndexError):
                raise CannotRun(f"{path}: cannot read the line '{line}'")
        else:
            figures[words[0]] = " ".join(words[1:])
    if "setup" not in figures or "hold" not in figures:
        raise CannotRun(f"{path} has no slack")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold across the top and its partitions, timed flat.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="with CORNER for the corner's full name, or none")
    parser.add_argument("--part-spef", required=True, help="with CORNER for the corner's full name, or none")
    parser.add_argument("--sdc", required=True, help="constraints, with MODE for the mode's name")
    parser.add_argument("--modes", default=",".join(MODES), help="modes to time, by commas")
    parser.add_argument("--work", required=True, help="folder for the figures and logs")
    parser.add_argument("--tool", required=True, help="timing tool command with {script}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    print(f"flat timing of xcor: {args.top_netlist} with {args.part_netlist} in each partition")
    misses = count = 0
    try:
        modes = args.modes.split(",")
        if not modes or any(m not in MODES for m in modes):
            raise CannotRun(f"unknown mode in {args.modes}")
        inputs = [args.top_netlist, args.part_netlist] + [args.sdc.replace("MODE", m) for m in modes]
        inputs += [spef.replace("CORNER", c) for spef in (args.top_spef, args.part_spef) if spef != "none"
                   for c in CORNERS.values()]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise CannotRun(f"no {missing[0]}" + (f" and {len(missing) - 1} more inputs" if len(missing) > 1 else ""))
        if "none" in (args.top_spef, args.part_spef):
            print("note: a level is timed without wires, so these figures are a trial only")
        os.makedirs(args.work, exist_ok=True)

        for mode in modes:
            for corner in CORNERS:
                stem = os.path.join(args.work, f"{mode}-{corner}")
                if os.path.exists(stem + ".txt"):
                    os.remove(stem + ".txt")
                env = {"CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_FIGURES": stem + ".txt",
                       "CHECK_TOP_NETLIST": args.top_netlist, "CHECK_PART_NETLIST": args.part_netlist,
                       "CHECK_TOP_SPEF": args.top_spef, "CHECK_PART_SPEF": args.part_spef,
                       "CHECK_SDC": args.sdc.replace("MODE", mode)}
                status = run(args.tool, stem + ".log", args.timeout, env=env, script=SCRIPT)
                if status != 0 or not os.path.isfile(stem + ".txt"):
                    raise CannotRun(f"the {mode} {corner} session failed: {last_error(stem + '.log')}")
                figures = read_figures(stem + ".txt")
                if mode == modes[0] and corner == "slow":
                    bare = int(figures.get("unannotated", "-1"))
                    count += 1
                    ok = bare == 0 and "none" not in (args.top_spef, args.part_spef)
                    misses += not ok
                    detail = f"{bare} loaded nets have no parasitics" if bare >= 0 else "no count of nets without parasitics"
                    detail += f", {figures.get('unloaded', '?')} output pins drive nothing"
                    print(f"{'wires':<19} {'ok' if ok else 'MISS':<5} {detail} ({figures['wires']})")
                for check in ("setup", "hold"):
                    worst, total = figures[check]
                    count += 1
                    ok = worst >= 0
                    misses += not ok
                    print(f"{check:<6} {mode:<6} {corner:<5} {'ok' if ok else 'MISS':<5} "
                          f"WNS {worst:.3f} ns, TNS {total:.3f} ns")
    except CannotRun as fault:
        print(f"cannot run: {fault}")
        sys.exit(2)
    print(f"{count} checks, {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
