#!/usr/bin/env python3
"""Raise the setup and hold tables of a block's timing model to the block's own timing.

The model writer's setup and hold values at zero slew are not always the
block's own timing of the same path (flow/views.tcl says where this was
seen). flow/views.tcl times every input port against each clock at the
model's nominal point; this script compares each setup_rising and
hold_rising table's zero-slew entry with that timing and, where the table
lies below it (an optimistic arc), adds the difference to every entry of the
table. A table at or above the block's timing is left as written, so no arc
becomes less strict.

Fails, writing nothing, on any line of either file that it cannot read, on an
arc without a timing line, on a constraint table whose first index is not
zero, on any other check type at an input, and on a path that the block
times where the model has no arc.
"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
# the clock ports' own arcs, which carry no data check
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TOLERANCE_PS = 0.01
NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class CalibrationError(Exception):
    pass


def read_timing(path):
    """{(port, clock, check, edge): value or None} from flow/views.tcl's table."""
    timing = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 5 or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall")
                or not (fields[4] == "none" or re.fullmatch(NUMBER, fields[4]))):
            raise CalibrationError(f"{path}:{number}: unreadable timing line: {line!r}")
        key = tuple(fields[:4])
        if key in timing:
            raise CalibrationError(f"{path}:{number}: {' '.join(key)} given twice")
        timing[key] = None if fields[4] == "none" else float(fields[4])
    if not timing:
        raise CalibrationError(f"{path}: no timing lines")
    return timing


def templates(text):
    """{template name: the first value of each index}"""
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', match.group(2))
        found[match.group(1)] = [float(index.split(",")[0]) for index in indices]
    return found


def block_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CalibrationError(f"unclosed group at character {start}")


def groups(text, name, start=0, end=None):
    """(argument, body start, body end) of each group 'name(argument) {' directly in text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        close = block_end(text, match.end() - 1)
        yield match.group(1), match.end(), close - 1
        position = close


def format_value(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def shift_table(body, delta):
    """The table body with delta added to every value of its values(...) statement."""
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        raise CalibrationError("constraint table without values")

    def shift_row(row):
        values = [float(value) for value in row.group(1).split(",")]
        return '"' + ",".join(format_value(value + delta) for value in values) + '"'

    shifted = re.sub(r'"([^"]*)"', shift_row, match.group(1))
    return body[:match.start(1)] + shifted + body[match.end(1):]


def first_value(body):
    match = re.search(r'values\s*\(\s*"([^",]*)', body)
    if not match or not re.fullmatch(NUMBER, match.group(1).strip()):
        raise CalibrationError("constraint table whose first value cannot be read")
    return float(match.group(1))


def calibrate(text, timing):
    """(new text, rows): rows are (port, clock, check, edge, model, block, shift)."""
    index_of = templates(text)
    edits = []
    rows = []
    seen = set()
    for port, pin_start, pin_end in groups(text, "pin"):
        body = text[pin_start:pin_end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if not direction or direction.group(1) != "input":
            continue
        for _, timing_start, timing_end in groups(text, "timing", pin_start, pin_end):
            group = text[timing_start:timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group)
            if not kind:
                raise CalibrationError(f"{port}: timing group without timing_type")
            if kind.group(1) in CLOCK_PIN_TYPES:
                continue
            if kind.group(1) not in CHECKS:
                raise CalibrationError(f"{port}: timing type {kind.group(1)} is not handled")
            if not related:
                raise CalibrationError(f"{port}: {kind.group(1)} without related_pin")
            check = CHECKS[kind.group(1)]
            clock = related.group(1)
            for edge in ("rise", "fall"):
                tables = list(groups(text, f"{edge}_constraint", timing_start, timing_end))
                if len(tables) != 1:
                    raise CalibrationError(f"{port}: {len(tables)} {edge}_constraint tables in one {check} arc")
                template, table_start, table_end = tables[0]
                if not index_of.get(template) or any(first != 0.0 for first in index_of[template]):
                    raise CalibrationError(f"{port}: table template {template} does not start at zero slew")
                key = (port, clock, check, edge)
                if key not in timing:
                    raise CalibrationError(f"{port}: no timing line for {clock} {check} {edge}")
                seen.add(key)
                block = timing[key]
                model = first_value(text[table_start:table_end])
                if block is None:
                    rows.append((port, clock, check, edge, model, None, 0.0))
                    continue
                shift = block - model if block - model > TOLERANCE_PS else 0.0
                rows.append((port, clock, check, edge, model, block, shift))
                if shift:
                    edits.append((table_start, table_end, shift))
    missing = sorted(key for key, value in timing.items() if value is not None and key not in seen)
    if missing:
        raise CalibrationError(f"{len(missing)} timed checks without a model arc, such as {' '.join(missing[0])}")
    for start, end, shift in sorted(edits, reverse=True):
        text = text[:start] + shift_table(text[start:end], shift) + text[end:]
    return text, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("model", help="the model writer's Liberty")
    parser.add_argument("timing", help="flow/views.tcl's table of the block's own timing")
    parser.add_argument("--out", required=True, help="calibrated Liberty")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        text = Path(args.model).read_text()
        if not re.search(r"\blibrary\s*\(", text):
            raise CalibrationError(f"{args.model}: no library group")
        calibrated, rows = calibrate(text, read_timing(args.timing))
        if not rows:
            raise CalibrationError(f"{args.model}: no setup or hold arc at any input")
    except (CalibrationError, OSError, ValueError) as error:
        print(f"model_calibrate: {error}", file=sys.stderr)
        return 1
    shifted = [row for row in rows if row[6]]
    note = ("/* Setup and hold tables raised to the block's own timing where the model writer's lay below it:"
            f" {len(shifted)} of {len(rows)} tables, by flow/model_calibrate.py */\n")
    Path(args.out).write_text(note + calibrated)
    lines = [f"model_calibrate: {len(shifted)} of {len(rows)} setup and hold tables raised, "
             f"largest {max((row[6] for row in shifted), default=0.0):.2f} ps; "
             f"{sum(row[5] is None for row in rows)} arcs have no timed path and stay as written",
             "port clock check edge model_ps block_ps raised_ps"]
    for port, clock, check, edge, model, block, shift in sorted(rows, key=lambda row: -row[6]):
        if shift:
            lines.append(f"{port} {clock} {check} {edge} {model:.2f} {block:.2f} {shift:.2f}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(lines[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
