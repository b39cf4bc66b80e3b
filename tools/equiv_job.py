#!/usr/bin/env python3
"""Prepare an eqcheck run of a netlist against the reference of the RTL."""

import argparse
import fnmatch
import os
import re
import shutil
import sys
from pathlib import Path


def quote(text):
    return "'" + text.replace("'", "''") + "'"


def as_list(items):
    return "[" + ", ".join(quote(item) for item in items) + "]"


def remove_ports(text, top, ports):
    """Take output ports off the top module and leave their drivers on plain wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: the netlist has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = header.span()
    text = text[:start] + f"module {top}(" + ", ".join(kept) + ");" + text[end:]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=2)
        if count != 1:
            sys.exit(f"equiv_job: expected one output declaration of {port}, found {count}")
    return text


def drop_physical(text, patterns):
    """Delete instances of physical-only masters, which carry no signal."""
    instance = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;[ \t]*\n", re.S | re.M)
    dropped = 0
    wired = []

    def keep_or_drop(match):
        nonlocal dropped
        if not any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            return match.group(0)
        if match.group(3).strip():
            wired.append(match.group(2))
            return match.group(0)
        dropped += 1
        return ""

    text = instance.sub(keep_or_drop, text)
    if wired:
        sys.exit(f"equiv_job: {len(wired)} physical-only instances have connections, such as {wired[0]}")
    return text, dropped


def rename_instances(text, table):
    """Give instances the names of the reference's registers, one pair a line."""
    renamed = 0
    for line in Path(table).read_text().splitlines():
        if not line.strip():
            continue
        old, new = line.split()
        pattern = re.compile(r"^([ \t]*[A-Za-z_][\w$]*[ \t]+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"equiv_job: instance {old} appears {count} times in the netlist")
        renamed += 1
    return text, renamed


def link_tree(source, target):
    # Hard links save copying the stages each run, where the folders share a file system.
    def link_or_copy(src, dst):
        try:
            os.link(src, dst)
        except OSError:
            shutil.copy2(src, dst)
    shutil.copytree(source, target, copy_function=link_or_copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--reference", required=True, help="reference in the working folder's in/ (with .boxes beside)")
    parser.add_argument("--stages", required=True, help="inner stages of the synthesis run")
    parser.add_argument("--top", default="pyrrhotite_ec")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=0|1 held during the proof")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that the reference lacks")
    parser.add_argument("--physical", nargs="*", default=[], help="masters of physical-only cells (patterns)")
    parser.add_argument("--rename", help="file of instance pairs: the netlist's name and the reference's")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    parser.add_argument("--out", required=True, help="working folder")
    args = parser.parse_args()

    work = Path(args.out).resolve()
    inputs = work / "in"
    reference = Path(args.reference).resolve()
    if reference.parent != inputs:
        sys.exit(f"equiv_job: the reference must lie in {inputs}")
    for path in [reference, Path(str(reference) + ".boxes"), Path(args.netlist), Path(args.stages) / "hints.lec"]:
        if not path.is_file():
            sys.exit(f"equiv_job: {path} is missing")
    libraries = [str(Path(lib).resolve()) for lib in args.liberty]
    for lib in libraries:
        if not Path(lib).is_file():
            sys.exit(f"equiv_job: {lib} is missing")

    # netlist copy without the scan outputs and the physical-only cells
    text = Path(args.netlist).read_text()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    text, dropped = drop_physical(text, args.physical)
    print(f"equiv_job: {dropped} physical-only instances left out of the copy")
    if args.rename:
        text, renamed = rename_instances(text, args.rename)
        print(f"equiv_job: {renamed} instances renamed after the reference's registers")
    (inputs / "net.v").write_text(text)

    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    link_tree(Path(args.stages), stages)

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv_job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    boxes = quote("in/" + reference.name + ".boxes")
    lines = [
        "# generated by tools/equiv_job.py",
        "input_paths:",
        f"  - [{quote('in/' + reference.name)}, {boxes}]",
        f"  - [{quote('in/net.v')}, {boxes}]",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {as_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {as_list(args.clock)}",
    ]
    # Several clocks need the control rule off, so glitches on clocks and
    # resets and the crossings are not checked by this proof.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        f"hints: {as_list(['in/stages'])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
