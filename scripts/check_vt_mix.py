#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py  SLVT share of a netlist's standard cells
# ============================================================================

import re
import sys

LIMIT_PCT = 28.0

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(")


def count(path):
    by_vt = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                by_vt[match.group(2)] += 1
    return by_vt


def main():
    if len(sys.argv) < 2:
        print("usage: check_vt_mix.py NETLIST.v ...")
        return 2
    failed = 0
    for path in sys.argv[1:]:
        by_vt = count(path)
        total = sum(by_vt.values())
        # an empty count means the netlist was not read as expected
        if total == 0:
            print(f"FAIL {path}: no standard cells found")
            failed += 1
            continue
        share = 100.0 * by_vt["SL"] / total
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        print(f"{verdict} {path}: {by_vt['SL']} of {total} cells SLVT, {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
        failed += verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
