#!/usr/bin/env python3
"""Insertion delay and skew of the routed clock trees, from the final stage's reports."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "ring_clk")
CORNERS = ("SS", "FF")
TREE_LINE = re.compile(r"^(\S+) (registers|srams) sinks (\d+) insertion_ps (\S+) (\S+) skew_ps (\S+)$")


def read_tree(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = TREE_LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        clock, kind, sinks, first, last, skew = match.groups()
        figures[(clock, kind)] = (int(sinks), float(first), float(last), float(skew))
    return figures


def read_latency(path):
    """Each clock's rise latency and skew over all its sinks, as report_clock_latency gives them."""
    figures = {}
    clock = None
    edge = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("Clock "):
            clock = words[1]
            edge = None
        elif line.strip() in ("rise -> rise", "fall -> fall"):
            edge = words[0]
        elif words[-1:] == ["latency"] and len(words) == 3 and edge == "rise":
            figures.setdefault(clock, {})["latency"] = (float(words[0]), float(words[1]))
        elif words[-1:] == ["skew"] and len(words) == 2 and edge == "rise":
            figures.setdefault(clock, {})["skew"] = float(words[0])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="the final stage's folder")
    args = parser.parse_args()
    final = Path(args.final)
    failed = []
    try:
        tree = read_tree(final / "clock_tree.rpt")
        for clock in CLOCKS:
            if (clock, "registers") not in tree:
                failed.append(f"no register sinks of {clock} in clock_tree.rpt")
        if ("clk", "srams") not in tree:
            failed.append("no SRAM clock pins on clk in clock_tree.rpt")
        for (clock, kind), (sinks, first, last, skew) in sorted(tree.items()):
            print(f"{clock} {kind}: {sinks} sinks, late insertion {first:.1f} to {last:.1f} ps, "
                  f"spread {skew:.1f} ps (SS)")
        for corner in CORNERS:
            latency = read_latency(final / f"clock_latency_{corner}.rpt")
            for clock in CLOCKS:
                entry = latency.get(clock, {})
                if "latency" not in entry or "skew" not in entry:
                    failed.append(f"clock_latency_{corner}.rpt has no rise latency and skew for {clock}")
                    continue
                low, high = entry["latency"]
                print(f"{clock} {corner}: insertion {low:.1f} (early) to {high:.1f} (late) ps, "
                      f"skew {entry['skew']:.1f} ps over all sinks")
    except (OSError, ValueError) as error:
        failed.append(str(error))
    for reason in failed:
        print(f"FAIL clock_report: {reason}")
    print(f"clock_report: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
