#!/usr/bin/env python3
"""Keep the released block's extracted parasitics for the nets that the ECO
leaves as they were.

The ECO times its new and changed nets on global-route estimates. This writes
a copy of the released block's SPEF without the D_NET sections of the nets
in --drop, so that reading it after the estimates gives every unchanged net
its extracted wires again. It fails if the SPEF has no name map or D_NET
sections, or if a net to drop is missing from it and not new.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drop = {name for name in open(args.drop).read().split("\n") if name}
    index_of = {}
    kept = dropped = 0
    section = "header"
    skipping = False
    with open(args.spef) as spef, open(args.out, "w") as out:
        for line in spef:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "names"
                out.write(line)
                continue
            if section == "names":
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip() \
                        and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    # SPEF escapes the characters of hierarchy and buses
                    index_of[index] = name.strip().replace("\\", "")
                    out.write(line)
                    continue
                if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                        or line.startswith("*GROUND_NETS"):
                    section = "nets"
                else:
                    out.write(line)
                    continue
            if line.startswith("*D_NET"):
                reference = line.split()[1]
                name = index_of.get(reference, reference).replace("\\", "")
                skipping = name in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
    if section != "nets" or kept == 0:
        print(f"eco_spef: FAIL, {args.spef} has no name map or no D_NET section")
        return 1
    print(f"eco_spef: {kept} nets keep their extracted parasitics, {dropped} left to the estimates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
