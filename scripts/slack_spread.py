#!/usr/bin/env python3
"""Setup or hold slack by endpoint from an ECO round's timer against sign-off's, and the guard band it asks for."""
import argparse
import math
import sys

from path_classes import Unparsed, classify, read_table


def read_round(path, corner, check):
    """Endpoint to (slack in ps, startpoint) from the round timer's table."""
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["corner", "check", "slack_ps", "endpoint", "startpoint"]:
            raise Unparsed(f"{path}:1: header not understood")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("max", "min"):
                raise Unparsed(f"{path}:{number}: row not understood")
            if fields[0] != corner or fields[1] != check:
                continue
            try:
                slacks[fields[3]] = (float(fields[2]), fields[4])
            except ValueError:
                raise Unparsed(f"{path}:{number}: slack {fields[2]!r} is not a number")
    if not slacks:
        raise Unparsed(f"{path}: no {check} rows at the {corner} corner")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("round", help="the round timer's table (corner, check, slack_ps, endpoint, startpoint)")
    parser.add_argument("signoff", help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--check", choices=("max", "min"), default="max", help="setup (max) or hold (min)")
    parser.add_argument("--below", type=float, default=100.0, help="compare endpoints under this slack in either, in ps")
    parser.add_argument("--round-limit", type=float, required=True, help="slack limit the round table was written with, in ps")
    parser.add_argument("--list", type=int, default=15)
    args = parser.parse_args()
    if args.round_limit < args.below:
        print("ERROR the round table must reach past --below")
        return 2

    try:
        round_slacks = read_round(args.round, args.corner, args.check)
        signoff_slacks = {}
        for kind, slack, end, start in read_table(args.signoff):
            if kind == args.check:
                signoff_slacks[end] = min(1000 * slack, signoff_slacks.get(end, math.inf))
    except (OSError, Unparsed) as error:
        print(f"ERROR {error}")
        return 2

    # An endpoint under the bound in one table must be in the other, or the spread is unknown
    rows = []
    missing = []
    for end in sorted(round_slacks.keys() | {e for e, s in signoff_slacks.items() if s < args.below}):
        in_round = round_slacks.get(end)
        in_signoff = signoff_slacks.get(end)
        if in_round is None or in_signoff is None:
            if in_round is None and in_signoff < args.round_limit:
                missing.append((end, "round table"))
            elif in_signoff is None:
                missing.append((end, "sign-off table"))
            continue
        if min(in_round[0], in_signoff) >= args.below:
            continue
        rows.append((in_round[0] - in_signoff, in_round[0], in_signoff, end, classify(in_round[1], end)))

    if not rows:
        print(f"ERROR no endpoint under {args.below:g} ps in both tables")
        return 2
    rows.sort(reverse=True)
    print(f"{len(rows)} {args.check} endpoints under {args.below:g} ps at the {args.corner} corner")
    print(f"  {'round - sign-off':>16s} {'round':>8s} {'sign-off':>8s}  {'class':18s} endpoint")
    for spread, mine, theirs, end, name in rows[:args.list]:
        print(f"  {spread:16.2f} {mine:8.2f} {theirs:8.2f}  {name:18s} {end}")
    spreads = sorted(row[0] for row in rows)
    print(f"spread: largest {spreads[-1]:.2f} ps, median {spreads[len(spreads) // 2]:.2f}, smallest {spreads[0]:.2f}")
    by_class = {}
    for spread, _, _, _, name in rows:
        by_class.setdefault(name, []).append(spread)
    for name, values in sorted(by_class.items()):
        print(f"  {name:18s} {len(values):4d} endpoints, largest {max(values):6.2f}, smallest {min(values):6.2f}")
    if missing:
        for end, table in missing:
            print(f"ERROR {end} is missing from the {table}")
        return 2
    print(f"guard band: {max(0, math.ceil(spreads[-1]))} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
