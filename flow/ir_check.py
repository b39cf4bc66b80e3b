#!/usr/bin/env python3
"""Hold the static drop of each rail, from the IR script's reports, to the specification's 2%."""

import argparse
import csv
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0
# The estimate's power may stand this far from the recorded sign-off power
# before the flat activity in flow/ir.tcl needs retuning.
POWER_TOLERANCE_PCT = 10.0


def figure(pattern, text):
    found = re.search(pattern, text, re.M)
    return float(found.group(1)) if found else None


def worst_point(path, supply):
    """Instance and place of the largest drop in a voltage file, or None."""
    worst = None
    try:
        with open(path, newline="") as file:
            for row in csv.DictReader(file, skipinitialspace=True):
                drop = abs(supply - float(row["Voltage"]))
                if worst is None or drop > worst[0]:
                    instance = row["Instance"].replace("\\", "")
                    worst = (drop, instance, row["X location"], row["Y location"])
    except (OSError, KeyError, ValueError):
        return None
    return worst


def recorded_power_mw(path):
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            if row["figure"] == "power_mw":
                return float(row["value"])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of VDD.rpt and VSS.rpt")
    parser.add_argument("--power-record", help="recorded sign-off figures (runs/signoff.csv)")
    args = parser.parse_args()
    failed = []
    powers = []
    for net in ("VDD", "VSS"):
        path = Path(args.reports) / f"{net}.rpt"
        try:
            text = path.read_text()
        except OSError as error:
            failed.append(str(error))
            continue
        pct = figure(r"^Percentage drop\s*:\s*(\S+)\s*%", text)
        worst = figure(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text)
        supply = figure(r"^Supply voltage\s*:\s*(\S+)\s*V", text)
        power = figure(r"^Total power\s*:\s*(\S+)\s*W", text)
        if pct is None or worst is None:
            failed.append(f"{path}: no percentage or worst-case drop")
            continue
        place = ""
        point = worst_point(Path(args.reports) / f"{net}.voltage.csv", supply) if supply is not None else None
        if point:
            place = f" at {point[1]} ({point[2]}, {point[3]})"
        print(f"{net}: worst drop {1000 * worst:.2f} mV, {pct:.2f}% (limit {LIMIT_PCT:.0f}%){place}")
        if pct > LIMIT_PCT:
            failed.append(f"{net} drops {pct:.2f}%")
        if power is not None:
            powers.append(1000 * power)

    if args.power_record:
        try:
            recorded = recorded_power_mw(args.power_record)
        except (OSError, KeyError, ValueError) as error:
            recorded = None
            failed.append(f"{args.power_record}: {error}")
        if recorded is None:
            failed.append(f"{args.power_record}: no recorded power_mw")
        elif not powers:
            failed.append("no total power in the reports")
        else:
            off_pct = 100 * (max(powers) - recorded) / recorded
            print(f"power: {max(powers):.1f} mW in the estimate, {recorded:.1f} mW recorded at sign-off "
                  f"({off_pct:+.1f}%, tolerance {POWER_TOLERANCE_PCT:.0f}%)")
            if abs(off_pct) > POWER_TOLERANCE_PCT:
                failed.append(f"estimate power {max(powers):.1f} mW is {off_pct:+.1f}% from the recorded {recorded:.1f} mW")

    for reason in failed:
        print(f"FAIL ir_check: {reason}")
    print(f"ir_check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
