#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a mapped Verilog netlist."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KIT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count(text):
    flavours = {"SL": 0, "L": 0, "R": 0}
    for master, _ in CELL.findall(text):
        match = KIT.search(master)
        if not match or FILL.match(master):
            continue
        flavours[match.group(1)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"vt_share: FAIL cannot read {args.netlist}: {error}")
        return 1
    flavours = count(text)
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: FAIL no kit cells found in {args.netlist}")
        return 1
    share = 100.0 * flavours["SL"] / total
    print(f"vt_share: cells {total} SLVT {flavours['SL']} LVT {flavours['L']} RVT {flavours['R']} "
          f"SLVT share {share:.1f}% (limit {args.limit:.0f}%)")
    if share > args.limit:
        print("vt_share: FAIL")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
