#!/usr/bin/env python3
"""Share of standard cells by threshold flavour in a netlist, against the SLVT cap."""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def breakdown(counts):
    if not counts:
        return ""
    return " (" + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cap", type=float, default=30.0, help="largest SLVT share allowed, in percent")
    args = parser.parse_args()

    flavours = Counter()
    physical = Counter()
    others = Counter()
    for match in INSTANCE.finditer(open(args.netlist).read()):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        flavour = FLAVOUR.search(cell)
        if flavour is None:
            others[cell] += 1
        elif PHYSICAL.match(cell):
            physical[NAMES[flavour.group(1)]] += 1
        else:
            flavours[NAMES[flavour.group(1)]] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.netlist}")
        return 1

    print(f"{args.netlist}")
    print(f"{'flavour':8s} {'cells':>8s} {'share':>7s}")
    for name in ("SLVT", "LVT", "RVT"):
        print(f"{name:8s} {flavours[name]:8d} {100.0 * flavours[name] / total:6.2f}%")
    print(f"{'counted':8s} {total:8d}")
    print(f"not counted: {sum(physical.values())} fill, tap and decap cells{breakdown(physical)}, "
          f"{sum(others.values())} other instances{breakdown(others)}")

    share = 100.0 * flavours["SLVT"] / total
    if share > args.cap:
        print(f"FAIL SLVT share {share:.2f}% above the cap of {args.cap:g}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% within the cap of {args.cap:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
