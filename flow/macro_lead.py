#!/usr/bin/env python3
"""Clock lead of every SRAM over the registers that feed it, and the slack at its clock gate's enable."""

import argparse
import re
import sys
from pathlib import Path

from hold_sort import simple_table

UNCERTAINTY_PS = 10.0
NUMBERS = ("clock_early", "clock_late", "feed_early", "feed_late", "lead_in", "capture_late", "lead_out",
           "input_slack", "input_slack_unbuffered", "clock_to_output_min", "input_wire_min", "input_path_min",
           "input_hold", "input_credit", "read_slack", "read_clock_to_output", "read_path_min", "read_hold",
           "read_credit", "gate_setup", "gate_hold")
ABOVE = "lead_in above the window"

# The row macro_lead in signoff/pending begins with its figures, which stand as
# bounds, and the cause follows, as in
#   macro_lead  4 of 42 macros lead their feeding registers by more than 112 ps at SS, largest 130.9 ps (lane 3); ...
# Only leads above the window at that corner stay open, no more of them and
# none larger. Every other fault fails.
ROW = re.compile(r"(\d+) of (\d+) macros lead their feeding registers by more than (\d+(?:\.\d+)?) ps "
                 r"at (\w+), largest (\d+(?:\.\d+)?) ps\b")
ROW_FORM = "N of M macros lead their feeding registers by more than BOUND ps at CORNER, largest LEAD ps"
# A row may go on to name leads under the window at one corner, as in
#   ...; 1 of 42 by less than 27 ps at FF, least 26.9 ps (lane 2); ...
# and those stay open too, no more of them and none smaller.
BELOW = "lead_in below the window"
ROW_BELOW = re.compile(r"; (\d+) of (\d+) by less than (\d+(?:\.\d+)?) ps at (\w+), least (\d+(?:\.\d+)?) ps\b")


def read_corner(path):
    if not path.is_file():
        raise SystemExit(f"macro_lead: {path} is missing")
    lines = [line for line in path.read_text().splitlines() if line]
    header = None
    rows = {}
    complete = False
    for number, line in enumerate(lines, 1):
        if line.startswith("# macros "):
            complete = int(line.split()[2]) == len(rows)
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            missing = {"macro", "gate", *NUMBERS} - set(header)
            if missing:
                raise SystemExit(f"macro_lead: {path.name} lacks the columns {', '.join(sorted(missing))}")
            continue
        if len(fields) != len(header):
            raise SystemExit(f"macro_lead: {path.name}:{number}: unparsed row")
        row = dict(zip(header, fields))
        for column in NUMBERS:
            try:
                row[column] = None if row[column] == "-" else float(row[column])
            except ValueError:
                raise SystemExit(f"macro_lead: {path.name}:{number}: {column} '{row[column]}' is no number")
        rows[row["macro"]] = row
    if not complete or not rows:
        raise SystemExit(f"macro_lead: {path} ends before its macro count")
    return rows


def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def smallest(rows, column):
    values = [row[column] for row in rows if row[column] is not None]
    return min(values) if values else None


def largest(rows, column):
    values = [row[column] for row in rows if row[column] is not None]
    return max(values) if values else None


def lead_faults(corners, macros, lead_min, lead_max):
    """(kind, corner, name, value) of every miss, value in ps or None."""
    faults = []
    for corner, rows in corners.items():
        for macro in macros:
            row = rows[macro]
            lead = row["lead_in"]
            if lead is None:
                faults.append(("no feeding register", corner, macro, None))
            elif lead > lead_max:
                faults.append((ABOVE, corner, macro, lead))
            elif lead < lead_min:
                faults.append((BELOW, corner, macro, lead))
            if row["gate"] == "-":
                faults.append(("no clock gate at the clock pin", corner, macro, None))
                continue
            for column, check in (("gate_setup", "setup"), ("gate_hold", "hold")):
                if row[column] is None or row[column] < 0:
                    faults.append((f"clock gate enable {check} slack negative", corner, f"{row['gate']}/ENA",
                                   row[column]))
    return faults


def pending_row(path):
    """Text of the row macro_lead after its key, or None where the list has no such row."""
    if not Path(path).is_file():
        raise SystemExit(f"macro_lead: {path} is missing")
    rows = [line.split(None, 1) for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    texts = [words[1] if len(words) > 1 else "" for words in rows if words[0] == "macro_lead"]
    if len(texts) > 1:
        raise SystemExit(f"macro_lead: {path} lists macro_lead {len(texts)} times")
    return texts[0] if texts else None


def within(value, bound):
    # Compare at the precision of the row's figure, so that a row renewed from
    # the report's rounded figures holds the layout it was taken from.
    places = len(bound.partition(".")[2])
    return round(value, places) <= float(bound)


def at_least(value, bound):
    places = len(bound.partition(".")[2])
    return round(value, places) >= float(bound)


def judge(faults, corners, count, lead_max, row, lead_min=27.0):
    """Verdict, whether it fails, and notes on the row, for the faults and the pending row (None if unlisted)."""
    if row is None:
        return ("FAIL", True, []) if faults else ("pass", False, [])
    if not faults:
        return "FAIL (listed in pending, but it passes: remove the row)", True, []

    match = ROW.match(row)
    if not match:
        return "FAIL (pending row not understood)", True, [f"the row must begin '{ROW_FORM}'"]
    listed, total, bound, corner, largest = match.groups()
    notes = []
    if int(total) != count or float(bound) != lead_max or corner not in corners:
        notes.append(f"the row counts {total} macros above {bound} ps at {corner}, the check has {count} macros "
                     f"above {lead_max:g} ps at {', '.join(corners)}")
    above = [fault for fault in faults if fault[0] == ABOVE and fault[1] == corner]
    below_row = ROW_BELOW.search(row)
    below = []
    if below_row:
        low_listed, low_total, low_bound, low_corner, least = below_row.groups()
        if int(low_total) != count or float(low_bound) != lead_min or low_corner not in corners:
            notes.append(f"the row counts {low_total} macros below {low_bound} ps at {low_corner}, the check has "
                         f"{count} macros below {lead_min:g} ps at {', '.join(corners)}")
        below = [fault for fault in faults if fault[0] == BELOW and fault[1] == low_corner]
        if len(below) > int(low_listed):
            notes.append(f"{len(below)} macros below {low_bound} ps at {low_corner}, the row lists {low_listed}")
        lowest = min((fault[3] for fault in below), default=None)
        if lowest is not None and not at_least(lowest, least):
            name = next(fault[2] for fault in below if fault[3] == lowest)
            notes.append(f"{name} leads by {lowest:.1f} ps at {low_corner}, the row allows down to {least} ps")
    others = [fault for fault in faults if fault not in above and fault not in below]
    if len(above) > int(listed):
        notes.append(f"{len(above)} macros above {bound} ps at {corner}, the row lists {listed}")
    worst = max((fault[3] for fault in above), default=None)
    if worst is not None and not within(worst, largest):
        name = next(fault[2] for fault in above if fault[3] == worst)
        notes.append(f"{name} leads by {worst:.1f} ps at {corner}, the row allows up to {largest} ps")
    if others:
        notes.append(f"{len(others)} {'fault' if len(others) == 1 else 'faults'} that the row does not cover, "
                     f"such as {others[0][0]} ({others[0][1]} {others[0][2]})")
    if notes:
        return "FAIL", True, notes
    text = [f"{len(above)} of {count} macros above {bound} ps at {corner}"
            + (f", largest {worst:.1f} ps" if worst is not None else "")
            + f", within the row's {listed} and {largest} ps"]
    if below:
        text.append(f"{len(below)} below {below_row.group(3)} ps at {below_row.group(4)}, least "
                    f"{min(fault[3] for fault in below):.1f} ps, within the row's {below_row.group(1)} and "
                    f"{below_row.group(5)} ps")
    return "pending", False, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder of the corners' rows")
    parser.add_argument("--final", required=True, help="final folder of the routed block")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    # Placeholders until the window is derived from the routed block's own figures.
    parser.add_argument("--lead-min", type=float, default=27.0, help="least lead_in at every corner, ps (FF binds)")
    parser.add_argument("--lead-max", type=float, default=112.0, help="largest lead_in at every corner, ps (SS binds)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    corners = {corner: read_corner(Path(args.sessions) / f"{corner}.tsv") for corner in args.corners}
    macros = list(corners[args.corners[0]])
    for corner, rows in corners.items():
        if set(rows) != set(macros):
            raise SystemExit(f"macro_lead: {corner} holds other macros than {args.corners[0]}")

    sections = []
    for corner, rows in corners.items():
        table = []
        for macro in macros:
            row = rows[macro]
            lead = row["lead_in"]
            # The macro clock can move by the unbuffered input slack one way and the read slack the other.
            lower = None if lead is None or row["input_slack_unbuffered"] is None \
                else lead - row["input_slack_unbuffered"]
            upper = None if lead is None or row["read_slack"] is None else lead + row["read_slack"]
            gate = row["gate"] != "-"
            table.append([macro.removesuffix(".u_macro"), ps(lead), ps(row["lead_out"]), ps(row["input_slack"]),
                          ps(row["input_slack_unbuffered"]), ps(row["read_slack"]), ps(lower), ps(upper),
                          "yes" if gate else "none", ps(row["gate_setup"]), ps(row["gate_hold"])])
        header = ["macro", "lead_in", "lead_out", "input hold", "unbuffered", "read hold", "lead from",
                  "lead to", "clock gate", "ENA setup", "ENA hold"]
        sections.append(f"Macro clock lead at {corner} in ps (lead from and lead to: the lead_in at which the "
                        f"unbuffered input hold and the read hold reach zero, the macro clock alone moving):")
        sections.append(simple_table(header, table))

    # figures for the window, smallest or largest over every macro
    rows = []
    for corner, corner_rows in corners.items():
        values = list(corner_rows.values())
        spread = [row["lead_out"] - row["lead_in"] for row in values
                  if row["lead_out"] is not None and row["lead_in"] is not None]
        low = [row["input_hold"] + UNCERTAINTY_PS - row["input_credit"] - row["input_path_min"] for row in values
               if None not in (row["input_hold"], row["input_credit"], row["input_path_min"])]
        high = [row["read_clock_to_output"] + row["read_path_min"] - row["read_hold"] - UNCERTAINTY_PS
                + row["read_credit"] - (row["lead_out"] - row["lead_in"]) for row in values
                if None not in (row["read_clock_to_output"], row["read_path_min"], row["read_hold"],
                                row["read_credit"], row["lead_out"], row["lead_in"])]
        rows.append([corner, ps(smallest(values, "lead_in")), ps(largest(values, "lead_in")),
                     ps(smallest(values, "clock_to_output_min")), ps(smallest(values, "input_wire_min")),
                     ps(smallest(values, "input_path_min")), ps(largest(values, "input_hold")),
                     ps(smallest(values, "input_credit")), ps(max(low) if low else None),
                     ps(smallest(values, "read_clock_to_output")), ps(smallest(values, "read_path_min")),
                     ps(largest(values, "read_hold")), ps(smallest(values, "read_credit")),
                     ps(max(spread) if spread else None), ps(min(high) if high else None)])
    header = ["corner", "lead_in least", "lead_in most", "clock to Q", "wire", "Q to pin", "macro hold", "credit",
              "lower bound", "clock to rd_out", "read path", "flop hold", "read credit", "out less in",
              "upper bound"]
    sections.append("Figures for the window in ps, the least or largest over every macro (Q to pin: clock to "
                    "output and wire of the fastest feeding path, without its hold buffers; credit: the "
                    "common clock path given back on the worst path; out less in: lead_out less lead_in):")
    sections.append(simple_table(header, rows))
    report = "\n\n".join(sections)
    (Path(args.final) / "macro_lead.rst").write_text(report + "\n")
    print(report)
    print()

    faults = lead_faults(corners, macros, args.lead_min, args.lead_max)
    row = pending_row(args.pending)
    verdict, failed, notes = judge(faults, corners, len(macros), args.lead_max, row, args.lead_min)
    kinds = {}
    for kind, corner, name, value in faults:
        kinds.setdefault(kind, []).append(f"{corner} {name}" + ("" if value is None else f" {value:+.1f} ps"))
    for kind, texts in kinds.items():
        print(f"  {kind}: {len(texts)}, such as {texts[0]}")
    for note in notes:
        print(f"  {note}")
    text = (f"{len(macros)} macros at {', '.join(corners)}, lead_in in [{args.lead_min:g}, {args.lead_max:g}] ps "
            f"and clock gate enables met: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    print(f"{'macro_lead':26s} {verdict:10s} {text}")
    print("macro_lead: FAIL" if failed else "macro_lead: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
