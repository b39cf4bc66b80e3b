#!/usr/bin/env python3
"""SLVT share after every layout stage, and the routed block's hold buffers."""

import argparse
import sys
from pathlib import Path

STAGES = ("floorplan", "place", "cts", "route")
SLVT_CAP_PCT = 25.0


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stages", nargs="+", default=list(STAGES), choices=STAGES,
                        help="the stages that the build folder holds")
    args = parser.parse_args()
    build = Path(args.build)
    failed = []
    for stage in args.stages:
        path = build / stage / "slvt.txt"
        try:
            figures = read_figures(path)
            share = figures["slvt_share_pct"]
            print(f"{stage:10} SLVT {share:5.2f}% of {int(figures['logic_cells'])} logic cells")
            if share > SLVT_CAP_PCT:
                failed.append(f"{stage}: SLVT {share:.2f}% over the {SLVT_CAP_PCT:.0f}% cap")
        except (OSError, ValueError, KeyError) as error:
            failed.append(f"{path}: {error}")
    path = build / "final" / "hold_buffers.rpt"
    try:
        lines = path.read_text().splitlines()
        if not lines or not lines[0].startswith("hold_buffers "):
            raise ValueError("no hold_buffers line")
        print("\n".join(lines))
    except (OSError, ValueError) as error:
        failed.append(f"{path}: {error}")
    for reason in failed:
        print(f"FAIL stage_report: {reason}")
    print(f"stage_report: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
