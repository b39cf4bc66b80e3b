#!/usr/bin/env python3
"""Place the frozen L outline, the macro slots and the pins for the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Macro origins step on 2.16 um in y, the least common multiple of the row
# height and the M4 track pitch, so that every macro pin lands on a track.
MACRO_Y_GRID = 2.16
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
PIN_LENGTH, PIN_WIDTH = 0.24, 0.024

# Macro widths are no whole number of sites, so two strips side by side
# would leave a sliver under the wide-metal spacing between their edges.
# Each strip keeps this much clear on its east side.
STRIP_GAP = 0.2

# The router takes the notch for an obstruction, and a pin that ends on it
# is held to the wide-metal spacing (72 nm), so pins on the notch edges stop
# this far short of it.
NOTCH_PIN_GAP = 0.08

ASPECT = 1.3
NOTCH = 0.4
UTILIZATION = 0.62
CORE_MARGIN = 1.08

# The outline was frozen with the RTL. These are the die and notch that 62%
# starting utilization gave for the frozen netlist; the derivation stays in
# the specification, and the script now only reports what the netlist would
# have given.
FROZEN_DIE_WIDTH = 333.396
FROZEN_DIE_HEIGHT = 256.5
FROZEN_NOTCH_X = 200.016
FROZEN_NOTCH_Y = 153.9
WEST_STRIP = 16.0
SOUTH_STRIP = 16.0
CHANNEL_MIN = 16.0
BAND_MAX = 16.0
BAND_MIN = 8.0
LANE_CORE_MIN = 30.0

SMALL = "fakeram_256x64"
BIG = "fakeram7_256x256"

# ports by edge
REQUEST_PORTS = ["req_valid", "req_ready", "req_mode", "req_addr", "req_size", "req_symbol",
                 "rsp_valid", "rsp_ready", "rsp_symbol"]
BITSTREAM_PORTS = ["bs_in_valid", "bs_in_ready", "bs_in_last", "bs_in_bytes", "bs_in_data",
                   "bs_out_valid", "bs_out_ready", "bs_out_last", "bs_out_bytes", "bs_out_data"]
CONTEXT_PORTS = ["ctx_in_valid", "ctx_in_ready", "ctx_in_data",
                 "ctx_out_valid", "ctx_out_ready", "ctx_out_last", "ctx_out_data"]
SOUTH_WEST_PORTS = ["ring_clk", "ring_rst_n", "ring_in", "ring_shift", "ring_update", "ring_out",
                    "scan_in", "scan_out"]
SOUTH_CENTRE_PORTS = ["clk", "rst_n", "scan_en"]
LANE_WIDTHS = {"req_valid": 1, "req_ready": 1, "req_mode": 3, "req_addr": 13, "req_size": 4,
               "req_symbol": 5, "rsp_valid": 1, "rsp_ready": 1, "rsp_symbol": 5,
               "bs_in_valid": 1, "bs_in_ready": 1, "bs_in_data": 64, "bs_in_last": 1,
               "bs_in_bytes": 3, "bs_out_valid": 1, "bs_out_ready": 1, "bs_out_data": 64,
               "bs_out_last": 1, "bs_out_bytes": 3}


class FloorplanError(Exception):
    pass


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


def on_track(value, pitch, offset):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_netlist(path, top):
    ports = {}
    instances = []
    in_top = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module"):
                in_top = re.match(rf"module\s+{top}\b", line) is not None
                continue
            if not in_top:
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not ports:
        raise FloorplanError(f"{path}: no ports of module {top}")
    return ports, instances


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def cell_area(instances, sizes):
    area = 0.0
    swap = 0.0
    missing = set()
    for master, _ in instances:
        if master in (SMALL, BIG):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
        twin = scan_twin(master)
        if twin in sizes:
            swap += (sizes[twin][0] - width) * height
    if missing:
        raise FloorplanError("no LEF size for " + ", ".join(sorted(missing)))
    return area, swap


class Strip:
    """Two macro columns whose pin edges face a central band."""

    def __init__(self, name, macro, roles_west, roles_east, band):
        self.name = name
        self.macro = macro
        self.roles_west = roles_west
        self.roles_east = roles_east
        self.band = band

    def width(self, sizes):
        return snap(2 * sizes[self.macro][0] + self.band + STRIP_GAP, SITE_WIDTH, up=True)

    def place(self, x, anchor, y_limit, sizes):
        width, height = sizes[self.macro]
        step = snap(height, MACRO_Y_GRID, up=True)
        slots = []
        for column, roles, orient in ((0, self.roles_west, "MY"), (1, self.roles_east, "R0")):
            column_x = snap(x + column * (width + self.band), SITE_WIDTH)
            for level, role in enumerate(roles):
                if anchor == "south":
                    y = snap(y_limit, MACRO_Y_GRID, up=True) + level * step
                else:
                    y = snap(y_limit - height, MACRO_Y_GRID) - level * step
                slots.append({"role": role, "master": self.macro, "x": column_x, "y": round(y, 3),
                              "width": width, "height": height, "orient": orient,
                              "strip": self.name})
        return slots


def bank_strip(name, lane, bank, extra, band):
    """Level 0 stands at the die edge, so the bank takes the levels next to the
    open end of the band and the count and above-row macros the far one."""
    west = [f"lane {lane} cdf {bank} 0", f"lane {lane} cdf {bank} 1"]
    east = [f"lane {lane} cdf {bank} 2", f"lane {lane} cdf {bank} 3"]
    if extra:
        west.insert(0, f"lane {lane} count")
        east.insert(0, f"lane {lane} above")
    return Strip(name, SMALL, west, east, band)


def extent(slots):
    return (min(s["x"] for s in slots), min(s["y"] for s in slots),
            max(s["x"] + s["width"] for s in slots), max(s["y"] + s["height"] for s in slots))


def derive_outline(area, utilization):
    """The outline that the utilization gives for an area, as sized before the freeze."""
    l_area = area / utilization
    height = math.sqrt(l_area / (ASPECT * (1 - NOTCH * NOTCH)))
    die_w = snap(ASPECT * height, SITE_WIDTH, up=True)
    die_h = snap(height, ROW_HEIGHT, up=True)
    return {"width": die_w, "height": die_h, "notch_x": snap((1 - NOTCH) * die_w, SITE_WIDTH),
            "notch_y": snap((1 - NOTCH) * die_h, ROW_HEIGHT)}


def plan(cells, swap, lanes, sizes, utilization):
    if lanes != 4:
        raise FloorplanError(f"the strip plan is written for four lanes, the netlist has {lanes}")
    macro_area = lanes * 10 * sizes[SMALL][0] * sizes[SMALL][1] + 2 * sizes[BIG][0] * sizes[BIG][1]

    # outline
    die_w, die_h = FROZEN_DIE_WIDTH, FROZEN_DIE_HEIGHT
    notch_x, notch_y = FROZEN_NOTCH_X, FROZEN_NOTCH_Y
    derived = derive_outline(cells + swap + macro_area, utilization)
    m = CORE_MARGIN
    core = {"x0": m, "y0": m, "x1": round(die_w - m, 3), "y1": round(die_h - m, 3),
            "notch_x": round(notch_x - m, 3), "notch_y": round(notch_y - m, 3)}

    # stack heights against H, ahead of any placement
    step = snap(sizes[SMALL][1], MACRO_Y_GRID, up=True)
    tall = 2 * step + sizes[SMALL][1] + MACRO_Y_GRID
    short = step + sizes[SMALL][1] + MACRO_Y_GRID
    pair_height = SOUTH_STRIP + sizes[BIG][1] + MACRO_Y_GRID
    core_h = core["y1"] - core["y0"]
    band_h = core["notch_y"] - core["y0"]
    for name, need, have in (("lane 1 banks 0 and 1", tall + short + CHANNEL_MIN, core_h),
                             ("frame pair under lane 0 bank 0", pair_height + tall + CHANNEL_MIN, core_h),
                             ("three macros under the notch", tall + CHANNEL_MIN, band_h)):
        if need > have + 1e-6:
            raise FloorplanError(f"{name}: the stacks and a {CHANNEL_MIN:.0f} um channel need "
                                 f"{need:.1f} um and the core gives {have:.1f} um "
                                 f"(die {die_w:.1f} x {die_h:.1f} um)")

    # band width from what the south edge leaves
    small_w = sizes[SMALL][0]
    big_w = sizes[BIG][0]
    south_columns = 2 * 5 * small_w + 2 * big_w
    bands = 6
    core_w = core["x1"] - core["x0"]
    band = min(BAND_MAX, snap((core_w - WEST_STRIP - CHANNEL_MIN - south_columns) / bands, SITE_WIDTH))
    while True:
        if band < BAND_MIN:
            raise FloorplanError(
                f"the south edge needs {south_columns + WEST_STRIP + CHANNEL_MIN + bands * BAND_MIN:.1f} um "
                f"for lane 1, the frame pair and lanes 2 and 3, and the core is {core_w:.1f} um wide")
        lane1_south = bank_strip("lane 1 bank 0", 1, 0, True, band)
        pair = Strip("frame pair", BIG, ["frame 0"], ["frame 1"], band)
        # Under the notch each lane's taller bank 0 strip stands beneath its
        # own pins, and the shorter bank 1 strip to its west leaves more room
        # for the lane's logic next to the inner corner.
        east_group = [bank_strip("lane 2 bank 1", 2, 1, False, band),
                      bank_strip("lane 2 bank 0", 2, 0, True, band),
                      bank_strip("lane 3 bank 1", 3, 1, False, band),
                      bank_strip("lane 3 bank 0", 3, 0, True, band)]
        slot_a = core["x0"] + WEST_STRIP
        x_east = core["x1"] - sum(s.width(sizes) for s in east_group)
        x_pair = x_east - pair.width(sizes)
        channel = x_pair - (slot_a + lane1_south.width(sizes))
        if channel >= CHANNEL_MIN - 1e-6:
            break
        band = round(band - SITE_WIDTH, 3)

    # south row, lanes 2 and 3 flush with the east edge
    slots = lane1_south.place(slot_a, "south", core["y0"], sizes)
    # The frame pair stands on a strip of rows that holds the context port's
    # registers, so that no macro sits between those pins and their logic.
    slots += pair.place(x_pair, "south", core["y0"] + SOUTH_STRIP, sizes)
    for strip in east_group:
        slots += strip.place(x_east, "south", core["y0"], sizes)
        x_east += strip.width(sizes)

    # north row of the west part
    lane1_north = bank_strip("lane 1 bank 1", 1, 1, False, band)
    lane0_short = bank_strip("lane 0 bank 1", 0, 1, False, band)
    lane0_tall = bank_strip("lane 0 bank 0", 0, 0, True, band)
    x = slot_a
    for strip in (lane1_north, lane0_short, lane0_tall):
        slots += strip.place(x, "north", core["y1"], sizes)
        x += strip.width(sizes)
    lane0_core = core["notch_x"] - x
    if lane0_core < LANE_CORE_MIN:
        raise FloorplanError(f"lane 0 keeps {lane0_core:.1f} um beside the notch, {LANE_CORE_MIN} needed")

    strips = {}
    for slot in slots:
        strips.setdefault(slot["strip"], []).append(slot)
    check_stacks(strips, core)
    return {"die": {"width": die_w, "height": die_h, "notch_x": notch_x, "notch_y": notch_y},
            "derived_die": derived, "core": core, "band": band, "channel": round(channel, 3),
            "macros": slots, "strips": {k: extent(v) for k, v in strips.items()}}


def check_stacks(strips, core):
    """Every macro stack and the channel beside it must fit the height (south band: under the notch)."""
    boxes = list(strips.items())
    for name, slots in boxes:
        x0, y0, x1, y1 = extent(slots)
        top = core["y1"] if x1 <= core["notch_x"] + 1e-6 else core["notch_y"]
        if y0 < core["y0"] - 1e-6 or y1 > top + 1e-6:
            raise FloorplanError(f"{name}: the stack spans y {y0:.2f} to {y1:.2f} and the core "
                                 f"reaches {core['y0']:.2f} to {top:.2f}")
        if top - y1 > MACRO_Y_GRID + 1e-6 and top - y1 < CHANNEL_MIN:
            raise FloorplanError(f"{name}: {top - y1:.1f} um is left above the stack, "
                                 f"{CHANNEL_MIN} um needed")
    for index, (name_a, slots_a) in enumerate(boxes):
        ax0, ay0, ax1, ay1 = extent(slots_a)
        for name_b, slots_b in boxes[index + 1:]:
            bx0, by0, bx1, by1 = extent(slots_b)
            if ax0 >= bx1 - 1e-6 or bx0 >= ax1 - 1e-6:
                continue
            gap = max(by0 - ay1, ay0 - by1)
            if gap < CHANNEL_MIN - 1e-6:
                raise FloorplanError(
                    f"{name_a} and {name_b} share a column and leave {gap:.1f} um between them: "
                    f"the stacks ({ay1 - ay0:.1f} + {by1 - by0:.1f} um) and a {CHANNEL_MIN} um "
                    f"channel need {ay1 - ay0 + by1 - by0 + CHANNEL_MIN:.1f} um of a "
                    f"{core['y1'] - core['y0']:.1f} um core")


def bits(ports, name, lane=None):
    direction, width = ports[name]
    if lane is None:
        return [name] if width == 1 else [f"{name}[{i}]" for i in range(width - 1, -1, -1)]
    lane_width = LANE_WIDTHS[name]
    if width % lane_width:
        raise FloorplanError(f"port {name} is {width} bits, not a multiple of {lane_width}")
    return [f"{name}[{i}]" for i in range(lane_width * (lane + 1) - 1, lane_width * lane - 1, -1)]


def spread(names, start, end, pitch_max):
    """Centre the names on the stretch start..end at an even pitch of at most pitch_max."""
    length = end - start
    pitch = min(pitch_max, length / max(len(names), 1))
    first = start + (length - pitch * (len(names) - 1)) / 2
    return [(name, first + i * pitch) for i, name in enumerate(names)]


def place_pins(ports, lanes, fp):
    die = fp["die"]
    pins = []
    placed = set()

    # A pin's shape lies inside the die with one end on the edge, so the centre
    # is half a pin length in from the edge.
    inward = {"west": PIN_LENGTH / 2, "south": PIN_LENGTH / 2,
              "notch_vertical": -PIN_LENGTH / 2 - NOTCH_PIN_GAP,
              "notch_horizontal": -PIN_LENGTH / 2 - NOTCH_PIN_GAP}

    def add(entries, edge, layer, fixed):
        for name, along in entries:
            if edge in ("west", "notch_vertical"):
                y = on_track(along, M4_PITCH, M4_OFFSET)
                pins.append({"port": name, "layer": layer, "edge": edge, "x": round(fixed + inward[edge], 3),
                             "y": y, "width": PIN_LENGTH, "height": PIN_WIDTH})
            else:
                x = on_track(along, M5_PITCH, M5_OFFSET)
                pins.append({"port": name, "layer": layer, "edge": edge, "x": x,
                             "y": round(fixed + inward[edge], 3), "width": PIN_WIDTH, "height": PIN_LENGTH})
            placed.add(name)

    # request and result ports on the notch edges in lane order
    west_lanes = [0, 1]
    south_lanes = [n for n in range(lanes) if n not in west_lanes]
    edge_top, edge_bottom = die["height"] - 4.0, die["notch_y"] + 4.0
    share = (edge_top - edge_bottom) / len(west_lanes)
    for index, lane in enumerate(west_lanes):
        names = [b for port in REQUEST_PORTS for b in bits(ports, port, lane)]
        top = edge_top - index * share
        entries = spread(names, top - share, top, 0.48)
        entries = [(name, 2 * top - share - y) for name, y in entries]
        add(entries, "notch_vertical", "M4", die["notch_x"])
    edge_west, edge_east = die["notch_x"] + 4.0, die["width"] - 4.0
    share = (edge_east - edge_west) / len(south_lanes)
    for index, lane in enumerate(south_lanes):
        names = [b for port in REQUEST_PORTS for b in bits(ports, port, lane)]
        start = edge_west + index * share
        add(spread(names, start, start + share, 0.48), "notch_horizontal", "M5", die["notch_y"])

    # bitstream ports on the west edge, lane 0 at the north
    share = (die["height"] - 8.0) / lanes
    for lane in range(lanes):
        names = [b for port in BITSTREAM_PORTS for b in bits(ports, port, lane)]
        top = die["height"] - 4.0 - lane * share
        entries = spread(names, top - share, top, 0.48)
        entries = [(name, 2 * top - share - y) for name, y in entries]
        add(entries, "west", "M4", 0.0)

    # context, ring, clock and test ports in front of the lane 1 channel and
    # the strip of rows under the frame pair
    pair = fp["strips"]["frame pair"]
    lane1 = fp["strips"]["lane 1 bank 0"]
    names = [b for port in CONTEXT_PORTS for b in bits(ports, port)]
    centre = [b for port in SOUTH_CENTRE_PORTS for b in bits(ports, port)]
    half = len(names) // 2
    middle = (pair[0] + pair[2]) / 2
    add(spread(names[:half], pair[0], middle - 2.0, 0.48), "south", "M5", 0.0)
    add(spread(centre, middle - 2.0, middle + 2.0, 0.96), "south", "M5", 0.0)
    add(spread(names[half:], middle + 2.0, pair[2] - 1.0, 0.48), "south", "M5", 0.0)
    names = [b for port in SOUTH_WEST_PORTS for b in bits(ports, port)]
    add(spread(names, lane1[2] + 1.0, pair[0] - 1.0, 0.48), "south", "M5", 0.0)

    every = {b for port in ports for b in bits(ports, port, None)}
    if every - placed:
        raise FloorplanError("ports without a place: " + ", ".join(sorted(every - placed)[:8]))
    return pins


def tcl_list(values):
    return "{" + " ".join(f"{v:.3f}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_tcl(path, fp):
    die, core = fp["die"], fp["core"]
    w, h, nx, ny = die["width"], die["height"], die["notch_x"], die["notch_y"]
    lines = [f"# generated by flow/floorplan.py from {fp['netlist']}",
             f"set fp_die {tcl_list([0.0, 0.0, w, 0.0, w, ny, nx, ny, nx, h, 0.0, h])}",
             "set fp_core " + tcl_list([core["x0"], core["y0"], core["x1"], core["y0"], core["x1"],
                                       core["notch_y"], core["notch_x"], core["notch_y"],
                                       core["notch_x"], core["y1"], core["x0"], core["y1"]]),
             f"set fp_core_box {tcl_list([core['x0'], core['y0'], core['x1'], core['y1']])}",
             f"set fp_notch {tcl_list([nx, ny])}",
             "set fp_macros [dict create]"]
    for slot in fp["macros"]:
        lines.append(f"dict set fp_macros {{{slot['role']}}} "
                     f"{{{slot['x']:.3f} {slot['y']:.3f} {slot['orient']}}}")
    lines.append("set fp_pins {")
    for pin in fp["pins"]:
        lines.append(f"    {{{pin['port']} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f} "
                     f"{pin['width']:.3f} {pin['height']:.3f}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pyrrhotite_ec")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl and floorplan.json")
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        for macro in (SMALL, BIG):
            if macro not in sizes:
                raise FloorplanError(f"no LEF for {macro}")
        ports, instances = read_netlist(args.netlist, args.top)
        if "req_valid" not in ports:
            raise FloorplanError("the netlist has no req_valid port")
        lanes = ports["req_valid"][1]
        counts = {SMALL: 0, BIG: 0}
        for master, _ in instances:
            if master in counts:
                counts[master] += 1
        if counts != {SMALL: 10 * lanes, BIG: 2}:
            raise FloorplanError(f"expected {10 * lanes} {SMALL} and 2 {BIG}, found {counts}")
        cells, swap = cell_area(instances, sizes)
        fp = plan(cells, swap, lanes, sizes, args.utilization)
        fp["pins"] = place_pins(ports, lanes, fp)
    except FloorplanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1

    fp["netlist"] = args.netlist
    fp["lanes"] = lanes
    fp["cell_area"] = round(cells, 1)
    fp["scan_area"] = round(swap, 1)
    fp["utilization"] = args.utilization
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(out / "floorplan.tcl", fp)
    (out / "floorplan.json").write_text(json.dumps(fp, indent=1) + "\n")

    die = fp["die"]
    l_area = die["width"] * die["height"] - (die["width"] - die["notch_x"]) * (die["height"] - die["notch_y"])
    macro_area = sum(s["width"] * s["height"] for s in fp["macros"])
    print(f"floorplan: cells {cells:.0f} um2 (+{swap:.0f} scan), macros {macro_area:.0f} um2, "
          f"die {die['width']:.2f} x {die['height']:.2f} um, notch corner "
          f"({die['notch_x']:.2f}, {die['notch_y']:.2f}), L {l_area:.0f} um2, "
          f"band {fp['band']:.2f} um, lane 1 channel {fp['channel']:.2f} um, {len(fp['pins'])} pins")
    derived = fp["derived_die"]
    print(f"floorplan: outline frozen; {args.utilization:.0%} of this netlist would give "
          f"{derived['width']:.3f} x {derived['height']:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
