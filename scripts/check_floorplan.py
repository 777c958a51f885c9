#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database reader comes with OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                           os.path.abspath(__file__)] + sys.argv[1:])

# PLAN
RECORD_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BUFFER_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MAP_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PARTITION = "corr_part"

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHANNEL_LIMIT = 20.0             # um
TRACK_USE = 0.7                  # share of free tracks that a bundle of nets can take
TM2_WIDE = 5.0                   # TM2.bR: lines wider than this
TM2_RUN = 50.0                   # running side by side for more than this
TM2_SPACE = 5.0                  # keep this far apart
SYNC_FIRST_STAGE = re.compile(r"stage_q(_reg)?\\?\[0\]")

# Macro instances by name, with their cell and placed orientation. R0 has the
# kit SRAMs' pins facing south, MX facing north.
PLAN = {
    "corr_part": {
        "utilization": 54.0,
        # The core is sized at 54% of the synthesized cells with their scan
        # flops, and repair in placement adds about one point.
        "tolerance": 1.5,
        "srams": [RECORD_SRAM],
        "macros": [("u_mem0", RECORD_SRAM, "R0"), ("u_mem1", RECORD_SRAM, "R0"),
                   ("u_mem2", RECORD_SRAM, "MX"), ("u_mem3", RECORD_SRAM, "MX")],
        "keepouts": {RECORD_SRAM: "halo"},
        "columns": [["u_mem2", "u_mem0"], ["u_mem3", "u_mem1"]],
        "chains": 4,
        "signal_top": "Metal5",
        "supply_top": "TopMetal1",
    },
    "xcor": {
        "utilization": 50.0,
        # The partitions' column fixes the L, and with it the flat figure, to
        # within a point of the target (plan, Outline).
        "tolerance": 1.0,
        "srams": [BUFFER_SRAM, MAP_SRAM],
        "macros": [("u_part0", PARTITION, "R0"), ("u_part1", PARTITION, "R0"),
                   ("u_part2", PARTITION, "R0"), ("u_part3", PARTITION, "R0"),
                   ("u_buf_b", BUFFER_SRAM, "MX"), ("u_map", MAP_SRAM, "R0"),
                   ("u_buf_a", BUFFER_SRAM, "R0")],
        "keepouts": {BUFFER_SRAM: "sram_halo", MAP_SRAM: "sram_halo", PARTITION: "part_halo"},
        "columns": [["u_part0", "u_part1", "u_part2", "u_part3"], ["u_buf_b", "u_map", "u_buf_a"]],
        "chains": 8,
        "signal_top": "TopMetal2",
        "supply_top": "TopMetal2",
    },
    "xcor_rectangle": {
        "utilization": 50.0,
        "tolerance": 1.0,
        "srams": [BUFFER_SRAM, MAP_SRAM],
        "macros": [("u_part0", PARTITION, "MX"), ("u_part1", PARTITION, "R180"),
                   ("u_part2", PARTITION, "R0"), ("u_part3", PARTITION, "MY"),
                   ("u_buf_b", BUFFER_SRAM, "MX"), ("u_map", MAP_SRAM, "R0"),
                   ("u_buf_a", BUFFER_SRAM, "MX")],
        "keepouts": {BUFFER_SRAM: "sram_halo", MAP_SRAM: "sram_halo", PARTITION: "part_halo"},
        "columns": [["u_buf_b", "u_map", "u_buf_a"]],
        "chains": 8,
        "signal_top": "TopMetal2",
        "supply_top": "TopMetal2",
    },
}

# Top ports by prefix and the edge they enter on.
TOP_PORT_EDGES = [("sa_", "west channel"), ("sb_", "south"), ("res_", "notch"),
                  ("core_", "north corridor"), ("ring_", "north corridor"), ("scan_", "north corridor")]
NORTH_PORTS = 2 + 22 + 19        # core, ring and scan ports that run south over the partitions
TM1_PITCH = 2.28                 # um, the platform's TopMetal1 track pitch

# Rectangular derivative
RECT_PORT_EDGES = [("sa_", "west channel"), ("sb_", "south"), ("res_", "east channel"),
                   ("core_", "north"), ("ring_", "north"), ("scan_", "north")]
RESULT_ORDER = ["res_valid", "res_ready", "res_last"] + [f"res_data[{bit}]" for bit in range(32)]
RECT_AREA_LIMIT = 6680000.0      # um2, the chip's rectangle for the block
PIN_REACH = 310.0                # um, farthest partition pin from the strip's mid-height
SRAM_CENTRING = 1.0              # um, SRAM centre off the strip's centre line
SPARE_PREFIX = "spare_"
STRIP_STEP = 100.0               # um between cuts up the strip


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0
        self.count = 0

    def line(self, name, ok, detail):
        self.count += 1
        if ok is None:
            verdict = "n/a"
        elif ok:
            verdict = "ok"
        else:
            verdict = "MISS"
            self.misses += 1
        print(f"{name:<12} {verdict:<5} {detail}")


def read_settings(flow_dir, extra):
    files = sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))) + list(extra)
    if not files:
        raise Unreadable(f"no flow settings in {flow_dir}")
    settings = {}
    for path in files:
        if not os.path.isfile(path):
            raise Unreadable(f"no settings file {path}")
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+([\w.+-]+)\s*(#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise Unreadable(f"the flow settings do not set {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise Unreadable(f"setting {name} = {settings[name]} is not a {kind.__name__}")


def load(lefs, def_file):
    for path in lefs + [def_file]:
        if not os.path.isfile(path):
            raise Unreadable(f"cannot read {path}")
    db = odb.dbDatabase.create()
    for path in lefs:
        odb.read_lef(db, path)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"cannot read {def_file}")
    return chip.getBlock()


# GEOMETRY
class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1, self.x2, self.y2 = x1, y1, x2, y2

    @staticmethod
    def of(rect, scale):
        return Box(rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)

    def area(self):
        return max(0.0, self.x2 - self.x1) * max(0.0, self.y2 - self.y1)

    def grow(self, d):
        return Box(self.x1 - d, self.y1 - d, self.x2 + d, self.y2 + d)

    def overlap(self, other):
        return Box(max(self.x1, other.x1), max(self.y1, other.y1), min(self.x2, other.x2), min(self.y2, other.y2))

    def clearance(self, other):
        return max(other.x1 - self.x2, self.x1 - other.x2, other.y1 - self.y2, self.y1 - other.y2)

    def center(self):
        return ((self.x1 + self.x2) / 2, (self.y1 + self.y2) / 2)


def place_point(x, y, orient, width, height):
    if orient == "R0":
        return x, y
    if orient == "MX":
        return x, height - y
    if orient == "MY":
        return width - x, y
    if orient == "R180":
        return width - x, height - y
    raise Unreadable(f"orientation {orient} is outside the plan")


def pin_face(master, orient):
    """The edge that most of a macro's signal pins lie on once placed."""
    width, height = master.getWidth(), master.getHeight()
    votes = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                x, y = place_point((shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2,
                                   orient, width, height)
                edge = min((y, "south"), (height - y, "north"), (x, "west"), (width - x, "east"))[1]
                votes[edge] = votes.get(edge, 0) + 1
    return max(votes, key=votes.get) if votes else "none"


def master_area(master, scale):
    return master.getWidth() * master.getHeight() / scale / scale


def is_cell(master):
    return not master.isBlock() and not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER")


class Design:
    def __init__(self, block):
        self.block = block
        self.scale = block.getDefUnits()
        self.die = Box.of(block.getDieArea(), self.scale)
        self.core = Box.of(block.getCoreArea(), self.scale)
        self.insts = list(block.getInsts())
        self.rows = [Box.of(row.getBBox(), self.scale) for row in block.getRows()]
        self.placement_blockages = [Box.of(b.getBBox(), self.scale) for b in block.getBlockages()]
        self.obstructions = [(o.getBBox().getTechLayer().getName(), Box.of(o.getBBox(), self.scale))
                             for o in block.getObstructions()]
        self.supply_cache = {}

    def box(self, inst):
        return Box.of(inst.getBBox(), self.scale)

    def find(self, pattern, cell):
        regex = re.compile(r"(^|[./])" + re.escape(pattern) + r"([./]|$)")
        return [i for i in self.insts if regex.search(i.getName()) and i.getMaster().getName() == cell]

    def areas(self):
        cells = sum(master_area(i.getMaster(), self.scale) for i in self.insts if is_cell(i.getMaster()))
        macros = sum(master_area(i.getMaster(), self.scale) for i in self.insts if i.getMaster().isBlock())
        return cells, macros

    def port_box(self, bterm):
        boxes = [Box.of(b, self.scale) for p in bterm.getBPins() for b in p.getBoxes()]
        if not boxes:
            return None
        return Box(min(b.x1 for b in boxes), min(b.y1 for b in boxes), max(b.x2 for b in boxes), max(b.y2 for b in boxes))

    def notch(self):
        for box in self.placement_blockages:
            if abs(box.x2 - self.die.x2) < 0.01 and abs(box.y2 - self.die.y2) < 0.01:
                return box
        return None


# CHECKS
def check_utilization(report, design, plan, level, part_design):
    target = plan["utilization"]
    tolerance = plan["tolerance"]
    cells, macros = design.areas()
    if level == "corr_part":
        figure = 100 * (cells + macros) / design.core.area()
        report.line("utilization", abs(figure - target) <= tolerance,
                    f"{figure:.1f}% of the core (target {target:.0f}% +- {tolerance:.1f}), "
                    f"cells {cells:.0f} um2, macros {macros:.0f} um2")
        return
    notch = design.notch()
    core_l = design.core.area() - design.core.overlap(notch).area()
    part_cells, part_macros = part_design.areas()
    partitions = [i for i in design.insts if i.getMaster().getName() == PARTITION]
    sram_area = macros - sum(master_area(i.getMaster(), design.scale) for i in partitions)
    contents = cells + sram_area + len(partitions) * (part_cells + part_macros)
    figure = 100 * contents / core_l
    east = max(design.box(i).x2 for i in partitions)
    region = Box(east, design.core.y1, design.core.x2, notch.y1)
    density = 100 * (cells + sram_area) / region.area()
    report.line("utilization", abs(figure - target) <= tolerance,
                f"{figure:.1f}% flat over the L's core of {core_l / 1e6:.3f} mm2 (target {target:.0f}% "
                f"+- {tolerance:.1f}); top region {density:.1f}% of {region.area() / 1e6:.3f} mm2; "
                f"top cells {cells:.0f} um2, SRAMs {sram_area:.0f} um2, {len(partitions)} partitions of "
                f"{part_cells + part_macros:.0f} um2")


def check_outline(report, design):
    notch = design.notch()
    if notch is None:
        report.line("outline", False, "no placement blockage over a notch at the northeast corner")
        return
    width = 100 * (notch.x2 - notch.x1) / (design.die.x2 - design.die.x1)
    height = 100 * (notch.y2 - notch.y1) / (design.die.y2 - design.die.y1)
    blocked = {layer for layer, box in design.obstructions
               if box.x1 <= notch.x1 + 0.01 and box.y1 <= notch.y1 + 0.01 and box.x2 >= notch.x2 - 0.01 and box.y2 >= notch.y2 - 0.01}
    open_layers = [layer for layer in LAYERS if layer not in blocked]
    rows = sum(1 for row in design.rows if row.overlap(notch).area() > 0)
    cells = sum(1 for i in design.insts if is_cell(i.getMaster()) and i.isPlaced() and design.box(i).overlap(notch).area() > 0)
    ok = abs(width - 30) <= 1 and abs(height - 40) <= 1 and not open_layers and rows == 0 and cells == 0
    report.line("outline", ok,
                f"die {design.die.x2:.2f} x {design.die.y2:.2f} um, notch {width:.1f}% x {height:.1f}% "
                f"(plan 30% x 40%), notch open on {open_layers or 'no layer'}, rows {rows}, cells {cells}")


def check_macros(report, design, plan, arrangement=None):
    problems = []
    found = []
    for pattern, cell, orient in plan["macros"]:
        insts = design.find(pattern, cell)
        if len(insts) != 1:
            problems.append(f"{pattern}: {len(insts)} instances of {cell}")
            continue
        inst = insts[0]
        placed = inst.getOrient()
        face = pin_face(inst.getMaster(), placed) if placed in ("R0", "MX", "MY", "R180") else "?"
        if not inst.isFixed():
            problems.append(f"{pattern} not fixed")
        if placed != orient:
            problems.append(f"{pattern} is {placed} (pins {face}), planned {orient}")
        box = design.box(inst)
        if box.x1 < design.core.x1 - 0.01 or box.y1 < design.core.y1 - 0.01 or box.x2 > design.core.x2 + 0.01 or box.y2 > design.core.y2 + 0.01:
            problems.append(f"{pattern} leaves the core")
        found.append((pattern, box, f"{pattern} {placed} pins {face}"))
    boxes = [b for _, b, _ in found]
    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            if boxes[i].overlap(boxes[j]).area() > 0:
                problems.append(f"{found[i][0]} overlaps {found[j][0]}")
    # The plan's north-south order of the macros that share a column.
    where = {name: box for name, box, _ in found}
    for column in plan.get("columns", []):
        present = [name for name in column if name in where]
        if len(present) > 1 and [where[n].y1 for n in present] != sorted(where[n].y1 for n in present):
            problems.append("order south to north should be " + ", ".join(present))
    if arrangement is not None:
        problems.extend(arrangement(where))
    report.line("macros", not problems, "; ".join(problems) if problems else ", ".join(d for _, _, d in found))


def check_keepouts(report, design, plan, settings):
    problems = []
    details = []
    for cell, name in plan["keepouts"].items():
        halo = setting(settings, name)
        for inst in design.insts:
            if inst.getMaster().getName() != cell:
                continue
            box = design.box(inst)
            zone = box.grow(halo - 0.005)
            least = math.inf
            for row in design.rows:
                if row.overlap(zone).area() > 0 and not any(b.overlap(row.overlap(zone)).area() >= row.overlap(zone).area() - 1e-6
                                                            for b in design.placement_blockages):
                    least = min(least, box.clearance(row))
            for other in design.insts:
                if is_cell(other.getMaster()) and other.isPlaced() and design.box(other).overlap(zone).area() > 0:
                    least = min(least, box.clearance(design.box(other)))
            if least < halo - 0.005:
                problems.append(f"{inst.getName()}: rows or cells {max(least, 0):.2f} um from it, keep-out {halo:g} um")
        details.append(f"{cell} {halo:g} um ({name})")
    report.line("keep-outs", not problems, "; ".join(problems[:6]) if problems else ", ".join(details))


def check_pins_partition(report, design):
    problems = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = design.port_box(bterm)
        if box is None:
            problems.append(f"{bterm.getName()} unplaced")
        elif abs(box.x2 - design.die.x2) > 0.01 or box.y2 > design.die.y1 + 0.5 * (design.die.y2 - design.die.y1):
            problems.append(f"{bterm.getName()} at ({box.x1:.1f}, {box.y1:.1f})")
    report.line("pins", not problems,
                "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
                if problems else "every port on the lower half of the east edge")


def top_geometry(design):
    partitions = sorted((i for i in design.insts if i.getMaster().getName() == PARTITION), key=lambda i: design.box(i).y1)
    if len(partitions) != 4:
        raise Unreadable(f"{len(partitions)} partitions in the design, four planned")
    slabs = [design.box(i) for i in partitions]
    notch = design.notch()
    if notch is None:
        raise Unreadable("no notch blockage in the design")
    master = partitions[0].getMaster()
    tm1_east = 0.0
    shapes = [g for m in master.getMTerms() for p in m.getMPins() for g in p.getGeometry()] + list(master.getObstructions())
    for shape in shapes:
        if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "TopMetal1":
            tm1_east = max(tm1_east, shape.xMax() / design.scale)
    corridor = slabs[0].x1 + tm1_east
    return partitions, slabs, notch, corridor


def check_pins_top(report, design):
    partitions, slabs, notch, corridor = top_geometry(design)
    die = design.die
    problems = []
    counts = {}
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = next((e for prefix, e in TOP_PORT_EDGES if name.startswith(prefix)), None)
        box = design.port_box(bterm)
        if edge is None:
            problems.append(f"{name} has no planned edge")
            continue
        if box is None:
            problems.append(f"{name} unplaced")
            continue
        x, y = box.center()
        if edge == "west channel":
            ok = abs(box.x1 - die.x1) < 0.01 and slabs[0].y2 <= box.y1 and box.y2 <= slabs[1].y1
        elif edge == "south":
            ok = abs(box.y1 - die.y1) < 0.01 and slabs[0].x2 <= x <= die.x2
        elif edge == "notch":
            ok = (abs(box.y2 - notch.y1) <= 1.0 and notch.x1 <= x <= notch.x2) or \
                 (abs(box.x2 - notch.x1) <= 1.0 and notch.y1 <= y <= notch.y2)
        else:
            ok = abs(box.y2 - die.y2) < 0.01 and corridor <= box.x1 and box.x2 <= notch.x1
        counts[edge] = counts.get(edge, 0) + 1
        if not ok:
            problems.append(f"{name} at ({x:.1f}, {y:.1f}) is off its edge ({edge})")
    report.line("pins", not problems,
                "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
                if problems else ", ".join(f"{n} {e}" for e, n in counts.items()))


def check_channels(report, design):
    partitions, slabs, notch, corridor = top_geometry(design)
    gaps = [b.y1 - a.y2 for a, b in zip(slabs, slabs[1:])]
    lane = notch.x1 - max(s.x2 for s in slabs)
    aligned = max(s.x1 for s in slabs) - min(s.x1 for s in slabs) < 0.01
    ok = all(0 < g <= CHANNEL_LIMIT for g in gaps) and 0 < lane <= CHANNEL_LIMIT and aligned
    report.line("channels", ok,
                "between partitions " + ", ".join(f"{g:.2f}" for g in gaps) +
                f" um, beside the notch {lane:.2f} um (limit {CHANNEL_LIMIT:.0f}), column "
                + ("aligned" if aligned else "not aligned"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def from_port(net, port_name):
    """Whether the net comes from the port, straight or through buffers."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(b.getName() == port_name for b in net.getBTerms()):
            return True
        source = driver(net)
        if source is None or not re.match(r"sg13g2_buf", source.getInst().getMaster().getName()):
            return False
        net = source.getInst().findITerm("A").getNet()
    return False


def walk_chain(design, port_name, start_port):
    """Follows a scan path back from a scan output port, through buffers,
    inverters, the AND with scan_mode, scan flops and partitions, to the scan
    input port."""
    flops = []
    seen = set()
    net = design.block.findBTerm(port_name).getNet()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(b.getName() == start_port for b in net.getBTerms()):
            return list(reversed(flops)), True
        source = driver(net)
        if source is None:
            return flops, False
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        if master.startswith("sg13g2_sdf") and pin in ("Q", "Q_N"):
            flops.append(inst)
            back = inst.findITerm("SCD")
        elif master == PARTITION and pin.startswith("scan_out["):
            back = inst.findITerm(pin.replace("scan_out", "scan_in"))
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            back = inst.findITerm("A")
        elif re.match(r"sg13g2_and2_", master) and from_port(inst.findITerm("B").getNet(), "scan_mode"):
            back = inst.findITerm("A")
        else:
            return flops, False
        net = back.getNet() if back is not None else None
    return flops, False


def check_chains(report, design, plan):
    wanted = plan["chains"]
    scan_flops = [i for i in design.insts if i.getMaster().getName().startswith("sg13g2_sdf")]
    plain_flops = [i for i in design.insts if re.match(r"sg13g2_dfrbp", i.getMaster().getName())]
    open_flops = [i for i in scan_flops if i.findITerm("SCD").getNet() is None
                  or i.findITerm("SCD").getNet().getSigType() in ("POWER", "GROUND")
                  or any(t.getInst().getMaster().getName().startswith("sg13g2_tie") for t in i.findITerm("SCD").getNet().getITerms())]
    chains = []
    problems = []
    for k in range(wanted):
        ports = [design.block.findBTerm(f"scan_{side}[{k}]") for side in ("in", "out")]
        if None in ports or ports[1].getNet() is None:
            problems.append(f"no scan_in[{k}] or scan_out[{k}]")
            chains.append(None)
            continue
        flops, complete = walk_chain(design, f"scan_out[{k}]", f"scan_in[{k}]")
        chains.append(flops if complete else None)
        if complete and flops and SYNC_FIRST_STAGE.search(flops[-1].getName()):
            problems.append(f"chain {k} ends on {flops[-1].getName()}")
    complete = [c for c in chains if c is not None]
    stitched = not open_flops and not plain_flops
    on_chains = sum(len(c) for c in complete)
    lengths = ", ".join("-" if c is None else str(len(c)) for c in chains)
    if not stitched and not problems:
        report.line("chains", None, f"not stitched yet: {len(complete)} of {wanted} chains complete "
                    f"(flops on them {lengths}), {len(open_flops)} scan flops open, {len(plain_flops)} plain flops")
        return
    if len(complete) != wanted:
        problems.append(f"{len(complete)} of {wanted} chains run from scan_in to scan_out")
    if stitched and on_chains != len(scan_flops):
        problems.append(f"{on_chains} of {len(scan_flops)} scan flops on the chains")
    report.line("chains", not problems, "; ".join(problems) if problems else f"{wanted} chains of {lengths} flops")


def layer_index(name):
    if name not in LAYERS:
        raise Unreadable(f"unknown layer {name}")
    return LAYERS.index(name)


def check_layers(report, design, plan, settings, level):
    problems = []
    signal = setting(settings, "signal_layers", str)
    clock = setting(settings, "clock_layers", str)
    top = layer_index(plan["signal_top"])
    for name, value in (("signal_layers", signal), ("clock_layers", clock)):
        low, high = (layer_index(part) for part in value.split("-"))
        if high > top or (level != "corr_part" and high < layer_index("TopMetal1")):
            problems.append(f"{name} {value}")
    supply_layers = set()
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
            continue
        wire = net.getWire()
        if wire is not None:
            for layer in wire_layers(wire):
                if layer_index(layer) > top:
                    problems.append(f"net {net.getName()} on {layer}")
                    break
    for bterm in design.block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                limit = layer_index(plan["supply_top"]) if bterm.getSigType() in ("POWER", "GROUND") else top
                if layer_index(layer) > limit:
                    problems.append(f"port {bterm.getName()} on {layer}")
    high_supply = max(supply_layers, key=layer_index) if supply_layers else "none"
    if supply_layers and layer_index(high_supply) > layer_index(plan["supply_top"]):
        problems.append(f"supply on {high_supply}")
    if level == "corr_part":
        if "TopMetal1" not in supply_layers:
            problems.append("no TopMetal1 supply straps")
        detail = corridor_partition(design, problems)
    else:
        detail = ""
    report.line("layers", not problems, "; ".join(problems[:6]) if problems else
                f"signals {signal}, clocks {clock}, supply up to {high_supply}{detail}")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        op = decoder.next()
    return layers


def corridor_partition(design, problems):
    """The partition keeps TopMetal1 off its macro-free east end, for the top's north nets."""
    east = 0.0
    for net in design.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1":
                    east = max(east, wire.xMax() / design.scale)
    width = design.die.x2 - east
    need = NORTH_PORTS * TM1_PITCH
    if width < need:
        problems.append(f"TopMetal1 corridor {width:.1f} um, the north nets need {need:.1f} um")
    return f", TopMetal1 corridor {width:.1f} um (needs {need:.1f})"


def supply_shapes(design, layer_name):
    if layer_name in design.supply_cache:
        return design.supply_cache[layer_name]
    shapes = design.supply_cache[layer_name] = []
    for net in design.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    x, y = wire.getViaXY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() == layer_name:
                            shapes.append(Box((x + box.xMin()) / design.scale, (y + box.yMin()) / design.scale,
                                              (x + box.xMax()) / design.scale, (y + box.yMax()) / design.scale))
                elif wire.getTechLayer().getName() == layer_name:
                    shapes.append(Box.of(wire, design.scale))
    return shapes


def check_tm2_spacing(report, design):
    shapes = supply_shapes(design, "TopMetal2")
    wide = [s for s in shapes if min(s.x2 - s.x1, s.y2 - s.y1) > TM2_WIDE]
    faults = []
    for a in wide:
        for b in shapes:
            if a is b:
                continue
            gap_x = max(b.x1 - a.x2, a.x1 - b.x2)
            gap_y = max(b.y1 - a.y2, a.y1 - b.y2)
            if gap_y > 0 and gap_x < -TM2_RUN and gap_y < TM2_SPACE:
                faults.append((a, b, gap_y))
            elif gap_x > 0 and gap_y < -TM2_RUN and gap_x < TM2_SPACE:
                faults.append((a, b, gap_x))
    widest = max((min(s.x2 - s.x1, s.y2 - s.y1) for s in shapes), default=0.0)
    if faults:
        a, _, gap = faults[0]
        detail = f"{len(faults)} pairs, first at ({a.x1:.1f}, {a.y1:.1f}) {gap:.2f} um apart"
    else:
        detail = f"{len(shapes)} supply shapes, widest {widest:.2f} um, {len(wide)} over {TM2_WIDE:g} um"
    report.line("tm2-spacing", not faults, detail)


def free_tracks(design, layer, span, vertical, blockers):
    """Tracks of a layer that cross a cut over the span and touch no blocker."""
    grid = next((g for g in design.block.getTrackGrids() if g.getTechLayer().getName() == layer), None)
    if grid is None:
        raise Unreadable(f"no tracks on {layer}")
    positions = [p / design.scale for p in (grid.getGridX() if vertical else grid.getGridY())]
    lo, hi = span
    count = 0
    for p in positions:
        if lo < p < hi and not any(b1 - 0.3 < p < b2 + 0.3 for b1, b2 in blockers):
            count += 1
    return count


def terminal_points(design, region_center):
    """One point for each terminal of each signal net: pins where known, else the top region."""
    points = {}
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        spots = []
        for bterm in net.getBTerms():
            box = design.port_box(bterm)
            if box is not None:
                spots.append(box.center())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() and inst.isPlaced():
                shapes = [g for p in iterm.getMTerm().getMPins() for g in p.getGeometry()]
                if shapes:
                    x, y = place_point((shapes[0].xMin() + shapes[0].xMax()) / 2, (shapes[0].yMin() + shapes[0].yMax()) / 2,
                                       inst.getOrient(), master.getWidth(), master.getHeight())
                    origin = inst.getBBox()
                    spots.append(((origin.xMin() + x) / design.scale, (origin.yMin() + y) / design.scale))
                    continue
            spots.append(design.box(inst).center() if inst.isPlaced() else region_center)
        if len(spots) > 1:
            points[net.getName()] = spots
    return points


def partition_shapes(design, partitions, layer, low, high):
    """Spans in x of the partitions' obstructions and pins on a layer that lie
    between two heights."""
    spans = []
    for inst in partitions:
        if inst.getOrient() != "R0":
            raise Unreadable(f"{inst.getName()} is not placed R0")
        x0, y0 = (v / design.scale for v in inst.getLocation())
        master = inst.getMaster()
        shapes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                shapes.extend(mpin.getGeometry())
        for shape in shapes:
            if shape.getTechLayer() is None or shape.getTechLayer().getName() != layer:
                continue
            box = Box.of(shape, design.scale)
            if y0 + box.y1 < high and low < y0 + box.y2:
                spans.append((x0 + box.x1, x0 + box.x2))
    return spans


def check_tracks(report, design):
    partitions, slabs, notch, corridor = top_geometry(design)
    east = max(s.x2 for s in slabs)
    region = Box(east, design.core.y1, design.core.x2, notch.y1)
    points = terminal_points(design, region.center())

    def blockers(layer, vertical, cut):
        spans = []
        for box in supply_shapes(design, layer):
            if vertical and box.y1 < cut < box.y2:
                spans.append((box.x1, box.x2))
            elif not vertical and box.x1 < cut < box.x2:
                spans.append((box.y1, box.y2))
        for name, box in design.obstructions:
            if name == layer and ((vertical and box.y1 < cut < box.y2) or (not vertical and box.x1 < cut < box.x2)):
                spans.append((box.x1, box.x2) if vertical else (box.y1, box.y2))
        return spans

    # Lane beside the notch: Metal2, Metal4 and TopMetal1 in the channel and over
    # the partitions' east ends, on the tracks that their abstract leaves free
    # all the way from the notch's south edge to the core's north edge. Every
    # net with ends above and below the cut uses it.
    worst = None
    cuts = 0
    y = notch.y1 + 10.0
    while y < design.core.y2 - 5.0:
        nets = sum(1 for spots in points.values() if min(p[1] for p in spots) < y < max(p[1] for p in spots))
        counts = {layer: free_tracks(design, layer, (corridor, notch.x1), True,
                                     blockers(layer, True, y) + partition_shapes(design, partitions, layer, notch.y1, design.core.y2))
                  for layer in ("Metal2", "Metal4", "TopMetal1")}
        usable = int(TRACK_USE * sum(counts.values()))
        cuts += 1
        if worst is None or nets / max(usable, 1) > worst[0]:
            worst = (nets / max(usable, 1), y, nets, usable, counts)
        y += 100.0
    ratio, y, nets, usable, counts = worst
    report.line("tracks-lane", ratio <= 1.0,
                f"{cuts} cuts, worst at y = {y:.1f} um: {nets} nets on {usable} usable tracks ("
                + ", ".join(f"{k} {v}" for k, v in counts.items()) + f" free, {TRACK_USE:.0%} usable)")

    # Channels between partitions, cut halfway along: nets with ends west and
    # east of the cut use the channel's Metal3, Metal5 and TopMetal2 tracks.
    x = (slabs[0].x1 + slabs[0].x2) / 2
    details = []
    ok = True
    for index, (a, b) in enumerate(zip(slabs, slabs[1:])):
        nets = sum(1 for spots in points.values()
                   if min(p[0] for p in spots) < x < max(p[0] for p in spots)
                   and any(a.y2 <= p[1] <= b.y1 for p in spots if p[0] < x))
        free = sum(free_tracks(design, layer, (a.y2, b.y1), False, blockers(layer, False, x))
                   for layer in ("Metal3", "Metal5", "TopMetal2"))
        usable = int(TRACK_USE * free)
        ok = ok and nets <= usable
        details.append(f"channel {index} {nets} nets on {usable}")
    report.line("tracks-chan", ok, ", ".join(details) + f" usable tracks at x = {x:.1f} um")


# RECTANGULAR DERIVATIVE
QUADRANTS = {"u_part0": ("south", "west"), "u_part1": ("south", "east"),
             "u_part2": ("north", "west"), "u_part3": ("north", "east")}


def placed_shapes(design, inst, layer=None, signal_pins=False):
    """A macro's shapes in the top's frame, whatever its orientation: its
    obstructions and pins on a layer, or its signal pins on any layer."""
    master = inst.getMaster()
    if signal_pins:
        shapes = [g for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")
                  for p in m.getMPins() for g in p.getGeometry()]
    else:
        shapes = list(master.getObstructions()) + [g for m in master.getMTerms() for p in m.getMPins() for g in p.getGeometry()]
        shapes = [s for s in shapes if s.getTechLayer() is not None and s.getTechLayer().getName() == layer]
    width, height = master.getWidth(), master.getHeight()
    origin = inst.getBBox()
    boxes = []
    for shape in shapes:
        xa, ya = place_point(shape.xMin(), shape.yMin(), inst.getOrient(), width, height)
        xb, yb = place_point(shape.xMax(), shape.yMax(), inst.getOrient(), width, height)
        boxes.append(Box((origin.xMin() + min(xa, xb)) / design.scale, (origin.yMin() + min(ya, yb)) / design.scale,
                         (origin.xMin() + max(xa, xb)) / design.scale, (origin.yMin() + max(ya, yb)) / design.scale))
    return boxes


def inside(outer, inner):
    return (inner.x1 >= outer.x1 - 0.01 and inner.y1 >= outer.y1 - 0.01
            and inner.x2 <= outer.x2 + 0.01 and inner.y2 <= outer.y2 + 0.01)


class Group:
    """The four partitions in two columns of two, the strip between the
    columns and the channel between each column's partitions."""

    def __init__(self, design):
        self.design = design
        self.partitions = [i for i in design.insts if i.getMaster().getName() == PARTITION]
        if len(self.partitions) != 4:
            raise Unreadable(f"{len(self.partitions)} partitions in the design, four planned")
        middle_x, middle_y = design.core.center()
        self.boxes = {i.getName(): design.box(i) for i in self.partitions}
        self.place = {name: ("south" if box.center()[1] < middle_y else "north", "west" if box.center()[0] < middle_x else "east")
                      for name, box in self.boxes.items()}
        quarters = {place: [self.boxes[n] for n, p in self.place.items() if p == place]
                    for place in set(QUADRANTS.values())}
        if any(len(boxes) != 1 for boxes in quarters.values()):
            raise Unreadable("the partitions do not form two columns of two")
        south_west, south_east = quarters[("south", "west")][0], quarters[("south", "east")][0]
        north_west, north_east = quarters[("north", "west")][0], quarters[("north", "east")][0]

        core = design.core
        self.strip = Box(max(south_west.x2, north_west.x2), core.y1, min(south_east.x1, north_east.x1), core.y2)
        self.channels = {"west": Box(core.x1, south_west.y2, self.strip.x1, north_west.y1),
                         "east": Box(self.strip.x2, south_east.y2, core.x2, north_east.y1)}
        self.mid_height = (core.y1 + core.y2) / 2

    def macro_problems(self, where):
        problems = []
        for name, planned in QUADRANTS.items():
            insts = self.design.find(name, PARTITION)
            if len(insts) != 1:
                continue
            inst = insts[0]
            placed = self.place[inst.getName()]
            if placed != planned:
                problems.append(f"{name} in the {'-'.join(placed)} place, planned {'-'.join(planned)}")
            box = self.boxes[inst.getName()]
            pins = placed_shapes(self.design, inst, signal_pins=True)
            edge = box.x2 if placed[1] == "west" else box.x1
            away = sum(1 for p in pins if not p.x1 - 0.01 <= edge <= p.x2 + 0.01)
            if away:
                problems.append(f"{name}: {away} of {len(pins)} pin shapes off the edge facing the strip")
            reach = max((abs(y - self.mid_height) for p in pins for y in (p.y1, p.y2)), default=0.0)
            if reach > PIN_REACH + 0.01:
                problems.append(f"{name}: pins {reach:.1f} um from the strip's mid-height, at most {PIN_REACH:g}")
        strip_mid = (self.strip.x1 + self.strip.x2) / 2
        for name in ("u_buf_b", "u_map", "u_buf_a"):
            box = where.get(name)
            if box is None:
                continue
            if not inside(self.strip, box):
                problems.append(f"{name} leaves the strip")
            if abs(box.center()[0] - strip_mid) > SRAM_CENTRING:
                problems.append(f"{name} {box.center()[0] - strip_mid:+.2f} um off the strip's centre line")
        # The A buffer's pins face north, level with the sensor A channel.
        channel = self.channels["west"]
        if "u_buf_a" in where and not channel.y1 <= where["u_buf_a"].y2 <= channel.y2:
            problems.append(f"u_buf_a's north edge at y = {where['u_buf_a'].y2:.2f} um, outside the sensor A channel")
        return problems


def check_utilization_rectangle(report, design, plan, part_design, group):
    target = plan["utilization"]
    tolerance = plan["tolerance"]
    cells, macros = design.areas()
    part_cells, part_macros = part_design.areas()
    sram_area = macros - sum(master_area(i.getMaster(), design.scale) for i in group.partitions)
    contents = cells + sram_area + len(group.partitions) * (part_cells + part_macros)
    figure = 100 * contents / design.core.area()
    density = 100 * (cells + sram_area) / max(group.strip.area(), 1.0)
    outside = [i.getName() for i in design.insts if i.isPlaced() and not inside(design.core, design.box(i))]
    unplaced = sum(1 for i in design.insts if not i.isPlaced())
    problems = []
    if outside:
        problems.append(f"{len(outside)} instances leave the core ({', '.join(outside[:3])})")
    if unplaced:
        problems.append(f"{unplaced} instances not placed")
    report.line("utilization", abs(figure - target) <= tolerance and not problems,
                f"{figure:.1f}% flat over the core of {design.core.area() / 1e6:.3f} mm2 (target {target:.0f}% "
                f"+- {tolerance:.1f}); strip {density:.1f}% of {group.strip.area() / 1e6:.3f} mm2; "
                f"top cells {cells:.0f} um2, SRAMs {sram_area:.0f} um2, {len(group.partitions)} partitions of "
                f"{part_cells + part_macros:.0f} um2" + "".join(f"; {p}" for p in problems))


def check_outline_rectangle(report, design):
    die = design.die
    area = die.area()
    plain = design.block.getDieAreaPolygon().isRect()
    blockages = len(design.placement_blockages)
    obstructed = sorted({layer for layer, _ in design.obstructions}, key=layer_index)
    ok = plain and area <= RECT_AREA_LIMIT and not blockages and not obstructed
    report.line("outline", ok,
                f"die {'a rectangle' if plain else 'not a rectangle'} of {die.x2 - die.x1:.2f} x {die.y2 - die.y1:.2f} um "
                f"({area:,.0f} um2, limit {RECT_AREA_LIMIT:,.0f}), {blockages} placement blockages, "
                f"obstructions on {', '.join(obstructed) or 'no layer'}")


def check_pins_rectangle(report, design, group):
    die = design.die
    strip = group.strip
    buffers = design.find("u_buf_b", BUFFER_SRAM)
    sensor_b_east = design.box(buffers[0]).x1 if len(buffers) == 1 else strip.x2
    problems = []
    counts = {}
    results = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = next((e for prefix, e in RECT_PORT_EDGES if name.startswith(prefix)), None)
        box = design.port_box(bterm)
        if edge is None:
            problems.append(f"{name} has no planned edge")
            continue
        if box is None:
            problems.append(f"{name} unplaced")
            continue
        if edge == "west channel":
            channel = group.channels["west"]
            ok = abs(box.x1 - die.x1) < 0.01 and channel.y1 <= box.y1 and box.y2 <= channel.y2
        elif edge == "east channel":
            channel = group.channels["east"]
            ok = abs(box.x2 - die.x2) < 0.01 and channel.y1 <= box.y1 and box.y2 <= channel.y2
            results.append((box.y1, name))
        elif edge == "south":
            ok = abs(box.y1 - die.y1) < 0.01 and strip.x1 <= box.x1 and box.x2 <= sensor_b_east
        else:
            ok = abs(box.y2 - die.y2) < 0.01 and strip.x1 <= box.x1 and box.x2 <= strip.x2
        counts[edge] = counts.get(edge, 0) + 1
        if not ok:
            x, y = box.center()
            problems.append(f"{name} at ({x:.1f}, {y:.1f}) is off its edge ({edge})")
    order = [name for _, name in sorted(results)]
    planned = [name for name in RESULT_ORDER if name in order]
    slip = next((k for k, (a, b) in enumerate(zip(order, planned)) if a != b), None)
    if slip is not None:
        problems.append(f"result port out of order, {order[slip]} in place {slip + 1} from the south, "
                        f"planned {planned[slip]}")
    report.line("pins", not problems,
                "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
                if problems else ", ".join(f"{n} {e}" for e, n in counts.items()))


def check_channels_rectangle(report, design, group):
    heights = {side: box.y2 - box.y1 for side, box in group.channels.items()}
    width = group.strip.x2 - group.strip.x1
    boxes = group.boxes.values()
    lines = [[b.x1 for b in boxes if b.center()[0] < group.strip.x1], [b.x1 for b in boxes if b.center()[0] > group.strip.x2],
             [b.y1 for b in boxes if b.center()[1] < group.mid_height], [b.y1 for b in boxes if b.center()[1] > group.mid_height]]
    aligned = all(max(values) - min(values) < 0.01 for values in lines)
    ok = all(0 < h <= CHANNEL_LIMIT for h in heights.values()) and width > 0 and aligned
    report.line("channels", ok,
                ", ".join(f"{side} {h:.2f} um" for side, h in heights.items()) + f" (limit {CHANNEL_LIMIT:.0f}), "
                f"strip {width:.2f} um from x = {group.strip.x1:.2f} to {group.strip.x2:.2f} um, "
                f"group {'aligned' if aligned else 'not aligned'}")


def check_spares(report, design, group):
    spares = [i for i in design.insts if i.getName().startswith(SPARE_PREFIX)]
    clusters = {i.getName().split("_")[1] for i in spares}
    outside = [i.getName() for i in spares if not i.isPlaced() or not inside(group.strip, design.box(i))]
    report.line("spares", bool(spares) and not outside,
                f"{len(spares)} spare cells in {len(clusters)} clusters, {len(outside)} outside the strip"
                + (f" ({', '.join(outside[:4])})" if outside else ""))


def cut_blockers(design, layer, cut, span, vertical, blocks):
    """Spans across a cut of the supply shapes, obstructions and blocks that
    stand on a layer's tracks there."""
    lo, hi = span
    shapes = supply_shapes(design, layer) + [b for name, b in design.obstructions if name == layer]
    shapes += [s for inst in blocks for s in placed_shapes(design, inst, layer)]
    if vertical:
        return [(b.x1, b.x2) for b in shapes if b.y1 < cut < b.y2 and b.x1 < hi and lo < b.x2]
    return [(b.y1, b.y2) for b in shapes if b.x1 < cut < b.x2 and b.y1 < hi and lo < b.y2]


def check_tracks_rectangle(report, design, group):
    points = terminal_points(design, group.strip.center())
    blocks = [i for i in design.insts if i.getMaster().isBlock() and i.isPlaced()]

    # Channels, cut halfway along: nets with an end beyond the cut in the
    # channel use its Metal3, Metal5 and TopMetal2 tracks.
    details = []
    ok = True
    for side, channel in group.channels.items():
        column = [b for b in group.boxes.values() if (b.x2 <= group.strip.x1) == (side == "west")]
        x = (column[0].x1 + column[0].x2) / 2
        outer = (lambda p: p[0] < x) if side == "west" else (lambda p: p[0] > x)
        nets = sum(1 for spots in points.values()
                   if min(p[0] for p in spots) < x < max(p[0] for p in spots)
                   and any(channel.y1 <= p[1] <= channel.y2 for p in spots if outer(p)))
        free = sum(free_tracks(design, layer, (channel.y1, channel.y2), False,
                               cut_blockers(design, layer, x, (channel.y1, channel.y2), False, blocks))
                   for layer in ("Metal3", "Metal5", "TopMetal2"))
        usable = int(TRACK_USE * free)
        ok = ok and nets <= usable
        details.append(f"{side} channel {nets} nets on {usable} usable tracks at x = {x:.1f} um")
    report.line("tracks-chan", ok, ", ".join(details))

    # Strip, cut every 100 um up its height: nets with ends below and above
    # use its Metal2 and Metal4 tracks, which beside the SRAMs are those of
    # the side columns.
    span = (group.strip.x1, group.strip.x2)
    worst = None
    cuts = 0
    y = group.strip.y1 + STRIP_STEP / 2
    while y < group.strip.y2:
        nets = sum(1 for spots in points.values() if min(p[1] for p in spots) < y < max(p[1] for p in spots))
        counts = {layer: free_tracks(design, layer, span, True, cut_blockers(design, layer, y, span, True, blocks))
                  for layer in ("Metal2", "Metal4")}
        usable = int(TRACK_USE * sum(counts.values()))
        cuts += 1
        if worst is None or nets / max(usable, 1) > worst[0]:
            worst = (nets / max(usable, 1), y, nets, usable, counts)
        y += STRIP_STEP
    ratio, y, nets, usable, counts = worst
    report.line("tracks-strip", ratio <= 1.0,
                f"{cuts} cuts, worst at y = {y:.1f} um: {nets} nets on {usable} usable tracks ("
                + ", ".join(f"{k} {v}" for k, v in counts.items()) + f" free, {TRACK_USE:.0%} usable)")


def check_rectangle(report, design, plan, settings, part_design):
    group = Group(design)
    check_utilization_rectangle(report, design, plan, part_design, group)
    check_outline_rectangle(report, design)
    check_keepouts(report, design, plan, settings)
    check_pins_rectangle(report, design, group)
    check_macros(report, design, plan, group.macro_problems)
    check_chains(report, design, plan)
    check_layers(report, design, plan, settings, "xcor_rectangle")
    check_channels_rectangle(report, design, group)
    check_spares(report, design, group)
    check_tracks_rectangle(report, design, group)
    check_tm2_spacing(report, design)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan plan.")
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("def_file", help="the level's DEF")
    parser.add_argument("--flow", required=True, help="the level's flow folder, whose set commands hold its settings")
    parser.add_argument("--settings", action="append", default=[], help="further settings file, read last")
    parser.add_argument("--part-lef", help="the partition's abstract (top level)")
    parser.add_argument("--part-def", help="the partition's placed DEF, for the flat utilization (top level)")
    args = parser.parse_args()

    plan = PLAN[args.level]
    # The flow platform's views, as the layout and sign-off read them, and
    # the kit's for the SRAM types that the platform lacks.
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]

    def srams(cells):
        paths = [os.path.join(platform, f"{cell}.lef") for cell in cells]
        return [path if os.path.isfile(path) else os.path.join(kit, f"{cell}.lef") for cell, path in zip(cells, paths)]

    report = Report()
    try:
        settings = read_settings(args.flow, args.settings)
        if args.level != "corr_part":
            if not args.part_lef or not args.part_def:
                raise Unreadable("the top level needs --part-lef and --part-def")
            design = Design(load(lefs + srams(plan["srams"]) + [args.part_lef], args.def_file))
            part_design = Design(load(lefs + srams(PLAN["corr_part"]["srams"]), args.part_def))
        else:
            design = Design(load(lefs + srams(plan["srams"]), args.def_file))
            part_design = None
        print(f"floorplan check of {args.level}: {args.def_file}")
        if args.level == "xcor_rectangle":
            check_rectangle(report, design, plan, settings, part_design)
        else:
            check_utilization(report, design, plan, args.level, part_design)
            if args.level == "xcor":
                check_outline(report, design)
            check_keepouts(report, design, plan, settings)
            if args.level == "xcor":
                check_pins_top(report, design)
            else:
                check_pins_partition(report, design)
            check_macros(report, design, plan)
            check_chains(report, design, plan)
            check_layers(report, design, plan, settings, args.level)
            if args.level == "xcor":
                check_channels(report, design)
                check_tracks(report, design)
                check_tm2_spacing(report, design)
    except Unreadable as fault:
        print(f"cannot check: {fault}")
        sys.exit(2)
    print(f"{report.count} checks, {report.misses} missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
