#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import bisect
import json
import re
import sys
from pathlib import Path

UTILIZATION_RANGE = (0.60, 0.72)
ASPECT = 1.3
NOTCH = 0.4
SHAPE_TOLERANCE = 0.01
WEST_STRIP = 16.0
CORNER_BOX = (40.0, 16.0)
TAP_REACH = 30.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
PIN_LAYERS = ["M4", "M5", "M6", "M7"]
PORT_ROOM = 16.0
MACROS = {"fakeram_256x64", "fakeram7_256x256"}
CHAINS = 10

# outline as frozen with the RTL: die width, height and inner corner in um
FROZEN_OUTLINE = (333.396, 256.5, 200.016, 153.9)

REQUEST = ("req_", "rsp_")
BITSTREAM = ("bs_in_", "bs_out_")
SOUTH = ("ctx_", "ring_", "scan_", "clk", "rst_n")
LANE_WIDTHS = {"req_valid": 1, "req_ready": 1, "req_mode": 3, "req_addr": 13, "req_size": 4,
               "req_symbol": 5, "rsp_valid": 1, "rsp_ready": 1, "rsp_symbol": 5,
               "bs_in_valid": 1, "bs_in_ready": 1, "bs_in_data": 64, "bs_in_last": 1,
               "bs_in_bytes": 3, "bs_out_valid": 1, "bs_out_ready": 1, "bs_out_data": 64,
               "bs_out_last": 1, "bs_out_bytes": 3}


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        state = "pass" if ok else "FAIL"
        print(f"{state:4} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lef(paths):
    sizes = {}
    kinds = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                kinds[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, kinds


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": [], "special_layers": set(),
              "net_layers": set()}
    section = None
    units = 1000.0
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = [(numbers[i] / units, numbers[i + 1] / units)
                                     for i in range(0, len(numbers), 2)]
                elif words[0] == "ROW":
                    x, y = float(words[3]) / units, float(words[4]) / units
                    count, step = int(words[7]), float(words[11]) / units
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][name] = (master, float(x) / units, float(y) / units, orient, status)
                else:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", body)
                    design["components"][match.group(1)] = (match.group(2), None, None, None, "UNPLACED")
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)", body)
                name = match.group(1)
                layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                special = "+ SPECIAL" in body
                if not special:
                    design["pins"][name] = (layer.group(1) if layer else None,
                                            float(place.group(1)) / units if place else None,
                                            float(place.group(2)) / units if place else None)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", body)
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
                design["nets"][match.group(1)] = connections
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
                    design["net_layers"].add(layer)
            elif section == "SPECIALNETS":
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
                    design["special_layers"].add(layer)
    return design


def polygon_area(points):
    return abs(sum(points[i][0] * points[i - 1][1] - points[i - 1][0] * points[i][1]
                   for i in range(len(points)))) / 2


def port_lane(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
    width = LANE_WIDTHS.get(base)
    return base, (index // width if width else None)


def check_outline(checks, fp, design):
    die = fp["die"]
    w, h = die["width"], die["height"]
    checks.check("outline aspect", abs(w / h - ASPECT) <= ASPECT * SHAPE_TOLERANCE,
                 f"W:H = {w / h:.3f} ({w:.2f} x {h:.2f} um)")
    notch_w, notch_h = (w - die["notch_x"]) / w, (h - die["notch_y"]) / h
    checks.check("notch", abs(notch_w - NOTCH) <= SHAPE_TOLERANCE and abs(notch_h - NOTCH) <= SHAPE_TOLERANCE,
                 f"{notch_w:.3f} W x {notch_h:.3f} H at the northeast corner")
    expected = {(0.0, 0.0), (w, 0.0), (w, die["notch_y"]), (die["notch_x"], die["notch_y"]),
                (die["notch_x"], h), (0.0, h)}
    found = {(round(x, 3), round(y, 3)) for x, y in design["die"]}
    checks.check("die polygon", found == {(round(x, 3), round(y, 3)) for x, y in expected},
                 f"{len(design['die'])} corners in the DEF")
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    inner = [(x, y) for x, y in design["die"] if 0.0 < x < max(xs) and 0.0 < y < max(ys)]
    placed = (round(max(xs), 3), round(max(ys), 3), *(inner[0] if len(inner) == 1 else (None, None)))
    checks.check("outline frozen", placed == FROZEN_OUTLINE,
                 f"die {placed[0]} x {placed[1]} um, inner corner {placed[2:]}; frozen {FROZEN_OUTLINE}")
    in_notch = [r for r in design["rows"] if r[2] > die["notch_x"] + 1e-3 and r[1] >= die["notch_y"] - 1e-3]
    checks.check("no rows in the notch", not in_notch, f"{len(in_notch)} rows reach into it")


def check_macros(checks, fp, design, sizes):
    die, core = fp["die"], fp["core"]
    macros = {n: c for n, c in design["components"].items() if c[0] in MACROS}
    checks.check("macro count", len(macros) == len(fp["macros"]),
                 f"{len(macros)} in the DEF, {len(fp['macros'])} slots")
    boxes = []
    bad_orient, off_grid, outside, unfixed = [], [], [], []
    for name, (master, x, y, orient, status) in macros.items():
        w, h = sizes[master]
        boxes.append((x, y, x + w, y + h, name, orient))
        if orient not in ("N", "FN"):
            bad_orient.append(f"{name} {orient}")
        if status != "FIXED":
            unfixed.append(name)
        if round(x * 1000) % 1 or round((y - core["y0"]) / 0.27, 6) % 1:
            off_grid.append(name)
        top = core["y1"] if x + w <= core["notch_x"] + 1e-6 else core["notch_y"]
        if x < core["x0"] - 1e-6 or y < core["y0"] - 1e-6 or x + w > core["x1"] + 1e-6 or y + h > top + 1e-6:
            outside.append(name)
    checks.check("macro orientation", not bad_orient,
                 "R0 or MY only" if not bad_orient else ", ".join(bad_orient[:4]))
    checks.check("macros fixed", not unfixed, f"{len(unfixed)} not fixed")
    checks.check("macros on the row grid", not off_grid, f"{len(off_grid)} off the grid")
    checks.check("macros inside the core", not outside, ", ".join(outside[:4]) or "all inside")

    overlaps = []
    blocked = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                overlaps.append(f"{a[4]} / {b[4]}")
        # the pin edge (west for R0, east for MY) must face a band, not another macro
        pin_x = a[0] if a[5] == "N" else a[2]
        for b in boxes:
            if b is a or not (a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6):
                continue
            if a[5] == "N" and 0 <= pin_x - b[2] < 2.0 or a[5] == "FN" and 0 <= b[0] - pin_x < 2.0:
                blocked.append(a[4])
    checks.check("macro overlap", not overlaps, ", ".join(overlaps[:3]) or "none")
    checks.check("pin edges face a band", not blocked, ", ".join(blocked[:3]) or "every pin edge is open")

    west = min(b[0] for b in boxes)
    checks.check("west strip", west >= WEST_STRIP, f"{west:.2f} um free of macros along the west edge")
    cx, cy = die["notch_x"], die["notch_y"]
    box = (cx - CORNER_BOX[0], cy - CORNER_BOX[1], cx + CORNER_BOX[0], cy + CORNER_BOX[0])
    near = [b[4] for b in boxes if b[0] < box[2] and box[0] < b[2] and b[1] < box[3] and box[1] < b[3]]
    checks.check("inner corner keep-out", not near,
                 f"no macro within {CORNER_BOX[0]:.0f} um across and {CORNER_BOX[1]:.0f} um below the corner"
                 if not near else ", ".join(near[:3]))


def check_pins(checks, fp, design):
    die = fp["die"]
    pins = design["pins"]
    wrong_layer = [n for n, (layer, _, _) in pins.items() if layer not in PIN_LAYERS]
    checks.check("pin layers", not wrong_layer, ", ".join(wrong_layer[:4]) or f"all on {'/'.join(PIN_LAYERS)}")
    lanes = fp["lanes"]
    sides = {"west": [], "south": [], "notch_vertical": [], "notch_horizontal": []}
    misplaced = []
    for name, (layer, x, y) in pins.items():
        if x is None:
            misplaced.append(f"{name} unplaced")
            continue
        on = {"west": abs(x) < 1.0, "south": abs(y) < 1.0,
              "notch_vertical": abs(x - die["notch_x"]) < 1.0 and y >= die["notch_y"],
              "notch_horizontal": abs(y - die["notch_y"]) < 1.0 and x >= die["notch_x"]}
        base, lane = port_lane(name)
        if name.startswith(REQUEST):
            want = "notch_vertical" if lane in (0, 1) else "notch_horizontal"
        elif name.startswith(BITSTREAM):
            want = "west"
        elif name.startswith(SOUTH):
            want = "south"
        else:
            want = None
        if want and not on[want]:
            misplaced.append(f"{name} off the {want.replace('_', ' ')} edge")
        if want:
            sides[want].append((name, lane, x, y))
    checks.check("pin sides", not misplaced, ", ".join(misplaced[:4]) or "every port on its edge")

    def lane_order(entries, key, descending):
        spans = {}
        for name, lane, x, y in entries:
            value = key(x, y)
            low, high = spans.get(lane, (value, value))
            spans[lane] = (min(low, value), max(high, value))
        order = sorted(spans, key=lambda n: spans[n][0], reverse=descending)
        disjoint = all(spans[a][0] > spans[b][1] if descending else spans[a][1] < spans[b][0]
                       for a, b in zip(order, order[1:]))
        return order, disjoint

    order, disjoint = lane_order(sides["notch_vertical"], lambda x, y: y, True)
    checks.check("lane order, vertical notch edge", order == [0, 1] and disjoint, f"north to south {order}")
    order, disjoint = lane_order(sides["notch_horizontal"], lambda x, y: x, False)
    checks.check("lane order, horizontal notch edge", order == list(range(2, lanes)) and disjoint,
                 f"west to east {order}")
    order, disjoint = lane_order(sides["west"], lambda x, y: y, True)
    checks.check("lane order, west edge", order == list(range(lanes)) and disjoint, f"north to south {order}")

    # each lane's result pins lie beside its request pins
    apart = []
    for side, axis in (("notch_vertical", 3), ("notch_horizontal", 2)):
        entries = sorted(sides[side], key=lambda e: e[axis])
        for lane in {e[1] for e in entries}:
            positions = [i for i, e in enumerate(entries) if e[1] == lane]
            if positions != list(range(positions[0], positions[-1] + 1)):
                apart.append(str(lane))
    checks.check("result beside request", not apart, "lanes " + ", ".join(apart) if apart else "every lane")


def check_port_room(checks, fp, design, sizes):
    """No macro stands within PORT_ROOM of a pin, between the pin and its logic."""
    die = fp["die"]
    boxes = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if master in MACROS and x is not None:
            w, h = sizes[master]
            boxes.append((x, y, x + w, y + h))
    blocked = []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            continue
        if abs(x) < 1.0:
            reach = (x, y - 0.5, x + PORT_ROOM, y + 0.5)
        elif abs(y) < 1.0:
            reach = (x - 0.5, y, x + 0.5, y + PORT_ROOM)
        elif abs(x - die["notch_x"]) < 1.0:
            reach = (x - PORT_ROOM, y - 0.5, x, y + 0.5)
        elif abs(y - die["notch_y"]) < 1.0:
            reach = (x - 0.5, y - PORT_ROOM, x + 0.5, y)
        else:
            blocked.append(f"{name} off every edge")
            continue
        if any(reach[0] < b[2] and b[0] < reach[2] and reach[1] < b[3] and b[1] < reach[3] for b in boxes):
            blocked.append(name)
    checks.check("ports face open rows", not blocked,
                 f"{len(blocked)} pins with a macro within {PORT_ROOM:.0f} um" +
                 (f", such as {blocked[0]}" if blocked else ""))


def check_cells(checks, fp, design, sizes, kinds):
    die = fp["die"]
    l_area = die["width"] * die["height"] - (die["width"] - die["notch_x"]) * (die["height"] - die["notch_y"])
    core_area = polygon_area([(fp["core"]["x0"], fp["core"]["y0"]), (fp["core"]["x1"], fp["core"]["y0"]),
                              (fp["core"]["x1"], fp["core"]["notch_y"]),
                              (fp["core"]["notch_x"], fp["core"]["notch_y"]),
                              (fp["core"]["notch_x"], fp["core"]["y1"]), (fp["core"]["x0"], fp["core"]["y1"])])
    area = 0.0
    unplaced = []
    taps = {}
    cells = []
    in_notch = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if master not in sizes:
            raise KeyError(f"no LEF for {master}")
        w, h = sizes[master]
        if kinds.get(master) != "CORE SPACER":
            area += w * h
        if x is None:
            unplaced.append(name)
            continue
        if master in MACROS:
            continue
        if x + w > die["notch_x"] + 1e-6 and y + h > die["notch_y"] + 1e-6:
            in_notch.append(name)
        if kinds.get(master) == "CORE WELLTAP":
            taps.setdefault(round(y, 3), []).append(x + w / 2)
        else:
            cells.append((name, x + w / 2, round(y, 3)))
    checks.check("all placed", not unplaced, f"{len(unplaced)} unplaced")
    checks.check("no cells in the notch", not in_notch, ", ".join(in_notch[:3]) or "none")
    util = area / core_area
    checks.check("utilization over the L", UTILIZATION_RANGE[0] <= util <= UTILIZATION_RANGE[1],
                 f"{100 * util:.1f}% of {core_area:.0f} um2 (L {l_area:.0f} um2), sized at "
                 f"{100 * fp['utilization']:.0f}% from synthesis")

    for row in taps.values():
        row.sort()
    far = []
    for name, x, y in cells:
        row = taps.get(y, [])
        i = bisect.bisect_left(row, x)
        nearest = min([abs(row[j] - x) for j in (i - 1, i) if 0 <= j < len(row)], default=None)
        if nearest is None or nearest > TAP_REACH:
            far.append(name)
    checks.check("taps", not far, f"{len(far)} of {len(cells)} cells beyond {TAP_REACH:.0f} um of a tap in their row")


def check_scan(checks, design):
    components = design["components"]
    plain = [n for n, c in components.items() if re.match(r"DFFH", c[0])]
    scan = {n for n, c in components.items() if re.match(r"SDFH", c[0])}
    checks.check("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain ones left")

    drivers = {}
    net_driver = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y") or (pin == "L" and components[inst][0].startswith("TIELO")):
                drivers[(inst, pin)] = net
                net_driver[net] = (inst, pin)
            loads.setdefault(net, []).append((inst, pin))
    inputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("A",):
                inputs[inst] = net

    def source(net):
        """The driver behind any buffers and inverters that repair put on a net."""
        for _ in range(100):
            driver = net_driver.get(net)
            if driver is None or not re.match(r"(BUF|INV|CKINV|HB)", components[driver[0]][0]):
                return driver
            net = inputs.get(driver[0])
        return None

    si_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "SI" and inst in scan:
                si_net[inst] = net

    # Spare flops stay out of the chains while their inputs are tied.
    tied = {n for n in scan if n.startswith("spare_") and net_driver.get(si_net.get(n))
            and re.match(r"TIELO", components[net_driver[si_net[n]][0]][0])}
    scan = scan - tied
    own = [n for n in scan if source(si_net.get(n)) == (n, "QN")]
    if len(own) == len(scan):
        checks.check("scan chains", True, "not stitched yet: every SI holds its own flop's output")
        return

    ports = {net: [pin for inst, pin in conns if inst == "PIN"] for net, conns in design["nets"].items()}
    seen = set()
    chains = []
    for k in range(CHAINS):
        start = next((net for net, names in ports.items() if f"scan_in[{k}]" in names), None)
        length = 0
        net = start
        ended = False
        for _ in range(len(scan) + 1000):
            if net is None:
                break
            if f"scan_out[{k}]" in ports.get(net, []):
                ended = True
                break
            # the next SI behind this net, through any buffers and inverters on it
            nxt = None
            frontier = [net]
            visited = set()
            while frontier and nxt is None:
                here = frontier.pop(0)
                if here in visited:
                    continue
                visited.add(here)
                for inst, pin in loads.get(here, []):
                    if inst in scan and pin == "SI" and inst not in seen:
                        seen.add(inst)
                        length += 1
                        nxt = drivers.get((inst, "QN"))
                        break
                    if pin not in ("QN", "Q", "Y") and re.match(r"(BUF|INV|CKINV|HB)", components[inst][0]):
                        frontier.append(drivers.get((inst, "Y")))
                if nxt is None and any(f"scan_out[{k}]" in ports.get(n, []) for n in visited):
                    ended = True
                    break
            if ended:
                break
            net = nxt
        chains.append((k, length, ended))
    broken = [f"chain {k}" for k, _, ended in chains if not ended]
    checks.check("scan chains", not broken and seen == scan,
                 f"{len(chains)} chains, {sum(c[1] for c in chains)} flops on them of {len(scan)}"
                 + (f", {len(tied)} tied spare flops outside them" if tied else "")
                 + (", broken: " + ", ".join(broken) if broken else ""))


def check_settings(checks, settings, design):
    text = "\n".join(Path(p).read_text() for p in settings)
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", text)
    if not match:
        checks.check("signal layers", False, "no set_routing_layers -signal in the flow's settings")
    else:
        low, high = match.groups()
        checks.check("signal layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"{low} to {high}")
    supply = set(re.findall(r"add_pdn_stripe[^\n]*-layer\s+(M\d)", text))
    checks.check("supply mesh", set(SUPPLY_ONLY_LAYERS) <= supply and set(SUPPLY_ONLY_LAYERS) <= design["special_layers"],
                 f"straps on {', '.join(sorted(supply))}")
    signal_on_supply = design["net_layers"] & set(SUPPLY_ONLY_LAYERS)
    checks.check("M8 and M9 for supplies only", not signal_on_supply,
                 "no signal wire there" if not signal_on_supply else ", ".join(sorted(signal_on_supply)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the run")
    parser.add_argument("--def", dest="def_file", required=True, help="placed (or routed) DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that set layers")
    args = parser.parse_args()

    checks = Checks()
    try:
        fp = json.loads(Path(args.floorplan).read_text())
        sizes, kinds = read_lef(args.lef)
        design = read_def(args.def_file)
        if not design["components"]:
            raise ValueError(f"{args.def_file} holds no components")
        check_outline(checks, fp, design)
        check_macros(checks, fp, design, sizes)
        check_pins(checks, fp, design)
        check_port_room(checks, fp, design, sizes)
        check_cells(checks, fp, design, sizes, kinds)
        check_scan(checks, design)
        check_settings(checks, args.settings, design)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL check_floorplan could not run: {error}")
        return 1
    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
