#!/usr/bin/env python3
"""Register behind every flit port of a placed or routed fec_rx DEF, and the wire between them."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import read_lef

BUSES = ["flit_in_data", "flit_in_valid", "flit_out_data", "flit_out_valid", "flit_out_first",
         "flit_out_last", "flit_out_corrected", "flit_out_uncorrectable", "flit_out_crc_error"]
REGISTER = re.compile(r"(SDF|DFF)")
BUFFER = re.compile(r"(BUF|INV|HB|CKINV)")
LOGIC_LEVELS = 3


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def wire_length(routing):
    """Length of the wire segments of a net's routing, vias and patches left out."""
    total = 0
    for part in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        part = re.sub(r"RECT\s*\([^)]*\)\s*\([^)]*\)", "", part)
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            total += abs(x1 - x0) + abs(y1 - y0)
    return total


def read_design(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if match:
            components[match.group(1)] = (match.group(2), place.groups() if place else None)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match and "+ SPECIAL" not in entry:
            pins[match.group(1)] = (match.group(2), (int(place.group(1)), int(place.group(2))) if place else None)

    nets = {}
    routed = False
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head, _, rest = entry.partition("+")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        length = wire_length(rest) if "ROUTED" in rest else 0
        routed = routed or length > 0
        nets[name.group(1)] = (connections, length)
    return units, components, pins, nets, routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--platform", required=True, help="the flow's asap7 platform folder")
    parser.add_argument("--all", action="store_true", help="list every port, not only the longest")
    arguments = parser.parse_args()

    masters = {}
    for tag in ("L", "R", "SL"):
        read_lef(Path(arguments.platform) / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef", masters, {})
    if not masters:
        print("FAIL no cell LEF read")
        return 1
    try:
        units, components, pins, nets, routed = read_design(arguments.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL {arguments.def_file}: {error}")
        return 1

    net_of = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def direction(instance, pin):
        master = masters.get(components[instance][0])
        return master["pins"].get(pin, {}).get("direction") if master else None

    def centre(instance):
        master_name, place = components[instance]
        if place is None:
            return None
        width, height = (round(value * units) for value in masters[master_name]["size"])
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return int(place[0]) + width // 2, int(place[1]) + height // 2

    # Forward from an input port to the first registers it feeds. Buffers and inverters cost no level,
    # other logic one (flit_in_valid meets the synchronous reset in a gate before its register).
    def forward(net):
        wire = 0
        depth_of = {}
        frontier, seen = [(net, 0)], set()
        while frontier:
            frontier.sort(key=lambda item: item[1])
            current, depth = frontier.pop(0)
            if current is None or current in seen or current not in nets or depth > LOGIC_LEVELS:
                continue
            seen.add(current)
            connections, length = nets[current]
            wire += length if depth == 0 else 0
            for instance, pin in connections:
                if instance == "PIN" or direction(instance, pin) == "OUTPUT":
                    continue
                master = components[instance][0]
                if REGISTER.match(master):
                    if pin == "D":
                        depth_of[instance] = min(depth, depth_of.get(instance, depth))
                    continue
                if master not in masters:
                    continue
                outputs = [name for name, item in masters[master]["pins"].items() if item["direction"] == "OUTPUT"]
                step = 0 if BUFFER.match(master) else 1
                frontier.extend((net_of.get((instance, name)), depth + step) for name in outputs)
        if not depth_of:
            return set(), 0, wire
        nearest = min(depth_of.values())
        return {register for register, depth in depth_of.items() if depth == nearest}, nearest, wire

    # Backward from an output port through buffers to the register that drives it
    def backward(net):
        wire = 0
        for _ in range(64):
            if net not in nets:
                return None, wire
            connections, length = nets[net]
            wire += length
            drivers = [(instance, pin) for instance, pin in connections
                       if instance != "PIN" and direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, wire
            instance = drivers[0][0]
            master = components[instance][0]
            if REGISTER.match(master):
                return instance, wire
            if not BUFFER.match(master):
                return None, wire
            net = net_of.get((instance, "A"))
        return None, wire

    rows = []
    missing = []
    for port, (net, location) in sorted(pins.items()):
        bus = port.split("[")[0]
        if bus not in BUSES:
            continue
        if port.startswith("flit_in"):
            registers, levels, wire = forward(net)
        else:
            register, wire = backward(net)
            registers, levels = ({register} if register else set()), 0
        placed = [(register, centre(register)) for register in registers]
        placed = [(register, point) for register, point in placed if point is not None]
        if location is None or not placed:
            missing.append(port)
            continue
        distance, register = max((abs(point[0] - location[0]) + abs(point[1] - location[1]), register)
                                 for register, point in placed)
        rows.append((bus, port, register, len(registers), levels, distance / units, wire / units))

    wanted = sum(1 for port in pins if port.split("[")[0] in BUSES)
    if wanted == 0:
        print(f"FAIL {arguments.def_file} has no flit port")
        return 1

    heading = f"{'port':28} {'register':44} {'regs':>4} {'gates':>5} {'pin to reg (um)':>15}"
    heading += f" {'routed (um)':>11}" if routed else ""
    print(heading)

    def show(row):
        bus, port, register, count, levels, distance, wire = row
        line = f"{port:28} {register[-44:]:44} {count:4d} {levels:5d} {distance:15.1f}"
        print(line + (f" {wire:11.1f}" if routed else ""))

    by_bus = defaultdict(list)
    for row in rows:
        by_bus[row[0]].append(row)
    for bus in BUSES:
        for row in (sorted(by_bus[bus], key=lambda row: row[1]) if arguments.all else []):
            show(row)
    print()
    print("longest per bus")
    for bus in BUSES:
        if by_bus[bus]:
            show(max(by_bus[bus], key=lambda row: row[5]))
    if rows:
        print()
        print("longest overall")
        show(max(rows, key=lambda row: row[5]))
        if routed:
            show(max(rows, key=lambda row: row[6]))
        distances = sorted(row[5] for row in rows)
        print(f"\n{len(rows)} ports, pin to register median {distances[len(distances) // 2]:.1f} um, "
              f"mean {sum(distances) / len(distances):.1f} um"
              + (f", routed {sum(row[6] for row in rows):.0f} um in all" if routed else ""))

    if missing:
        print(f"FAIL {len(missing)} flit ports reach no placed register: {missing[:8]}")
        return 1
    print(f"PASS all {wanted} flit ports reach a register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
