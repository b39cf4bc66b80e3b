#!/usr/bin/env python3
"""Sort a routed block's hold buffers by path kind and binding mode and corner, and hold them to their targets."""

import argparse
import math
import statistics
import sys
from pathlib import Path

from gate import read_pending

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")
MACRO_KINDS = ("macro wd", "macro addr", "macro ce", "macro we")
KINDS = MACRO_KINDS + ("scan input", "register input", "other")
MACRO_PINS = {"wd_in": "macro wd", "addr_in": "macro addr", "ce_in": "macro ce", "we_in": "macro we"}
MAX_BUFFERS = 4000
MACRO_BUFFER_LIMIT = 300
UNCONSTRAINED = ("inf", "-inf", "infinity")
BINDINGS = ("SS func", "SS shift", "SS both", "FF func", "FF shift", "FF both", "unconstrained")
TIE_PS = 0.05


def time_value(text, where):
    if text.lower() in UNCONSTRAINED:
        return None
    try:
        value = float(text)
    except ValueError:
        raise SystemExit(f"hold_sort: {where}: '{text}' is no time")
    return None if abs(value) >= 1e20 else value


def read_session(path):
    """Buffers {name: (source, arrival by edge)} and loads {buffer: [load]} of one session's rows."""
    if not path.is_file():
        raise SystemExit(f"hold_sort: {path} is missing")
    buffers = {}
    loads = {}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{number}"
        if line.startswith("# buffers "):
            complete = int(line.split()[2]) == len(buffers)
            continue
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "buffer" and len(fields) == 7:
            name, source = fields[1], fields[2]
            buffers[name] = (source, [time_value(field, where) for field in fields[5:7]])
        elif fields[0] == "load" and len(fields) == 10:
            buffer, pin, kind, port, behind = fields[1:6]
            slacks = [time_value(field, where) for field in fields[6:8]]
            arrivals = [time_value(field, where) for field in fields[8:10]]
            loads.setdefault(buffer, []).append(
                {"pin": pin, "kind": end_kind(kind, port, behind), "logic": kind == "logic",
                 "slack": slacks, "arrival": arrivals})
        else:
            raise SystemExit(f"hold_sort: {where}: unparsed row")
    if not complete:
        raise SystemExit(f"hold_sort: {path} ends before its buffer count")
    return buffers, loads


def pin_class(kind, port):
    if kind == "macro":
        return MACRO_PINS.get(port.split("[")[0], "other")
    if kind == "register":
        return "scan input" if port == "SI" else "register input"
    if kind == "clock_gate":
        return "register input"
    if kind == "port":
        return "output port"
    return "several kinds"


def end_kind(kind, port, behind):
    """Path kind of one load; a logic load takes the kind of the endpoints behind it when they share one."""
    if kind != "logic":
        return pin_class(kind, port)
    kinds = set()
    for endpoint in behind.split(","):
        if endpoint in ("", "-"):
            continue
        endpoint_kind, _, endpoint_port = endpoint.partition(":")
        kinds.add(pin_class(endpoint_kind, endpoint_port))
    return kinds.pop() if len(kinds) == 1 else "several kinds"


def build_chains(buffers):
    """Chains as {root: [(buffer, depth)]}; a chain starts where a hold buffer is fed by anything else."""
    children = {}
    for name, (source, _) in buffers.items():
        if source in buffers:
            children.setdefault(source, []).append(name)
    chains = {}
    for name, (source, _) in buffers.items():
        if source in buffers:
            continue
        members = []
        stack = [(name, 1)]
        while stack:
            buffer, depth = stack.pop()
            members.append((buffer, depth))
            stack.extend((child, depth + 1) for child in children.get(buffer, []))
        chains[name] = members
    placed = sum(len(members) for members in chains.values())
    if placed != len(buffers):
        raise SystemExit(f"hold_sort: {len(buffers) - placed} hold buffers sit in loops of hold buffers")
    return chains


def chain_timing(members, root_arrival, loads):
    """Least slack at the chain's ends, and the slack, delay and depth at the end that is worst without the chain."""
    worst = None
    bare = None
    for buffer, depth in members:
        for load in loads.get(buffer, []):
            for edge in (0, 1):
                slack = load["slack"][edge]
                if slack is None:
                    continue
                worst = slack if worst is None else min(worst, slack)
                if load["arrival"][edge] is None or root_arrival[edge] is None:
                    continue
                delay = load["arrival"][edge] - root_arrival[edge]
                if bare is None or slack - delay < bare[0]:
                    bare = (slack - delay, delay, depth)
    return worst, bare


def binding_of(slacks):
    """Corner and mode of the least slack, with both modes named where they tie."""
    if not slacks:
        return "unconstrained"
    least = min(slacks, key=slacks.get)
    mode, corner = least.split("_")
    other = ("shift" if mode == "func" else "func") + "_" + corner
    if other in slacks and slacks[other] - slacks[least] <= TIE_PS:
        mode = "both"
    return f"{corner} {mode}"


def buffers_needed(bare, target):
    """Buffers of the chain's own mean delay that bring its slack without it up to target."""
    slack, delay, depth = bare
    if slack >= target:
        return 0
    per_buffer = delay / depth
    return math.ceil((target - slack) / per_buffer) if per_buffer > 0 else depth


def simple_table(header, rows):
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(table):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder of the four sessions' rows")
    parser.add_argument("--final", required=True, help="final folder of the routed block")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--margin", type=float, default=15.0,
                        help="second slack aim in ps for the buffers needed, the routed repair's")
    args = parser.parse_args()

    final = Path(args.final)
    sessions = {name: read_session(Path(args.sessions) / f"{name}.tsv") for name in SESSIONS}
    buffers = sessions[SESSIONS[0]][0]
    for name, (session_buffers, _) in sessions.items():
        if session_buffers.keys() != buffers.keys():
            raise SystemExit(f"hold_sort: {name} times other hold buffers than {SESSIONS[0]}")
    chains = build_chains(buffers)

    # kind from the first session's loads, which every session shares
    first_loads = sessions[SESSIONS[0]][1]
    counts = {kind: dict.fromkeys(BINDINGS, 0) for kind in KINDS}
    figures = {kind: {"chains": 0, "buffers": 0, "slack": [], "bare": [], "idle": 0, "needed": 0,
                      "needed_margin": 0, "logic": 0} for kind in KINDS}
    others = {"output port": 0, "several kinds": 0}
    for root, members in chains.items():
        ends = [load for buffer, _ in members for load in first_loads.get(buffer, [])]
        kinds = {load["kind"] for load in ends}
        kind = next(iter(kinds)) if len(kinds) == 1 else "several kinds"
        if kind not in KINDS:
            others[kind] += len(members)
            kind = "other"
        timing = {}
        for name, (session_buffers, loads) in sessions.items():
            worst, bare = chain_timing(members, session_buffers[root][1], loads)
            if worst is not None:
                timing[name] = (worst, bare)
        binding = binding_of({name: slack for name, (slack, _) in timing.items()})
        counts[kind][binding] += len(members)
        entry = figures[kind]
        entry["chains"] += 1
        entry["buffers"] += len(members)
        if kind != "other" and all(load["logic"] for load in ends):
            entry["logic"] += len(members)
        if binding == "unconstrained":
            continue
        worst, bare = min(timing.values(), key=lambda value: value[0])
        entry["slack"].append(worst)
        if bare is None:
            continue
        entry["bare"].append(bare[0])
        entry["idle"] += bare[0] >= 0
        entry["needed"] += buffers_needed(bare, 0)
        entry["needed_margin"] += buffers_needed(bare, args.margin)

    # counts by path kind and binding mode and corner
    columns = [column for column in BINDINGS
               if column != "unconstrained" or any(counts[kind][column] for kind in KINDS)]
    rows = []
    for kind in KINDS:
        rows.append([kind] + [f"{counts[kind][column]:,}" for column in columns]
                    + [f"{figures[kind]['buffers']:,}"])
    rows.append(["total"] + [f"{sum(counts[kind][column] for kind in KINDS):,}" for column in columns]
                + [f"{len(buffers):,}"])
    binding_table = simple_table(["path kind"] + columns + ["total"], rows)

    # slack with and without the chains, at the binding mode and corner
    rows = []
    for kind in KINDS:
        entry = figures[kind]
        rows.append([kind, f"{entry['chains']:,}", f"{entry['buffers']:,}",
                     ps(min(entry["slack"], default=None)), ps(min(entry["bare"], default=None)),
                     ps(statistics.median(entry["bare"]) if entry["bare"] else None),
                     f"{entry['idle']:,}", f"{entry['needed']:,}", f"{entry['needed_margin']:,}"])
    rows.append(["total"] + [f"{sum(figures[kind][key] for kind in KINDS):,}" for key in ("chains", "buffers")]
                + ["", "", ""]
                + [f"{sum(figures[kind][key] for kind in KINDS):,}" for key in ("idle", "needed", "needed_margin")])
    header = ["path kind", "chains", "buffers", "worst slack", "worst without", "median without",
              "chains not needed", "needed for 0 ps", f"needed for {args.margin:g} ps"]
    slack_table = simple_table(header, rows)

    notes = [f"{figures[kind]['logic']:,} {kind}" for kind in KINDS if figures[kind]["logic"]]
    logic = f"Buffers that end at logic in front of pins of one kind: {', '.join(notes)}. " if notes else ""
    report = "\n\n".join([
        "Hold buffers by path kind and by the corner and mode where the hold slack at their chain's ends "
        f"is least (both: the two modes within {TIE_PS} ps of each other):",
        binding_table,
        "Hold slack in ps at the binding corner and mode, with the chain and without it (the slack less "
        "the chain's delay). A chain is not needed where its slack without it is positive, and the buffers "
        "needed are those of the chain's own mean delay that bring its slack to the given figure:",
        slack_table,
        logic + f"Other holds {others['output port']:,} buffers that end at output ports or at logic in front "
        f"of them alone, and {others['several kinds']:,} in chains whose loads, or the endpoints behind their "
        "logic loads, are of several kinds.",
    ])
    (final / "hold_sort.rst").write_text(report + "\n")
    print(report)
    print()

    # targets
    total = len(buffers)
    macro = sum(figures[kind]["buffers"] for kind in MACRO_KINDS)
    failed = False
    recorded = final / "hold_buffers.rpt"
    if recorded.is_file():
        first = recorded.read_text().split()
        if len(first) < 2 or first[0] != "hold_buffers" or not first[1].isdigit() or int(first[1]) != total:
            print(f"{'hold_buffers_count':26s} {'FAIL':10s} {recorded.name} gives {' '.join(first[:2])}, "
                  f"the sort {total:,}")
            failed = True
        else:
            print(f"{'hold_buffers_count':26s} {'pass':10s} {recorded.name} and the sort agree")
    pending = read_pending(args.pending)
    for key, passed, text in [
        ("hold_buffers", total <= MAX_BUFFERS, f"{total:,} hold buffers (at most {MAX_BUFFERS:,})"),
        ("hold_buffers_macro", macro < MACRO_BUFFER_LIMIT,
         f"{macro:,} hold buffers at macro inputs (fewer than {MACRO_BUFFER_LIMIT:,})"),
    ]:
        if passed and key in pending:
            verdict = "FAIL (listed in pending, but it passes: remove the row)"
            failed = True
        elif passed:
            verdict = "pass"
        elif key in pending:
            verdict = "pending"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{key:26s} {verdict:10s} {text}")
    print("hold_sort: FAIL" if failed else "hold_sort: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
