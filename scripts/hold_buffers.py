#!/usr/bin/env python3
"""Hold buffers of a placed or routed DEF by the kind of path they pad, and where they sit."""
import argparse
import re
import sys
from collections import Counter, defaultdict

BUFFER = re.compile(r"^(BUF|HB)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\( (-?\d+) (-?\d+) \)", rest)
        components[name] = (master, (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL no NETS section")
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        head = re.split(r"\+ (ROUTED|USE|SOURCE)", entry)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold buffers")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    driver = {}
    sinks = defaultdict(list)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, ("", None))[0]
            is_output = pin in ("Y", "QN", "Q", "CON", "SN", "H", "L") or (master.startswith("fake") and re.match(r"r?d_out|rd_out", pin))
            if is_output:
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
        if any(inst == "PIN" for inst, _ in pins) and net not in driver:
            driver.setdefault(net, ("PIN", [p for i, p in pins if i == "PIN"][0]))

    holds = [name for name in components if name.startswith(args.prefix) and BUFFER.match(components[name][0])]
    if not holds:
        print(f"FAIL no cells named {args.prefix}* in {args.def_file}")
        return 1

    def is_buffer(inst):
        return inst != "PIN" and BUFFER.match(components[inst][0])

    def source_of(net):
        seen = 0
        while net in driver and seen < 64:
            inst, pin = driver[net]
            if inst == "PIN" or not is_buffer(inst):
                return inst, pin
            net = pin_net.get((inst, "A"))
            seen += 1
        return None, None

    def ends_of(net, depth=0):
        found = []
        for inst, pin in sinks.get(net, []):
            if is_buffer(inst) and depth < 64:
                out = pin_net.get((inst, "Y"))
                found += ends_of(out, depth + 1) if out else []
            else:
                found.append((inst, pin))
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and driver.get(net) != ("PIN", pin):
                found.append(("PIN", pin))
        return found

    kinds = Counter()
    places = defaultdict(Counter)
    for hold in holds:
        net_in = pin_net.get((hold, "A"))
        net_out = pin_net.get((hold, "Y"))
        start, start_pin = source_of(net_in)
        ends = ends_of(net_out) if net_out else []
        if start == "PIN":
            kind = "input port"
        elif start and components[start][0].startswith("fake"):
            kind = "macro output"
        elif any(inst == "PIN" for inst, _ in ends):
            kind = "output port"
        elif ends and all(pin == "SI" for _, pin in ends):
            kind = "chain link"
        elif ends and all(components.get(inst, ("",))[0].startswith("fake") for inst, _ in ends):
            kind = "macro input"
        elif ends and all(pin in ("D", "SE") or pin == "SI" for _, pin in ends):
            kind = "register input"
        else:
            kind = "other"
        kinds[kind] += 1
        where = components[hold][1]
        if where:
            places[kind][(int(where[0] // 25) * 25, int(where[1] // 25) * 25)] += 1

    total = sum(kinds.values())
    print(f"{total} hold buffers in {args.def_file}")
    for kind, count in kinds.most_common():
        top = ", ".join(f"({x}-{x + 25}, {y}-{y + 25}) {n}" for (x, y), n in places[kind].most_common(3))
        print(f"  {kind:15s} {count:6d} {100 * count / total:5.1f}%   most at x, y um: {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
