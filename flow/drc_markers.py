#!/usr/bin/env python3
"""List a deck rule's markers from a sign-off DRC folder with the cuts and M2 around each.

Reads the window reports (*.lyrdb) and window layouts (*.gds) that the
sign-off's drc check leaves, and prints, for every marker of the rule, the V1
cuts and M2 shapes within reach and whether one of the cuts sits on a row
boundary, where the supply rails run. It judges nothing.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

ROW_HEIGHT = 0.27
LAYERS = {"V1": (21, 0), "M2": (20, 0)}
EDGE_PAIR = re.compile(r"edge-pair: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)/"
                       r"\(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)")


def on_row_boundary(y):
    offset = (y / ROW_HEIGHT) % 1.0
    return min(offset, 1.0 - offset) * ROW_HEIGHT <= 0.0095


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
    parser.add_argument("--rule", default="V1.S.3")
    parser.add_argument("--reach", type=float, default=0.06, help="um around a marker")
    parser.add_argument("--show", type=int, default=5, help="markers printed in full")
    args = parser.parse_args()

    markers = 0
    at_rail = 0
    windows = sorted(Path(args.drc).glob("window*.lyrdb"))
    if not windows:
        print(f"drc_markers: no window reports in {args.drc}")
        return 1
    for report in windows:
        items = [item for item in re.findall(r"<item>(.*?)</item>", report.read_text(), re.S)
                 if f"<category>'{args.rule}'</category>" in item]
        if not items:
            continue
        layout = db.Layout()
        layout.read(str(report.with_suffix(".gds")))
        top = layout.top_cell()
        for item in items:
            match = EDGE_PAIR.search(item)
            if not match:
                print(f"drc_markers: {report.name}: unread marker")
                return 1
            x1, y1, x2, y2, x3, y3, x4, y4 = map(float, match.groups())
            markers += 1
            near_rail = any(on_row_boundary(y) for y in (y1, y2, y3, y4))
            at_rail += near_rail
            if markers > args.show:
                continue
            box = db.DBox(min(x1, x3) - args.reach, min(y1, y3) - args.reach,
                          max(x2, x4) + args.reach, max(y2, y4) + args.reach)
            print(f"{report.stem} marker ({x1:.3f}, {y1:.4f}) / ({x3:.3f}, {y3:.4f})"
                  f"{' beside a rail' if near_rail else ''}")
            for name, (layer, datatype) in LAYERS.items():
                region = db.Region(top.begin_shapes_rec_touching(layout.layer(layer, datatype), box))
                for polygon in region.merged().each():
                    print(f"  {name} {polygon.to_dtype(layout.dbu).bbox()}")
    print(f"drc_markers: {markers} {args.rule} markers in {len(windows)} windows, "
          f"{at_rail} with a cut on a row boundary")
    return 0


if __name__ == "__main__":
    sys.exit(main())
