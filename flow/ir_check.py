#!/usr/bin/env python3
"""Hold the static drop of each rail, from the IR script's reports, to the specification's 2%."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of VDD.rpt and VSS.rpt")
    args = parser.parse_args()
    failed = []
    for net in ("VDD", "VSS"):
        path = Path(args.reports) / f"{net}.rpt"
        try:
            text = path.read_text()
        except OSError as error:
            failed.append(str(error))
            continue
        drop = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%", text, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
        if not drop or not worst:
            failed.append(f"{path}: no percentage or worst-case drop")
            continue
        pct = float(drop.group(1))
        print(f"{net}: worst drop {1000 * float(worst.group(1)):.2f} mV, {pct:.2f}% (limit {LIMIT_PCT:.0f}%)")
        if pct > LIMIT_PCT:
            failed.append(f"{net} drops {pct:.2f}%")
    for reason in failed:
        print(f"FAIL ir_check: {reason}")
    print(f"ir_check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
