#!/usr/bin/env python3
"""Print the next-state cone of chosen registers in two synthesized netlists, side by side.

Each cone is written as an expression down to a fixed depth, with flop outputs named by their
register and nets named by their driving gate, so that the base and the patched netlist can be
compared gate by gate: which nets keep their gate, and which gain a term.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in {"module", "input", "output", "wire", "assign"}:
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        name = name.lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return instances, drivers


def describe(net, instances, drivers, depth):
    driver = drivers.get(net)
    if driver is None:
        return net
    cell, pins = instances[driver]
    kind = re.sub(r"x\d.*|xp\d.*", "", cell)
    if kind.startswith(("DFF", "SDF")):
        return "~" + re.sub(r"\$.*", "", driver)
    if depth == 0:
        return f"{kind}:{driver}"
    inputs = [describe(value, instances, drivers, depth - 1)
              for pin, value in sorted(pins.items()) if pin not in OUTPUT_PINS]
    return f"{kind}:{driver}(" + ", ".join(inputs) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--register", action="append", required=True,
                        help="register bit instance prefix, such as u_registers.u_flit_registers.corrected[0]")
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()

    netlists = [("base", read_netlist(args.base)), ("patched", read_netlist(args.patched))]
    for register in args.register:
        for label, (instances, drivers) in netlists:
            flops = [name for name in instances if name.startswith(register + "$")]
            if len(flops) != 1:
                print(f"FAIL {register}: {len(flops)} flops in the {label} netlist")
                return 1
            cell, pins = instances[flops[0]]
            print(f"{register} {label}: D = {describe(pins['D'], instances, drivers, args.depth)}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
