#!/usr/bin/env python3
"""Spare-cell groups of a routed DEF: where they stand, how far each site is from a spare of each kind, and their ties."""

import argparse
import os
import re
import sys
import traceback
from collections import Counter
from pathlib import Path

# Nothing here uses the linear-algebra library, so its threads would only spin.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np  # noqa: E402

REACH = 25.0
CLOCK_REACH = 50.0
CLOCKS = ("clk", "ring_clk")

# members per group, master function and the flavours allowed
COMBINATIONAL = ("L", "R", "SL")
KINDS = {
    "flop": (2, "SDFHx1", ("L", "R")),
    "nand": (2, "NAND2xp5", COMBINATIONAL),
    "nor": (2, "NOR2xp67", COMBINATIONAL),
    "inv": (2, "INVx1", COMBINATIONAL),
    "ao": (1, "AO22x1", COMBINATIONAL),
    "aoi": (1, "AOI21xp5", COMBINATIONAL),
    "oai": (1, "OAI21xp5", COMBINATIONAL),
    "xor": (1, "XOR2xp5", COMBINATIONAL),
    "buf": (2, "BUFx4", COMBINATIONAL),
    "delay": (1, "HB1xp67", COMBINATIONAL),
    "tie": (1, "TIELOx1", COMBINATIONAL),
}
REACH_KINDS = [kind for kind in KINDS if kind != "tie"]
MEMBER = re.compile(r"([a-z]+)(\d+)")
MASTER = re.compile(r"(?P<function>\w+?)_ASAP7_75t_(?P<flavour>L|R|SL)")

PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"ICG")
LANE = re.compile(r"gen_lane\[(\d+)\]\.u_lane\.")

# regions by register name, {lane} standing for each lane
REGIONS = (
    ("lane {lane} control", r"gen_lane\[{lane}\]\.u_lane\.state"),
    ("lane {lane} counts", r"gen_lane\[{lane}\]\.u_lane\.u_counts\."),
    ("configuration and ring", r"(u_config|u_ring)\."),
)
REGION_GROUPS = 2
SHOWN_FAILURES = 30


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Masters as {name: (width, height, {pin: (direction, use)})} and sites as {name: (width, height)}."""
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                masters[macro] = [0.0, 0.0, {}]
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if pin is None and macro is not None:
                    masters[macro][:2] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "PIN" and macro is not None and len(words) >= 2:
                pin = words[1]
                masters[macro][2][pin] = ["", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[macro][2][pin][0] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[macro][2][pin][1] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    if not masters or not sites:
        raise ReportError(f"no masters or no sites in {' '.join(str(p) for p in paths)}")
    return {name: (width, height, pins) for name, (width, height, pins) in masters.items()}, sites


def read_def(path):
    design = {"units": None, "rows": [], "components": {}, "nets": {}, "pin_net": {}}
    declared = {}
    counted = Counter()
    section = None
    statement = []
    net = None
    routing = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if section == "NETS" and routing:
                if line.rstrip().endswith(";"):
                    routing = False
                    net = None
                    counted["NETS"] += 1
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement or net is not None:
                    raise ReportError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = float(words[3])
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise ReportError(f"{path}:{number}: row not understood")
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "NETS"):
                    raise ReportError(f"{path}:{number}: END {words[1]} without its section")
                continue

            if section == "COMPONENTS":
                statement += words
                if words[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise ReportError(f"{path}:{number}: component not understood")
                name, master = statement[1], statement[2]
                counted["COMPONENTS"] += 1
                if not master.startswith(PHYSICAL_ONLY):
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER") and len(statement) > index + 5:
                            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                            break
                    design["components"][name] = (master, place)
                statement = []
            elif section == "NETS":
                if words[0] == "-":
                    if net is not None:
                        raise ReportError(f"{path}:{number}: net {net} not closed")
                    net = words[1]
                    design["nets"][net] = []
                    words = words[2:]
                elif net is None:
                    raise ReportError(f"{path}:{number}: net statement not understood")
                connections = design["nets"][net]
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise ReportError(f"{path}:{number}: connection of net {net} not understood")
                        connection = (words[index + 1], words[index + 2])
                        connections.append(connection)
                        design["pin_net"][connection] = net
                        index += 4
                    elif word == ";":
                        net = None
                        counted["NETS"] += 1
                        break
                    elif word.startswith("+"):
                        routing = not words[-1] == ";"
                        if not routing:
                            net = None
                            counted["NETS"] += 1
                        break
                    else:
                        raise ReportError(f"{path}:{number}: '{word}' in the connections of net {net}")
            elif section in ("PINS", "SPECIALNETS"):
                continue

    if section is not None:
        raise ReportError(f"{path}: section {section} not closed")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise ReportError(f"{path}: no {name} section")
        if declared[name] != counted[name]:
            raise ReportError(f"{path}: {name} declares {declared[name]} but {counted[name]} were read")
    if design["units"] is None or not design["rows"]:
        raise ReportError(f"{path}: no UNITS or no ROW")
    return design


def centre(design, masters, name):
    master, place = design["components"][name]
    if place is None:
        raise ReportError(f"{plain(name)} is not placed")
    if master not in masters:
        raise ReportError(f"master {master} of {plain(name)} is in no LEF")
    width, height, _ = masters[master]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return x / units + width / 2, y / units + height / 2


def read_spares(design, masters, problems):
    """Groups as {group: {member: instance}}, with names and masters held to the spare pattern."""
    groups = {}
    for name, (master, _) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        group, _, member = name[len("spare_"):].rpartition("_")
        match = MEMBER.fullmatch(member)
        if not group or not match or match.group(1) not in KINDS or int(match.group(2)) >= KINDS[match.group(1)][0]:
            problems.append(f"spare name not understood: {plain(name)}")
            continue
        kind = match.group(1)
        master_match = MASTER.fullmatch(master)
        if (not master_match or master_match.group("function") != KINDS[kind][1]
                or master_match.group("flavour") not in KINDS[kind][2]):
            problems.append(f"{name}: master {master} is not a {KINDS[kind][1]} of flavour {'/'.join(KINDS[kind][2])}")
        if master not in masters:
            raise ReportError(f"master {master} of {name} is in no LEF")
        groups.setdefault(group, {})[member] = name
    for group, members in sorted(groups.items()):
        missing = [f"{kind}{index}" for kind, (count, _, _) in KINDS.items() for index in range(count)
                   if f"{kind}{index}" not in members]
        if missing:
            problems.append(f"group {group} misses {', '.join(missing)}")
    return groups


def is_register(master, masters):
    pins = masters[master][2]
    return (not CLOCK_GATE.match(master) and pins.get("CLK", ("", ""))[1] == "CLOCK"
            and any(direction == "OUTPUT" for direction, _ in pins.values()))


def trace_clocks(design, masters):
    """{register: (clock, clock gate or None)} through repeaters and clock gates from each clock port."""
    registers = {}
    components = design["components"]
    for clock in CLOCKS:
        start = design["pin_net"].get(("PIN", clock))
        if start is None:
            raise ReportError(f"port {clock} drives no net")
        stack = [(start, None)]
        seen = set()
        while stack:
            net, branch = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]:
                if inst == "PIN" or inst not in components:
                    continue
                master = components[inst][0]
                if master not in masters:
                    raise ReportError(f"master {master} of {plain(inst)} is in no LEF")
                pins = masters[master][2]
                if pins.get(pin, ("",))[0] != "INPUT":
                    continue
                if CLOCK_GATE.match(master) and pin == "CLK":
                    stack.append((design["pin_net"].get((inst, "GCLK")), inst))
                elif is_register(master, masters) and pin == "CLK":
                    registers[inst] = (clock, branch)
                elif REPEATER.match(master):
                    outputs = [name for name, (direction, _) in pins.items() if direction == "OUTPUT"]
                    if len(outputs) == 1:
                        stack.append((design["pin_net"].get((inst, outputs[0])), branch))
    return registers


def site_centres(design, sites):
    units = design["units"]
    xs = []
    ys = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        if site not in sites:
            raise ReportError(f"site {site} is in no LEF")
        width, height = sites[site]
        column = x / units + width / 2 + np.arange(across) * (step_x / units)
        row = y / units + height / 2 + np.arange(up) * (step_y / units)
        grid_x, grid_y = np.meshgrid(column, row)
        xs.append(grid_x.ravel())
        ys.append(grid_y.ravel())
    return np.concatenate(xs), np.concatenate(ys)


def nearest_distance(xs, ys, points):
    """Distance from each site to the nearest point."""
    best = np.full(xs.shape, np.inf)
    work = np.empty_like(xs)
    other = np.empty_like(xs)
    for px, py in points:
        np.subtract(xs, px, out=work)
        np.multiply(work, work, out=work)
        np.subtract(ys, py, out=other)
        np.multiply(other, other, out=other)
        np.add(work, other, out=work)
        np.minimum(best, work, out=best)
    return np.sqrt(best)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if isinstance(cell, (int, float)) or str(cell).replace(".", "").isdigit()
                 else str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def check_ties(design, masters, groups, eco, problems):
    """Unused and used spares, held to their group's tie net."""
    tie_nets = {}
    for group, members in groups.items():
        tie = members.get("tie0")
        if tie is None:
            continue
        outputs = [pin for pin, (direction, _) in masters[design["components"][tie][0]][2].items()
                   if direction == "OUTPUT"]
        net = design["pin_net"].get((tie, outputs[0])) if len(outputs) == 1 else None
        if net is None:
            problems.append(f"group {group}: {tie} drives no net")
        else:
            tie_nets[net] = group

    unused = 0
    used = []
    for group, members in sorted(groups.items()):
        own = next((net for net, owner in tie_nets.items() if owner == group), None)
        for member, inst in sorted(members.items()):
            if member == "tie0":
                continue
            pins = masters[design["components"][inst][0]][2]
            inputs = sorted(pin for pin, (direction, use) in pins.items()
                            if direction == "INPUT" and use not in ("POWER", "GROUND"))
            outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "OUTPUT")
            nets = {pin: design["pin_net"].get((inst, pin)) for pin in inputs + outputs}
            tied = [pin for pin in inputs if nets[pin] in tie_nets]
            open_inputs = [pin for pin in inputs if nets[pin] is None]
            driven = [pin for pin in outputs if nets[pin] is not None and len(design["nets"][nets[pin]]) > 1]
            if open_inputs:
                problems.append(f"{inst}: input {', '.join(open_inputs)} on no net")
            elif len(tied) == len(inputs):
                foreign = [pin for pin in inputs if nets[pin] != own]
                if foreign:
                    problems.append(f"{inst}: input {', '.join(foreign)} off its own tie net "
                                    f"({', '.join(plain(nets[pin]) for pin in foreign)})")
                elif driven:
                    problems.append(f"{inst}: tied, yet its output {', '.join(driven)} drives "
                                    f"{plain(nets[driven[0]])}")
                else:
                    unused += 1
            elif tied:
                problems.append(f"{inst}: inputs {', '.join(tied)} tied and "
                                f"{', '.join(pin for pin in inputs if pin not in tied)} on logic")
            else:
                used.append((inst, design["components"][inst][0], nets))
                if not eco:
                    problems.append(f"{inst}: in use in a layout that should hold every spare tied (--eco for an ECO)")
                elif not driven:
                    problems.append(f"{inst}: in use, yet its output drives nothing")
    return unused, used


def report(args):
    problems = []
    detail = []
    summary = []
    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    groups = read_spares(design, masters, problems)
    if not groups:
        raise ReportError(f"no spare cell in {args.def_file}")
    spare_names = {inst for members in groups.values() for inst in members.values()}

    # groups and their contents
    group_centre = {}
    cell_centre = {}
    for group, members in groups.items():
        for inst in members.values():
            cell_centre[inst] = centre(design, masters, inst)
        points = np.array([cell_centre[inst] for inst in members.values()])
        group_centre[group] = points.mean(axis=0)
    names = sorted(groups)
    detail.append(f"spare cells of {args.def_file}")
    detail.append(f"groups {len(groups)}, spare cells {len(spare_names)}")
    detail.append("")
    detail.append("groups (place is the mean of the cells' centres in um, contents by kind with count and flavour)")
    detail.append("  masters: " + ", ".join(f"{kind} {function}" for kind, (_, function, _) in KINDS.items()))
    rows = []
    for group in names:
        contents = []
        for kind in KINDS:
            flavours = sorted({components[inst][0].rsplit("_", 1)[-1]
                               for member, inst in groups[group].items() if MEMBER.fullmatch(member).group(1) == kind})
            count = sum(1 for member in groups[group] if MEMBER.fullmatch(member).group(1) == kind)
            contents.append(f"{kind} {count} {'/'.join(flavours) or '-'}")
        x, y = group_centre[group]
        rows.append((group, f"{x:.2f}", f"{y:.2f}", len(groups[group]), ", ".join(contents)))
    detail += table(("group", "x", "y", "cells", "contents"), rows)

    # nearest registers by clock and by gated branch
    registers = trace_clocks(design, masters)
    registers = {inst: owner for inst, owner in registers.items() if inst not in spare_names}
    every_register = [inst for inst, (master, _) in components.items()
                      if inst not in spare_names and master in masters and is_register(master, masters)]
    untraced = [inst for inst in every_register if inst not in registers]
    register_names = sorted(registers)
    register_points = np.array([centre(design, masters, inst) for inst in register_names]).reshape(-1, 2)
    centres = np.array([group_centre[group] for group in names])
    distances = np.hypot(centres[:, None, 0] - register_points[None, :, 0],
                         centres[:, None, 1] - register_points[None, :, 1])
    clock_of = np.array([registers[inst][0] for inst in register_names])
    branch_of = np.array([registers[inst][1] or "" for inst in register_names])
    branches = sorted(set(branch_of) - {""})
    detail.append("")
    detail.append(f"nearest register of each clock within {CLOCK_REACH:g} um of the group's place "
                  f"({', '.join(f'{clock} {int((clock_of == clock).sum())}' for clock in CLOCKS)} registers, "
                  f"{len(untraced)} on neither clock)")
    rows = []
    for row, group in enumerate(names):
        cells = [group]
        for clock in CLOCKS:
            masked = np.where(clock_of == clock, distances[row], np.inf)
            nearest = int(np.argmin(masked)) if masked.size else 0
            if masked.size and masked[nearest] <= CLOCK_REACH:
                cells.append(f"{masked[nearest]:.1f} {plain(register_names[nearest])}")
            else:
                cells.append("-")
        rows.append(tuple(cells))
    detail += table(("group",) + CLOCKS, rows)
    detail.append("")
    detail.append(f"nearest register of each gated branch within {CLOCK_REACH:g} um "
                  f"({len(branches)} clock gates with registers behind them)")
    rows = []
    for row, group in enumerate(names):
        found = []
        for branch in branches:
            masked = np.where(branch_of == branch, distances[row], np.inf)
            nearest = int(np.argmin(masked))
            if masked[nearest] <= CLOCK_REACH:
                found.append((masked[nearest], branch, register_names[nearest]))
        for distance, branch, register in sorted(found):
            rows.append((group, plain(branch), registers[register][0], f"{distance:.1f}", plain(register)))
        if not found:
            rows.append((group, "-", "", "", ""))
    detail += table(("group", "clock gate", "clock", "um", "register"), rows)

    # reach from every site
    xs, ys = site_centres(design, sites)
    summary.append("")
    summary.append(f"reach: worst of {xs.size} standard-cell sites to the nearest spare of each kind "
                   f"(limit {args.reach:g} um)")
    rows = []
    for kind in REACH_KINDS:
        cells = sorted(inst for group in names for member, inst in groups[group].items()
                       if MEMBER.fullmatch(member).group(1) == kind)
        if not cells:
            problems.append(f"no spare of kind {kind}")
            continue
        points = np.array([cell_centre[inst] for inst in cells])
        distance = nearest_distance(xs, ys, points)
        worst = int(np.argmax(distance))
        nearest = int(np.argmin(np.hypot(points[:, 0] - xs[worst], points[:, 1] - ys[worst])))
        verdict = "pass" if distance[worst] <= args.reach else "FAIL"
        rows.append((kind, f"{distance[worst]:.2f}", f"{xs[worst]:.3f}", f"{ys[worst]:.3f}",
                     plain(cells[nearest]), verdict))
        if verdict == "FAIL":
            problems.append(f"{kind}: the site at ({xs[worst]:.3f}, {ys[worst]:.3f}) is {distance[worst]:.2f} um "
                            f"from the nearest {kind} spare (reach {args.reach:g} um)")
    summary += table(("kind", "worst um", "site x", "site y", "nearest spare", ""), rows)

    # regions that need two groups near them
    lanes = sorted({int(match.group(1)) for match in map(LANE.match, map(plain, components)) if match})
    if not lanes:
        problems.append("no lane found by its instance names, so the lane regions cannot be checked")
    regions = []
    for title, pattern in REGIONS:
        for lane in (lanes if "{lane}" in pattern else [None]):
            regions.append((title.format(lane=lane), re.compile(pattern.format(lane=lane))))
    summary.append("")
    summary.append(f"regions: groups within {args.reach:g} um of the centroid of the region's registers "
                   f"(at least {REGION_GROUPS})")
    rows = []
    for title, pattern in regions:
        members = [inst for inst in every_register if pattern.match(plain(inst))]
        if not members:
            problems.append(f"region {title}: no register matches {pattern.pattern}")
            rows.append((title, 0, "-", "-", 0, "", "FAIL"))
            continue
        x, y = np.mean([centre(design, masters, inst) for inst in members], axis=0)
        near = sorted((float(np.hypot(*(group_centre[group] - (x, y)))), group) for group in names)
        within = [(distance, group) for distance, group in near if distance <= args.reach]
        verdict = "pass" if len(within) >= REGION_GROUPS else "FAIL"
        if verdict == "FAIL":
            problems.append(f"region {title}: {len(within)} of the {REGION_GROUPS} groups needed within "
                            f"{args.reach:g} um of ({x:.1f}, {y:.1f})")
        listed = ", ".join(f"{group} {distance:.1f}" for distance, group in near[:max(3, len(within))])
        rows.append((title, len(members), f"{x:.1f}", f"{y:.1f}", len(within), listed, verdict))
    summary += table(("region", "registers", "x", "y", "groups", "nearest groups (um)", ""), rows)

    # tie-offs and reused spares
    unused, used = check_ties(design, masters, groups, args.eco, problems)
    summary.append("")
    summary.append(f"ties: {unused} spares unused and tied, {len(used)} in use"
                   + (" (ECO layout)" if args.eco else ""))
    if used:
        rows = [(plain(inst), master, " ".join(f"{pin}={plain(net) if net else '-'}" for pin, net in nets.items()))
                for inst, master, nets in used]
        summary += table(("spare in use", "master", "pins and nets"), rows)

    if untraced:
        detail.append("")
        detail.append(f"registers on neither clock tree: {len(untraced)} (first {plain(sorted(untraced)[0])})")
    return detail, summary, problems, len(groups), len(spare_names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--reach", type=float, default=REACH, help="largest distance from a site to a spare of each kind (um)")
    parser.add_argument("--eco", action="store_true", help="ECO layout: spares may be in use")
    parser.add_argument("-o", "--output", help="report file")
    args = parser.parse_args()

    try:
        detail, summary, problems, group_count, cell_count = report(args)
    except Exception as error:
        if not isinstance(error, (ReportError, OSError, ValueError)):
            traceback.print_exc()
        line = f"spare_report: FAIL could not run: {error}"
        if args.output:
            Path(args.output).write_text(line + "\n")
        print(line)
        return 1

    summary.append("")
    failures = [f"FAIL {problem}" for problem in problems]
    verdict = "FAIL" if problems else "PASS"
    last = (f"spare_report: {verdict} {group_count} groups, {cell_count} spare cells"
            + (f", {len(problems)} problem{'s' if len(problems) > 1 else ''}" if problems else ""))
    if args.output:
        Path(args.output).write_text("\n".join(detail + summary + failures + [last]) + "\n")
        if len(failures) > SHOWN_FAILURES:
            failures = failures[:SHOWN_FAILURES] + [f"FAIL and {len(problems) - SHOWN_FAILURES} more in {args.output}"]
        print("\n".join(summary + failures + [last]).lstrip("\n"))
    else:
        print("\n".join(detail + summary + failures + [last]))
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
