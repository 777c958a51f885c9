#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

from check_session import CannotRun, last_error, run

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
CORNERS = ["slow", "typ", "fast"]
DESIGN = "xcor"

# Both timings see an ideal clock edge and no external load, which is the
# first point of every table in the view, so a good view differs only by the
# rounding of two timers. A difference over one small gate delay at the slow
# corner (20 ps) or over 5% of the arc means a stale or wrong view.
LIMIT_NS = 0.020
LIMIT_SHARE = 0.05

# Ports that must have arcs, by glob. Clock ports have none.
CHECKED_INPUTS = ["res_ready", "sa_*", "sb_*", "ring_in_*"]
CHECKED_OUTPUTS = ["res_*", "ring_out_*"]
CLOCK_PORTS = ["core_clk", "sa_clk", "sb_clk", "ring_clk", "scan_clk"]
ARC_KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Report:
    def __init__(self):
        self.count = 0
        self.misses = 0

    def line(self, name, ok, detail):
        self.count += 1
        self.misses += not ok
        print(f"{name:<30} {'ok' if ok else 'MISS':<5} {detail}")


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    return open(path, errors="replace").read()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def bus_of(name):
    """Splits a bit name such as sa_data[3] into its bus and index."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_bits(bits):
    """Ports by name from bit names: direction and width, None for a scalar."""
    ports = {}
    buses = defaultdict(list)
    for name, direction in bits.items():
        base, index = bus_of(name)
        if index is None:
            ports[name] = (direction, None)
        else:
            buses[base].append((index, direction))
    for base, members in buses.items():
        indices = sorted(index for index, _ in members)
        directions = {direction for _, direction in members}
        width = indices[-1] - indices[0] + 1 if indices == list(range(indices[0], indices[-1] + 1)) else "gaps"
        ports[base] = (directions.pop() if len(directions) == 1 else "mixed", (indices[-1], indices[0], width))
    return ports


def describe(port):
    direction, width = port
    return direction if width is None else f"{direction} [{width[0]}:{width[1]}]"


def compare_ports(report, view, ports, reference):
    faults = [f"{name} missing" for name in sorted(set(reference) - set(ports))]
    faults += [f"{name} not in the layout" for name in sorted(set(ports) - set(reference))]
    faults += [f"{name} {describe(ports[name])} against {describe(reference[name])}"
               for name in sorted(set(ports) & set(reference)) if ports[name] != reference[name]]
    buses = sum(1 for port in reference.values() if port[1] is not None)
    detail = f"{len(reference)} ports ({buses} buses) with the DEF's names, directions and widths"
    report.line(f"ports {view}", not faults, ", ".join(faults[:6]) + (" and more" if len(faults) > 6 else "")
                if faults else detail)


# LAYOUT
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.MULTILINE)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not (units and die and pins and nets):
        raise CannotRun(f"{path} has no UNITS, DIEAREA, PINS or NETS section")
    corner = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    origin = (min(corner[0::2]), min(corner[1::2]))

    # Each PORT has its shapes around its own placed point.
    layout = {}
    for record in re.split(r"\n\s*- ", "\n" + pins.group(1))[1:]:
        words = record.replace("(", " ( ").replace(")", " ) ").split()
        name = unescape(words[0])
        fields = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
        ports = []
        position = 1
        while position < len(words):
            word = words[position]
            if word in ("DIRECTION", "USE"):
                fields[word] = words[position + 1]
            elif word == "PORT":
                ports.append([[], None])
            elif word in ("LAYER", "POLYGON"):
                if not ports:
                    ports.append([[], None])
                layer = words[position + 1]
                numbers = []
                position += 2
                while position < len(words) and words[position] not in ("+", ";"):
                    if words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        position += 1
                    elif re.fullmatch(r"-?\d+", words[position]):
                        numbers.append(int(words[position]))
                    elif words[position] not in ("(", ")"):
                        raise CannotRun(f"{path}: pin {name} has a shape that cannot be read")
                    position += 1
                ports[-1][0].append((word, layer, numbers))
                continue
            elif word in ("FIXED", "PLACED", "COVER"):
                if not ports:
                    ports.append([[], None])
                ports[-1][1] = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
                position += 6
                continue
            elif word == "VIA":
                raise CannotRun(f"{path}: pin {name} has a via, which this check does not read")
            position += 1
        shapes = []
        for port_shapes, port_place in ports:
            if port_place is None:
                raise CannotRun(f"{path}: pin {name} is not placed")
            for kind, layer, numbers in port_shapes:
                points = [placed(numbers[i], numbers[i + 1], port_place, origin) for i in range(0, len(numbers), 2)]
                shapes.append(shape(kind, layer, points))
        layout[name] = (fields["DIRECTION"].lower(), fields["USE"], sorted(shapes))

    routed = set()
    for record in re.split(r"\n\s*- ", "\n" + nets.group(1))[1:]:
        if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", record):
            routed.add(unescape(record.split()[0]))
    return int(units.group(1)), layout, routed


def placed(x, y, place, origin):
    px, py, orient = place
    x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]
    return x + px - origin[0], y + py - origin[1]


def shape(kind, layer, points):
    if kind == "LAYER" or kind == "RECT":
        (x1, y1), (x2, y2) = points
        return (layer, "rect", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return (layer, "polygon", tuple(points))


# LEF
def read_lef(path, dbu):
    words = re.sub(r"#.*", "", read_text(path)).replace(";", " ; ").split()
    try:
        start = next(i for i in range(len(words) - 1) if words[i] == "MACRO" and words[i + 1] == DESIGN)
    except StopIteration:
        raise CannotRun(f"{path} has no MACRO {DESIGN}")
    pins = {}
    origin = (0.0, 0.0)
    position = start + 2
    while position < len(words) and words[position:position + 2] != ["END", DESIGN]:
        word = words[position]
        if word == "ORIGIN":
            origin = (float(words[position + 1]), float(words[position + 2]))
        if word == "OBS":
            position = words.index("END", position) + 1
            continue
        if word != "PIN":
            position = words.index(";", position) + 1
            continue
        name = words[position + 1]
        fields = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
        shapes = []
        position += 2
        while words[position:position + 2] != ["END", name]:
            if words[position] == "PORT":
                layer = None
                position += 1
                while words[position] != "END":
                    statement = words[position:words.index(";", position)]
                    if statement[0] == "LAYER":
                        layer = statement[1]
                    elif statement[0] in ("RECT", "POLYGON"):
                        values = statement[3:] if statement[1] == "MASK" else statement[1:]
                        numbers = [float(value) for value in values]
                        points = [(round((numbers[i] + origin[0]) * dbu), round((numbers[i + 1] + origin[1]) * dbu))
                                  for i in range(0, len(numbers), 2)]
                        shapes.append(shape(statement[0], layer, points))
                    else:
                        raise CannotRun(f"{path}: pin {name} has a {statement[0]} in its port")
                    position += len(statement) + 1
                position += 1
                continue
            if words[position] in fields:
                fields[words[position]] = words[position + 1]
            position = words.index(";", position) + 1 if words[position] != "END" else position + 1
        pins[name] = (fields["DIRECTION"].lower(), fields["USE"], sorted(shapes))
        position += 2
    if not pins:
        raise CannotRun(f"{path}: MACRO {DESIGN} has no pins")
    return pins


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.DOTALL).replace("\\\n", " ")
    tokens = re.findall(r'"(?:\\.|[^"\\])*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    stack = [Group("file", [])]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
            elif tokens[position + 1] == ":":
                end = tokens.index(";", position)
                stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                names = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
                if tokens[end + 1] == "{":
                    group = Group(token, names)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position = end + 2
                else:
                    stack[-1].attributes.setdefault(token, names)
                    position = end + 2 if tokens[end + 1] == ";" else end + 1
            else:
                raise ValueError(token)
    except (ValueError, IndexError):
        raise CannotRun(f"{path}: cannot parse near token {position} ({' '.join(tokens[position:position + 4])})")
    libraries = stack[0].find("library")
    cells = [cell for library in libraries for cell in library.find("cell") if cell.names == [DESIGN]]
    if len(stack) != 1 or len(cells) != 1:
        raise CannotRun(f"{path} holds no single cell {DESIGN}")
    return libraries[0], cells[0]


def liberty_ports(library, cell):
    """Ports as declared, buses by their bus type, and the bits' arcs."""
    types = {group.names[0]: group.attributes for group in library.find("type")}
    ports = {}
    arcs = {}
    for pin in cell.find("pin"):
        ports[pin.names[0]] = (pin.attributes.get("direction"), None)
        arcs[pin.names[0]] = pin.find("timing")
    for bus in cell.find("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            ports[bus.names[0]] = (bus.attributes.get("direction"), "no type")
            continue
        first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        ports[bus.names[0]] = (bus.attributes.get("direction"), (first, last, abs(first - last) + 1))
        for pin in bus.find("pin"):
            arcs[pin.names[0]] = pin.find("timing") + bus.find("timing")
    supplies = {pin.names[0]: pin.attributes.get("pg_type") for pin in cell.find("pg_pin")}
    return ports, arcs, supplies


# NETLIST
def read_netlist(path):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{DESIGN}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise CannotRun(f"{path} has no module {DESIGN}")
    ports = {}
    nets = set()
    for statement in module.group(2).split(";"):
        declaration = re.fullmatch(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*", statement,
                                   re.DOTALL)
        if not declaration:
            continue
        kind, first, last, names = declaration.groups()
        for name in re.findall(r"\\\S+|[^\s,]+", names):
            name = name.lstrip("\\")
            if first is None:
                nets.add(name)
            else:
                first_bit, last_bit = int(first), int(last)
                step = 1 if last_bit >= first_bit else -1
                nets.update(f"{name}[{bit}]" for bit in range(first_bit, last_bit + step, step))
            if kind != "wire":
                width = None if first is None else (int(first), int(last), abs(int(first) - int(last)) + 1)
                ports[name] = (kind, width)
    listed = {name.lstrip("\\") for name in re.findall(r"\\\S+|[^\s,]+", module.group(1))}
    if listed != set(ports):
        raise CannotRun(f"{path}: the port list of {DESIGN} does not match its declarations")
    return ports, nets


def read_spef(path):
    text = read_text(path)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text.split("*NAME_MAP", 1)[1].split("*PORTS", 1)[0],
                            re.MULTILINE)) if "*NAME_MAP" in text else {}
    nets = [names.get(name, name) for name in re.findall(r"^\*D_NET\s+(\S+)", text, re.MULTILINE)]
    if not nets:
        raise CannotRun(f"{path} has no D_NET")
    return {unescape(name) for name in nets}


# SDC
INPUT_COMMANDS = {"create_clock", "set_input_delay", "set_driving_cell", "set_input_transition", "set_case_analysis"}
OUTPUT_COMMANDS = {"set_output_delay"}


def read_sdc_ports(path):
    """Every port pattern the constraints name, with the direction its use asks for."""
    lines = read_text(path).replace("\\\n", " ").splitlines()
    variables = {}
    uses = []
    for line in lines:
        if line.lstrip().startswith("#") or not line.strip():
            continue
        command = line.split()[0]
        for option, argument in re.findall(r"(?:(-\w+)\s+)?\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", line):
            patterns = argument.strip("{}").split()
            assigned = re.match(r"\s*set\s+(\w+)\s+\[get_ports", line)
            if assigned:
                variables[assigned.group(1)] = patterns
            else:
                uses.append((command, option, patterns))
        for option, variable in re.findall(r"(?:(-\w+)\s+)?\$(\w+)", line):
            if variable in variables:
                uses.append((command, option, variables[variable]))
    return uses


def check_sdc(report, path, bits):
    faults = []
    named = set()
    patterns = 0
    for command, option, group in read_sdc_ports(path):
        wanted = "input" if command in INPUT_COMMANDS or option == "-from" else \
                 "output" if command in OUTPUT_COMMANDS or option == "-to" else None
        for pattern in group:
            patterns += 1
            expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))
            matches = [bit for bit in bits if expression.fullmatch(bit) or expression.fullmatch(bus_of(bit)[0])]
            if not matches:
                faults.append(f"{pattern} ({command}) names no port")
            if "[" in pattern and any(bus_of(bit)[1] is None for bit in matches):
                faults.append(f"{pattern} ({command}) is a bit of a scalar port")
            wrong = [bit for bit in matches if wanted and bits[bit] != wanted]
            if wrong:
                faults.append(f"{pattern} ({command} {option or ''}) takes {bits[wrong[0]]} {wrong[0]}")
            named.update(bus_of(bit)[0] for bit in matches)
    report.line(f"ports {os.path.basename(path)}", not faults and patterns > 0,
                ", ".join(faults[:6]) if faults else
                f"{patterns} port patterns name {len(named)} ports, each with its direction and width"
                if patterns else "no get_ports in the constraints")


# TIMING
def read_figures(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no figures {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is cut short")
    figures = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 5:
            raise CannotRun(f"{path}: cannot read the line '{line}'")
        figures[tuple(words[:4])] = None if words[4] == "none" else float(words[4])
    return figures


def write_wrapper(path, ports):
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        declarations.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    with open(path, "w") as out:
        out.write(f"module {DESIGN}_view ({', '.join(sorted(ports))});\n" + "\n".join(declarations) +
                  f"\n  {DESIGN} u_view (\n{connections}\n  );\nendmodule\n")


def session(args, step, corner, env):
    stem = os.path.join(args.work, f"{corner}-{step}")
    if os.path.exists(stem + ".txt"):
        os.remove(stem + ".txt")
    env = dict(env, CHECK_STEP=step, CHECK_CORNER=corner, CHECK_FIGURES=stem + ".txt", CHECK_SDC=args.sdc,
               CHECK_ARCS=os.path.join(args.work, f"{corner}-arcs.txt"))
    tool = args.sta if step == "model" else args.tool
    status = run(tool, stem + ".log", args.timeout, env=env, script=SCRIPT)
    if status != 0 or not os.path.isfile(stem + ".txt"):
        raise CannotRun(f"the {corner} {step} session failed: {last_error(stem + '.log')}")
    return read_figures(stem + ".txt")


def check_arcs(report, args, corner, library_path, ports, arcs, signal_bits):
    wanted = []
    others = set()
    for bit, groups in sorted(arcs.items()):
        for group in groups:
            kind = ARC_KINDS.get(group.attributes.get("timing_type"))
            related = group.attributes.get("related_pin")
            if kind and related:
                wanted.append((kind, bit, related))
            elif group.attributes.get("timing_type") not in CLOCK_ARCS:
                others.add(f"{group.attributes.get('timing_type')} at {bit}")
    wanted = sorted(set(wanted))

    for bit, direction in sorted(signal_bits.items()):
        patterns, kinds = (CHECKED_OUTPUTS, ["output"]) if direction == "output" else (CHECKED_INPUTS, ["setup", "hold"])
        if bit in CLOCK_PORTS or not any(fnmatch.fnmatchcase(bus_of(bit)[0], pattern) for pattern in patterns):
            continue
        for kind in kinds:
            if not any(arc[0] == kind and arc[1] == bit for arc in wanted):
                report.line(f"{kind} {corner} {bit}", False, f"no {kind} arc in {library_path}")
    if others:
        report.line(f"arcs {corner}", False, f"not compared: {', '.join(sorted(others)[:4])}")

    with open(os.path.join(args.work, f"{corner}-arcs.txt"), "w") as out:
        out.writelines(f"{kind} {bit} {clock}\n" for kind, bit, clock in wanted)
    wrapper = os.path.join(args.work, f"{corner}-wrapper.v")
    write_wrapper(wrapper, ports)
    model = session(args, "model", corner, {"CHECK_LIBERTY": library_path, "CHECK_WRAPPER": wrapper})
    layout = session(args, "layout", corner, {
        "CHECK_DB": args.db, "CHECK_PART_LEF": os.path.join(args.part_views, "corr_part.lef"),
        "CHECK_PART_LIB": os.path.join(args.part_views, f"corr_part_{corner}.lib")})

    # One line for each port and arc, with its worst bit and edge.
    results = defaultdict(list)
    for key, value in sorted(model.items()):
        name, bit, clock, edge = key
        if key not in layout:
            raise CannotRun(f"the layout session gave no {' '.join(key)}")
        results[(name, bus_of(bit)[0], clock)].append((bit, edge, value, layout[key]))
    for (name, port, clock), all_items in sorted(results.items()):
        faults = [item for item in all_items if (item[2] is None) != (item[3] is None)]
        items = [item for item in all_items if item[2] is not None and item[3] is not None]
        if faults or not items:
            bit, edge, view, reference = (faults or all_items)[0]
            side = "either" if not faults else "the view" if view is None else "the layout"
            report.line(f"{name} {corner} {port}", False, f"{bit} {edge} from {clock} has no path through {side}")
            continue
        limits = [max(LIMIT_NS, LIMIT_SHARE * abs(reference)) for _, _, _, reference in items]
        worst = max(range(len(items)), key=lambda i: abs(items[i][2] - items[i][3]) - limits[i])
        bit, edge, view, reference = items[worst]
        ok = all(abs(view - reference) <= limit for (_, _, view, reference), limit in zip(items, limits))
        report.line(f"{name} {corner} {port}", ok,
                    f"{clock}, {len({item[0] for item in items})} bits, worst {bit} {edge}: view {view:.3f} ns, layout "
                    f"{reference:.3f} ns, difference {view - reference:+.3f} ns (limit {limits[worst]:.3f} ns)")


def main():
    parser = argparse.ArgumentParser(description="The top's hand-off views read back against its routed layout.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF the views were written from")
    parser.add_argument("--db", required=True, help="routed database of the same stage, for its own timing")
    parser.add_argument("--part-views", required=True, help="folder of the partition's LEF and Liberty views")
    parser.add_argument("--sdc", required=True, help="constraints the Liberty views were written from")
    parser.add_argument("--tool", required=True, help="router command with {script}, for the layout's timing")
    parser.add_argument("--sta", required=True, help="timing tool command with {script}, for the Liberty views")
    parser.add_argument("--work", required=True, help="folder for the sessions' figures and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    print(f"hand-off views {args.views} against {args.def_file}")
    report = Report()
    try:
        views = {name: os.path.join(args.views, name) for name in
                 [f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.spef", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"] +
                 [f"{DESIGN}_{corner}.lib" for corner in CORNERS]}
        inputs = list(views.values()) + [args.def_file, args.db, args.sdc] + \
            [os.path.join(args.part_views, name) for name in
             ["corr_part.lef"] + [f"corr_part_{corner}.lib" for corner in CORNERS]]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise CannotRun(f"no {missing[0]}" + (f" and {len(missing) - 1} more inputs" if len(missing) > 1 else ""))
        os.makedirs(args.work, exist_ok=True)

        # PORTS
        dbu, layout, routed = read_def(args.def_file)
        signal_bits = {name: pin[0] for name, pin in layout.items() if pin[1] not in ("POWER", "GROUND")}
        supplies = {name: pin[1] for name, pin in layout.items() if pin[1] in ("POWER", "GROUND")}
        reference = group_bits(signal_bits)

        lef = read_lef(views[f"{DESIGN}.lef"], dbu)
        compare_ports(report, f"{DESIGN}.lef", group_bits({name: pin[0] for name, pin in lef.items()}),
                      group_bits({name: pin[0] for name, pin in layout.items()}))
        moved = [name for name in sorted(set(lef) & set(layout)) if lef[name][2] != layout[name][2]]
        shapes = sum(len(pin[2]) for pin in layout.values())
        report.line(f"pins {DESIGN}.lef", not moved,
                    f"{len(moved)} pins differ from the DEF in layer or place: {', '.join(moved[:6])}" if moved else
                    f"{len(layout)} pins with their {shapes} shapes on the DEF's layers and places")

        libraries = {}
        for corner in CORNERS:
            name = f"{DESIGN}_{corner}.lib"
            library, cell = read_liberty(views[name])
            ports, arcs, pg_pins = liberty_ports(library, cell)
            libraries[corner] = (ports, arcs)
            compare_ports(report, name, ports, reference)
            kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
            report.line(f"supplies {name}", pg_pins == {pin: kinds[use] for pin, use in supplies.items()},
                        ", ".join(f"{pin} {kind}" for pin, kind in sorted(pg_pins.items())) +
                        f" against the DEF's {', '.join(f'{pin} {use}' for pin, use in sorted(supplies.items()))}")

        netlist_ports, nets = read_netlist(views[f"{DESIGN}.v"])
        compare_ports(report, f"{DESIGN}.v", netlist_ports, reference)

        for mode in ("func", "shift"):
            check_sdc(report, views[f"{DESIGN}_{mode}.sdc"], signal_bits)

        # WIRES
        described = read_spef(views[f"{DESIGN}.spef"])
        bare = sorted((nets & routed) - described)
        unknown = sorted(described - nets)
        report.line(f"nets {DESIGN}.spef", not bare and not unknown,
                    f"{len(described)} D_NETs for {len(nets & routed)} routed nets of the netlist's {len(nets)}"
                    + (f", {len(bare)} routed nets without one (first {bare[0]})" if bare else "")
                    + (f", {len(unknown)} not in the netlist (first {unknown[0]})" if unknown else ""))

        # ARCS
        print(f"arcs: view against layout, limit the larger of {LIMIT_NS * 1000:.0f} ps and "
              f"{LIMIT_SHARE:.0%} of the layout's figure")
        for corner in CORNERS:
            ports, arcs = libraries[corner]
            check_arcs(report, args, corner, views[f"{DESIGN}_{corner}.lib"], ports, arcs, signal_bits)
    except CannotRun as fault:
        print(f"cannot run: {fault}")
        sys.exit(2)
    print(f"{report.count} comparisons, {report.misses} missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
