#!/usr/bin/env python3
"""Half-perimeter length of the CRC load register's wiring in a placed DEF: the nets into its flops
from the CRC memory, and the nets out of them through the repair buffers into the matrix rows."""
import argparse
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--register", default=r"u_crc\.load_q\\\[\d+\\\]", help="flop name pattern")
    arguments = parser.parse_args()
    path = Path(arguments.def_file)
    if not path.is_file():
        print(f"FAIL no DEF at {path}")
        return 1
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    masters = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[name] = (int(x), int(y))
        masters[name] = master
    flops = {name for name in places if re.match(arguments.register, name)}
    if not flops:
        print(f"FAIL no flop matches {arguments.register}")
        return 1

    # Nets by the instance pins on them
    nets = {}
    on_pin = {}
    for body in text[text.index("\nNETS"):text.index("END NETS")].split("\n    - ")[1:]:
        name = body.split()[0]
        members = re.findall(r"\( (\S+) (\S+) \)", body.split(";")[0])
        nets[name] = members
        for instance, pin in members:
            on_pin[(instance, pin)] = name

    # From each flop's D and QN, and on through every buffer that a reached net drives
    todo = [on_pin[(flop, pin)] for flop in flops for pin in ("D", "QN") if (flop, pin) in on_pin]
    reached = set()
    while todo:
        net = todo.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in nets[net]:
            if instance in masters and BUFFER.match(masters[instance]) and pin == "A":
                todo.append(on_pin.get((instance, "Y")))
        todo = [item for item in todo if item]

    total = 0.0
    sinks = 0
    for net in reached:
        points = [places[instance] for instance, _ in nets[net] if instance in places]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        total += (max(xs) - min(xs) + max(ys) - min(ys)) / units
        sinks += sum(1 for instance, pin in nets[net]
                     if instance in masters and not BUFFER.match(masters[instance]) and instance not in flops)
    print(f"load register: {len(flops)} flops, {len(reached)} nets, {sinks} pins beyond the flops and buffers, "
          f"half-perimeter length {total:.0f} um")
    return 0 if reached else 1


if __name__ == "__main__":
    sys.exit(main())
