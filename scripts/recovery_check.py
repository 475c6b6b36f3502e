#!/usr/bin/env python3
"""Stepping E's saving against stepping B, by sign-off's power figures, held to a share of the plan's estimate"""

import argparse
import json
import re
import sys


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    values = report.get("figures", {})
    missing = [name for name in ("power_mw", "leakage_power_mw") if name not in values]
    if missing:
        sys.exit(f"FAIL {path} has no figure {', '.join(missing)}")
    return report.get("verdict", ""), values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off report of stepping B")
    parser.add_argument("after", help="sign-off report of stepping E")
    parser.add_argument("estimate", help="the plan's estimate")
    parser.add_argument("--share", type=float, default=80.0, help="least share of the estimate, in percent")
    args = parser.parse_args()

    _, before = figures(args.before)
    verdict, after = figures(args.after)
    try:
        text = open(args.estimate).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {args.estimate}: {error}")
    match = re.search(r"^estimate: workload power ([\d.]+) mW, leakage ([\d.]+) uW$", text, re.M)
    if not match:
        sys.exit(f"FAIL no estimate line in {args.estimate}")
    estimate = {"power": float(match.group(1)), "leakage": float(match.group(2)) / 1000.0}

    saved = {
        "power": before["power_mw"] - after["power_mw"],
        "leakage": before["leakage_power_mw"] - after["leakage_power_mw"],
    }
    print(f"{'':<16} {'before mW':>11} {'after mW':>11} {'saved mW':>10} {'estimate mW':>12} {'share':>7}")
    failures = []
    for name, figure in (("power", "power_mw"), ("leakage", "leakage_power_mw")):
        share = 100.0 * saved[name] / estimate[name] if estimate[name] > 0 else 0.0
        print(f"{name:<16} {before[figure]:>11.4f} {after[figure]:>11.4f} {saved[name]:>10.5f} "
              f"{estimate[name]:>12.5f} {share:>6.1f}%")
        if share < args.share:
            failures.append(f"{name} saved {saved[name]:.5f} mW, {share:.1f}% of the estimate, under {args.share:g}%")
    if after["power_mw"] >= before["power_mw"]:
        failures.append(f"workload power {after['power_mw']:.4f} mW is not below {before['power_mw']:.4f} mW")
    print(f"sign-off verdict of the level after: {verdict or 'none'}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print(f"PASS both savings at {args.share:g}% of the estimate or more")


if __name__ == "__main__":
    main()
