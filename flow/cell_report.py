#!/usr/bin/env python3
"""Hold a netlist or DEF to the restricted cell list and the SLVT cap."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.25
FLAVOURS = (("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"), ("SLVT", "_ASAP7_75t_SL"))
DEFAULT_MACROS = ("fakeram_256x64", "fakeram7_256x256")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[()\[\]{}#,;:.=\-+'~&|^!?<>*/%@])
""", re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}
KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "initial", "reg", "logic", "parameter",
    "localparam", "generate", "endgenerate", "function", "task", "integer", "begin", "end", "if",
    "case", "for", "defparam", "specify", "primitive", "genvar", "real", "time",
}


class ParseError(Exception):
    pass


PHYSICAL_ONLY = r"(FILLER|TAPCELL|DECAP)"
SPARE = re.compile(r"spare_.+_(?P<kind>[a-z]+)\d+$")
MASTER_NAME = re.compile(r"^(?P<function>[A-Z0-9_]+?)(?P<drive>x[0-9a-z]+(?:DC)?)?_ASAP7_75t_(?P<flavour>L|R|SL)$")


def read_text(path):
    data = Path(path).read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("utf-8")


def strip_verilog_comments(text):
    # keep newlines so that line numbers stay right
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", blank, text, flags=re.S)
    return re.sub(r"(?m)^\s*`[^\n]*", blank, text)


def verilog_tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: character {text[position]!r} not understood")
        kind = match.lastgroup
        value = match.group(0)
        if kind != "space":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def verilog_statements(text):
    statement = []
    depth = 0
    for kind, value, line in verilog_tokens(strip_verilog_comments(text)):
        if not statement and kind == "name" and value == "endmodule":
            yield [(kind, value, line)]
            continue
        if value in "([{" and kind == "punct":
            depth += 1
        elif value in ")]}" and kind == "punct":
            depth -= 1
            if depth < 0:
                raise ParseError(f"line {line}: unbalanced {value!r}")
        if value == ";" and kind == "punct" and depth == 0:
            yield statement
            statement = []
            continue
        statement.append((kind, value, line))
    if statement:
        raise ParseError(f"line {statement[0][2]}: statement not closed at the end of the file")


def skip_group(tokens, index, opening, closing):
    """Index just past the group that opens at tokens[index]."""
    if index >= len(tokens) or tokens[index][1] != opening:
        line = tokens[min(index, len(tokens) - 1)][2]
        raise ParseError(f"line {line}: expected {opening!r}")
    depth = 0
    while index < len(tokens):
        if tokens[index][1] == opening:
            depth += 1
        elif tokens[index][1] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError(f"line {tokens[-1][2]}: {opening!r} not closed")


def parse_instances(tokens):
    """Master and the names and widths of one instance statement."""
    line = tokens[0][2]
    master = tokens[0][1]
    index = 1
    if index < len(tokens) and tokens[index][1] == "#":
        index = skip_group(tokens, index + 1, "(", ")")
    instances = []
    while True:
        if index >= len(tokens) or tokens[index][0] not in ("name", "escaped"):
            raise ParseError(f"line {line}: instance of {master} has no name")
        name = tokens[index][1]
        index += 1
        width = 1
        if index < len(tokens) and tokens[index][1] == "[":
            end = skip_group(tokens, index, "[", "]")
            bounds = [value for _, value, _ in tokens[index + 1:end - 1]]
            if len(bounds) != 3 or bounds[1] != ":" or not (bounds[0].isdigit() and bounds[2].isdigit()):
                raise ParseError(f"line {line}: range of instance array {name} not understood")
            width = abs(int(bounds[0]) - int(bounds[2])) + 1
            index = end
        index = skip_group(tokens, index, "(", ")")
        instances.append((name.lstrip("\\"), width))
        if index == len(tokens):
            return master, instances
        if tokens[index][1] != ",":
            raise ParseError(f"line {tokens[index][2]}: {tokens[index][1]!r} after instance {name}")
        index += 1


def parse_verilog(text):
    """{module: Counter(master)} of a structural netlist, and {module: Counter((spare kind, master))}."""
    modules = {}
    spares = {}
    current = None
    for tokens in verilog_statements(text):
        if not tokens:
            continue
        kind, word, line = tokens[0]
        if word == "module" and kind == "name":
            if current is not None:
                raise ParseError(f"line {line}: module inside module {current}")
            if len(tokens) < 2 or tokens[1][0] not in ("name", "escaped"):
                raise ParseError(f"line {line}: module without a name")
            current = tokens[1][1]
            if current in modules:
                raise ParseError(f"line {line}: module {current} defined twice")
            modules[current] = Counter()
            spares[current] = Counter()
        elif word == "endmodule" and kind == "name":
            if current is None:
                raise ParseError(f"line {line}: endmodule without module")
            current = None
        elif current is None:
            raise ParseError(f"line {line}: {word!r} outside a module")
        elif word in DECLARATIONS or word == "assign":
            continue
        elif word in KEYWORDS and kind == "name":
            raise ParseError(f"line {line}: {word!r} has no place in a gate netlist")
        elif kind in ("name", "escaped"):
            master, instances = parse_instances(tokens)
            for name, width in instances:
                spare = SPARE.match(name)
                if spare:
                    spares[current][(spare.group("kind"), master)] += width
                else:
                    modules[current][master] += width
        else:
            raise ParseError(f"line {line}: statement starting with {word!r} not understood")
    if current is not None:
        raise ParseError(f"module {current} not closed")
    if not modules:
        raise ParseError("no module found")
    return modules, spares


def flatten(modules, spares, top):
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"cannot tell the top module among {sorted(tops)}; name it with --top")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"top module {top} not in the netlist")
    total = Counter()
    total_spares = Counter()

    def visit(module, factor, path):
        if module in path:
            raise ParseError(f"module {module} instantiates itself")
        for key, count in spares[module].items():
            total_spares[key] += factor * count
        for master, count in modules[module].items():
            if master in modules:
                visit(master, factor * count, path | {module})
            else:
                total[master] += factor * count
    visit(top, 1, frozenset())
    return total, total_spares


def parse_def(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        raise ParseError("no COMPONENTS section")
    declared = int(match.group(1))
    counts = Counter()
    spares = Counter()
    body = match.group(2)
    line = text[:match.start(2)].count("\n") + 1
    for statement in body.split(";"):
        words = statement.split()
        if words and not (words[0] == "-" and len(words) >= 3):
            raise ParseError(f"line {line}: component not understood: {' '.join(words[:4])}")
        if words:
            spare = SPARE.match(words[1])
            if spare:
                spares[(spare.group("kind"), words[2])] += 1
            else:
                counts[words[2]] += 1
        line += statement.count("\n")
    read = sum(counts.values()) + sum(spares.values())
    if read != declared:
        raise ParseError(f"COMPONENTS declares {declared} but {read} were read")
    return counts, spares


def read_list(path):
    names = set(Path(path).read_text().split())
    if not names:
        raise ParseError(f"{path} is empty")
    return names


def master_lines(cells):
    """Logic cells by flavour and drive strength, then every master."""
    names = {suffix: name for name, suffix in FLAVOURS}
    drives = {}
    for master, count in cells.items():
        match = MASTER_NAME.match(master)
        if not match:
            raise ParseError(f"master {master} has no flavour and drive in its name")
        flavour = names["_ASAP7_75t_" + match.group("flavour")]
        drive = match.group("drive") or "-"
        drives.setdefault(flavour, {}).setdefault(drive, 0)
        drives[flavour][drive] += count

    def order(drive):
        # In a drive name p stands for the point, so xp5 is 0.5 and x1p5 is 1.5.
        match = re.fullmatch(r"x(\d*)(?:p(\d+))?(\D*)", drive)
        if not match:
            return (0.0, drive)
        whole, fraction, suffix = match.groups()
        return (float(f"{whole or 0}.{fraction or 0}"), suffix)

    lines = ["masters by flavour and drive (logic cells):"]
    for flavour, _ in FLAVOURS:
        entries = sorted(drives.get(flavour, {}).items(), key=lambda item: order(item[0]))
        lines.append(f"  {flavour:5} " + ", ".join(f"{drive} {count}" for drive, count in entries))
    lines.append(f"masters: {len(cells)}")
    for master in sorted(cells, key=lambda m: (-cells[m], m)):
        lines.append(f"  {master:28} {cells[master]:8}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF, plain or gzipped")
    parser.add_argument("--lib-dir", default="build/lib", help="folder of dont_use.txt and allowed.txt")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--macro", action="append", help="master counted as a macro (repeatable)")
    parser.add_argument("--masters", action="store_true", help="also list the masters by flavour and drive")
    parser.add_argument("-o", "--output", help="report file")
    args = parser.parse_args()

    removed = read_list(Path(args.lib_dir) / "dont_use.txt")
    allowed = read_list(Path(args.lib_dir) / "allowed.txt")
    macros = set(args.macro or DEFAULT_MACROS)
    text = read_text(args.design)
    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
    counts, spares = parse_def(text) if is_def else flatten(*parse_verilog(text), args.top)
    spare_masters = Counter()
    for (_, master), count in spares.items():
        spare_masters[master] += count

    unknown = sorted(m for m in set(counts) | set(spare_masters)
                     if m not in removed and m not in allowed and m not in macros)
    if unknown:
        raise ParseError(f"masters in no list: {', '.join(unknown[:8])}")

    # Fillers, taps and decaps are counted for removed masters but not in the
    # SLVT share, since the 700,000 fillers of a routed layout would dilute it.
    every_cell = {m: n for m, n in counts.items() if m not in macros}
    physical = {m: n for m, n in every_cell.items() if re.match(PHYSICAL_ONLY, m)}
    cells = {m: n for m, n in every_cell.items() if m not in physical}
    standard = sum(cells.values())
    by_flavour = {name: sum(n for m, n in cells.items() if m.endswith(suffix)) for name, suffix in FLAVOURS}
    bad = Counter({m: n for m, n in every_cell.items() if m in removed})
    bad.update({m: n for m, n in spare_masters.items() if m in removed})
    slvt_share = by_flavour["SLVT"] / standard if standard else 0.0

    # Spares stay out of the logic cells and their SLVT share, but the cap
    # is also held with them counted, since they are instances too.
    spare_count = sum(spare_masters.values())
    spare_slvt = sum(n for m, n in spare_masters.items() if m.endswith("_ASAP7_75t_SL"))
    with_spares = (by_flavour["SLVT"] + spare_slvt) / (standard + spare_count) if standard else 0.0
    passed = not bad and max(slvt_share, with_spares) <= SLVT_LIMIT and standard > 0

    lines = [f"design: {args.design}", f"standard-cell instances: {standard} (logic cells, spares left out)",
             f"fillers, taps and decaps (out of the share): {sum(physical.values())}"]
    for name, _ in FLAVOURS:
        share = by_flavour[name] / standard if standard else 0.0
        lines.append(f"  {name:5} {by_flavour[name]:8} {100 * share:6.2f}%")
    lines.append(f"macro instances: {sum(n for m, n in counts.items() if m in macros)}")
    kinds = Counter()
    for (kind, _), count in spares.items():
        kinds[kind] += count
    lines.append(f"spare cells: {spare_count} (SLVT {spare_slvt}), by kind: "
                 + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
    lines.append(f"removed-master instances: {sum(bad.values())}, spares included (limit 0)")
    for master in sorted(bad):
        lines.append(f"  {master} {bad[master]}")
    lines.append(f"SLVT share: {100 * slvt_share:.2f}% of logic cells, {100 * with_spares:.2f}% with spares "
                 f"(limit {100 * SLVT_LIMIT:.0f}%)")
    if args.masters:
        lines += master_lines(cells)
        lines.append(f"spare masters: {len(spare_masters)}")
        for master in sorted(spare_masters, key=lambda m: (-spare_masters[m], m)):
            lines.append(f"  {master:28} {spare_masters[master]:8}")
    lines.append(f"result: {'PASS' if passed else 'FAIL'}")
    report = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(report)
    sys.stdout.write(report)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"cell_report: {error}", file=sys.stderr)
        sys.exit(1)
