#!/usr/bin/env python3
"""Worst setup and hold slack by path class, from the sign-off timer's endpoint table (sta.tsv)."""
import argparse
import re
import sys
from collections import Counter

# First match wins, so port paths are counted against their port budget before their unit
CLASSES = [
    ("flit ports", re.compile(r"^(flit_in_[^/]*|rst_flit_n)$"), None),
    ("flit ports", None, re.compile(r"^flit_out_[^/]*$")),
    ("SRAM reads", re.compile(r"\.(u_macro|u_ram_hi|u_ram_lo|u_ram)/"), None),
    ("CRC state loop", None, re.compile(r"^u_crc\.state_q\[")),
    ("CRC products", None, re.compile(r"^u_crc\.product_q\[")),
    ("syndrome to patch",
     re.compile(r"^(u_syndromes\.s[01]\[|g_locator\[\d+\]\.u_locator\.|u_delay_buffer\.fix_)"),
     re.compile(r"^(g_locator\[\d+\]\.u_locator\.|u_delay_buffer\.(fix_|beat_data\[))")),
]
ORDER = ["CRC state loop", "CRC products", "SRAM reads", "syndrome to patch", "flit ports", "other"]

# The metal-only change's class, taken out of "other" on request
COUNTER_CLASS = ("error counters", None,
                 re.compile(r"^u_registers\.u_flit_registers\.(corrected|uncorrectable|crc_errors|unchecked)\["))


class Unparsed(Exception):
    pass


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not start_pattern.search(start):
            continue
        if end_pattern and not end_pattern.search(end):
            continue
        return name
    return "other"


def read_table(path):
    """Slack rows: kind, check, flag, slack (ns), endpoint pin, startpoint pin."""
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unparsed(f"{path}:{number}: slack row not understood")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Unparsed(f"{path}:{number}: slack {fields[4]!r} is not a number")
            rows.append((fields[1], slack, fields[5], fields[6]))
    if not rows:
        raise Unparsed(f"{path}: no slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="sta.tsv of each mode and corner (OUT/timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--below", type=float, default=0.050, help="count endpoints under this slack, in ns")
    parser.add_argument("--counters", action="store_true", help="count the four error counters as a class of their own")
    args = parser.parse_args()
    if args.counters:
        CLASSES.append(COUNTER_CLASS)
        ORDER.insert(-1, COUNTER_CLASS[0])

    for path in args.tables:
        try:
            rows = read_table(path)
        except (OSError, Unparsed) as error:
            print(f"ERROR {error}")
            return 2
        label = "/".join(path.split("/")[-3:-1])
        print(f"{label}  ({path})")
        print(f"  {'class':18s} {'setup (ps)':>10s} {'hold (ps)':>10s} {'endpoints':>9s} {'setup < %g ps' % (1000 * args.below):>14s}  worst setup path")
        worst = {}
        endpoints = Counter()
        tight = Counter()
        for kind, slack, end, start in rows:
            name = classify(start, end)
            key = (name, kind)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
            if kind == "max":
                endpoints[name] += 1
                if slack < args.below:
                    tight[name] += 1
        for name in ORDER:
            setup = worst.get((name, "max"))
            hold = worst.get((name, "min"))
            setup_text = f"{1000 * setup[0]:10.1f}" if setup else f"{'none':>10s}"
            hold_text = f"{1000 * hold[0]:10.1f}" if hold else f"{'none':>10s}"
            path_text = f"{setup[1]} -> {setup[2]}" if setup else ""
            print(f"  {name:18s} {setup_text} {hold_text} {endpoints[name]:9d} {tight[name]:14d}  {path_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
