#!/usr/bin/env python3
"""Changes of an ECO round's DEF against the frozen base DEF, held to the specification's ECO limits."""
import argparse
import glob
import math
import os
import re
import sys

from vt_share import FLAVOUR, NAMES, PHYSICAL

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)(?: \+ [^;]*)? ;$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


class Unparsed(Exception):
    pass


def read_lef(paths):
    """Pin directions and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] in ("OUTPUT", "INOUT"):
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
    if not macros:
        raise Unparsed("no MACRO in the LEF files")
    return macros


def read_def(path):
    """Placed components and the connections of every net."""
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = []
    net = None
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^(COMPONENTS|NETS) (\d+) ;$", text)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if text == f"END {section}":
                if statement or (section == "NETS" and net is not None and net[1]):
                    raise Unparsed(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                joined = " ".join(statement)
                statement = []
                match = COMPONENT.match(joined)
                if not match:
                    raise Unparsed(f"{path}:{number}: component not placed or not understood: {joined[:120]}")
                name, master, _, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
                continue

            # Nets: only the connection list ahead of the first '+' or ';' is read
            if text.startswith("- "):
                if net is not None and net[1]:
                    raise Unparsed(f"{path}:{number}: net {net[0]} has no end to its connections")
                words = text.split()
                net = [words[1], True]
                nets[words[1]] = []
                words = words[2:]
            elif net is None or not net[1]:
                continue
            else:
                words = text.split()
            index = 0
            while index < len(words) and net[1]:
                if words[index] in ("+", ";") or words[index].startswith("+"):
                    net[1] = False
                elif words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    nets[net[0]].append((words[index + 1], words[index + 2]))
                    index += 3
                else:
                    raise Unparsed(f"{path}:{number}: connection of net {net[0]} not understood: {text[:120]}")
                index += 1

    if units is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            raise Unparsed(f"{path}: no {name} section")
        if section == name:
            raise Unparsed(f"{path}: {name} section has no end")
        if len(found) != declared[name]:
            raise Unparsed(f"{path}: {name} declares {declared[name]} and holds {len(found)}")
    return units, components, nets


def clock_tree(components, nets, macros, clocks, path):
    """Cells on the clock nets from the clock ports down to the register and macro clock pins."""
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    pending = []
    for clock in clocks:
        roots = [net for net, connections in nets.items() if ("PIN", clock) in connections]
        if len(roots) != 1:
            raise Unparsed(f"{path}: clock port {clock} is on {len(roots)} nets")
        pending.append(roots[0])

    cells = set()
    sinks = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or instance in cells or instance in sinks:
                continue
            if instance not in components:
                raise Unparsed(f"{path}: net {net} names instance {instance}, which is not a component")
            master = components[instance][0]
            if master not in macros:
                raise Unparsed(f"{path}: master {master} of {instance} is in no LEF file")
            if pin in macros[master]["outputs"]:
                continue
            if macros[master]["class"] == "BLOCK" or REGISTER.match(master):
                sinks.add(instance)
                continue
            cells.add(instance)
            for output in macros[master]["outputs"]:
                if (instance, output) in pin_net:
                    pending.append(pin_net[(instance, output)])
    return cells, sinks


def logic(components):
    return {name: value for name, value in components.items() if not PHYSICAL.match(value[0])}


def slvt_share(components):
    counts = {name: 0 for name in NAMES.values()}
    for master, *_ in components.values():
        flavour = FLAVOUR.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[NAMES[flavour.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise Unparsed("no standard cells to count by flavour")
    return 100.0 * counts["SLVT"] / total, counts["SLVT"], total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the frozen base")
    parser.add_argument("round", help="DEF after the ECO round")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (default: the platform's)")
    parser.add_argument("--clocks", nargs="+", default=["clk_flit", "clk_fab"])
    parser.add_argument("--max-changed-pct", type=float, default=5.0)
    parser.add_argument("--max-move-um", type=float, default=5.0)
    parser.add_argument("--max-clock-cells", type=int, default=0)
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    parser.add_argument("--sinks-file", help="names of the flops that a functional change adds or removes, one a "
                        "line; they may join or leave the clock tree's nets (default: none may)")
    parser.add_argument("--list", type=int, default=10, help="names to print in each group")
    args = parser.parse_args()

    lef_files = args.lef or sorted(glob.glob(os.path.join(PLATFORM_LEF, "*.lef")))
    try:
        allowed_sinks = set()
        if args.sinks_file:
            with open(args.sinks_file) as names:
                allowed_sinks = {line.strip() for line in names if line.strip()}
            if not allowed_sinks:
                raise Unparsed(f"{args.sinks_file} names no flop")
        macros = read_lef(lef_files)
        base_units, base_all, base_nets = read_def(args.base)
        round_units, round_all, round_nets = read_def(args.round)
        if base_units != round_units:
            raise Unparsed(f"DEF units differ: {base_units} and {round_units}")
        base_tree, base_sinks = clock_tree(base_all, base_nets, macros, args.clocks, args.base)
        round_tree, round_sinks = clock_tree(round_all, round_nets, macros, args.clocks, args.round)
        round_slvt = slvt_share(round_all)
        base_slvt = slvt_share(base_all)
    except (OSError, Unparsed) as error:
        print(f"ERROR {error}")
        return 2

    # Instances, fill, decap and taps aside
    base = logic(base_all)
    after = logic(round_all)
    changed = sorted(name for name in base.keys() & after.keys() if base[name][0] != after[name][0])
    added = sorted(after.keys() - base.keys())
    removed = sorted(base.keys() - after.keys())
    touched = len(changed) + len(added) + len(removed)
    touched_pct = 100.0 * touched / len(base)

    # Moves, taps and macros included
    moves = []
    for name in base_all.keys() & round_all.keys():
        if PHYSICAL.match(base_all[name][0]) and not base_all[name][0].startswith("TAPCELL"):
            continue
        distance = math.hypot(round_all[name][1] - base_all[name][1], round_all[name][2] - base_all[name][2])
        if distance:
            moves.append((distance / base_units, name))
    moves.sort(reverse=True)
    largest_move = moves[0][0] if moves else 0.0

    # Clock tree
    tree_added = sorted(round_tree - base_tree)
    tree_removed = sorted(base_tree - round_tree)
    tree_resized = sorted(name for name in base_tree & round_tree if base_all[name][0] != round_all[name][0])
    tree_moved = sorted(name for name in base_tree & round_tree if base_all[name][1:3] != round_all[name][1:3])
    sinks_added = sorted(round_sinks - base_sinks - allowed_sinks)
    sinks_removed = sorted(base_sinks - round_sinks - allowed_sinks)
    sinks_allowed_added = sorted((round_sinks - base_sinks) & allowed_sinks)
    sinks_allowed_removed = sorted((base_sinks - round_sinks) & allowed_sinks)
    unused = sorted(allowed_sinks - set(sinks_allowed_added) - set(sinks_allowed_removed))
    tree_changes = len(tree_added) + len(tree_removed) + len(tree_resized) + len(tree_moved) + len(sinks_added) + len(sinks_removed)

    def show(label, names):
        print(f"  {label}: {len(names)}")
        for name in names[:args.list]:
            if name in base_all and name in round_all:
                print(f"    {name} {base_all[name][0]} -> {round_all[name][0]}")
            else:
                print(f"    {name} {(round_all.get(name) or base_all[name])[0]}")
        if len(names) > args.list:
            print(f"    ... {len(names) - args.list} more")

    print(f"base   {args.base}")
    print(f"round  {args.round}")
    print(f"instances in the base, fill, decap and taps aside: {len(base)}")
    show("changed (master)", changed)
    show("added", added)
    show("removed", removed)
    print(f"  touched: {touched}, {touched_pct:.3f}% of the base")
    print(f"moved instances: {len(moves)}, largest {largest_move:.3f} um" + (f" ({moves[0][1]})" if moves else ""))
    print(f"clock tree: {len(base_tree)} cells and {len(base_sinks)} sinks in the base, "
          f"{len(round_tree)} and {len(round_sinks)} after the round")
    show("tree cells added", tree_added)
    show("tree cells removed", tree_removed)
    show("tree cells resized", tree_resized)
    show("tree cells moved", tree_moved)
    show("sinks added", sinks_added)
    show("sinks removed", sinks_removed)
    if args.sinks_file:
        show("sinks added by the functional change", sinks_allowed_added)
        show("sinks removed by the functional change", sinks_allowed_removed)
        show("named in the sinks file and not found on the tree", unused)
    print(f"SLVT share: {round_slvt[0]:.2f}% ({round_slvt[1]} of {round_slvt[2]}), base {base_slvt[0]:.2f}%")

    failures = []
    if touched_pct > args.max_changed_pct:
        failures.append(f"touched instances {touched_pct:.3f}% above {args.max_changed_pct:g}%")
    if largest_move > args.max_move_um:
        failures.append(f"largest move {largest_move:.3f} um above {args.max_move_um:g} um")
    if tree_changes > args.max_clock_cells:
        failures.append(f"{tree_changes} clock-tree changes, at most {args.max_clock_cells} allowed")
    if unused:
        failures.append(f"{len(unused)} flops of {args.sinks_file} neither joined nor left the clock tree")
    if round_slvt[0] > args.max_slvt_pct:
        failures.append(f"SLVT share {round_slvt[0]:.2f}% above {args.max_slvt_pct:g}%")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {touched_pct:.3f}% touched, largest move {largest_move:.3f} um, "
          f"{tree_changes} clock-tree changes, SLVT {round_slvt[0]:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
