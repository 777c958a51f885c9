#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict



# DEF READING
def read_section(path, section):
    nets = {}
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text = []
                name = statement.split()[1]
                nets[name] = parse_net(statement)
    return nets


def parse_net(statement):
    head, _, rest = statement.partition(" + ")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    use = re.search(r"\+ USE (\w+)", statement)
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)\s*;?\s*$", rest + " ;")
    wire = routed.group(1).rstrip(" ;") if routed else ""
    return {
        "pins": pins,
        "use": use.group(1) if use else "SIGNAL",
        "wire": wire,
        "segments": split_segments(wire),
    }


# Each NEW element becomes one entry with its '*' coordinates filled in, so two
# wires with the same shapes in another order compare equal.
def split_segments(wire):
    segments = []
    for part in re.split(r"\s+NEW\s+", wire):
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        extra = []
        position = 1
        last = [None, None]
        while position < len(tokens):
            if tokens[position] == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) >= 2 and not points_are_rect(tokens, position):
                    x = last[0] if values[0] == "*" else values[0]
                    y = last[1] if values[1] == "*" else values[1]
                    last = [x, y]
                    points.append((x, y) + tuple(values[2:]))
                else:
                    extra.append("(" + " ".join(values) + ")")
                position = close + 1
            else:
                extra.append(tokens[position])
                position += 1
        segments.append((layer, tuple(points), tuple(extra)))
    return frozenset(segments), len(segments)


def points_are_rect(tokens, position):
    return position > 0 and tokens[position - 1] == "RECT"


def kinds(segments):
    found = set()
    for layer, points, extra in segments:
        if "RECT" in extra:
            found.add("patch")
        elif len(points) == 1 and extra:
            found.add("via")
        else:
            found.add("wire")
    return found


# STAGE LIST
def stage_list(log):
    names = []
    with open(log) as handle:
        for line in handle:
            if line.startswith("eco: rerouted net "):
                names.append(line.split("eco: rerouted net ", 1)[1].strip())
    return set(names)


# CLASSIFY
def main():
    parser = argparse.ArgumentParser(description="Nets whose routing an ECO changed, by class.")
    parser.add_argument("start", help="the ECO's start DEF")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("--stage-log", required=True, help="the ECO stage's log, with its 'eco: rerouted net' lines")
    parser.add_argument("--classes", help="file for the class of every changed net")
    args = parser.parse_args()
    start = read_section(args.start, "NETS")
    eco = read_section(args.final, "NETS")
    start_special = read_section(args.start, "SPECIALNETS")
    eco_special = read_section(args.final, "SPECIALNETS")
    stage = stage_list(args.stage_log)

    classes = {}
    for name in set(start) | set(eco):
        before = start.get(name)
        after = eco.get(name)
        if before is None:
            classes[name] = "added"
            continue
        if after is None:
            classes[name] = "removed"
            continue
        same_pins = before["pins"] == after["pins"]
        same_text = before["wire"] == after["wire"]
        same_shapes = before["segments"][0] == after["segments"][0]
        if same_text:
            classes[name] = "unchanged" if same_pins else "pins only"
            continue
        if same_shapes:
            classes[name] = "reordered, pins changed" if not same_pins else "reordered only"
            continue
        changed = before["segments"][0] ^ after["segments"][0]
        label = "+".join(sorted(kinds(changed)))
        prefix = "pins changed" if not same_pins else "pins same"
        classes[name] = f"{prefix}, {label} differ"

    by_class = defaultdict(list)
    for name, label in classes.items():
        by_class[label].append(name)

    missing = sorted(stage - set(classes))
    print(f"start nets {len(start)}, eco nets {len(eco)}, stage list {len(stage)}"
          f" ({len(missing)} not found in either DEF)")
    for label in ("VDD", "VSS"):
        if label in start_special and label in eco_special:
            same = start_special[label]["wire"] == eco_special[label]["wire"]
            print(f"special net {label}: wiring {'unchanged' if same else 'changed'}")

    print(f"\n{'class':40} {'all':>6} {'stage':>6} {'not stage':>9}")
    for label in sorted(by_class):
        names = by_class[label]
        in_stage = [name for name in names if name in stage]
        print(f"{label:40} {len(names):6} {len(in_stage):6} {len(names) - len(in_stage):9}")

    clock = lambda name: name.startswith("clknet")
    for label in sorted(by_class):
        if label == "unchanged":
            continue
        names = sorted(by_class[label])
        stage_names = [name for name in names if name in stage][:4]
        other_names = [name for name in names if name not in stage][:4]
        clocks = sum(clock(name) for name in names)
        print(f"\n{label}: clock nets {clocks}")
        print("  in stage list:", " ".join(stage_names))
        print("  not in stage list:", " ".join(other_names))

    unchanged_in_stage = sorted(name for name in by_class["unchanged"] if name in stage)
    print(f"\nstage nets whose DEF entry is identical: {len(unchanged_in_stage)}",
          " ".join(unchanged_in_stage[:6]))

    # TOTALS
    count = lambda test: sum(1 for label in classes.values() if test(label))
    added = count(lambda label: label == "added")
    removed = count(lambda label: label == "removed")
    reordered = count(lambda label: label.startswith("reordered"))
    pins_changed = count(lambda label: label.startswith("pins changed"))
    pins_same = count(lambda label: label.startswith("pins same"))
    print(f"\nadded {added}, removed {removed}, pins changed and rerouted {pins_changed},"
          f" pins same and rerouted {pins_same}, wire reordered only {reordered}")
    print(f"wire text differs or net is new: {added + pins_changed + pins_same + reordered}")
    print(f"shapes differ, net is new or net is gone: {added + removed + pins_changed + pins_same}")

    if not args.classes:
        return 0
    with open(args.classes, "w") as table:
        for name in sorted(classes):
            if classes[name] != "unchanged":
                table.write(f"{name}\t{classes[name]}\t{'stage' if name in stage else '-'}\n")


if __name__ == "__main__":
    sys.exit(main())
