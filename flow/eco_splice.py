#!/usr/bin/env python3
"""Splice the ECO's routed nets into the database's DEF.

The routing session holds every net but the touched ones as special wires,
so its DEF gives only the touched nets' wires. This takes the DEF written
before routing, puts each touched net's routed entry from the routing
session in place of its unrouted one, and so too for the nets near the
ECO's cells that kept ordinary wires there, and writes the result. Every other
line stays as it was. The script fails where the two DEFs differ in their
cells, where a touched net is missing or left unrouted in the routed DEF,
or where that DEF defines a via that the base does not.
"""
import argparse
import re
import sys


def read_entries(path, section):
    """Entries of a DEF section, by name, as lists of lines."""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                break
            if current is None:
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = [line]
                    if stripped.endswith(";"):
                        entries[name] = current
                        current = None
                continue
            current.append(line)
            if stripped.endswith(";"):
                entries[name] = current
                current = None
    return entries


def via_names(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("VIAS "):
                inside = True
                continue
            if inside:
                if stripped.startswith("END VIAS"):
                    break
                if stripped.startswith("- "):
                    names.add(stripped.split()[1])
            elif stripped.startswith(("COMPONENTS ", "NETS ")):
                break
    return names


def count_line(path, keyword):
    with open(path) as handle:
        for line in handle:
            if line.startswith(keyword + " "):
                return int(line.split()[1])
    raise SystemExit(f"eco_splice: {path} has no {keyword} section")


ROUTED = re.compile(r"\+\s*(ROUTED|FIXED|COVER)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF written before routing")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the touched nets' names")
    parser.add_argument("--movable", required=True,
                        help="file of the nets that kept ordinary wires, which the router may have moved")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [name for name in open(args.nets).read().split("\n") if name]
    movable = [name for name in open(args.movable).read().split("\n") if name]
    failures = []
    for keyword in ("COMPONENTS", "PINS"):
        base_count, routed_count = count_line(args.base, keyword), count_line(args.routed, keyword)
        if base_count != routed_count:
            failures.append(f"{keyword}: {base_count} in the base, {routed_count} routed")

    routed = read_entries(args.routed, "NETS")
    new_vias = via_names(args.routed) - via_names(args.base)
    if new_vias:
        failures.append(f"the routed DEF defines vias that the base does not: {sorted(new_vias)[:5]}")
    replacement = {}
    unrouted = 0
    for name in touched:
        entry = routed.get(name)
        if entry is None:
            failures.append(f"touched net {name} is not among the routed DEF's nets")
            continue
        text = "".join(entry)
        if not ROUTED.search(text):
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry[0]))
            if pins >= 2:
                failures.append(f"touched net {name} has {pins} pins and no wires in the routed DEF")
            unrouted += 1
        replacement[name] = entry
    for name in movable:
        entry = routed.get(name)
        if entry is None or not ROUTED.search("".join(entry)):
            failures.append(f"net {name}, which kept its wires, has none in the routed DEF")
            continue
        replacement[name] = entry

    if failures:
        for failure in failures[:20]:
            print(f"FAIL eco_splice: {failure}")
        print(f"eco_splice: FAIL ({len(failures)} faults)")
        return 1

    replaced = 0
    inside = False
    skipping = False
    with open(args.base) as handle, open(args.out, "w") as out:
        for line in handle:
            stripped = line.strip()
            if not inside:
                out.write(line)
                if stripped.startswith("NETS "):
                    inside = True
                continue
            if skipping:
                if stripped.endswith(";"):
                    skipping = False
                continue
            if stripped.startswith("END NETS"):
                inside = False
                out.write(line)
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                if name in replacement:
                    out.writelines(replacement[name])
                    replaced += 1
                    if not stripped.endswith(";"):
                        skipping = True
                    continue
            out.write(line)
    if replaced != len(replacement):
        print(f"FAIL eco_splice: {replaced} of {len(replacement)} touched nets found in the base DEF")
        return 1
    print(f"eco_splice: {replaced} nets spliced: {len(touched)} routed ({unrouted} with fewer than two pins "
          f"and no wires), {len(movable)} that kept ordinary wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
