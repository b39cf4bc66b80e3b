#!/usr/bin/env python3
"""Compare two abstract LEFs of the block: size, outline, pins, pin order and pin shapes."""

import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    outlines = sorted(set(re.findall(r"^\s*POLYGON ([^;]+);", body, re.M)))
    if not outlines:
        raise ValueError(f"{path}: no outline polygon")
    pins = []
    shapes = {}
    for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        rects = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, tuple(float(value) for value in words[1:5])))
        if not rects:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins.append(name)
        shapes[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(rects))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return {"name": macro.group(1), "size": size.groups(), "outline": outlines, "pins": pins, "shapes": shapes}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the earlier release's abstract")
    parser.add_argument("new", help="the abstract to hold to it")
    args = parser.parse_args()
    try:
        old = read_lef(args.reference)
        new = read_lef(args.new)
    except (OSError, ValueError) as error:
        print(f"lef_compare: FAIL, {error}")
        return 1

    failed = []
    for key in ("name", "size", "outline"):
        if old[key] != new[key]:
            failed.append(f"{key} differs: {old[key]} against {new[key]}")
    missing = sorted(set(old["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(old["pins"]))
    if missing:
        failed.append(f"{len(missing)} pins missing, such as {missing[0]}")
    if added:
        failed.append(f"{len(added)} pins added, such as {added[0]}")
    if not missing and not added and old["pins"] != new["pins"]:
        failed.append("pin order differs")
    moved = [name for name in old["pins"] if name in new["shapes"] and old["shapes"][name] != new["shapes"][name]]
    if moved:
        failed.append(f"{len(moved)} pins differ in direction, use, layer or shape, such as {moved[0]}")

    print(f"lef_compare: {len(new['pins'])} pins, size {' by '.join(new['size'])} um, "
          f"{len(new['outline'])} outline polygon(s)")
    for reason in failed:
        print(f"FAIL lef_compare: {reason}")
    print(f"lef_compare: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
