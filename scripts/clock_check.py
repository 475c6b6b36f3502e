#!/usr/bin/env python3
"""Skew, insertion delay and clock slew from the clock report, held to the physical design's bounds."""
import argparse
import re
import sys

ROW = re.compile(r"^(clk_\w+)\s+(slow|fast)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="clock_report_STAGE*.txt files")
    parser.add_argument("--clocks", nargs="+", default=["clk_flit", "clk_fab"])
    parser.add_argument("--max-skew-ps", type=float, default=40.0)
    parser.add_argument("--max-insertion-ps", type=float, default=450.0)
    parser.add_argument("--max-slew-ps", type=float, default=60.0)
    args = parser.parse_args()

    failures = 0
    for path in args.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failures += 1
            continue
        sections = []
        for line in lines:
            if line.startswith("== "):
                sections.append((line[3:], []))
            elif sections:
                sections[-1][1].append(line)
        if not sections:
            print(f"FAIL {path}: no report section")
            failures += 1
        for title, body in sections:
            seen = set()
            in_table = False
            for line in body:
                if line.startswith("clock     corner"):
                    in_table = True
                    continue
                if not in_table:
                    continue
                if not line.strip() or line.startswith("  ("):
                    if seen:
                        break
                    continue
                match = ROW.match(line)
                if not match:
                    print(f"FAIL {path}: unparsed line in the clock table: {line!r}")
                    failures += 1
                    continue
                clock, corner = match.group(1), match.group(2)
                insertion, skew, slew = float(match.group(6)), float(match.group(7)), float(match.group(10))
                seen.add((clock, corner))
                verdict = "PASS"
                if skew > args.max_skew_ps or insertion > args.max_insertion_ps or slew > args.max_slew_ps:
                    verdict = "FAIL"
                    failures += 1
                print(f"{verdict} {title}: {clock} {corner} skew {skew:.1f} ps (max {args.max_skew_ps:g}), "
                      f"insertion {insertion:.1f} ps (max {args.max_insertion_ps:g}), slew {slew:.1f} ps (max {args.max_slew_ps:g})")
            for clock in args.clocks:
                for corner in ("slow", "fast"):
                    if (clock, corner) not in seen:
                        print(f"FAIL {title}: no row for {clock} at the {corner} corner")
                        failures += 1
    print(f"clock check: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
