#!/usr/bin/env python3
"""Splice the changed nets of a metal-only round into the start DEF.

The start DEF keeps every other section and every other net's text as it is. The changed nets
take their connections and wiring from the round's scratch DEF, and nets new in the round are
added at the end of NETS. The scratch DEF's SPECIALNETS, which hold the unchanged nets as special
wiring, are not used.
"""

import argparse
import re
import sys


def split_def(text):
    """Head, NETS entries by name, tail."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise SystemExit("FAIL no NETS section")
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", match.group(2), re.M | re.S):
        name = entry.split(None, 2)[1]
        entries[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        raise SystemExit(f"FAIL NETS counts {match.group(1)} but holds {len(order)} entries")
    return text[:match.start()], order, entries, text[match.end():]


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("scratch")
    parser.add_argument("changed", help="file with one changed net a line")
    parser.add_argument("output")
    args = parser.parse_args()

    head, order, entries, tail = split_def(open(args.start).read())
    _, scratch_order, scratch_entries, _ = split_def(open(args.scratch).read())
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        raise SystemExit("FAIL no changed nets listed")

    missing = []
    for name in changed:
        key = name if name in scratch_entries else def_name(name)
        if key not in scratch_entries:
            missing.append(name)
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", scratch_entries[key].split("+", 1)[0])
        if "+ ROUTED" not in scratch_entries[key] and len(connections) > 1:
            missing.append(name + " (unrouted)")
            continue
        if key not in entries:
            order.append(key)
        entries[key] = scratch_entries[key]
    if missing:
        raise SystemExit(f"FAIL changed nets missing from the scratch DEF: {missing[:5]}")

    # Every unchanged net must appear in the scratch DEF's special nets, or the round lost it
    scratch_text = open(args.scratch).read()
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", scratch_text, re.M | re.S)
    held = set(re.findall(r"^ *- (\S+)", special.group(1), re.M)) if special else set()
    routed_start = [name for name in order if "+ ROUTED" in entries[name]]
    changed_keys = {name if name in scratch_entries else def_name(name) for name in changed}
    lost = [name for name in routed_start if name not in changed_keys and name not in held]
    if lost:
        raise SystemExit(f"FAIL {len(lost)} routed nets neither changed nor held: {lost[:5]}")

    with open(args.output, "w") as output:
        output.write(head)
        output.write(f"NETS {len(order)} ;\n")
        for name in order:
            output.write(entries[name])
        output.write("END NETS\n")
        output.write(tail)
    open_nets = [name for name in changed_keys if "+ ROUTED" not in entries[name]]
    print(f"spliced {len(changed)} changed nets into {len(order)} nets; left without wiring, as they "
          f"have one pin: {' '.join(sorted(open_nets)) or 'none'}")


if __name__ == "__main__":
    sys.exit(main())
