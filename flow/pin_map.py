#!/usr/bin/env python3
"""Write the block's pin map for the parent from the routed DEF."""

import argparse
import csv
import re
import sys
from pathlib import Path

from abstract_lef import AbstractError, read_die, read_mesh
from floorplan import (BITSTREAM_PORTS, CONTEXT_PORTS, LANE_WIDTHS, REQUEST_PORTS, SOUTH_CENTRE_PORTS,
                       SOUTH_WEST_PORTS)

EDGE_TOLERANCE = 0.1
EDGE_NAMES = {"west": "west", "south": "south", "notch_vertical": "notch, vertical",
              "notch_horizontal": "notch, horizontal"}
EDGE_PHRASES = {"west": "west", "south": "south", "notch_vertical": "vertical notch",
                "notch_horizontal": "horizontal notch"}

# interface, ports in the floorplan's order, whether the ports are per lane
INTERFACES = [
    ("Request and result", REQUEST_PORTS, True),
    ("Bitstream in", [p for p in BITSTREAM_PORTS if p.startswith("bs_in_")], True),
    ("Bitstream out", [p for p in BITSTREAM_PORTS if p.startswith("bs_out_")], True),
    ("Context in", [p for p in CONTEXT_PORTS if p.startswith("ctx_in_")], False),
    ("Context out", [p for p in CONTEXT_PORTS if p.startswith("ctx_out_")], False),
    ("Configuration ring", [p for p in SOUTH_WEST_PORTS if p.startswith("ring_")], False),
    ("Clock, reset and scan", ["clk", "rst_n", "scan_en", "scan_in", "scan_out"], False),
]


class PinMapError(Exception):
    pass


def read_pins(def_path):
    """{port: {direction, use, shapes: [(layer, x0, y0, x1, y1)]}} of the DEF's PINS, in um."""
    _, units = read_die(def_path)
    pins = {}
    statement = []
    inside = False
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not inside:
                if words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                pins.update([parse_pin(statement, units)])
                statement = []
    if not pins:
        raise PinMapError(f"{def_path}: no PINS")
    return pins


def parse_pin(words, units):
    name = words[1]
    pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": []}
    local = []
    origin = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(n) for n in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", n)]
            local.append((words[index + 1], *numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            if words[index + 5] != "N":
                raise PinMapError(f"pin {name} is placed {words[index + 5]}, only N is read")
        index += 1
    if local and origin is None:
        raise PinMapError(f"pin {name} has shapes but no place")
    for layer, x0, y0, x1, y1 in local:
        box = (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)
        pin["shapes"].append((layer,) + tuple(value / units for value in box))
    return name, pin


def die_box(outline):
    """Width, height and the inner corner of the notch of an L whose notch is at the northeast."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(xs) != 3 or len(ys) != 3 or (xs[2], ys[2]) in outline:
        raise PinMapError("the die is no L with its notch at the northeast corner")
    return xs[2], ys[2], xs[1], ys[1]


def edge_of(shape, die):
    """The edge that a pin shape stands on, or None."""
    _, x0, y0, x1, y1 = shape
    width, height, notch_x, notch_y = die
    if x0 <= EDGE_TOLERANCE / 10 and y1 <= height:
        return "west"
    if y0 <= EDGE_TOLERANCE / 10 and x1 <= width:
        return "south"
    if abs(x1 - notch_x) <= EDGE_TOLERANCE and y0 >= notch_y:
        return "notch_vertical"
    if abs(y1 - notch_y) <= EDGE_TOLERANCE and x0 >= notch_x:
        return "notch_horizontal"
    return None


def bit_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def centre(shape):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2, (y0 + y1) / 2


def pin_rows(pins, die):
    """One row a signal bit: port, bus, bit, lane, interface, direction, edge, layer, x, y and the shape."""
    interface_of = {}
    for interface, ports, per_lane in INTERFACES:
        for port in ports:
            interface_of[port] = (interface, per_lane)
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise PinMapError(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
        bus, bit = bit_of(name)
        if bus not in interface_of:
            raise PinMapError(f"pin {name} belongs to no interface")
        interface, per_lane = interface_of[bus]
        lane = bit // LANE_WIDTHS[bus] if per_lane else None
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise PinMapError(f"pin {name} stands on no edge of the L")
        x, y = centre(shape)
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(pin["direction"], "inout")
        rows.append({"port": name, "bus": bus, "bit": bit, "lane": lane, "interface": interface,
                     "direction": direction, "edge": edge, "layer": shape[0], "x": x, "y": y, "shape": shape[1:]})
    return rows


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 5e-4 else f"{low:.3f} to {high:.3f}"


def signal_name(bus, bits):
    if bits == [None]:
        return f"``{bus}``"
    if len(bits) == 1:
        return f"``{bus}[{bits[0]}]``"
    return f"``{bus}[{max(bits)}:{min(bits)}]``"


def simple_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def table(rows, per_lane):
    header = ["Signal"] + (["Lane"] if per_lane else []) + ["Dir", "Edge", "Layer", "x (um)", "y (um)"]
    cells = []
    for entry in rows:
        cells.append([entry["signal"]] + ([entry["lane"]] if per_lane else []) +
                     [entry["direction"], EDGE_NAMES[entry["edge"]], entry["layer"], entry["x"], entry["y"]])
    return simple_table(header, cells)


def group(rows, interface, ports, per_lane):
    """Rows of one interface, a row for each bus and lane, in the floorplan's order."""
    grouped = []
    lanes = sorted({r["lane"] for r in rows if r["interface"] == interface}, key=lambda v: -1 if v is None else v)
    for lane in lanes:
        for bus in ports:
            members = [r for r in rows if r["bus"] == bus and r["lane"] == lane]
            if not members:
                continue
            edges = {r["edge"] for r in members}
            layers = {r["layer"] for r in members}
            directions = {r["direction"] for r in members}
            if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
                raise PinMapError(f"{bus} lane {lane} spreads over edges {edges} or layers {layers}")
            grouped.append({"signal": signal_name(bus, sorted(r["bit"] for r in members if r["bit"] is not None)
                                                  or [None]),
                            "lane": lane, "direction": directions.pop(), "edge": edges.pop(),
                            "layer": layers.pop(), "x": span([r["x"] for r in members]),
                            "y": span([r["y"] for r in members])})
    return grouped


def supply_lines(def_path, units):
    stripes, signal_wires = read_mesh(def_path, units)
    if signal_wires:
        raise PinMapError(f"{signal_wires} signal wires on the mesh layers")
    rows = []
    for net in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            shapes = [s for s in stripes[net] if s[0] == layer]
            if not shapes:
                raise PinMapError(f"{net} has no mesh stripe on {layer}")
            along = sorted({round((s[2] + s[4]) / 2 if layer == "M8" else (s[1] + s[3]) / 2, 3) for s in shapes})
            width = {round(s[4] - s[2] if layer == "M8" else s[3] - s[1], 3) for s in shapes}
            axis = "y" if layer == "M8" else "x"
            rows.append([net, layer, f"{'horizontal' if layer == 'M8' else 'vertical'}",
                         "/".join(f"{w:g}" for w in sorted(width)), str(len(along)),
                         f"{axis} = {along[0]:.1f} to {along[-1]:.1f}"])
    return simple_table(["Net", "Layer", "Straps", "Width (um)", "Count", "Centres (um)"], rows)


def write_doc(path, def_path, rows, die, units):
    width, height, notch_x, notch_y = die
    signal_shapes = {(round(r["shape"][2] - r["shape"][0], 3), round(r["shape"][3] - r["shape"][1], 3))
                     for r in rows}
    short = min(min(s) for s in signal_shapes)
    long = max(max(s) for s in signal_shapes)
    gaps = sorted({round(notch_x - r["shape"][2], 3) for r in rows if r["edge"] == "notch_vertical"} |
                  {round(notch_y - r["shape"][3], 3) for r in rows if r["edge"] == "notch_horizontal"})
    if len(gaps) != 1:
        raise PinMapError(f"the notch pins stop {gaps} um short of the notch, one distance expected")
    edges_by_layer = {}
    for row in rows:
        edges_by_layer.setdefault(row["layer"], set()).add(row["edge"])
    placements = []
    for layer, edges in sorted(edges_by_layer.items()):
        names = [EDGE_PHRASES[edge] for edge in EDGE_NAMES if edge in edges]
        placements.append(f"{layer} pins on the {' and the '.join(names)} edge{'s' if len(names) > 1 else ''}")
    lines = [
        ".. Generated by flow/pin_map.py from the routed DEF. Do not edit.",
        "",
        "Pyrrhotite-EC integration pins",
        "==============================",
        "",
        f"The parent sees the block as an L of {width:.3f} x {height:.3f} um whose notch, "
        f"{width - notch_x:.3f} x {height - notch_y:.3f} um at the northeast corner, holds the syntax "
        f"engine. The inner corner of the notch is at ({notch_x:.3f}, {notch_y:.3f}). Coordinates are in um "
        "from the block's southwest corner and give the centre of each pin shape.",
        "",
        f"Every signal pin is a {short * 1000:.0f} x {long * 1000:.0f} nm shape with one end on its edge. "
        f"The block has {', and '.join(placements)}. Pins on the notch edges stop {gaps[0] * 1000:.0f} nm short of the notch, so the "
        "syntax engine reaches them from the layer above or across that gap.",
        "",
        ".. figure:: integration_outline.png",
        "   :width: 90%",
        "",
        "   The outline as the parent sees it, with the pin groups on their edges.",
        "",
        "Supply",
        "------",
        "",
        "VDD and VSS are pins on the straps of the M8 and M9 mesh, where the bumps and the parent's grid "
        "connect. The block routes no signal on M8 or M9, and its obstructions cover M1 to M7.",
        "",
    ]
    lines += supply_lines(def_path, units)
    for interface, ports, per_lane in INTERFACES:
        grouped = group(rows, interface, ports, per_lane)
        if not grouped:
            raise PinMapError(f"no pins of {interface}")
        lines += ["", interface, "-" * len(interface), ""]
        lines += table(grouped, per_lane)
    Path(path).write_text("\n".join(lines) + "\n")


def write_csv(path, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["port", "interface", "lane", "direction", "edge", "layer", "x_um", "y_um",
                         "x0_um", "y0_um", "x1_um", "y1_um"])
        for row in sorted(rows, key=lambda r: (r["interface"], r["bus"], r["bit"] if r["bit"] is not None else -1)):
            writer.writerow([row["port"], row["interface"], "" if row["lane"] is None else row["lane"],
                             row["direction"], row["edge"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}"]
                            + [f"{value:.3f}" for value in row["shape"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--doc", help="reStructuredText pin map")
    parser.add_argument("--csv", help="every pin, one a row")
    args = parser.parse_args()

    outline, units = read_die(args.def_file)
    die = die_box(outline)
    pins = read_pins(args.def_file)
    rows = pin_rows(pins, die)
    if args.doc:
        write_doc(args.doc, args.def_file, rows, die, units)
    if args.csv:
        write_csv(args.csv, rows)
    edges = {}
    for row in rows:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    print("pin_map: " + ", ".join(f"{count} on {EDGE_NAMES[edge]}" for edge, count in sorted(edges.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PinMapError, AbstractError, OSError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        sys.exit(1)
