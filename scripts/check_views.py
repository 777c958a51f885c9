#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

from check_session import CannotRun, last_error, run

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
SDC_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_sdc.tcl")
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
DESIGN = "xcor"

# Both timings see an ideal clock edge and no external load, which is the
# first point of every table in the view, so a good view differs only by the
# rounding of two timers. A difference over one small gate delay at the slow
# corner (20 ps) or over 5% of the arc means a stale or wrong view.
LIMIT_NS = 0.020
LIMIT_SHARE = 0.05

# Port slacks with the hand-off constraints against sign-off's own.
SLACK_LIMIT_NS = 0.100  # twice the good files' 50 ps (shift, slow) from a register chosen over three corners, not one

# Ports that must have arcs in each mode, by glob and direction, and the
# clock they must be related to, any if None. Clock ports have none.
REQUIRED_ARCS = {
    "func": ({"input": ["res_ready", "sa_*", "sb_*", "ring_in_*"], "output": ["res_*", "ring_out_*"]}, None),
    "shift": ({"input": ["scan_in"], "output": ["scan_out"]}, "scan_clk"),
}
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
        print(f"{name:<36} {'ok' if ok else 'MISS':<5} {detail}")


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


def library_name(mode, corner):
    return f"{DESIGN}_{corner}.lib" if mode == "func" else f"{DESIGN}_{mode}_{corner}.lib"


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


SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_case_analysis", "set_driving_cell", "set_input_transition", "set_load",
    "set_timing_derate", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_clock_groups", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "group_path", "set_units", "current_design"}
FILE_NAME = re.compile(r"^(/|~|\.\.?/)|\.(tcl|sdc|lib|v|spef|lef|def|odb|db)$")


def sdc_statements(path):
    """Commands with their continuation lines joined, by first line number."""
    statements = []
    pending = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if pending:
            pending = (pending[0], pending[1][:-1] + " " + line)
        else:
            pending = (number, line)
        if not pending[1].endswith("\\"):
            statements.append(pending)
            pending = None
    if pending:
        statements.append(pending)
    return [(number, text.strip()) for number, text in statements
            if text.strip() and not text.lstrip().startswith("#")]


def plain_fault(text):
    """Why a constraint is not plain SDC, or None. Braces quote, so a $ in a
    braced instance name is no variable."""
    command = text.split()[0]
    outside = re.sub(r"\{[^{}]*\}", "{}", text)
    if command not in SDC_COMMANDS:
        return f"{command} is no SDC command"
    if "{*}" in text:
        return "it expands a list with {*}"
    if "::" in text:
        return "it names a Tcl namespace"
    if "$" in outside:
        return "it reads a variable"
    if re.search(r"\bsource\b", outside):
        return "it sources a file"
    named = [word for word in re.split(r"[\s\[\]{}]+", text) if FILE_NAME.search(word)]
    if named:
        return f"it names the file {named[0]}"
    return None


def check_plain(report, path):
    statements = sdc_statements(path)
    for number, text in statements:
        fault = plain_fault(text)
        if fault:
            report.line(f"plain {os.path.basename(path)}", False,
                        f"line {number}, {fault}: {text[:70]}{' ...' if len(text) > 70 else ''}")
            return
    report.line(f"plain {os.path.basename(path)}", bool(statements),
                f"{len(statements)} commands, each a standard SDC command without variables, files or Tcl"
                if statements else "no commands")


def sdc_clocks(path):
    clocks = set()
    for _, text in sdc_statements(path):
        if text.split()[0] in ("create_clock", "create_generated_clock"):
            named = re.search(r"-name\s+(\{[^}]*\}|\S+)", text)
            port = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]\s*$", text)
            if named or port:
                clocks.add((named or port).group(1).strip("{}"))
    return clocks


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
        try:
            value = None if words[-1] == "none" else float(words[-1])
        except (IndexError, ValueError):
            value = math.nan
        if len(words) < 2 or (value is not None and not math.isfinite(value)):
            raise CannotRun(f"{path}: cannot read the line '{line}'")
        figures[tuple(words[:-1])] = value
    return figures


def write_wrapper(path, ports):
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        declarations.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    with open(path, "w") as out:
        out.write(f"module {DESIGN}_view ({', '.join(sorted(ports))});\n" + "\n".join(declarations) +
                  f"\n  {DESIGN} u_view (\n{connections}\n  );\nendmodule\n")


class Session:
    """One tool session writing figures. Sessions that run alone are given
    the router's own threads, the others share --jobs."""

    def __init__(self, args, name, command, script, env, alone=False):
        self.name = name
        self.stem = os.path.join(args.work, name)
        self.command = command
        self.script = script
        self.env = dict(env, CHECK_FIGURES=self.stem + ".txt")
        self.timeout = args.timeout
        self.alone = alone

    def run(self):
        if os.path.exists(self.stem + ".txt"):
            os.remove(self.stem + ".txt")
        status = run(self.command, self.stem + ".log", self.timeout, env=self.env, script=self.script)
        if status != 0 or not os.path.isfile(self.stem + ".txt"):
            raise CannotRun(f"the {self.name} session failed: {last_error(self.stem + '.log')}")
        return read_figures(self.stem + ".txt")


def run_sessions(args, sessions):
    figures = {session.name: session.run() for session in sessions if session.alone}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {session.name: pool.submit(session.run) for session in sessions if not session.alone}
    figures.update({name: future.result() for name, future in running.items()})
    return figures


# ARCS
def arc_sessions(report, args, mode, corner, library_path, ports, arcs, signal_bits):
    view = corner if mode == "func" else f"{mode}_{corner}"
    sdc = args.sdc if mode == "func" else args.shift_sdc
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

    patterns, clock = REQUIRED_ARCS[mode]
    for bit, direction in sorted(signal_bits.items()):
        direction = "output" if direction == "output" else "input"
        if bit in CLOCK_PORTS or not any(fnmatch.fnmatchcase(bus_of(bit)[0], glob) for glob in patterns[direction]):
            continue
        for kind in ["output"] if direction == "output" else ["setup", "hold"]:
            if not any(arc[:2] == (kind, bit) and clock in (None, arc[2]) for arc in wanted):
                report.line(f"{kind} {view} {bit}", False,
                            f"no {kind} arc{f' from {clock}' if clock else ''} in {library_path}")

    # Arcs of a clock that the mode does not define cannot be timed.
    clocks = sdc_clocks(sdc)
    stray = sorted({arc[2] for arc in wanted} - clocks)
    faults = sorted(others)[:4]
    if stray:
        faults.insert(0, f"arcs from {', '.join(stray)}, which {os.path.basename(sdc)} does not define")
        wanted = [arc for arc in wanted if arc[2] in clocks]
    if faults:
        report.line(f"arcs {view}", False, f"not compared: {', '.join(faults)}")

    arcs_path = os.path.join(args.work, f"{view}-arcs.txt")
    with open(arcs_path, "w") as out:
        out.writelines(f"{kind} {bit} {clock}\n" for kind, bit, clock in wanted)
    wrapper = os.path.join(args.work, f"{view}-wrapper.v")
    write_wrapper(wrapper, ports)
    common = {"CHECK_CORNER": corner, "CHECK_SDC": sdc, "CHECK_ARCS": arcs_path}
    model = dict(common, CHECK_STEP="model", CHECK_LIBERTY=library_path, CHECK_WRAPPER=wrapper)
    layout = dict(common, CHECK_STEP="layout", CHECK_DB=args.db,
                  CHECK_PART_LEF=os.path.join(args.part_views, "corr_part.lef"),
                  CHECK_PART_LIB=os.path.join(args.part_views, f"corr_part_{corner}.lib"))
    return view, [Session(args, f"{view}-model", args.sta, SCRIPT, model),
                  Session(args, f"{view}-layout", args.tool, SCRIPT, layout, alone=True)]


def compare_arcs(report, view, model, layout):
    # One line for each port and arc, with its worst bit and edge.
    results = defaultdict(list)
    for key, value in sorted(model.items()):
        if len(key) != 4 or key not in layout:
            raise CannotRun(f"the {view} layout session gave no {' '.join(key)}")
        name, bit, clock, edge = key
        results[(name, bus_of(bit)[0], clock)].append((bit, edge, value, layout[key]))
    for (name, port, clock), all_items in sorted(results.items()):
        faults = [item for item in all_items if (item[2] is None) != (item[3] is None)]
        items = [item for item in all_items if item[2] is not None and item[3] is not None]
        if faults or not items:
            bit, edge, view_value, reference = (faults or all_items)[0]
            side = "either" if not faults else "the view" if view_value is None else "the layout"
            report.line(f"{name} {view} {port}", False, f"{bit} {edge} from {clock} has no path through {side}")
            continue
        limits = [max(LIMIT_NS, LIMIT_SHARE * abs(reference)) for _, _, _, reference in items]
        worst = max(range(len(items)), key=lambda i: abs(items[i][2] - items[i][3]) - limits[i])
        bit, edge, view_value, reference = items[worst]
        ok = all(abs(value - reference) <= limit for (_, _, value, reference), limit in zip(items, limits))
        report.line(f"{name} {view} {port}", ok,
                    f"{clock}, {len({item[0] for item in items})} bits, worst {bit} {edge}: view {view_value:.3f} ns, "
                    f"layout {reference:.3f} ns, difference {view_value - reference:+.3f} ns "
                    f"(limit {limits[worst]:.3f} ns)")


# CONSTRAINTS
def sdc_sessions(args, views, mode, corner):
    common = {"CHECK_CORNER": corner, "CHECK_PART_LIB": os.path.join(args.part_views, f"corr_part_{corner}.lib"),
              "CHECK_NETLIST": views[f"{DESIGN}.v"], "CHECK_SPEF": views[f"{DESIGN}.spef"]}
    messages = os.path.join(args.work, f"{mode}_{corner}-handoff-sdc.log")
    if os.path.exists(messages):
        os.remove(messages)
    signoff = args.signoff_func_sdc if mode == "func" else args.signoff_shift_sdc
    return [Session(args, f"{mode}_{corner}-handoff", args.sta, SDC_SCRIPT, dict(
                common, CHECK_ORDER="handoff", CHECK_SDC=views[f"{DESIGN}_{mode}.sdc"], CHECK_SDC_LOG=messages)),
            Session(args, f"{mode}_{corner}-signoff", args.sta, SDC_SCRIPT, dict(
                common, CHECK_ORDER="signoff", CHECK_SDC=signoff))]


def check_read(report, args, path, mode):
    """The hand-off file read alone must give no warning or error."""
    messages = []
    for corner in CORNERS:
        log = os.path.join(args.work, f"{mode}_{corner}-handoff-sdc.log")
        if not os.path.isfile(log):
            raise CannotRun(f"the {mode}_{corner}-handoff session kept no messages of {path}")
        messages += [(corner, line.strip()) for line in open(log, errors="replace")
                     if re.match(r"\s*\[?(warning|error)", line, re.IGNORECASE)]
    report.line(f"read {os.path.basename(path)}", not messages,
                f"{len(messages)} warnings or errors, first at {messages[0][0]}: {messages[0][1][:90]}" if messages
                else f"read alone with the netlist, SPEF and Liberty at {', '.join(CORNERS)} without a warning")


def compare_slacks(report, name, corner, handoff, signoff):
    if set(handoff) != set(signoff):
        raise CannotRun(f"the {name} {corner} sessions timed different ports")
    results = defaultdict(list)
    for (delay, bit), value in sorted(handoff.items()):
        results[(delay, bus_of(bit)[0])].append((bit, value, signoff[(delay, bit)]))
    worst_difference = 0.0
    for (delay, port), all_items in sorted(results.items()):
        line = f"slack_{delay} {name} {corner} {port}"
        faults = [item for item in all_items if (item[1] is None) != (item[2] is None)]
        items = [item for item in all_items if item[1] is not None and item[2] is not None]
        if faults:
            bit, handoff_slack, signoff_slack = faults[0]
            report.line(line, False, f"{bit} has constrained paths only with "
                        f"{'the hand-off' if signoff_slack is None else 'the sign-off'} constraints")
            continue
        if not items:
            report.line(line, True, "no constrained path with either constraints")
            continue
        bit, handoff_slack, signoff_slack = max(items, key=lambda item: abs(item[1] - item[2]))
        difference = handoff_slack - signoff_slack
        worst_difference = max(worst_difference, abs(difference))
        report.line(line, abs(difference) <= SLACK_LIMIT_NS,
                    f"{len(items)} bits, worst {bit}: hand-off {handoff_slack:.3f} ns, sign-off {signoff_slack:.3f} ns, "
                    f"difference {difference:+.3f} ns (limit {SLACK_LIMIT_NS:.3f} ns)")
    return worst_difference


def main():
    parser = argparse.ArgumentParser(description="The top's hand-off views read back against its routed layout.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF the views were written from")
    parser.add_argument("--db", required=True, help="routed database of the same stage, for its own timing")
    parser.add_argument("--part-views", required=True, help="folder of the partition's LEF and Liberty views")
    parser.add_argument("--sdc", required=True, help="constraints the functional Liberty views were written from")
    parser.add_argument("--shift-sdc", required=True, help="constraints the shift Liberty views were written from")
    parser.add_argument("--signoff-func-sdc", required=True,
                        help="sign-off's own functional constraints, the reference for the hand-off ones")
    parser.add_argument("--signoff-shift-sdc", required=True,
                        help="sign-off's own shift constraints, the reference for the hand-off ones")
    parser.add_argument("--tool", required=True, help="router command with {script}, for the layout's timing")
    parser.add_argument("--sta", required=True, help="timing tool command with {script}, for the Liberty views")
    parser.add_argument("--work", required=True, help="folder for the sessions' figures and logs")
    parser.add_argument("--jobs", type=int, default=1, help="timing tool sessions run at once")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    print(f"hand-off views {args.views} against {args.def_file}")
    report = Report()
    try:
        views = {name: os.path.join(args.views, name) for name in
                 [f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.spef", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"] +
                 [library_name(mode, corner) for mode in MODES for corner in CORNERS]}
        inputs = list(views.values()) + [args.def_file, args.db, args.sdc, args.shift_sdc, args.signoff_func_sdc,
                                         args.signoff_shift_sdc] + \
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
        for mode, corner in [(mode, corner) for mode in MODES for corner in CORNERS]:
            name = library_name(mode, corner)
            library, cell = read_liberty(views[name])
            ports, arcs, pg_pins = liberty_ports(library, cell)
            libraries[(mode, corner)] = (ports, arcs)
            compare_ports(report, name, ports, reference)
            kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
            report.line(f"supplies {name}", pg_pins == {pin: kinds[use] for pin, use in supplies.items()},
                        ", ".join(f"{pin} {kind}" for pin, kind in sorted(pg_pins.items())) +
                        f" against the DEF's {', '.join(f'{pin} {use}' for pin, use in sorted(supplies.items()))}")

        netlist_ports, nets = read_netlist(views[f"{DESIGN}.v"])
        compare_ports(report, f"{DESIGN}.v", netlist_ports, reference)

        for mode in MODES:
            check_sdc(report, views[f"{DESIGN}_{mode}.sdc"], signal_bits)
            check_plain(report, views[f"{DESIGN}_{mode}.sdc"])

        # WIRES
        described = read_spef(views[f"{DESIGN}.spef"])
        bare = sorted((nets & routed) - described)
        unknown = sorted(described - nets)
        report.line(f"nets {DESIGN}.spef", not bare and not unknown,
                    f"{len(described)} D_NETs for {len(nets & routed)} routed nets of the netlist's {len(nets)}"
                    + (f", {len(bare)} routed nets without one (first {bare[0]})" if bare else "")
                    + (f", {len(unknown)} not in the netlist (first {unknown[0]})" if unknown else ""))

        # TIMING SESSIONS
        print(f"arcs: view against layout, limit the larger of {LIMIT_NS * 1000:.0f} ps and "
              f"{LIMIT_SHARE:.0%} of the layout's figure")
        arc_views = []
        sessions = []
        for mode, corner in [(mode, corner) for mode in MODES for corner in CORNERS]:
            ports, arcs = libraries[(mode, corner)]
            view, arc_runs = arc_sessions(report, args, mode, corner, views[library_name(mode, corner)], ports, arcs,
                                          signal_bits)
            arc_views.append(view)
            sessions += arc_runs + sdc_sessions(args, views, mode, corner)
        figures = run_sessions(args, sessions)

        for view in arc_views:
            compare_arcs(report, view, figures[f"{view}-model"], figures[f"{view}-layout"])

        # CONSTRAINTS
        print(f"constraints: hand-off against sign-off's own, port slacks within {SLACK_LIMIT_NS * 1000:.0f} ps")
        for mode in MODES:
            name = f"{DESIGN}_{mode}.sdc"
            check_read(report, args, views[name], mode)
            for corner in CORNERS:
                worst = compare_slacks(report, name, corner, figures[f"{mode}_{corner}-handoff"],
                                       figures[f"{mode}_{corner}-signoff"])
                print(f"{name} {corner}: worst difference {worst * 1000:.1f} ps")
    except CannotRun as fault:
        print(f"cannot run: {fault}")
        sys.exit(2)
    print(f"{report.count} comparisons, {report.misses} missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
