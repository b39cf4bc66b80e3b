#!/usr/bin/env python3
"""Write a copy of the patched RTL with one hand-made fault in the counts-off logic."""

import argparse
import shutil
import sys
from pathlib import Path

# name: changes, each (file, text in the patched RTL, its replacement)
MUTANTS = {
    "counts_never_set": [
        ("ec_lane.sv", "counts_off <= frame_counts_off;", "counts_off <= 1'b0;")],
    "counts_ungated": [
        ("ec_lane.sv", "stage[1].counts <= 1'b0;", "stage[1].counts <= stage[0].counts;")],
    "update_ungated": [
        ("ec_lane.sv", "stage[1].update <= stage[0].adapt;", "stage[1].update <= stage[0].update;")],
    "merge_unmasked": [
        ("ec_ring.sv", "updated[5:2] & {4{!updated[6]}}", "updated[5:2]")],
    # the engine's bit follows the applied byte through the frame as well
    "engine_bit_unheld": [
        ("ec_engine.sv", "if (frame_state == LOADED) begin\n        frame_mode[6] <= cfg_mode[6];",
         "if (1'b1) begin\n        frame_mode[6] <= cfg_mode[6];")],
    "lane_takes_ring_bit": [
        ("ec_lane.sv", "counts_off <= frame_counts_off;", "counts_off <= cfg_mode[6];")],
    # the engine's copy when the lane takes a first tile start from its queue
    "taken_at_tile_start": [
        ("ec_lane.sv",
         "          if (first_tile) begin\n            counts_off <= frame_counts_off;\n          end\n", ""),
        ("ec_lane.sv",
         "            first_tile  <= head_value[0];\n",
         "            first_tile  <= head_value[0];\n"
         "            if (head_value[0]) begin\n"
         "              counts_off <= frame_counts_off;\n"
         "            end\n")],
    # The engine's copy changes only when a frame begins, and a lane's later
    # tiles of a frame run inside it, so this one changes no output.
    "every_tile": [
        ("ec_lane.sv",
         "          if (first_tile) begin\n            counts_off <= frame_counts_off;",
         "          if (1'b1) begin\n            counts_off <= frame_counts_off;")],
}


def replace_once(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"eco_mutants: {path} holds '{old}' {text.count(old)} times, not once")
    path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy, with rtl/ and files.f")
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, help="folder of the mutated copy")
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source / "rtl", out / "rtl")
    for name, old, new in MUTANTS[args.mutant]:
        replace_once(out / "rtl" / name, old, new)

    # the copy's file list, pointing at the mutated folder
    lines = []
    prefix = f"{source}/rtl/"
    for line in (source / "files.f").read_text().splitlines():
        if not line.startswith(prefix):
            sys.exit(f"eco_mutants: {line} is not in {prefix}")
        lines.append(f"{out}/rtl/{line[len(prefix):]}")
    (out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"eco_mutants: {args.mutant} written to {out}")


if __name__ == "__main__":
    main()
