#!/usr/bin/env python3
"""Power of a sign-off run split by group of cells and by kind."""
import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = ["clock tree", "registers", "combinational logic", "hold buffers", "SRAM macros", "physical cells"]
KINDS = ["internal_w", "switching_w", "leakage_w"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


# Names follow the flow: the tree builder's buffers are clkbuf_*, hold repair's
# buffers hold*, and clock gates are ICG cells wherever they stand.
def group(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if cell.startswith(PHYSICAL):
        return "physical cells"
    if cell.startswith("ICG") or instance.startswith(("clkbuf", "clkinv", "clkload")):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off run's folder (build/signoff/NAME)")
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    report = args.run / "report.json"
    for path in (table, report):
        if not path.is_file():
            sys.exit(f"power_split: {path} is missing")
    figures = json.loads(report.read_text()).get("checks", {}).get("power", {}).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"power_split: {report} has no power_mw or macro_power_mw figure")
    figure = figures["power_mw"]["value"]

    totals = {name: {kind: 0.0 for kind in KINDS} for name in GROUPS}
    counts = {name: 0 for name in GROUPS}
    slvt_leakage = 0.0
    with open(table, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not set(KINDS + ["instance", "cell"]) <= set(rows.fieldnames):
            sys.exit(f"power_split: {table} does not have the columns {KINDS}")
        for row in rows:
            try:
                values = {kind: float(row[kind]) for kind in KINDS}
            except (TypeError, ValueError):
                sys.exit(f"power_split: unreadable line for {row.get('instance')} in {table}")
            name = group(row["instance"], row["cell"])
            counts[name] += 1
            for kind in KINDS:
                totals[name][kind] += values[kind]
            if row["cell"].endswith("_ASAP7_75t_SL"):
                slvt_leakage += values["leakage_w"]

    # The macros' access power as the specification states it comes on top of
    # their Liberty power, and is not split by kind.
    stated = figures["macro_power_mw"]["value"] / 1e3 - sum(totals["SRAM macros"].values())
    total = sum(sum(values.values()) for values in totals.values()) + stated
    print(f"{'group':<22}{'cells':>8}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}{'share':>8}")
    for name in GROUPS:
        values = totals[name]
        amount = sum(values.values())
        print(f"{name:<22}{counts[name]:>8}" + "".join(f"{1e3 * values[kind]:>{width}.2f}" for kind, width in
                                                      zip(KINDS, (13, 14, 12)))
              + f"{1e3 * amount:>10.2f}{100 * amount / total:>7.1f}%")
    print(f"{'SRAM access, stated':<22}{counts['SRAM macros']:>8}{'':>39}{1e3 * stated:>10.2f}{100 * stated / total:>7.1f}%")
    sums = {kind: sum(totals[name][kind] for name in GROUPS) for kind in KINDS}
    print(f"{'all':<22}{sum(counts.values()):>8}" + "".join(f"{1e3 * sums[kind]:>{width}.2f}" for kind, width in
                                                         zip(KINDS, (13, 14, 12)))
          + f"{1e3 * total:>10.2f}")
    print("by kind: " + ", ".join(f"{kind.split('_')[0]} {100 * sums[kind] / total:.1f}%" for kind in KINDS)
          + f", stated SRAM access {100 * stated / total:.1f}%")
    logic_leakage = sums["leakage_w"] - totals["SRAM macros"]["leakage_w"]
    print(f"SLVT cells: {1e3 * slvt_leakage:.3f} mW of leakage, {100 * slvt_leakage / sums['leakage_w']:.1f}% "
          f"of all leakage and {100 * slvt_leakage / logic_leakage:.1f}% of the standard cells' leakage")

    # The split must add up to the run's own figure.
    if abs(1e3 * total - figure) > 0.005 * figure:
        sys.exit(f"power_split: the instances add up to {1e3 * total:.2f} mW, the run says {figure:.2f} mW")
    print(f"power_split: {1e3 * total:.2f} mW, the run's power_mw is {figure:.2f}")


if __name__ == "__main__":
    main()
