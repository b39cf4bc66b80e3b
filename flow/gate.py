#!/usr/bin/env python3
"""Hold the routed flow's results to the flow's bars, less what signoff/pending lists."""

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def number(pattern, text, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise SystemExit(f"gate: no {what} in the reports")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="folder of the final stage")
    parser.add_argument("--drc", required=True, help="router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    final = Path(args.final)
    for name in ("gate.rpt", "timing.rpt", "check_setup.rpt", "final.log"):
        if not (final / name).is_file():
            raise SystemExit(f"gate: {final / name} is missing")
    if not Path(args.drc).is_file():
        raise SystemExit(f"gate: {args.drc} is missing")

    figures = {}
    for line in (final / "gate.rpt").read_text().splitlines():
        words = line.split()
        figures[words[0]] = (int(words[1]), " ".join(words[2:]))
    for key in ("illegal_macros", "unconnected_supply_nets", "unconnected_supply_pins", "unrouted_nets"):
        if key not in figures:
            raise SystemExit(f"gate: no {key} in gate.rpt")

    timing = (final / "timing.rpt").read_text()
    setup = number(r"^worst slack max (\S+)", timing, "setup slack")
    hold = number(r"^worst slack min (\S+)", timing, "hold slack")
    # A warning lists its pins on the lines below it. The clock pins of spare
    # flops are tied low, so those alone make no unclocked register.
    check_setup = []
    spare_clocks = 0
    for line in (final / "check_setup.rpt").read_text().splitlines():
        if line.startswith("Warning"):
            check_setup.append([line, []])
        elif line.strip() and check_setup:
            check_setup[-1][1].append(line.strip())
    for warning in check_setup:
        if "unclocked register/latch pins" in warning[0]:
            spares = [pin for pin in warning[1] if re.fullmatch(r"spare_\w+_flop\d+/CLK", pin)]
            spare_clocks = len(spares)
            warning[1] = [pin for pin in warning[1] if pin not in spares]
    check_setup = [warning[0] + (f" ({len(warning[1])} not spare flop clocks)" if spare_clocks else "")
                   for warning in check_setup if warning[1] or not spare_clocks or "unclocked" not in warning[0]]
    unmatched = [line for line in (final / "final.log").read_text().splitlines()
                 if re.search(r"\[WARNING STA-\d+\].*(not found|matches no)", line)]
    drc_text = Path(args.drc).read_text()
    violations = drc_text.count("violation type:")

    results = [
        ("routed_setup_slack", setup >= 0, f"{setup:.1f} ps worst setup slack at SS"),
        ("routed_hold_slack", hold >= 0, f"{hold:.1f} ps worst hold slack over SS and FF"),
        ("router_violations", violations == 0, f"{violations} router violations"),
        ("unconstrained_endpoints", not check_setup, "; ".join(check_setup[:2]) or "constraints complete"
         + (f", {spare_clocks} tied spare flop clocks" if spare_clocks else "")),
        ("unmatched_constraints", not unmatched, unmatched[0] if unmatched else "every constraint matches"),
        ("illegal_macros", figures["illegal_macros"][0] == 0, f"{figures['illegal_macros'][0]} illegal macros "
         f"{figures['illegal_macros'][1]}"),
        ("unconnected_supply", figures["unconnected_supply_nets"][0] == 0 and
         figures["unconnected_supply_pins"][0] == 0,
         f"{figures['unconnected_supply_nets'][0]} open grids, {figures['unconnected_supply_pins'][0]} open supply pins"),
        ("unrouted_nets", figures["unrouted_nets"][0] == 0, f"{figures['unrouted_nets'][0]} unrouted nets "
         f"{figures['unrouted_nets'][1]}"),
    ]

    pending = read_pending(args.pending)
    failed = False
    for key, passed, text in results:
        if passed and key in pending:
            verdict = "FAIL (listed in pending, but it passes: remove the row)"
            failed = True
        elif passed:
            verdict = "pass"
        elif key in pending:
            verdict = "open (pending)"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{key:26s} {verdict:10s} {text}")
    print("gate: FAIL" if failed else "gate: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
