#!/usr/bin/env python3
"""Build the restricted ASAP7 cell list from the installed Liberty and LEF."""

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

FAMILIES = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SEQ": "220123.lib",
    "SIMPLE": "211120.lib.gz",
}
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
MAX_AOI_INPUTS = 6

NAME = re.compile(r"^(?P<function>[A-Z0-9_]+?)(?P<drive>x[0-9A-Za-z]+)?_ASAP7_75t_(?P<flavour>L|R|SL)$")
HEADER = re.compile(r"^(\w+)\s*\((.*)\)$", re.S)
STATEMENT = re.compile(r'([^{};"]*(?:"[^"\\]*(?:\\.[^"\\]*)*"[^{};"]*)*)([{};])', re.S)
STRING = re.compile(r'("[^"\\]*(?:\\.[^"\\]*)*")', re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class LibertyError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def split_lines(text):
    """Split a run of simple attributes, which Liberty may end by a newline alone."""
    lines = []
    current = []
    depth = 0
    for piece in STRING.split(text):
        if piece.startswith('"'):
            current.append(piece)
            continue
        for character in piece:
            if character == "\n" and depth == 0:
                lines.append("".join(current))
                current = []
                continue
            depth += (character == "(") - (character == ")")
            current.append(character)
    lines.append("".join(current))
    return [line.strip() for line in lines if line.strip()]


def attribute(cell, stack, line):
    if cell is None:
        return
    key, _, value = line.partition(":")
    key = key.strip()
    value = value.strip().strip('"')
    if key == "clock_gating_integrated_cell" or (key == "is_clock_gating_cell" and value == "true"):
        cell["sequential"] = True
    elif key == "direction" and stack[-1][0] == "pin" and len(stack) == 3 and value == "input":
        cell["inputs"].add(stack[-1][1])


def parse_liberty(text, source):
    """Return {cell: (input pins, sequential)} for every cell group of a library."""
    cells = {}
    stack = []
    cell = None
    position = 0
    text = strip_comments(text)
    for match in STATEMENT.finditer(text):
        if match.start() != position and text[position:match.start()].strip():
            raise LibertyError(f"{source}: unparsed text at offset {position}")
        position = match.end()
        statements = split_lines(match.group(1).replace("\\\n", " "))
        mark = match.group(2)
        for line in statements[:-1] if mark == "{" else statements:
            attribute(cell, stack, line)
        body = statements[-1] if mark == "{" and statements else ""

        if mark == "{":
            header = HEADER.match(body)
            if not header:
                raise LibertyError(f"{source}: group header not understood: {body[:60]!r}")
            kind = header.group(1)
            name = header.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"inputs": set(), "sequential": False}
                cells[name] = cell
            elif cell is not None and kind in SEQUENTIAL_GROUPS:
                cell["sequential"] = True
            elif cell is not None and kind in ("bus", "bundle"):
                raise LibertyError(f"{source}: {kind} in cell {stack[1][1]} is not handled")
            continue

        if mark == "}":
            if not stack:
                raise LibertyError(f"{source}: unbalanced closing brace")
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None

    if stack:
        raise LibertyError(f"{source}: {len(stack)} groups left open at the end")
    if text[position:].strip():
        raise LibertyError(f"{source}: unparsed text at the end")
    if not cells:
        raise LibertyError(f"{source}: no cells found")
    return {name: (frozenset(c["inputs"]), c["sequential"]) for name, c in cells.items()}


def lef_masters(path):
    masters = set()
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                masters.add(words[1])
    if not masters:
        raise LibertyError(f"{path}: no MACRO found")
    return masters


def is_inverting_and_or(function):
    if function.startswith(("AOI", "OAI")):
        return True
    # compound forms such as A2O1A1I and O2A1O1I
    return re.fullmatch(r"(?:[AO]\d+)+I", function) is not None


def removal_reasons(name, inputs, sequential):
    parts = NAME.match(name)
    if not parts:
        raise LibertyError(f"cell name not understood: {name}")
    reasons = []
    if parts.group("drive") == "xp33":
        reasons.append("xp33")
    if is_inverting_and_or(parts.group("function")) and len(inputs) > MAX_AOI_INPUTS:
        reasons.append("wide_aoi")
    if parts.group("flavour") == "SL" and sequential:
        reasons.append("slvt_sequential")
    return reasons


def copy_and_parse(source, out):
    data = source.read_bytes()
    if source.suffix == ".gz":
        data = gzip.decompress(data)
    write_if_changed(out / source.name.removesuffix(".gz"), data)
    return parse_liberty(data.decode("ascii", errors="strict"), source.name)


def write_if_changed(path, data):
    if path.exists() and path.read_bytes() == data:
        return
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_bytes(data)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # liberty: every family, flavour and corner
    sources = [platform / "lib/NLDM" / f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{ending}"
               for flavour in FLAVOURS for corner in CORNERS for family, ending in FAMILIES.items()]
    for source in sources:
        if not source.is_file():
            raise LibertyError(f"missing Liberty file {source}")
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        parsed = dict(zip(sources, pool.map(copy_and_parse, sources, [out] * len(sources))))

    masters = {}
    for flavour, suffix in FLAVOURS.items():
        views = {}
        for corner in CORNERS:
            views[corner] = {}
            for source in sources:
                if f"_{flavour}_{corner}_" in source.name:
                    views[corner].update(parsed[source])
        reference = views[CORNERS[0]]
        for corner in CORNERS[1:]:
            if views[corner] != reference:
                differing = sorted(set(views[corner].items()) ^ set(reference.items()))
                raise LibertyError(f"{flavour}: corners {CORNERS[0]} and {corner} disagree on {differing[0][0]}")
        for name in reference:
            if not name.endswith(f"_ASAP7_75t_{suffix}"):
                raise LibertyError(f"{name} found in the {flavour} libraries")
        masters.update(reference)

    # physical-only cells (fill, tap, decap) of the cell LEFs
    for suffix in FLAVOURS.values():
        for name in lef_masters(platform / "lef" / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef"):
            masters.setdefault(name, (frozenset(), False))

    removed = {}
    allowed = []
    for name in sorted(masters):
        inputs, sequential = masters[name]
        reasons = removal_reasons(name, inputs, sequential)
        if reasons:
            removed[name] = reasons
        else:
            allowed.append(name)

    slvt_sequential = [n for n in masters if masters[n][1] and n.endswith("_SL")]
    if not slvt_sequential or not all("slvt_sequential" in removed[n] for n in slvt_sequential):
        raise LibertyError("no SLVT sequential cell found, or one was kept")

    write_if_changed(out / "dont_use.txt", "".join(f"{n}\n" for n in sorted(removed)).encode())
    write_if_changed(out / "allowed.txt", "".join(f"{n}\n" for n in allowed).encode())

    # counts
    print(f"masters {len(masters)}, removed {len(removed)}, allowed {len(allowed)}")
    for reason in ("xp33", "wide_aoi", "slvt_sequential"):
        print(f"  removed for {reason}: {sum(reason in r for r in removed.values())}")
    for flavour, suffix in FLAVOURS.items():
        total = sum(n.endswith(f"_{suffix}") for n in masters)
        gone = sum(n.endswith(f"_{suffix}") for n in removed)
        print(f"  {flavour}: {total} masters, {gone} removed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        sys.exit(1)
