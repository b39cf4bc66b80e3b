#!/usr/bin/env python3
"""Give the block's abstract its L outline and its M8 and M9 supply pins."""

import argparse
import re
import sys
from pathlib import Path

# Signals route on M1 to M7, and only the mesh lies above, so those two
# layers are left open for the parent and carry the supply pins instead.
MESH_LAYERS = ("M8", "M9")
OPEN_LAYERS = MESH_LAYERS + ("Pad",)
SUPPLIES = ("VDD", "VSS")


class AbstractError(Exception):
    pass


def read_die(def_path):
    """Die outline (um) and the database units of the routed DEF."""
    units = None
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                break
            elif words and words[0] in ("COMPONENTS", "PINS"):
                raise AbstractError(f"{def_path}: no DIEAREA ahead of {words[0]}")
        else:
            raise AbstractError(f"{def_path}: no DIEAREA")
    if units is None:
        raise AbstractError(f"{def_path}: no UNITS ahead of DIEAREA")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return [(x / units, y / units) for x, y in points], units


def read_mesh(def_path, units):
    """{net: [(layer, x0, y0, x1, y1)]} of the mesh stripes, and any signal wire on the mesh layers."""
    stripes = {net: [] for net in SUPPLIES}
    signal_wires = 0
    section = None
    net = None
    layer_pattern = "|".join(MESH_LAYERS)
    wire = re.compile(rf"(?:ROUTED|NEW)\s+({layer_pattern})\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = wire.search(line)
                if match and net in stripes:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    half = int(width) / 2
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    # Special wires end flush with their points, so only the width widens them.
                    if y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    stripes[net].append((layer,) + tuple(value / units for value in box))
            elif section == "NETS":
                if re.search(rf"(?:ROUTED|NEW)\s+({layer_pattern})\b", line):
                    signal_wires += 1
    return stripes, signal_wires


def split_macro(text):
    """Lines of the LEF before the supply pins and the obstructions, those pins, and the rest."""
    lines = text.splitlines()
    pins = {}
    body = []
    obstruction = None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["PIN"] and len(words) == 2 and words[1] in SUPPLIES:
            end = index
            while lines[end].split() != ["END", words[1]]:
                end += 1
                if end == len(lines):
                    raise AbstractError(f"PIN {words[1]} has no END")
            pins[words[1]] = lines[index:end + 1]
            index = end + 1
            continue
        if words == ["OBS"]:
            end = index
            while lines[end].split() != ["END"]:
                end += 1
                if end == len(lines):
                    raise AbstractError("OBS has no END")
            obstruction = lines[index + 1:end]
            index = end + 1
            continue
        body.append(lines[index])
        index += 1
    return body, pins, obstruction


def obstruction_layers(lines):
    layers = []
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layers.append(words[1])
    return layers


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def supply_pin(net, old_lines, stripes):
    """The pin's own shapes on M9 and the mesh stripes on M8 and M9, without repeats."""
    use = "POWER" if net == "VDD" else "GROUND"
    shapes = set()
    layer = None
    for line in old_lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes.add((layer,) + tuple(round(float(v), 4) for v in words[1:5]))
    for stripe in stripes:
        shapes.add((stripe[0],) + tuple(round(v, 4) for v in stripe[1:]))
    missing = [layer for layer in MESH_LAYERS if not any(shape[0] == layer for shape in shapes)]
    if missing:
        raise AbstractError(f"{net} has no shape on {', '.join(missing)}")
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted({shape[0] for shape in shapes}, reverse=True):
        lines.append(f"      LAYER {layer} ;")
        for shape in sorted(s for s in shapes if s[0] == layer):
            lines.append("        RECT  " + " ".join(number(v) for v in shape[1:]) + " ;")
    lines += ["    END", f"  END {net}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as the final stage wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline, units = read_die(args.def_file)
    if len(outline) != 6:
        raise AbstractError(f"the die has {len(outline)} corners, the L has 6")
    stripes, signal_wires = read_mesh(args.def_file, units)
    if signal_wires:
        raise AbstractError(f"{signal_wires} signal wires on {' or '.join(MESH_LAYERS)}, "
                            "which the abstract leaves open")

    text = Path(args.lef).read_text()
    body, pins, obstruction = split_macro(text)
    if set(pins) != set(SUPPLIES):
        raise AbstractError(f"supply pins {sorted(pins)} in {args.lef}, expected {list(SUPPLIES)}")
    if obstruction is None:
        raise AbstractError(f"{args.lef} has no obstructions")
    layers = obstruction_layers(obstruction)
    for layer in ("M1", "M7"):
        if layer not in layers:
            raise AbstractError(f"{args.lef} has no obstruction on {layer}")

    macros = [line.split()[1] for line in body if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        raise AbstractError(f"{args.lef} holds {len(macros)} macros, expected one")
    end_macro = next(i for i, line in enumerate(body) if line.split() == ["END", macros[0]])
    polygon = " ".join(f"{number(x)} {number(y)}" for x, y in outline)
    lines = body[:end_macro]
    for net in SUPPLIES:
        lines += supply_pin(net, pins[net], stripes[net])
    lines.append("  OBS")
    for layer in layers:
        if layer in OPEN_LAYERS:
            continue
        lines += [f"    LAYER {layer} ;", f"     POLYGON {polygon} ;"]
    lines.append("  END")
    lines += body[end_macro:]
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = {net: len(stripes[net]) for net in SUPPLIES}
    print(f"abstract_lef: L outline on {len(layers) - len(set(layers) & set(OPEN_LAYERS))} layers, "
          f"mesh stripes VDD {counts['VDD']} VSS {counts['VSS']}, {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (AbstractError, OSError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        sys.exit(1)
