#!/usr/bin/env python3
"""Load the hand-off views in the open tools and hold them to the routed block."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from abstract_lef import AbstractError, read_die
from cell_list import FAMILIES, FLAVOURS
from pin_map import PinMapError, die_box, edge_of, read_pins

FLOW = Path(__file__).resolve().parent
SESSION_TIMEOUT = 1800
SIGNAL_OBSTRUCTIONS = [f"M{n}" for n in range(1, 8)]
MESH_LAYERS = ("M8", "M9")
AREA_TOLERANCE = 1e-3
LEF_TOLERANCE = 0.0005
MACROS = ("fakeram_256x64", "fakeram7_256x256")

# A model arc may differ from the routed block's own timing by this much. The
# block closes hold with under 10 ps to spare, so an arc that is off by more
# could decide a hold check at the parent.
TOLERANCE_PS = 5.0

# An open row of arcs in signoff/pending begins with its figures, which stand
# as bounds, and the cause follows, as in
#   handoff_arcs_SS  7 of 132 arcs beyond 5 ps, all pessimistic, up to 18.2 ps (rsp_ready[2] hold); ...
# No more pessimistic arcs and none larger stay open, and an optimistic arc
# beyond the tolerance always fails.
ARCS_ROW = re.compile(r"(\d+) of (\d+) arcs beyond (\d+(?:\.\d+)?) ps, all pessimistic, up to (\d+(?:\.\d+)?) ps\b")
ARCS_ROW_FORM = "N of M arcs beyond TOLERANCE ps, all pessimistic, up to LARGEST ps"

# A handful of ports per interface, spread over the lanes and the buses
ARC_PORTS = [
    ("request", ["req_valid[0]", "req_addr[18]", "req_mode[7]", "req_symbol[19]"]),
    ("result", ["rsp_ready[2]", "req_ready[0]", "rsp_valid[1]", "rsp_symbol[12]", "rsp_symbol[19]"]),
    ("bitstream in", ["bs_in_valid[1]", "bs_in_data[5]", "bs_in_last[2]", "bs_in_bytes[11]", "bs_in_ready[3]"]),
    ("bitstream out", ["bs_out_ready[1]", "bs_out_data[70]", "bs_out_valid[2]", "bs_out_last[0]",
                       "bs_out_bytes[11]"]),
    ("context in", ["ctx_in_valid", "ctx_in_data[0]", "ctx_in_data[127]", "ctx_in_ready"]),
    ("context out", ["ctx_out_ready", "ctx_out_valid", "ctx_out_data[64]", "ctx_out_last"]),
    ("ring", ["ring_rst_n", "ring_in[0]", "ring_shift", "ring_update", "ring_out[0]", "ring_out[7]"]),
]

# Warnings that the kit's own views give: cells with a layout and no timing,
# and SRAM Liberty without supply pins.
KIT_WARNINGS = {
    "link": [r"ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)\w* has no liberty cell"],
    "link_power": [r"ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)\w* has no liberty cell",
                   r"STA-0201\].* port (VDD|VSS) not found"],
}


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed.append(name)
        print(self.lines[-1], flush=True)


class CheckError(Exception):
    pass


# views and kit

def view_paths(args):
    top = args.top
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_power.v", f"{top}_parent.sdc", "cells.rpt",
             "pins.csv"]
    names += [f"{top}_{corner}.lib" for corner in args.corners]
    names += [f"{top}_{corner}.spef" for corner in args.corners]
    views = {name: Path(args.handoff) / name for name in names}
    for replacement in args.replace or []:
        name, _, path = replacement.partition("=")
        if name not in views:
            raise CheckError(f"--replace {name}: no such view")
        views[name] = Path(path)
    return views


def kit_files(platform, corner):
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    lefs += [platform / f"lef/{macro}.lef" for macro in MACROS]
    # the same releases of the kit's Liberty that the cell list takes
    libs = []
    for family, ending in FAMILIES.items():
        for flavour in FLAVOURS:
            libs.append(platform / f"lib/NLDM/asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{ending}")
    libs += [platform / f"lib/NLDM/{macro}.lib" for macro in MACROS]
    for path in lefs + libs:
        if not path.is_file():
            raise CheckError(f"kit: {path} is missing")
    return lefs, libs


# netlist, LEF, Liberty and SDC as text

def netlist_ports(path, top):
    """{port: (direction, width)} of the top module, from its declarations."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module"):
                inside = re.match(rf"module\s+{re.escape(top)}\b", line) is not None
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
            elif ports and "(" in line:
                break
    if not ports:
        raise CheckError(f"{path}: no ports of module {top}")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 0:
            bits[name] = direction
        else:
            for index in range(width):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(path, ports, top, parent):
    """The parent's netlist: the block alone, every port straight to a port."""
    lines = [f"module {parent} ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {'' if width == 0 else f'[{width - 1}:0] '}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"  {top} u_block (\n    {connections});", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def read_lef(path, top):
    """Size, pins and obstructions of the block's MACRO, in um."""
    macro = {"size": None, "pins": {}, "obstructions": {}, "class": None}
    current = None
    section = None
    layer = None
    found = False
    statement = []
    for raw in Path(path).read_text().splitlines():
        words = raw.split("#")[0].split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            found = True
            section = "macro"
            continue
        if not found or section is None:
            continue
        if statement or words[0] in ("RECT", "POLYGON"):
            statement += words
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue
            numbers = [float(value) for value in " ".join(statement).rstrip(";").split()[1:]
                       if re.fullmatch(r"-?[\d.]+", value)]
            kind = statement[0]
            statement = []
            if kind == "RECT":
                x0, y0, x1, y1 = numbers[:4]
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            else:
                points = list(zip(numbers[0::2], numbers[1::2]))
            if section == "pin":
                macro["pins"][current]["shapes"].append((layer, points))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(points)
            continue
        if words[0] == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and section == "macro":
            macro["class"] = words[1]
        elif words[0] == "PIN" and section == "macro":
            current = words[1]
            macro["pins"][current] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif words[0] == "DIRECTION" and section == "pin":
            macro["pins"][current]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            macro["pins"][current]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words == ["OBS"] and section == "macro":
            section = "obs"
        elif words[0] == "END":
            if section == "pin" and words[1:] == [current]:
                section = "macro"
            elif section == "obs" and len(words) == 1:
                section = "macro"
            elif section == "macro" and words[1:] == [top]:
                break
    if not found:
        raise CheckError(f"{path}: no MACRO {top}")
    return macro


def liberty_pins(path, top):
    """{pin: direction} of the block's cell in a Liberty file, with buses expanded by their bits."""
    text = Path(path).read_text()
    match = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not match:
        raise CheckError(f"{path}: no cell {top}")
    pins = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[match.end():]):
        pins[pin.group(1)] = pin.group(2)
    return pins


def read_parent_sdc(path):
    """Clocks, the clock of every constrained port and the load, from the parent SDC."""
    text = Path(path).read_text()
    clocks = re.findall(r"^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]", text, re.M)
    port_clocks = {}
    for clock, names in re.findall(r"^set_(?:input|output)_delay -clock (\S+) .*\[get_ports \{([^}]*)\}\]",
                                   text, re.M):
        for name in names.split():
            port_clocks[name] = clock
    load = re.search(r"^set_load (\S+) \[all_outputs\]", text, re.M)
    if not clocks or not port_clocks or not load:
        raise CheckError(f"{path}: no clocks, port budgets or load")
    return clocks, port_clocks, float(load.group(1))


# geometry

def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def inside(point, points):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def coverage(shapes, outline, notch):
    """Area of the shapes' union inside the outline, and inside the notch, on a grid of their corners."""
    xs = sorted({x for points in shapes + [outline] for x, _ in points})
    ys = sorted({y for points in shapes + [outline] for _, y in points})
    covered = in_notch = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(inside(middle, points) for points in shapes):
                continue
            area = (x1 - x0) * (y1 - y0)
            if inside(middle, notch):
                in_notch += area
            elif inside(middle, outline):
                covered += area
    return covered, in_notch


def box_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and \
        other[1] < box[3] - 1e-6


def expected_edge(port, floorplan_edges):
    """The edge that the floorplan gives a port, and the one its interface asks for."""
    bus = port.split("[")[0]
    if bus.startswith(("req_", "rsp_")):
        rule = ("notch_vertical", "notch_horizontal")
    elif bus.startswith("bs_"):
        rule = ("west",)
    else:
        rule = ("south",)
    return floorplan_edges.get(port), rule


def check_lef(report, lef, outline, die, def_pins, floorplan_edges):
    width, height, notch_x, notch_y = die
    notch = [(notch_x, notch_y), (width, notch_y), (width, height), (notch_x, height)]
    notch_box = (notch_x, notch_y, width, height)
    l_area = polygon_area(outline)

    size = lef["size"]
    report.check("lef_size", size is not None and abs(size[0] - width) < LEF_TOLERANCE and
                 abs(size[1] - height) < LEF_TOLERANCE and lef["class"] == "BLOCK",
                 f"CLASS {lef['class']}, SIZE {size} against the die {width} x {height}")

    # notch: no obstruction and no pin shape over it
    intruders = []
    for layer, shapes in lef["obstructions"].items():
        _, area = coverage(shapes, outline, notch)
        if area > AREA_TOLERANCE:
            intruders.append(f"OBS {layer} ({area:.0f} um2)")
    for name, pin in lef["pins"].items():
        for layer, points in pin["shapes"]:
            if overlaps(box_of(points), notch_box):
                intruders.append(f"pin {name} {layer}")
    report.check("lef_notch", not intruders,
                 f"nothing over the notch ({width - notch_x:.3f} x {height - notch_y:.3f} um)" if not intruders
                 else f"{len(intruders)} shapes over the notch, such as {', '.join(intruders[:4])}")

    # obstructions on M1 to M7 over exactly the L, none over the mesh pins
    faults = []
    for layer in SIGNAL_OBSTRUCTIONS:
        shapes = lef["obstructions"].get(layer, [])
        area, _ = coverage(shapes, outline, notch) if shapes else (0.0, 0.0)
        if abs(area - l_area) > AREA_TOLERANCE:
            faults.append(f"{layer} covers {area:.1f} of {l_area:.1f} um2")
    for layer in MESH_LAYERS:
        supply_boxes = [box_of(points) for name in ("VDD", "VSS") if name in lef["pins"]
                        for shape_layer, points in lef["pins"][name]["shapes"] if shape_layer == layer]
        for points in lef["obstructions"].get(layer, []):
            if any(overlaps(box_of(points), box) for box in supply_boxes):
                faults.append(f"an obstruction on {layer} covers the supply pins")
                break
    report.check("lef_obstructions", not faults,
                 f"M1 to M7 obstructed over the L ({l_area:.1f} um2), M8 and M9 open" if not faults
                 else "; ".join(faults[:4]))

    # supply pins on both mesh layers, inside the L
    faults = []
    counts = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"no pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}")
        for layer in MESH_LAYERS:
            shapes = [points for shape_layer, points in pin["shapes"] if shape_layer == layer]
            counts.append(f"{name} {layer} {len(shapes)}")
            if not shapes:
                faults.append(f"{name} has no shape on {layer}")
        for layer, points in pin["shapes"]:
            x0, y0, x1, y1 = box_of(points)
            if not all(inside(corner, outline) or on_outline(corner, outline)
                       for corner in ((x0, y0), (x1, y0), (x1, y1), (x0, y1))):
                faults.append(f"{name} has a {layer} shape outside the L")
                break
    report.check("lef_supply_pins", not faults, ", ".join(counts) if not faults else "; ".join(faults[:4]))

    # signal pins where the floorplan put them, on their interface's edge, as in the DEF
    faults = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, points = pin["shapes"][0]
        box = box_of(points)
        edge = edge_of((layer,) + box, die)
        planned, rule = expected_edge(name, floorplan_edges)
        if edge is None or edge not in rule or (planned is not None and edge != planned):
            faults.append(f"{name} on {edge}, floorplan {planned}, interface {'/'.join(rule)}")
        placed = def_pins.get(name)
        if placed is None or len(placed["shapes"]) != 1:
            faults.append(f"{name} is no single-shape pin of the DEF")
        elif placed["shapes"][0][0] != layer or \
                max(abs(a - b) for a, b in zip(placed["shapes"][0][1:], box)) > LEF_TOLERANCE:
            faults.append(f"{name} differs from the DEF")
    signals = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.check("lef_pin_edges", not faults,
                 f"{signals} signal pins on their floorplan edges and as in the routed DEF" if not faults
                 else f"{len(faults)} faults, such as {'; '.join(faults[:3])}")


def on_outline(point, outline, tolerance=1e-6):
    x, y = point
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if abs(x0 - x1) < tolerance and abs(x - x0) < tolerance and min(y0, y1) - tolerance <= y <= max(y0, y1) + tolerance:
            return True
        if abs(y0 - y1) < tolerance and abs(y - y0) < tolerance and min(x0, x1) - tolerance <= x <= max(x0, x1) + tolerance:
            return True
    return False


def check_gds(report, path, top, die):
    try:
        import klayout.db as db
    except ImportError:
        report.check("gds", False, "KLayout's Python module is not importable")
        return
    width, height, notch_x, notch_y = die
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        report.check("gds", False, f"no cell {top}")
        return
    tops = [c.name for c in layout.top_cells()]
    box = cell.dbbox()
    outline_ok = abs(box.left) < LEF_TOLERANCE and abs(box.bottom) < LEF_TOLERANCE and \
        abs(box.right - width) < LEF_TOLERANCE and abs(box.top - height) < LEF_TOLERANCE
    notch = db.DBox(notch_x, notch_y, width, height).to_itype(layout.dbu)
    in_notch = 0
    for layer in layout.layer_indexes():
        # touching goes by bounding boxes, so the L's own outline is cut against the notch as well
        found = db.Region(cell.begin_shapes_rec_touching(layer, notch))
        in_notch += (found & db.Region(notch)).count()
    report.check("gds", tops == [top] and outline_ok and in_notch == 0,
                 f"top cells {tops}, extent {box}, {in_notch} shapes in the notch")


# sessions

def run_session(tool, script, settings, work, name):
    """Run one fresh session and return its log, or raise where it could not run to its end."""
    settings_path = work / f"{name}.settings.tcl"
    lines = []
    for key, value in settings.items():
        if isinstance(value, (list, tuple)):
            value = " ".join("{" + str(item) + "}" for item in value)
            lines.append(f"set {key} [list {value}]")
        else:
            lines.append(f"set {key} {{{value}}}")
    settings_path.write_text("\n".join(lines) + "\n")
    log_path = work / f"{name}.log"
    command = [tool, "-no_splash", "-exit", str(FLOW / script)]
    environment = {"HANDOFF_SETTINGS": str(settings_path)}
    try:
        with open(log_path, "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT,
                                      env={**os.environ, **environment})
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: no end after {SESSION_TIMEOUT} s, see {log_path}")
    text = log_path.read_text(errors="replace")
    if finished.returncode != 0:
        tail = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        raise CheckError(f"{name}: {tool} exit {finished.returncode}: {tail[0]}, see {log_path}")
    return text


def marked(text, step):
    """Lines between a step's markers, or None where the step did not finish."""
    begin = f"HANDOFF begin {step}"
    end = f"HANDOFF end {step}"
    if begin not in text or end not in text:
        return None
    return text.split(begin, 1)[1].split(end, 1)[0].splitlines()


def warnings_in(lines, allowed=()):
    found = []
    for line in lines:
        if re.search(r"warning|error", line, re.I) and not any(re.search(p, line) for p in allowed):
            found.append(line.strip())
    return found


def results(text):
    values = {}
    for line in text.splitlines():
        if line.startswith("HANDOFF result "):
            words = line.split()
            values[words[2]] = words[3:]
    return values


def step_check(report, name, text, step, allowed=()):
    lines = marked(text, step)
    if lines is None:
        report.check(name, False, f"the session did not finish {step}")
        return False
    found = warnings_in(lines, allowed)
    report.check(name, not found, "no warning" if not found else f"{len(found)} warnings, such as {found[0]}")
    return not found


# arcs and open rows

def optimistic(arc, difference):
    """Whether a model arc that differs from the routed block by difference (model less routed) hides a miss."""
    # The parent passes a path that it should fail where the model asks for a
    # smaller setup or hold time at an input, or gives an earlier maximum arrival
    # at an output (difference below zero), and where it gives a later minimum
    # arrival at an output (difference above zero), which hides a hold miss.
    return difference > 0 if arc.startswith("clock_to_output_min") else difference < 0


def arc_text(row):
    return f"{row[2]} {row[3]} model {row[4]:.2f} routed {row[5]:.2f}"


def check_arcs(report, corner, rows, tolerance):
    """rows: (corner, interface, port, arc, model, routed, difference, router) in ps."""
    worst = max((abs(row[6]) for row in rows), default=0.0)
    over = [row for row in rows if abs(row[6]) > tolerance]
    report.check(f"arcs_{corner}", not over,
                 f"{len(rows)} arcs, largest difference {worst:.2f} ps (tolerance {tolerance} ps)"
                 if not over else f"{len(over)} arcs beyond {tolerance} ps, such as {arc_text(over[0])}")


def read_pending(path, key):
    """{check: text} of the rows whose name is KEY followed by the check's."""
    pending = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and words[0].startswith(key):
                pending[words[0][len(key):]] = " ".join(words[1:])
    return pending


def within(value, bound):
    # Compare at the precision of the row's figure, so that a row renewed from
    # the report's rounded figures holds the layout it was taken from.
    places = len(bound.partition(".")[2])
    return round(value, places) <= float(bound)


def row_faults(rows, row, tolerance):
    """What one corner's arcs show beyond the row that lists their miss."""
    match = ARCS_ROW.match(row)
    if not match:
        return [f"the row must begin '{ARCS_ROW_FORM}'"]
    listed, total, beyond, largest = match.groups()
    faults = []
    if int(total) != len(rows) or float(beyond) != tolerance:
        faults.append(f"the row is written for {total} arcs and {beyond} ps, the check measures {len(rows)} arcs "
                      f"against {tolerance:g} ps")
    over = [arc for arc in rows if abs(arc[6]) > tolerance]
    hiding = [arc for arc in over if optimistic(arc[3], arc[6])]
    kept = [arc for arc in over if not optimistic(arc[3], arc[6])]
    if hiding:
        faults.append(f"{len(hiding)} optimistic arcs beyond {tolerance:g} ps, such as {arc_text(hiding[0])}")
    if len(kept) > int(listed):
        faults.append(f"{len(kept)} pessimistic arcs beyond {tolerance:g} ps, the row lists {listed}")
    if kept:
        worst = max(kept, key=lambda arc: abs(arc[6]))
        if not within(abs(worst[6]), largest):
            faults.append(f"pessimistic by {abs(worst[6]):.2f} ps ({arc_text(worst)}), the row allows up to "
                          f"{largest} ps")
    return faults


def settle_pending(report, pending, arcs, tolerance):
    """Keep open each failed check whose row covers its miss, fail the other rows, and return the open checks."""
    names = {line.split()[1].rstrip(":") for line in report.lines}
    missed = set(report.failed)
    open_items = []
    for name in report.failed:
        if name not in pending:
            continue
        # Only a measured arc miss can stay open, and a check that could not run fails.
        faults = row_faults(arcs[name], pending[name], tolerance) if name in arcs \
            else ["only a measured arc miss can stay open"]
        if not faults:
            open_items.append(name)
        for fault in faults:
            report.lines.append(f"FAIL  pending_{name}: {fault}")
            print(report.lines[-1])
    report.failed = [name for name in report.failed if name not in open_items]
    for name in sorted(set(pending) - missed):
        report.lines.append(f"FAIL  pending_{name}: listed in signoff/pending but "
                            f"{'passes: remove the row' if name in names else 'no such check'}")
        report.failed.append(f"pending_{name}")
        print(report.lines[-1])
    for name in open_items:
        over = [arc for arc in arcs[name] if abs(arc[6]) > tolerance]
        report.lines.append(f"OPEN  {name}: listed in signoff/pending, {len(over)} pessimistic arcs beyond "
                            f"{tolerance:g} ps, up to {max(abs(arc[6]) for arc in over):.2f} ps")
        print(report.lines[-1])
    return open_items


def verdict_of(report, open_items):
    if report.failed:
        return f"FAIL ({', '.join(report.failed)})"
    return f"OPEN ({', '.join(open_items)})" if open_items else "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--top", default="pyrrhotite_ec")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--constraints", default="constraints/pyrrhotite_ec.sdc")
    parser.add_argument("--pin-doc", default="doc/integration_pins.rst")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("--pending", default="signoff/pending", help="open items, rows keyed KEY followed by NAME")
    parser.add_argument("--pending-key", default="handoff_", help="the start of this block's rows in the pending list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--router", help="command of the router that wrote the timing model, to time the routed "
                        "block with its own timer as well")
    parser.add_argument("--replace", action="append", help="NAME=PATH: check PATH in place of view NAME")
    parser.add_argument("--report", help="default: HANDOFF/check.rpt")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    work = handoff / "check"
    work.mkdir(parents=True, exist_ok=True)
    report_path = Path(args.report) if args.report else handoff / "check.rpt"
    report = Report()
    tables = []
    arcs = {}
    try:
        views = view_paths(args)
        platform = Path(args.platform)
        top = args.top

        # files
        missing = [name for name, path in views.items() if not path.is_file() or path.stat().st_size == 0]
        report.check("files", not missing, f"{len(views)} views present" if not missing
                     else f"missing or empty: {', '.join(missing)}")
        if missing:
            raise CheckError("views missing")

        outline, _ = read_die(args.def_file)
        die = die_box(outline)
        def_pins = read_pins(args.def_file)
        floorplan_edges = {pin["port"]: pin["edge"] for pin in json.loads(Path(args.floorplan).read_text())["pins"]}

        # abstract contents
        lef = read_lef(views[f"{top}.lef"], top)
        check_lef(report, lef, outline, die, def_pins, floorplan_edges)

        # the same pins and directions in every view
        ports = netlist_ports(views[f"{top}.v"], top)
        netlist_bits = port_bits(ports)
        direction_words = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
        lef_bits = {name: direction_words.get(pin["direction"], pin["direction"])
                    for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        def_bits = {name: direction_words.get(pin["direction"], pin["direction"])
                    for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        faults = []
        for label, bits in [("LEF", lef_bits), ("DEF", def_bits)] + \
                [(f"Liberty {corner}", liberty_pins(views[f"{top}_{corner}.lib"], top)) for corner in args.corners]:
            if bits != netlist_bits:
                only_view = sorted(set(bits) - set(netlist_bits))
                only_netlist = sorted(set(netlist_bits) - set(bits))
                turned = sorted(n for n in set(bits) & set(netlist_bits) if bits[n] != netlist_bits[n])
                faults.append(f"{label}: {len(only_netlist)} pins missing {only_netlist[:2]}, "
                              f"{len(only_view)} extra {only_view[:2]}, {len(turned)} turned {turned[:2]}")
        report.check("pin_sets", not faults, f"{len(netlist_bits)} signal pins alike in netlist, LEF, DEF and "
                     f"Liberty {', '.join(args.corners)}" if not faults else "; ".join(faults))

        # parent constraints as the generator writes them now, and the block's own derates
        with tempfile.TemporaryDirectory() as scratch:
            fresh_sdc = Path(scratch) / "parent.sdc"
            derates = work / "block_derates.tcl"
            subprocess.run(["tclsh", str(FLOW / "parent_sdc.tcl"), args.constraints, str(fresh_sdc), str(derates)],
                           check=True, capture_output=True, text=True)
            same = fresh_sdc.read_text() == views[f"{top}_parent.sdc"].read_text()
        report.check("parent_sdc_current", same, f"{views[f'{top}_parent.sdc']} is what flow/parent_sdc.tcl "
                     f"writes from {args.constraints}" if same else "differs from a fresh run of flow/parent_sdc.tcl")
        clocks, port_clocks, load = read_parent_sdc(views[f"{top}_parent.sdc"])
        parent_derates = work / "parent_derates.tcl"
        parent_derates.write_text("".join(line + "\n" for line in views[f"{top}_parent.sdc"].read_text().splitlines()
                                          if line.startswith("set_timing_derate")))

        # pin map against the routed DEF
        with tempfile.TemporaryDirectory() as scratch:
            fresh_doc = Path(scratch) / "pins.rst"
            fresh_csv = Path(scratch) / "pins.csv"
            subprocess.run([sys.executable, str(FLOW / "pin_map.py"), "--def", args.def_file, "--doc", str(fresh_doc),
                            "--csv", str(fresh_csv)], check=True, capture_output=True, text=True)
            doc_same = Path(args.pin_doc).is_file() and fresh_doc.read_text() == Path(args.pin_doc).read_text()
            csv_same = fresh_csv.read_text() == views["pins.csv"].read_text()
        figure = Path(args.pin_doc).with_name("integration_outline.png")
        report.check("pin_map_current", doc_same and csv_same and figure.is_file(),
                     f"{args.pin_doc}, its figure and pins.csv match the routed DEF"
                     if doc_same and csv_same and figure.is_file() else
                     f"document current {doc_same}, CSV current {csv_same}, figure present {figure.is_file()}")

        cells = views["cells.rpt"].read_text()
        report.check("cell_report", "result: PASS" in cells and "masters by flavour and drive" in cells,
                     " ".join(line.strip() for line in cells.splitlines() if line.startswith(("SLVT share",
                              "removed-master", "result"))))

        check_gds(report, views[f"{top}.gds"], top, die)

        # sessions, run side by side
        wrapper = work / f"{top}_parent.v"
        parent = f"{top}_parent"
        write_wrapper(wrapper, ports, top, parent)
        arc_ports = []
        for interface, names in ARC_PORTS:
            for name in names:
                bus = name.split("[")[0]
                if name not in netlist_bits or name not in port_clocks and bus not in port_clocks:
                    raise CheckError(f"arc port {name} is no port with a clock in the parent SDC")
                arc_ports.append((interface, name, port_clocks.get(name, port_clocks.get(bus)), netlist_bits[name]))
        clock_words = [word for clock in clocks for word in clock]
        port_words = [word for _, name, clock, direction in arc_ports for word in (name, clock, direction)]
        first = args.corners[0]
        kit_lefs, first_libs = kit_files(platform, first)
        sessions = {
            "load_views": ("openroad", "handoff_load.tcl", {
                "kit_lefs": kit_lefs, "kit_libs": first_libs, "block_lefs": [views[f"{top}.lef"]],
                "block_libs": [views[f"{top}_{corner}.lib"] for corner in args.corners],
                "netlist": wrapper, "top": parent, "block_master": top}),
            "link_netlist": ("openroad", "handoff_load.tcl", {
                "kit_lefs": kit_lefs, "kit_libs": first_libs, "block_lefs": [], "block_libs": [],
                "netlist": views[f"{top}.v"], "top": top, "block_master": ""}),
            "link_power_netlist": ("openroad", "handoff_load.tcl", {
                "kit_lefs": kit_lefs, "kit_libs": first_libs, "block_lefs": [], "block_libs": [],
                "netlist": views[f"{top}_power.v"], "top": top, "block_master": ""}),
            "sdc_routed": ("sta", "handoff_timing.tcl", {
                "libs": first_libs, "netlist": views[f"{top}.v"], "top": top, "spef": "",
                "sdc": views[f"{top}_parent.sdc"], "ports": [], "clocks": [], "derates": "", "load": load,
                "out": ""}),
            "sdc_model": ("sta", "handoff_timing.tcl", {
                "libs": first_libs + [views[f"{top}_{first}.lib"]], "netlist": wrapper, "top": parent, "spef": "",
                "sdc": views[f"{top}_parent.sdc"], "ports": [], "clocks": [], "derates": "", "load": load,
                "out": ""}),
        }
        # The routed block is timed with the block's own derates, and its model as the
        # parent times it, with the parent's.
        for corner in args.corners:
            _, libs = kit_files(platform, corner)
            sessions[f"routed_{corner}"] = ("sta", "handoff_timing.tcl", {
                "libs": libs, "netlist": views[f"{top}.v"], "top": top, "spef": views[f"{top}_{corner}.spef"],
                "sdc": "", "ports": port_words, "clocks": clock_words, "derates": derates, "load": load,
                "out": work / f"routed_{corner}.arcs"})
            # The same routed timing in the router that wrote the model tells a
            # fault of the model from a difference between the two timers.
            if args.router:
                sessions[f"router_{corner}"] = (args.router, "handoff_timing.tcl", {
                    **sessions[f"routed_{corner}"][2], "out": work / f"router_{corner}.arcs"})
            sessions[f"model_{corner}"] = ("sta", "handoff_timing.tcl", {
                "libs": [views[f"{top}_{corner}.lib"]], "netlist": wrapper, "top": parent, "spef": "",
                "sdc": "", "ports": port_words, "clocks": clock_words, "derates": parent_derates, "load": load,
                "out": work / f"model_{corner}.arcs"})
        for name in sessions:
            (work / f"{name}.log").unlink(missing_ok=True)
            if name.startswith(("routed_", "model_", "router_")):
                (work / f"{name}.arcs").unlink(missing_ok=True)

        def run(name):
            tool, script, settings = sessions[name]
            try:
                return name, run_session(tool, script, settings, work, name), None
            except CheckError as error:
                return name, None, str(error)

        # the long routed sessions first, so that the short ones fill in beside them
        order = sorted(sessions, key=lambda n: (not n.startswith(("routed_", "router_", "link_")), n))
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            outcomes = {name: (text, error) for name, text, error in pool.map(run, order)}

        def session(name):
            text, error = outcomes[name]
            if error:
                report.check(name, False, error)
            return text

        text = session("load_views")
        if text is not None:
            if step_check(report, "load_views", text, "views"):
                values = results(text)
                master = values.get("block_master", ["missing"])
                linked = marked(text, "link")
                link_warnings = warnings_in(linked or ["no link step"])
                # Every port of the parent reaches a pin of the block, so a pin that the LEF
                # lacks shows as one connection short.
                connected = values.get("block_connected_pins", ["?"])[0]
                ok = master[0] == top and values.get("block_instances") == ["1"] and \
                    values.get("block_unconnected_pins") == ["0"] and values.get("block_liberty", ["0"]) != ["0"] \
                    and connected == str(len(netlist_bits)) and not link_warnings
                report.check("link_parent", ok,
                             f"the parent netlist links the block ({' '.join(master)}) with its LEF and Liberty, "
                             f"{connected} of {len(netlist_bits)} ports connected, "
                             f"{' '.join(values.get('block_unconnected_pins', ['?']))} block pins open"
                             + ("" if not link_warnings else f"; {link_warnings[0]}"))
        text = session("link_netlist")
        if text is not None:
            step_check(report, "link_netlist", text, "link", KIT_WARNINGS["link"])
        text = session("link_power_netlist")
        if text is not None:
            step_check(report, "link_power_netlist", text, "link", KIT_WARNINGS["link_power"])
            values = results(text)
            open_cells = values.get("open_supply_pins", ["?"])[0]
            open_macros = values.get("open_macro_supply_pins", ["?"])[0]
            macros = len(re.findall(rf"^\s*(?:{'|'.join(MACROS)})\s", views[f"{top}.v"].read_text(), re.M))
            report.check("power_netlist_supplies", open_cells == "0" and macros and open_macros == str(2 * macros),
                         f"{open_cells} cell supply pins open; {open_macros} SRAM supply pins dropped, because the "
                         f"SRAM Liberty has no supply pins")
        for name in ("sdc_routed", "sdc_model"):
            text = session(name)
            if text is not None:
                step_check(report, name, text, "sdc")

        # arcs of the model against the routed block
        for corner in args.corners:
            routed_text = session(f"routed_{corner}")
            model_text = session(f"model_{corner}")
            if routed_text is not None:
                step_check(report, f"spef_{corner}", routed_text, "spef")
                loaded = [line.split() for line in routed_text.splitlines() if line.startswith("HANDOFF unannotated ")]
                loaded = [words[2] for words in loaded if words[3] != "0"]
                report.check(f"spef_{corner}_annotation", not loaded,
                             "every driver with loads has parasitics" if not loaded
                             else f"{len(loaded)} loaded drivers without parasitics, such as {loaded[0]}")
            if routed_text is None or model_text is None:
                report.check(f"arcs_{corner}", False, "a timing session did not run")
                continue
            measured = {}
            order = []
            sides = ("routed", "model", "router") if args.router else ("routed", "model")
            if args.router and session(f"router_{corner}") is None:
                report.check(f"arcs_{corner}", False, "the router's timing session did not run")
                continue
            for side in sides:
                path = work / f"{side}_{corner}.arcs"
                if not path.is_file():
                    report.check(f"arcs_{corner}", False, f"{path} was not written")
                    break
                for line in path.read_text().splitlines():
                    port, arc, value = line.split()
                    if (port, arc) not in measured:
                        order.append((port, arc))
                    measured.setdefault((port, arc), {})[side] = float(value)
            else:
                rows = []
                interfaces = {name: interface for interface, name, _, _ in arc_ports}
                for name, arc in order:
                    values = measured[(name, arc)]
                    if "routed" not in values or "model" not in values:
                        raise CheckError(f"arc {arc} of {name} at {corner} was measured on one side only")
                    if args.router and "router" not in values:
                        raise CheckError(f"arc {arc} of {name} at {corner} was not measured by the router")
                    difference = values["model"] - values["routed"]
                    rows.append((corner, interfaces[name], name, arc, values["model"], values["routed"], difference,
                                 values.get("router")))
                if len(rows) != 4 * len(arc_ports):
                    raise CheckError(f"{len(rows)} arcs measured at {corner}, {4 * len(arc_ports)} expected")
                tables += rows
                arcs[f"arcs_{corner}"] = rows
                check_arcs(report, corner, rows, args.tolerance)
                if args.router:
                    own = [(row, row[4] - row[7]) for row in rows]
                    own_worst = max(abs(difference) for _, difference in own)
                    own_over = [(row, difference) for row, difference in own if abs(difference) > args.tolerance]
                    report.check(f"model_writer_{corner}", not own_over,
                                 f"{len(rows)} arcs, largest difference {own_worst:.2f} ps between the model and "
                                 f"the routed block timed by the router that wrote it"
                                 if not own_over else f"{len(own_over)} arcs beyond {args.tolerance} ps against "
                                 f"the router's own timing, such as {own_over[0][0][2]} {own_over[0][0][3]} model "
                                 f"{own_over[0][0][4]:.2f} router {own_over[0][0][7]:.2f}")
    except (CheckError, AbstractError, PinMapError, OSError, subprocess.CalledProcessError, ValueError) as error:
        detail = getattr(error, "stderr", None) or str(error)
        report.check("check_ran", False, detail.strip())

    pending = read_pending(args.pending, args.pending_key)
    open_items = settle_pending(report, pending, arcs, args.tolerance)
    verdict = verdict_of(report, open_items)
    tool_versions = []
    for tool in ("openroad", "sta"):
        try:
            tool_versions.append(f"{tool} " + subprocess.run([tool, "-version"], capture_output=True, text=True,
                                                             timeout=60).stdout.strip())
        except (OSError, subprocess.TimeoutExpired):
            tool_versions.append(f"{tool} not found")
    lines = [f"hand-off check of {args.handoff} ({', '.join(tool_versions)})", ""] + report.lines
    if tables:
        lines += ["", f"Timing model against the routed block (ps), tolerance {args.tolerance} ps", ""]
        header = ("corner", "interface", "port", "arc", "model", "routed", "difference", "router", "model is")
        lines.append(f"{header[0]:6} {header[1]:14} {header[2]:18} {header[3]:26} {header[4]:>8} {header[5]:>8} "
                     f"{header[6]:>10} {header[7]:>8}  {header[8]}")
        for corner, interface, name, arc, model, routed, difference, router in tables:
            side = "" if abs(difference) < 0.005 else "optimistic" if optimistic(arc, difference) else "pessimistic"
            mark = " *" if abs(difference) > args.tolerance else ""
            router_text = f"{router:8.2f}" if router is not None else f"{'-':>8}"
            lines.append(f"{corner:6} {interface:14} {name:18} {arc:26} {model:8.2f} {routed:8.2f} "
                         f"{difference:10.2f} {router_text}  {side}{mark}")
        lines.append("")
        lines.append("* beyond the tolerance. Routed is the block timed by OpenSTA, as the sign-off times it, and")
        lines.append("router the same block timed by the router that wrote the model.")
    lines += ["", f"result: {verdict}"]
    report_path.write_text("\n".join(lines) + "\n")
    print(f"handoff_check: {verdict}, see {report_path}")
    return 0 if not report.failed else 1


if __name__ == "__main__":
    sys.exit(main())
