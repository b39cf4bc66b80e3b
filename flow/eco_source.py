#!/usr/bin/env python3
"""Copy the released sources and apply the ECO patches to the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def moved(path, copied, out):
    top = path.split("/", 1)[0]
    return f"{out}/{path}" if top in copied else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", nargs="+", required=True, help="folders to copy")
    parser.add_argument("--patches", nargs="*", default=[])
    parser.add_argument("--design", required=True, help="the released design description")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--join", action="append", default=[], metavar="RUN=TEST",
                        help="add TEST to the bench run +test=RUN, which then reads the copy's cases")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    ignore = shutil.ignore_patterns("__pycache__", ".pytest_cache", "*.pyc")
    for folder in args.copy:
        shutil.copytree(folder, out / folder, ignore=ignore)

    # patches in name order; any offset, fuzz or reject fails the copy
    if not args.patches:
        sys.exit("eco_source: no patch given")
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or list(out.rglob("*.rej")):
            sys.exit(f"eco_source: {patch} does not apply cleanly\n{result.stderr}")

    # file list and design description of the copy
    rtl_list = out / "rtl" / "files.f"
    lines = []
    for line in rtl_list.read_text().splitlines():
        entry = line.strip()
        lines.append(moved(entry, args.copy, args.out) if entry and not entry.startswith(("#", "//")) else line)
    (out / "files.f").write_text("\n".join(lines) + "\n")

    design = json.loads(Path(args.design).read_text())
    design["files"] = [moved(path, args.copy, args.out) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.copy, args.out) for path in bench["files"]]
    bench["inc"] = [moved(path, args.copy, args.out) for path in bench["inc"]]
    bench["data"] = [moved(path, args.copy, args.out) for path in bench["data"]]
    design["model"] = moved(design["model"], args.copy, args.out)

    # The bench has as many runs as it may, so a new test joins a run. Its
    # case comes from the patched generator, so that run reads the copy's cases.
    for join in args.join:
        run, _, test = join.partition("=")
        entries = [index for index, entry in enumerate(bench["plusargs"]) if entry == f"+test={run}"]
        if len(entries) != 1 or not test:
            sys.exit(f"eco_source: no single bench run +test={run} to join {test}")
        bench["plusargs"][entries[0]] = f"+test={run},{test} +cases={args.out}/tests/cases"
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
